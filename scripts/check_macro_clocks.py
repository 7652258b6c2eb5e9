#!/usr/bin/env python3
# Register file clock edges against accesses

import argparse
import pathlib
import re
import sys

from check_common import Results
from power_reports import REGISTER_FILE_VIEWS, ReportError, read_activity, read_power_table, read_report, table, \
    text_table

PARTITIONS = ("ldpc_engine", "ldpc_edge")
GATE_LEVELS = ("ldpc_engine", "ldpc_edge", "ldpc_top")
CLOCK_PORT = "clk"
PORTS = (("rclk", "ren_in"), ("wclk", "wen_in"))

# A port may be in the middle of an access at each end of the window
# The activity gives six significant digits, which leaves a few hundredths of an edge.
ALLOWED_DIFFERENCE = 2
ROUNDING = 0.05

GATE_CELL = re.compile(r"^ICG")
MACRO_GATE = re.compile(r"^(.*)\.u_(read|write)_gate\.u_cell$")

EDGE_HEADERS = ["Level", "Register file", "Clock pin", "Rising edges", "Enable", "Accesses", "Difference", "Verdict"]
GATE_HEADERS = ["Level", "Clock gate", "Cell", "ENA duty", "Cycles enabled", "GCLK rising edges", "Register file pin"]


def say(message):
    print(f"macro clocks: {message}", flush=True)


def read_run(folder, say):
    """Read a run's window, clock cycles, activity and power table."""
    report, figures, _ = read_report(folder, say)
    rows = read_power_table(folder / "power/instances.tsv", say)
    activity = read_activity(folder / "activity/activity.tcl", say)
    window_s = figures["workload_ns"] * 1e-9
    if window_s <= 0:
        raise ReportError(f"{folder}/report.json gives a window of {figures['workload_ns']} ns")
    if CLOCK_PORT not in activity:
        raise ReportError(f"{folder}/activity/activity.tcl gives no activity of the clock port {CLOCK_PORT}")
    cycles = activity[CLOCK_PORT][0] * window_s / 2
    return {"figures": figures, "rows": rows, "activity": activity, "window_s": window_s, "cycles": cycles}


def clock_edge_rows(runs, results, missing):
    """Count each register file port's clock edges and accesses in its level's window."""
    edge_rows = []
    free_running = 0
    pins = 0
    for level in [level for level in PARTITIONS if level in runs]:
        run = runs[level]
        activity = run["activity"]
        macros = sorted(name for name, cell, *_ in run["rows"] if cell in REGISTER_FILE_VIEWS)
        if not macros:
            missing(f"{level} register files", "its power table lists none")
            continue
        say(f"{level}: {len(macros)} register files, window {run['figures']['workload_ns']:g} ns, "
            f"{run['cycles']:.1f} cycles of {CLOCK_PORT}")
        for macro in macros:
            for clock, enable in PORTS:
                pins += 1
                if f"{macro}.{clock}" not in activity or f"{macro}.{enable}" not in activity:
                    absent = clock if f"{macro}.{clock}" not in activity else enable
                    edge_rows.append([level, macro, clock, "none", enable, "", "", "FAIL"])
                    missing(f"{level} {macro}.{clock}", f"the activity gives nothing for {macro}.{absent}")
                    continue
                edges = activity[f"{macro}.{clock}"][0] * run["window_s"] / 2
                accesses = activity[f"{macro}.{enable}"][1] * run["cycles"]
                difference = edges - accesses
                ok = abs(difference) <= ALLOWED_DIFFERENCE + ROUNDING
                if abs(edges - run["cycles"]) < 0.5:
                    free_running += 1
                edge_rows.append([level, macro, clock, f"{edges:.1f}", enable, f"{accesses:.1f}", f"{difference:+.1f}",
                                  "PASS" if ok else "FAIL"])
                results.check(f"{level} {macro}.{clock}", ok,
                              f"{edges:.1f} rising edges, {accesses:.1f} cycles with {enable} high, "
                              f"difference {difference:+.1f}, at most {ALLOWED_DIFFERENCE} allowed")
    return edge_rows, pins, free_running


def gate_duty_rows(runs, missing):
    """List each clock gate's enable duty and its gated clock's edges in the window."""
    gate_rows = []
    for level, run in runs.items():
        activity = run["activity"]
        for name, cell, *_ in sorted(run["rows"]):
            if not GATE_CELL.match(cell):
                continue
            enable = activity.get(f"{name}.ENA")
            gated = activity.get(f"{name}.GCLK")
            if enable is None or gated is None:
                missing(f"{level} {name}", "the activity gives nothing for its ENA or GCLK pin")
                continue
            served = MACRO_GATE.match(name)
            macro_pin = f"{served.group(1)}.u_macro.{'rclk' if served.group(2) == 'read' else 'wclk'}" if served else ""
            gate_rows.append([level, name, cell, f"{enable[1]:.4f}", f"{enable[1] * run['cycles']:.1f}",
                              f"{gated[0] * run['window_s'] / 2:.1f}", macro_pin])
    return gate_rows


def main():
    parser = argparse.ArgumentParser(description="Check each register file's clock edges against its accesses")
    parser.add_argument("--build", default="build", help="build folder of the sign-off runs")
    parser.add_argument("--output", required=True, help="reStructuredText file of the tables")
    args = parser.parse_args()
    signoff = pathlib.Path(args.build) / "signoff"
    results = Results()

    # Read each level's run
    runs = {}
    try:
        for level in GATE_LEVELS:
            runs[level] = read_run(signoff / level, say)
    except ReportError as error:
        results.check("inputs", False, str(error))
        return results.finish()

    # Count each register file port's clock edges and accesses in the window
    def missing(name, detail):
        results.check(name, False, detail)

    edge_rows, pins, free_running = clock_edge_rows(runs, results, missing)
    print(text_table(EDGE_HEADERS, edge_rows), flush=True)
    if pins and free_running == pins:
        say(f"every register file clock pin rises in every cycle of the window ({pins} of {pins}), so no clock "
            f"is gated and each idle cycle is charged")
    elif free_running:
        say(f"{free_running} of {pins} register file clock pins rise in every cycle of the window")

    # List each clock gate's enable duty
    gate_rows = gate_duty_rows(runs, missing)
    print(text_table(GATE_HEADERS, gate_rows), flush=True)
    say(f"{len(gate_rows)} clock gates in {', '.join(runs)}")

    # Write both tables
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(table("Register file clock edges against accesses in the power window", EDGE_HEADERS, edge_rows)
                      + "\n" + table("Clock gate enable duty in the power window", GATE_HEADERS, gate_rows))
    say(f"wrote {output}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
