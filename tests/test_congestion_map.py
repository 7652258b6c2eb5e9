#!/usr/bin/env python3
# Congestion map on spoiled reports
#
# The map must read a global route's congestion report whole and give the same track count
# as the flow's overflow figure, and it must stop on a copy with a cut gcell, a field missing
# or an empty box, and on a report that is not there.

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results  # noqa: E402

TOTAL = re.compile(r"^congestion map: (\d+) tracks horizontal, (\d+) vertical, (\d+) gcells$", re.M)


def cut_gcell(text):
    """Drop the box line of the first gcell."""
    lines = text.split("\n")
    return "\n".join(lines[:3] + lines[4:])


def drop_usage(text):
    """Remove the usage field of the first gcell."""
    return re.sub(r" usage:\d+", "", text, count=1)


def empty_box(text):
    """Give the first gcell's box its lower left corner twice."""
    return re.sub(r"bbox = \(([\d.]+), ([\d.]+)\) - \([\d.]+, [\d.]+\)", r"bbox = (\1, \2) - (\1, \2)", text, count=1)


def run_map(report):
    command = [sys.executable, str(ROOT / "scripts/congestion_map.py"), str(report)]
    print(f"test: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    reason = run.stderr.strip().splitlines()[-1] if run.stderr.strip() else "no message"
    print(f"test: exit code {run.returncode}, {reason if run.returncode else 'no failure'}", flush=True)
    return run.returncode, run.stdout


def main():
    parser = argparse.ArgumentParser(description="Run the congestion map on a report and on spoiled copies")
    parser.add_argument("--report", required=True, help="congestion report of a global routing stage")
    parser.add_argument("--work", default=str(ROOT / "build/checks_congestion_map"))
    args = parser.parse_args()
    results = Results()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(args.report).read_text()
    tracks = sum(int(value) for value in re.findall(r"congestion:(\d+)", text))
    gcells = text.count("violation type:")

    # Whole report
    code, output = run_map(args.report)
    total = TOTAL.search(output)
    counted = (int(total.group(1)) + int(total.group(2)), int(total.group(3))) if total else None
    results.check("whole report", code == 0 and counted == (tracks, gcells),
                  f"exit code {code}, read {counted}, report holds {tracks} tracks on {gcells} gcells")
    if gcells == 0:
        results.check("report with a gcell", False, "the report holds no gcell to spoil")
        return results.finish()

    # Spoiled copies
    for name, spoil in (("cut gcell", cut_gcell), ("missing usage", drop_usage), ("empty box", empty_box)):
        copy = work / f"{name.replace(' ', '_')}.congestion"
        copy.write_text(spoil(text))
        code, _ = run_map(copy)
        results.check(name, code != 0, f"exit code {code}")

    # Missing report
    code, _ = run_map(work / "missing.congestion")
    results.check("missing report", code != 0, f"exit code {code}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
