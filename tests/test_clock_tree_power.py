#!/usr/bin/env python3
# Clock tree power report on small made-up power runs

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results  # noqa: E402
from power_reports import POWER_FIGURES, POWER_HEADER  # noqa: E402

# One free upper buffer, a gate, and a free and a gated leaf
NETLIST = """module small (clk, d, e);
  input clk;
  input d;
  input e;
  BUFx12f_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  BUFx8_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clknet_0_clk), .Y(clknet_leaf_0_clk));
  ICGx8DC_ASAP7_75t_SL u_gate (.CLK(clknet_0_clk), .ENA(e), .SE(1'b0), .GCLK(gated_clk));
  BUFx6f_ASAP7_75t_R clkbuf_leaf_1_gated_clk (.A(gated_clk), .Y(clknet_leaf_1_gated_clk));
  SDFHx1_ASAP7_75t_R \\r_a$_DFF_P_  (.CLK(clknet_leaf_0_clk), .D(d), .SE(1'b0), .SI(d), .QN(q_a));
  SDFHx1_ASAP7_75t_R \\r_b$_DFF_P_  (.CLK(clknet_leaf_0_clk), .D(q_a), .SE(1'b0), .SI(d), .QN(q_b));
  SDFHx1_ASAP7_75t_R \\r_c$_DFF_P_  (.CLK(clknet_leaf_1_gated_clk), .D(q_b), .SE(1'b0), .SI(d), .QN(q_c));
endmodule
"""

POWER = [
    ("clkbuf_0_clk", "BUFx12f_ASAP7_75t_R", 5.4e-6, 3.0e-6),
    ("clkbuf_leaf_0_clk", "BUFx8_ASAP7_75t_R", 3.5e-6, 1.0e-6),
    ("u_gate", "ICGx8DC_ASAP7_75t_SL", 1.0e-6, 0.5e-6),
    ("clkbuf_leaf_1_gated_clk", "BUFx6f_ASAP7_75t_R", 0.7e-6, 0.2e-6),
    ("r_a$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.7e-6, 0.1e-6),
    ("r_b$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.7e-6, 0.1e-6),
    ("r_c$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.2e-6, 0.1e-6),
]

ACTIVITY = {
    "clk": (2e9, 0.5),
    "clkbuf_0_clk.A": (2e9, 0.5),
    "clkbuf_leaf_0_clk.A": (2e9, 0.5),
    "u_gate.CLK": (2e9, 0.5),
    "clkbuf_leaf_1_gated_clk.A": (5e8, 0.125),
}

# Buffers 8.4, 4.5 and 0.9 uW, gate 1.5 uW
EXPECTED = "buffers 0.014 mW, 1 clock gates 0.002 mW"


def write_run(folder, power=POWER, activity=ACTIVITY, netlist=NETLIST):
    shutil.rmtree(folder, ignore_errors=True)
    for part in ("power", "activity", "layout"):
        (folder / part).mkdir(parents=True)
    figures = {name: 1.0 for name in POWER_FIGURES}
    report = {"verdict": "PARTIAL", "figures": figures, "checks": {"power": {"status": "pass"}}}
    (folder / "report.json").write_text(json.dumps(report))
    rows = [POWER_HEADER] + [f"{name}\t{cell}\t{internal}\t{switching}\t0.0\t{internal + switching}"
                             for name, cell, internal, switching in power]
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    lines = [f'set "::so::activity({pin})" {{{density:g} {duty:g}}}' for pin, (density, duty) in activity.items()]
    (folder / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")
    (folder / "layout" / "final.v").write_text(netlist)


def run_report(folder):
    command = [sys.executable, str(ROOT / "scripts/clock_tree_power.py"), str(folder)]
    print(f"test: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print("\n".join(f"test| {line}" for line in run.stdout.splitlines()), flush=True)
    return run


def main():
    parser = argparse.ArgumentParser(description="See the clock tree power report pass and stop")
    parser.add_argument("--work", required=True, help="folder for the made-up runs")
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    results = Results()

    # Read a whole run
    folder = work / "whole"
    write_run(folder)
    run = run_report(folder)
    results.check("whole run", run.returncode == 0 and EXPECTED in run.stdout,
                  f"exit {run.returncode}, expected '{EXPECTED}'")
    leaves = [line.split() for line in run.stdout.splitlines() if line.startswith("leaf")]
    results.check("leaves by clock", sorted(row[2] for row in leaves) == ["free", "gated"],
                  f"{len(leaves)} leaf rows")

    # Stop on each spoiled input
    cases = {
        "buffer missing from the power table": {"power": [row for row in POWER if row[0] != "clkbuf_leaf_0_clk"]},
        "gate missing from the power table": {"power": [row for row in POWER if row[0] != "u_gate"]},
        "buffer input missing from the activity": {
            "activity": {pin: value for pin, value in ACTIVITY.items() if pin != "clkbuf_leaf_1_gated_clk.A"}},
        "no tree behind the clock port": {"netlist": NETLIST.replace("(.A(clk)", "(.A(d)")},
        "clock port without activity": {"activity": {pin: value for pin, value in ACTIVITY.items() if pin != "clk"}},
    }
    for name, change in cases.items():
        folder = work / name.replace(" ", "_")
        write_run(folder, **change)
        run = run_report(folder)
        results.check(f"stops on {name}", run.returncode == 1 and "FAIL" in run.stdout, f"exit {run.returncode}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
