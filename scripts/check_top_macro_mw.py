#!/usr/bin/env python3
# Partition charge at the tops

import argparse
import pathlib
import sys

from check_common import ROOT, Results
from power_reports import DROP_MACRO_MW, ReportError, read_configuration, read_level, text_table

TOPS = ("ldpc_top", "ldpc_top_reduced", "ldpc_top_reduced_metal")
PARTITIONS = ("ldpc_engine", "ldpc_edge")
STEADY_SPAN = ("steady_from_ns", "steady_to_ns")

# The tops' figures are written to 0.1 mW
ROUNDING_MW = 0.05


def say(message):
    print(f"top macro_mw: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check each top's macro_mw against its partitions' logic")
    parser.add_argument("--build", default="build", help="build folder of the partitions' sign-off runs")
    parser.add_argument("--configurations", default=str(ROOT / "signoff"), help="folder of the configurations")
    args = parser.parse_args()
    signoff = pathlib.Path(args.build) / "signoff"
    configurations = pathlib.Path(args.configurations)
    results = Results()

    # Read each partition's logic over the steady span
    partitions = {}
    try:
        for partition in PARTITIONS:
            path = configurations / f"{partition}.toml"
            level = read_level(signoff / partition, path, partition, say)
            window = level["configuration"].get("power", {})
            if (window.get("from_ns"), window.get("to_ns")) != STEADY_SPAN:
                raise ReportError(f"{path} sets the power window from {window.get('from_ns')} to "
                                  f"{window.get('to_ns')}, not over the steady span")
            partitions[partition] = level
    except ReportError as error:
        results.check("inputs", False, str(error))
        return results.finish()

    # Compare each top's figures with them
    rows = []
    for top in TOPS:
        path = configurations / f"{top}.toml"
        if not path.is_file():
            results.check(f"{top} configuration", False, f"{path} is missing")
            continue
        try:
            additions = read_configuration(path).get("power", {}).get("macro_mw", {})
        except ReportError as error:
            results.check(f"{top} configuration", False, str(error))
            continue
        for partition, level in partitions.items():
            expected = level["logic_mw"] + DROP_MACRO_MW * level["register_files"]
            configured = additions.get(partition)
            rows.append([top, partition, f"{level['logic_mw']:.3f}", str(level["register_files"]), f"{expected:.3f}",
                         "none" if configured is None else f"{configured:.1f}"])
            if not isinstance(configured, (int, float)) or isinstance(configured, bool):
                results.check(f"{top} macro_mw.{partition}", False, "not set, so sign-off would charge the partition's "
                              "own power with its register files at Liberty's figure")
                continue
            results.check(f"{top} macro_mw.{partition}", abs(configured - expected) <= ROUNDING_MW + 1e-9,
                          f"{configured:g} mW against {level['logic_mw']:.3f} mW of logic and "
                          f"{level['register_files']} register files at {DROP_MACRO_MW:g} mW, {expected:.3f} mW")
    print(text_table(["Top", "Partition", "Logic (mW)", "Register files", "Expected (mW)", "Configured (mW)"], rows),
          flush=True)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
