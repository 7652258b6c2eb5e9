#!/usr/bin/env python3
# Revision bit change list on small doctored layouts
#
# A start layout with one revision cell and its join, and a clean move of the bit from the low
# tie to the high tie, must pass. Each fault must fail with its message.

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHANGES = ROOT / "eco" / "outline_metal" / "changes.py"

START_DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_registers.u_revision_8.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_registers.u_revision_8.u_low TIELOx1_ASAP7_75t_R + PLACED ( 1500 1000 ) N ;
    - u_registers.u_revision_join_8.u_gate AND2x2_ASAP7_75t_R + PLACED ( 2500 1000 ) N ;
    - reader INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - select + NET select + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M3 ( 0 0 ) ( 24 24 ) + PLACED ( 0 500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
NETS 4 ;
    - select ( PIN select ) ( u_registers.u_revision_join_8.u_gate A ) + USE SIGNAL + ROUTED M2 ( 0 500 ) ( 2500 * ) ;
    - low ( u_registers.u_revision_8.u_low L ) ( u_registers.u_revision_join_8.u_gate B ) + USE SIGNAL + ROUTED M2 ( 1500 1000 ) ( 2500 * ) ;
    - high ( u_registers.u_revision_8.u_high H ) + USE SIGNAL ;
    - joined ( u_registers.u_revision_join_8.u_gate Y ) ( reader A ) + USE SIGNAL + ROUTED M2 ( 2500 1200 ) ( 5000 * ) ;
END NETS
END DESIGN
"""

TECHNOLOGY = "layer_map('M2 : 20/0';'M3 : 30/0';'M8 : 80/0')\n"


def moved_def():
    """Move bit 8 to the high tie, with the low tie left driving nothing."""
    return START_DEF.replace(
        "    - low ( u_registers.u_revision_8.u_low L ) ( u_registers.u_revision_join_8.u_gate B ) "
        "+ USE SIGNAL + ROUTED M2 ( 1500 1000 ) ( 2500 * ) ;\n"
        "    - high ( u_registers.u_revision_8.u_high H ) + USE SIGNAL ;\n",
        "    - low ( u_registers.u_revision_8.u_low L ) + USE SIGNAL ;\n"
        "    - high ( u_registers.u_revision_8.u_high H ) ( u_registers.u_revision_join_8.u_gate B ) "
        "+ USE SIGNAL + ROUTED M3 ( 1000 1000 ) ( 2500 * ) ;\n")


def write_gds(path, python, extra):
    """Write a top cell with an M2 wire over an instance of a cell that holds one M3 box."""
    script = f"""
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("AND2x2_ASAP7_75t_R")
cell.shapes(layout.layer(30, 0)).insert(db.Box(0, 0, 100, 100))
top = layout.create_cell("small")
top.insert(db.CellInstArray(cell.cell_index(), db.Trans(2500, 1000)))
top.shapes(layout.layer(20, 0)).insert(db.Box(1500, 990, 2500, 1010))
{extra}
layout.write("{path}")
"""
    subprocess.run([python, "-c", script], check=True)


def run(python, work, name, final_def, final_gds_extra, expect):
    """Run the change list on the start and one final layout, and return its exit code and output."""
    case = work / name
    case.mkdir(parents=True, exist_ok=True)
    (case / "start.def").write_text(START_DEF)
    (case / "final.def").write_text(final_def)
    (case / "technology.lyt").write_text(TECHNOLOGY)
    write_gds(case / "start.gds", python, "")
    write_gds(case / "final.gds", python, final_gds_extra)
    command = [python, str(CHANGES), "--start", str(case / "start.def"), "--final", str(case / "final.def"),
               "--start-gds", str(case / "start.gds"), "--final-gds", str(case / "final.gds"),
               "--technology", str(case / "technology.lyt"), "--held", "M8", "--expect", expect,
               "--out", str(case / "changes.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="See the revision bit change list pass a clean move and fail on faults")
    parser.add_argument("--python", default=sys.executable, help="Python with the klayout module")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    new_wire = "top.shapes(layout.layer(30, 0)).insert(db.Box(1000, 1000, 2500, 1020))"
    cases = [
        ("clean", moved_def(), new_wire, "8=high", None),
        ("no_move", START_DEF, "", "8=high", "bits moved [], expected [(8, 'high')]"),
        ("wrong_side", moved_def(), new_wire, "8=low", "expected [(8, 'low')]"),
        ("moved_cell", moved_def().replace("PLACED ( 5000 1000 )", "PLACED ( 5054 1000 )"), new_wire, "8=high",
         "components differ"),
        ("resized_cell", moved_def().replace("reader INVx1", "reader INVx2"), new_wire, "8=high", "components differ"),
        ("kept_net_moved", moved_def().replace("( 2500 1200 ) ( 5000 * )", "( 2500 1236 ) ( 5000 * )"), new_wire,
         "8=high", "nets rerouted that the change does not touch"),
        ("other_pin_moved", moved_def().replace("( PIN select ) ( u_registers.u_revision_join_8.u_gate A )",
                                                "( PIN select )").replace(
            "( u_registers.u_revision_join_8.u_gate Y ) ( reader A )",
            "( u_registers.u_revision_join_8.u_gate Y ) ( reader A ) ( u_registers.u_revision_join_8.u_gate A )"),
         new_wire, "8=high", "u_registers.u_revision_join_8.u_gate/A moved"),
        ("grid_changed", moved_def().replace("( 0 0 ) ( 10000 0 )", "( 0 0 ) ( 9000 0 )"), new_wire, "8=high",
         "specialnets differ"),
        ("held_layer", moved_def(), new_wire + "\ntop.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 500, 500))",
         "8=high", "held layer M8 changed"),
        ("inside_cell", moved_def(), new_wire + "\ncell.shapes(layout.layer(30, 0)).insert(db.Box(0, 200, 100, 300))",
         "8=high", "changed inside a cell"),
    ]
    failures = 0
    for name, final_def, extra, expect, message in cases:
        print(f"case {name}: running", flush=True)
        code, output = run(args.python, work, name, final_def, extra, expect)
        if message is None:
            passed = code == 0 and "changes: PASS" in output
            verdict = "passes" if passed else "fails"
        else:
            passed = code != 0 and message in output
            verdict = "fails as it should" if passed else "is not caught"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {verdict}", flush=True)
        if not passed:
            print(output)
            failures += 1
    print(f"{len(cases) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
