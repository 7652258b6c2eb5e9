#!/usr/bin/env python3
# Power baseline on doctored sign-off folders
#
# The figures are written once from the build as it stands. Each other case links a copy of the
# build's sign-off folders with one input spoiled, and the script must stop on it with the
# message given.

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

INPUTS = ("report.json", "power/instances.tsv", "layout/final.v", "activity/activity.tcl")
LEVELS = ("ldpc_engine", "ldpc_edge", "ldpc_top")


def link_build(build, work):
    """Link every input of the script from the build into a folder of its own."""
    shutil.rmtree(work, ignore_errors=True)
    for level in LEVELS:
        for name in INPUTS:
            source = build / "signoff" / level / name
            if level == "ldpc_top" and name.startswith("activity"):
                continue
            target = work / "signoff" / level / name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(source.resolve())
    for partition in ("ldpc_engine", "ldpc_edge"):
        target = work / partition / "views" / f"{partition}.lef"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.symlink_to((build / partition / "views" / f"{partition}.lef").resolve())


def replace(work, relative_path, change):
    """Put a changed copy in place of one linked input."""
    path = work / relative_path
    text = path.read_text()
    path.unlink()
    path.write_text(change(text))


def drop_power_figure(text):
    report = json.loads(text)
    del report["figures"]["power_mw"]
    return json.dumps(report)


def garble_power_line(text):
    lines = text.splitlines(keepends=True)
    lines[1000] = lines[1000].replace("\t", " ", 1)
    return "".join(lines)


def drop_power_line(text):
    lines = text.splitlines(keepends=True)
    victim = next(index for index, line in enumerate(lines) if line.startswith("u_sequencer."))
    return "".join(lines[:victim] + lines[victim + 1:])


def drop_clock_activity(text):
    return re.sub(r'^set "::so::activity\(u_llr_low\.u_macro\.rclk\)".*\n', "", text, flags=re.M)


CASES = (
    ("report without a power figure", "signoff/ldpc_engine/report.json", drop_power_figure,
     r"gives no figure power_mw"),
    ("power table with a garbled line", "signoff/ldpc_edge/power/instances.tsv", garble_power_line,
     r"line 1001 does not parse"),
    ("power table without a sequencer cell", "signoff/ldpc_top/power/instances.tsv", drop_power_line,
     r"the power table lacks 1 instances"),
    ("activity without a macro clock", "signoff/ldpc_engine/activity/activity.tcl", drop_clock_activity,
     r"gives no toggles of u_llr_low\.u_macro\.rclk"),
)


def run_script(build, output, kit):
    command = [sys.executable, str(ROOT / "scripts/power_baseline.py"), "--build", str(build), "--output", str(output),
               *kit]
    print(f"test: running {' '.join(command)}", flush=True)
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="See the power baseline stop on spoiled inputs")
    parser.add_argument("--build", default="build", help="build folder of a make signoff")
    parser.add_argument("--kit-lef", required=True, help="the kit's LEF folder")
    parser.add_argument("--kit-lib", required=True, help="the kit's Liberty folder")
    parser.add_argument("--work", required=True, help="folder for the doctored copies")
    args = parser.parse_args()
    kit = ["--kit-lef", args.kit_lef, "--kit-lib", args.kit_lib]
    build = pathlib.Path(args.build).resolve()
    work = pathlib.Path(args.work).resolve()
    results = Results()

    # Write the figures from the build as it stands
    run = run_script(build, work / "figures.rst", kit)
    written = re.search(r"wrote (\d+) tables", run.stdout)
    results.check("build as it stands", run.returncode == 0 and written is not None,
                  f"exit code {run.returncode}, " + (f"{written.group(1)} tables" if written
                                                     else run.stderr.strip()[-200:]))

    # Stop on each spoiled input
    for name, path, change, expected in CASES:
        copy = work / re.sub(r"\W+", "_", name)
        link_build(build, copy)
        replace(copy, path, change)
        run = run_script(copy, copy / "figures.rst", kit)
        message = run.stderr.strip().splitlines()[-1] if run.stderr.strip() else "no message"
        results.check(name, run.returncode == 1 and re.search(expected, message) is not None,
                      f"exit code {run.returncode}, {message[:160]}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
