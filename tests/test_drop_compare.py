#!/usr/bin/env python3
# Drop comparison on doctored sign-off folders
#
# The base top's folder is read as it stands, with a margin between its two rails' differences
# from release 1.2, so that one rail is flagged and the other not. The comparison must then stop
# when the reduced top is missing, when the report lacks a rail, and when the drop map's worst
# places are not the report's.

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


def drop_worst_cells(text):
    """Take out every map line within 0.05% of the supply of the worst VDD drop."""
    lines = text.splitlines(keepends=True)
    volts = [float(line.rsplit(",", 1)[1]) for line in lines[1:]]
    lowest = min(volts)
    kept = [line for line, value in zip(lines[1:], volts) if value > lowest + 0.0005 * 0.7]
    return "".join(lines[:1] + kept)


def rail_differences(build):
    """Return each rail's difference from release 1.2 on the base top, read as the comparison reads it."""
    sys.path.insert(0, str(ROOT / "scripts"))
    import drop_compare  # noqa: E402
    rails, _ = drop_compare.read_items(build / "signoff" / TOP / "report.json")
    reference = drop_compare.RELEASE_1_2["base"]
    return {net: abs(rails[net][0] - reference[net]) for net in ("VDD", "VSS")}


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
    differences = rail_differences(build)
    larger = max(differences, key=differences.get)
    margin = sum(differences.values()) / 2
    run = run_compare(build, "--tops", TOP, "--margin", f"{margin:.4f}")
    flagged = re.findall(rf"^drop: {TOP} (VDD|VSS) .* FLAG$", run.stdout, re.M)
    results.check(f"flags beyond {margin:.3f} points", run.returncode == 0 and flagged == [larger],
                  f"exit code {run.returncode}, flagged {flagged or 'none'}, expected {larger}")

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
    replace(work / "no_worst", "ir/VDD.voltage.csv", drop_worst_cells)
    run = run_compare(work / "no_worst", "--tops", TOP)
    results.check("map without its worst cells", run.returncode == 1 and "is not the report's" in last_error(run),
                  f"exit code {run.returncode}, {last_error(run)[:160]}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
