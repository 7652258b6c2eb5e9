#!/usr/bin/env python3
# Register file clock edges on doctored activity
#
# The build as it stands must fail while its register file clocks run in every cycle, and say
# so, and pass once they are gated. The other cases link the build's runs with the partitions'
# activity rewritten as a gated clock would give it: each macro clock rises once for each
# cycle of its port's enable. That copy must pass, also with two edges more on one pin, and fail
# with three more, with no toggles on a pin or with no line for it.

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results  # noqa: E402
from power_reports import REGISTER_FILE_VIEWS, read_activity, read_power_table, read_report  # noqa: E402

LEVELS = ("ldpc_engine", "ldpc_edge", "ldpc_top")
PARTITIONS = ("ldpc_engine", "ldpc_edge")
INPUTS = ("report.json", "power/instances.tsv", "activity/activity.tcl")
PORTS = (("rclk", "ren_in"), ("wclk", "wen_in"))
VICTIM = ("ldpc_engine", "u_llr_low.u_macro.wclk")


def link_build(build, work):
    shutil.rmtree(work, ignore_errors=True)
    for level in LEVELS:
        for name in INPUTS:
            target = work / "signoff" / level / name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to((build / "signoff" / level / name).resolve())


def gated_densities(build, level):
    """Give each macro clock pin the density of a clock that rises once per enabled cycle."""
    folder = build / "signoff" / level
    figures = read_report(folder)[1]
    activity = read_activity(folder / "activity/activity.tcl")
    window_s = figures["workload_ns"] * 1e-9
    cycles = activity["clk"][0] * window_s / 2
    densities = {}
    for name, cell, *_ in read_power_table(folder / "power/instances.tsv"):
        if cell in REGISTER_FILE_VIEWS:
            for clock, enable in PORTS:
                densities[f"{name}.{clock}"] = 2 * activity[f"{name}.{enable}"][1] * cycles / window_s
    return densities, window_s


def rewrite_activity(work, level, densities, drop=None):
    path = work / "signoff" / level / "activity/activity.tcl"
    text = path.read_text()
    for pin, density in densities.items():
        line = re.compile(rf'^set "::so::activity\({re.escape(pin)}\)" \{{\S+ (\S+)\}}\n', re.M)
        if len(line.findall(text)) != 1:
            raise SystemExit(f"test: {path} holds no single line for {pin}")
        replacement = "" if pin == drop else f'set "::so::activity({pin})" {{{density:.9g} \\1}}\n'
        text = line.sub(replacement, text)
    path.unlink()
    path.write_text(text)


def run_check(work):
    command = [sys.executable, str(ROOT / "scripts/check_macro_clocks.py"), "--build", str(work),
               "--output", str(work / "clocks.rst")]
    print(f"test: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print("\n".join(f"test| {line}" for line in run.stdout.splitlines() if not line.startswith("check ")), flush=True)
    return run


def main():
    parser = argparse.ArgumentParser(description="See the register file clock check pass and fail")
    parser.add_argument("--build", default="build", help="build folder of the sign-off runs")
    parser.add_argument("--work", required=True, help="folder for the doctored copies")
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve()
    work = pathlib.Path(args.work).resolve()
    results = Results()

    # Judge the build as it stands
    link_build(build, work / "as_built")
    run = run_check(work / "as_built")
    free_running = re.search(r"every register file clock pin rises in every cycle", run.stdout) is not None
    if free_running:
        results.check("build as it stands, clocks not gated", run.returncode == 1,
                      f"exit code {run.returncode}, the output says that every clock pin rises in every cycle")
    else:
        results.check("build as it stands, clocks gated", run.returncode == 0, f"exit code {run.returncode}")

    # Judge gated copies
    gated = {level: gated_densities(build, level) for level in PARTITIONS}
    level, pin = VICTIM
    density, window_s = gated[level][0][pin], gated[level][1]
    cases = (("gated clocks", {}, None, 0, None),
             ("two edges more on one pin", {pin: density + 2 * 2 / window_s}, None, 0, None),
             ("three edges more on one pin", {pin: density + 2 * 3 / window_s}, None, 1,
              rf"check {level} {re.escape(pin)}: FAIL \(.*difference \+3\.0"),
             ("no toggles on one pin", {pin: 0.0}, None, 1, rf"check {level} {re.escape(pin)}: FAIL \(0\.0 rising"),
             ("no line for one pin", {}, pin, 1, rf"check {level} {re.escape(pin)}: FAIL \(the activity gives nothing"))
    for name, changes, drop, code, expected in cases:
        copy = work / re.sub(r"\W+", "_", name)
        link_build(build, copy)
        for partition in PARTITIONS:
            densities = dict(gated[partition][0])
            if partition == level:
                densities.update(changes)
            rewrite_activity(copy, partition, densities, drop if partition == level else None)
        run = run_check(copy)
        found = expected is None or re.search(expected, run.stdout, re.M) is not None
        results.check(name, run.returncode == code and found,
                      f"exit code {run.returncode}" + ("" if found else f", no line {expected}"))
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
