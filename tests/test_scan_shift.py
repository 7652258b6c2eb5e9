#!/usr/bin/env python3
# Scan shift check on broken chains
#
# Each case copies a partition's netlist with one scan input changed: a flop's scan input cut
# from its chain, or the scan inputs of two flops on different chains swapped. The scan shift
# check must fail on each, in its trace and in its simulation of the chains that the fault breaks.
# A last case adds a spare scan flop on the clock tree but in no chain, with its data and scan
# inputs tied low. The chains still trace and shift, and the check must fail on the flop count.

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results, read_netlist  # noqa: E402
from check_scan_shift import Design  # noqa: E402


def scan_input_statement(text, inst):
    """Find the span of an instance's scan input connection."""
    start = text.find(f" {inst} ")
    if start < 0:
        raise ValueError(f"no instance {inst}")
    match = re.compile(r"\.SI\(([^)]*)\)").search(text, start)
    if match is None or text.find(";", start) < match.start():
        raise ValueError(f"no scan input on {inst}")
    return match


def cut(text, first, _):
    """Leave a flop's scan input on a net that nothing drives."""
    match = scan_input_statement(text, first)
    return text[:match.start()] + ".SI(scan_test_cut)" + text[match.end():]


def swap(text, first, second):
    """Exchange the scan inputs of two flops."""
    one = scan_input_statement(text, first)
    two = scan_input_statement(text, second)
    if one.start() > two.start():
        one, two = two, one
    return (text[:one.start()] + two.group(0) + text[one.end():two.start()] + one.group(0) + text[two.end():])


def add_spare(text, first, _):
    """Add a scan flop beside a chain's flop, on its clock and scan enable, with no chain through it."""
    start = text.find(f" {first} ")
    end = text.find(";", start)
    statement = text[start:end]
    clock = re.search(r"\.CLK\(([^)]*)\)", statement)
    enable = re.search(r"\.SE\(([^)]*)\)", statement)
    close = text.find("\nendmodule", end)
    if start < 0 or clock is None or enable is None or close < 0:
        raise ValueError(f"cannot copy the clock and scan enable of {first}")
    spare = (f"\n SDFHx1_ASAP7_75t_R scan_test_spare (.CLK({clock.group(1)}),\n    .QN(),\n    .D(1'b0),\n"
             f"    .SE({enable.group(1)}),\n    .SI(1'b0));")
    return text[:close] + spare + text[close:]


def chain_items(chains):
    return [f"{item} chain {chain}" for chain in chains for item in ("trace", "shift")]


# Each case names the items that must fail and those that must still pass
CASES = [
    ("scan input cut", cut, chain_items([1]), []),
    ("scan inputs swapped across chains", swap, chain_items([1, 2]), []),
    ("spare scan flop in no chain", add_spare, ["flops in chains"], chain_items([1, 2])),
]


def main():
    parser = argparse.ArgumentParser(description="Run the scan shift check on broken chains")
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--cell-models", action="append", default=[])
    parser.add_argument("--macro-models", action="append", default=[])
    parser.add_argument("--work", default=None)
    args = parser.parse_args()
    results = Results()
    work = pathlib.Path(args.work or ROOT / f"build/checks_scan/cases_{args.level}")
    work.mkdir(parents=True, exist_ok=True)

    # Pick the middle flop of chains 1 and 2 from the netlist's own trace
    text = pathlib.Path(args.netlist).read_text()
    design = Design(read_netlist(args.netlist), args.level)
    picked = {}
    for chain in (1, 2):
        _, _, problem = design.trace(args.level, chain)
        members = design.members[(args.level, chain)]
        if not results.check(f"chain {chain} of the original", not problem and members,
                             problem or f"{len(members)} flops"):
            return results.finish()
        picked[chain] = members[len(members) // 2]
        print(f"test: chain {chain} flop {picked[chain]}", flush=True)

    for name, change, must_fail, must_pass in CASES:
        # Write the broken copy
        folder = work / re.sub(r"\W+", "_", name)
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / pathlib.Path(args.netlist).name
        copy.write_text(change(text, picked[1], picked[2]))
        print(f"test: {name}, netlist {copy}", flush=True)

        # Run the check on it
        command = [sys.executable, str(ROOT / "scripts/check_scan_shift.py"), args.level, "--netlist", str(copy),
                   "--simulator", args.simulator, "--work", str(folder / "run")]
        for model in args.cell_models:
            command += ["--cell-models", model]
        for model in args.macro_models:
            command += ["--macro-models", model]
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        (folder / "check.log").write_text(run.stdout + run.stderr)
        failed = re.findall(r"^check (.+?): FAIL", run.stdout, re.M)
        passed = re.findall(r"^check (.+?): PASS", run.stdout, re.M)
        print(f"test: {name}, the check exited {run.returncode} with failures {', '.join(failed) or 'none'}",
              flush=True)
        results.check(f"{name}: check fails", run.returncode != 0, f"exit code {run.returncode}")
        for item in must_fail:
            results.check(f"{name}: {item} fails", item in failed, "failed" if item in failed else "passed")
        for item in must_pass:
            results.check(f"{name}: {item} passes", item in passed, "passed" if item in passed else "failed")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
