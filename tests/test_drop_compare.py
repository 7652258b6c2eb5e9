#!/usr/bin/env python3
# Drop comparison on doctored sign-off folders
#
# The base top's folder is read as it stands, with a margin that flags VDD and not VSS. The
# comparison must then stop when the reduced top is missing, when the report lacks a rail, and
# when the drop map's worst cell is not the report's.

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results  # noqa: E402

TOP = "ldpc_top"


def link_top(build, work):
    """Link the base top's report and drop map into a folder of its own."""
    shutil.rmtree(work, ignore_errors=True)
    for name in ("report.json", "ir/VDD.voltage.csv", "ir/VSS.voltage.csv"):
        target = work / "signoff" / TOP / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.symlink_to((build / "signoff" / TOP / name).resolve())


def replace(work, name, change):
    path = work / "signoff" / TOP / name
    text = path.read_text()
    path.unlink()
    path.write_text(change(text))


def drop_vss_item(text):
    report = json.loads(text)
    items = report["checks"]["ir"]["items"]
    report["checks"]["ir"]["items"] = [item for item in items if item["name"] != "drop/VSS"]
    return json.dumps(report)


def drop_worst_cell(text):
    lines = text.splitlines(keepends=True)
    worst = min(range(1, len(lines)), key=lambda index: float(lines[index].rsplit(",", 1)[1]))
    return "".join(lines[:worst] + lines[worst + 1:])


def run_compare(build, *options):
    command = [sys.executable, str(ROOT / "scripts/drop_compare.py"), "--build", str(build), *options]
    print(f"test: running {' '.join(command)}", flush=True)
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def last_error(run):
    lines = run.stderr.strip().splitlines()
    return lines[-1] if lines else "no message"


def main():
    parser = argparse.ArgumentParser(description="See the drop comparison flag and stop")
    parser.add_argument("--build", default="build", help="build folder of a make signoff")
    parser.add_argument("--work", required=True, help="folder for the doctored copies")
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve()
    work = pathlib.Path(args.work).resolve()
    results = Results()

    # Flag a rail beyond the margin and pass one within it
    run = run_compare(build, "--tops", TOP, "--margin", "0.1")
    flagged = re.findall(rf"^drop: {TOP} (VDD|VSS) .* FLAG$", run.stdout, re.M)
    results.check("flags beyond 0.1 points", run.returncode == 0 and flagged == ["VDD"],
                  f"exit code {run.returncode}, flagged {flagged or 'none'}")

    # Stop when the reduced top has no sign-off folder
    link_top(build, work / "no_reduced")
    run = run_compare(work / "no_reduced")
    results.check("reduced top missing", run.returncode == 1 and "ldpc_top_reduced is missing" in last_error(run),
                  f"exit code {run.returncode}, {last_error(run)[:160]}")

    # Stop on a report without the VSS drop
    link_top(build, work / "no_vss")
    replace(work / "no_vss", "report.json", drop_vss_item)
    run = run_compare(work / "no_vss", "--tops", TOP)
    results.check("report without VSS", run.returncode == 1 and "gives no drop of VSS" in last_error(run),
                  f"exit code {run.returncode}, {last_error(run)[:160]}")

    # Stop on a drop map without its worst cell
    link_top(build, work / "no_worst")
    replace(work / "no_worst", "ir/VDD.voltage.csv", drop_worst_cell)
    run = run_compare(work / "no_worst", "--tops", TOP)
    results.check("map without its worst cell", run.returncode == 1 and "is not the report's" in last_error(run),
                  f"exit code {run.returncode}, {last_error(run)[:160]}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
