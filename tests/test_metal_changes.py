#!/usr/bin/env python3
# Metal change lists on small doctored layouts
#
# A start layout and a clean change, which adds a net and rewires another, must pass. Each fault
# must fail with its message: a moved cell, a kept net's wire moved, a changed grid net, a shape
# on a held layer, and a shape changed inside a cell.

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHANGES = ROOT / "eco" / "metal" / "changes.py"

START_DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - first INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - second INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M3 ( 0 0 ) ( 24 24 ) + PLACED ( 0 500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
NETS 3 ;
    - data ( PIN data ) ( first A ) + USE SIGNAL + ROUTED M2 ( 0 500 ) ( 1000 * ) ;
    - middle ( first Y ) ( second A ) + USE SIGNAL + ROUTED M2 ( 1000 1000 ) ( 5000 * ) ;
    - spare_0_tie_net ( second Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

TECHNOLOGY = "layer_map('M2 : 20/0';'M3 : 30/0';'M8 : 80/0')\n"

ASSIGNMENT = "function\tgate\tsite_x_um\tsite_y_um\tinputs\toutput\toutput_span_um\n" \
    "join_0\tspare_0_NAND2x1\t1.0\t1.0\tmiddle\tmask_bit_0\t4.0\n"


def clean_def():
    return START_DEF.replace(
        "    - spare_0_tie_net ( second Y ) + USE SIGNAL ;\n",
        "    - spare_0_tie_net ( second Y ) ( first B ) + USE SIGNAL + ROUTED M3 ( 5000 1000 ) ( 1000 * ) ;\n"
        "    - mask_bit_0 ( first C ) + USE SIGNAL ;\n").replace("NETS 3 ;", "NETS 4 ;")


def write_gds(path, python, extra):
    """Write a top cell with an M2 wire over an instance of a cell that holds one M3 box."""
    script = f"""
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("INVx1_ASAP7_75t_R")
cell.shapes(layout.layer(30, 0)).insert(db.Box(0, 0, 100, 100))
top = layout.create_cell("small")
top.insert(db.CellInstArray(cell.cell_index(), db.Trans(1000, 1000)))
top.shapes(layout.layer(20, 0)).insert(db.Box(1000, 990, 5000, 1010))
{extra}
layout.write("{path}")
"""
    subprocess.run([python, "-c", script], check=True)


def run(python, work, name, final_def, final_gds_extra):
    """Run the change list on the start and one final layout, and return its exit code and output."""
    case = work / name
    case.mkdir(parents=True, exist_ok=True)
    (case / "start.def").write_text(START_DEF)
    (case / "final.def").write_text(final_def)
    (case / "technology.lyt").write_text(TECHNOLOGY)
    (case / "assignment.tsv").write_text(ASSIGNMENT)
    write_gds(case / "start.gds", python, "")
    write_gds(case / "final.gds", python, final_gds_extra)
    command = [python, str(CHANGES), "--start", str(case / "start.def"), "--final", str(case / "final.def"),
               "--start-gds", str(case / "start.gds"), "--final-gds", str(case / "final.gds"),
               "--technology", str(case / "technology.lyt"), "--held", "M8",
               "--assignment", str(case / "assignment.tsv"), "--out", str(case / "changes.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--python", default=sys.executable, help="Python with the klayout module")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    new_wire = "top.shapes(layout.layer(30, 0)).insert(db.Box(5000, 1000, 5020, 5000))"
    cases = [
        ("clean", clean_def(), new_wire, None),
        ("moved_cell", clean_def().replace("PLACED ( 5000 1000 )", "PLACED ( 5054 1000 )"), new_wire, "COMPONENTS differ"),
        ("kept_net_moved", clean_def().replace("( 1000 1000 ) ( 5000 * )", "( 1000 1036 ) ( 5000 * )"), new_wire,
         "nets rerouted that the patch does not touch"),
        ("grid_changed", clean_def().replace("( 0 0 ) ( 10000 0 )", "( 0 0 ) ( 9000 0 )"), new_wire, "SPECIALNETS differ"),
        ("held_layer", clean_def(), new_wire + "\ntop.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 500, 500))",
         "held layer M8 changed"),
        ("inside_cell", clean_def(), new_wire + "\ncell.shapes(layout.layer(30, 0)).insert(db.Box(0, 200, 100, 300))",
         "changed inside a cell"),
    ]
    failures = 0
    for name, final_def, extra, expected in cases:
        code, output = run(args.python, work, name, final_def, extra)
        if expected is None:
            passed = code == 0
            verdict = "passes" if passed else "fails"
        else:
            passed = code != 0 and expected in output
            verdict = "fails as it should" if passed else "is not caught"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {verdict}")
        if not passed:
            print(output)
            failures += 1
    print(f"{len(cases) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
