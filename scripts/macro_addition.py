#!/usr/bin/env python3
# Register file additions for the drop

import argparse
import math
import pathlib
import re
import sys

from check_common import ROOT, Results
from power_reports import DROP_MACRO_MW, REGISTER_FILE_VIEWS, ReportError, read_level, relative, text_table

# Additions are written to 0.01 mW and rounded up, so that no instance falls below the drop's charge
STEP_MW = 0.01
ADDITION_LINE = re.compile(r"^macro_mw\.(\w+)\s*=")
ADDITION_COMMENT = "# Register files raised to the drop's 3 mW at their lowest instance (make power-additions-update)"


def say(message):
    print(f"macro addition: {message}", flush=True)


def needed_additions(level):
    """Find each register file master's lowest instance and the figure that brings it to 3 mW."""
    lowest = {}
    for name, cell, _, _, _, total in level["rows"]:
        if cell in REGISTER_FILE_VIEWS and (cell not in lowest or 1e3 * total < lowest[cell][1]):
            lowest[cell] = (name, 1e3 * total)
    needed = {}
    for master, (name, power) in sorted(lowest.items()):
        steps = math.ceil(round((DROP_MACRO_MW - power) / STEP_MW, 6))
        needed[master] = (name, power, max(steps, 0) * STEP_MW)
    return needed


def rewrite_configuration(path, needed):
    """Put the additions into the configuration's [power] table in place of the ones it has."""
    lines = pathlib.Path(path).read_text().splitlines()
    kept = [line for line in lines
            if line != ADDITION_COMMENT
            and not (ADDITION_LINE.match(line) and ADDITION_LINE.match(line).group(1) in REGISTER_FILE_VIEWS)]
    try:
        start = kept.index("[power]")
    except ValueError:
        raise ReportError(f"{path} has no [power] table")
    end = start + 1
    while end < len(kept) and not kept[end].startswith("["):
        end += 1
    last = max(index for index in range(start, end) if kept[index].strip() and not kept[index].startswith("#"))
    added = [f"macro_mw.{master} = {addition:.2f}" for master, (_, _, addition) in needed.items() if addition > 0]
    if added:
        added.insert(0, ADDITION_COMMENT)
    pathlib.Path(path).write_text("\n".join(kept[:last + 1] + added + kept[last + 1:]) + "\n")
    return added


def main():
    parser = argparse.ArgumentParser(description="Find the macro_mw that brings each register file master to 3 mW")
    parser.add_argument("level", choices=("ldpc_engine", "ldpc_edge"))
    parser.add_argument("--report", required=True, help="folder of a sign-off run with the power check")
    parser.add_argument("--configuration", help="configuration that the run used (default signoff/LEVEL.toml)")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true", help="fail unless the configuration holds these figures")
    action.add_argument("--update", action="store_true", help="write these figures into the configuration")
    args = parser.parse_args()
    configuration = pathlib.Path(args.configuration or ROOT / "signoff" / f"{args.level}.toml")
    results = Results()

    # Read the run as its configuration adds to it
    try:
        level = read_level(args.report, configuration, args.level, say)
    except ReportError as error:
        results.check("inputs", False, str(error))
        return results.finish()
    needed = needed_additions(level)
    if not needed:
        results.check("register files", False, f"{relative(args.report)} lists no register file")
        return results.finish()
    configured = {master: value for master, (value, _) in level["additions"].items()}

    # Show each master's lowest instance
    rows = [[master, name, f"{power:.3f}", f"{addition:.2f}", f"{power + addition:.3f}",
             f"{configured[master]:.2f}" if master in configured else "none"]
            for master, (name, power, addition) in needed.items()]
    print(text_table(["Master", "Lowest instance", "Liberty (mW)", "Addition (mW)", "With it (mW)", "Configured (mW)"],
                     rows), flush=True)

    # Write the figures into the configuration
    if args.update:
        try:
            written = rewrite_configuration(configuration, needed)
        except (OSError, ReportError) as error:
            results.check("configuration written", False, str(error))
            return results.finish()
        results.check("configuration written", True,
                      f"{relative(configuration)}: " + (", ".join(written[1:]) if written else "no addition needed"))
        return results.finish()

    # Compare them with the configuration's
    for master, (name, power, addition) in needed.items():
        value = configured.get(master, 0.0)
        results.check(f"{args.level} macro_mw.{master}", abs(value - addition) < STEP_MW / 2,
                      f"configured {value:.2f} mW, needed {addition:.2f} mW to bring {name} from {power:.3f} mW "
                      f"to {DROP_MACRO_MW:g} mW")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
