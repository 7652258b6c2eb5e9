#!/usr/bin/env python3
# Reserved band check on bad floorplans and layouts
#
# Each case pairs the top's floorplan DEF, or a copy with one band laid twice 1 nm apart, with a
# small layout that holds M7 shapes in the feed gaps, or one shape inside a band. The band check
# must pass the floorplan and layout as they are and fail each fault.

import argparse
import pathlib
import re
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results  # noqa: E402

M7 = (70, 0)


def read_bands(text):
    """Return the M7 blockages of a DEF in microns, west to east, and its die height."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    bands = [(int(x0) / units, int(x1) / units)
             for x0, x1 in re.findall(r"LAYER M7 RECT \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", text)]
    return sorted(bands), die


def lay_band_twice(text):
    """Lay the first M7 band a second time, 1 nm further east."""
    header = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
    band = re.search(r"^    - LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\n", text, re.M)
    if not header or not band:
        raise ValueError("no M7 blockage")
    x0, y0, x1, y1 = (int(value) for value in band.groups())
    text = text[:band.end()] + f"    - LAYER M7 RECT ( {x0 + 1} {y0} ) ( {x1 + 1} {y1} ) ;\n" + text[band.end():]
    return text[:header.start()] + f"BLOCKAGES {int(header.group(1)) + 1} ;\n" + text[header.end():]


def write_layout(path, boxes):
    """Write a layout of one cell with the given M7 boxes, in microns."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ldpc_top")
    layer = layout.layer(*M7)
    for box in boxes:
        cell.shapes(layer).insert(db.DBox(*box))
    layout.write(str(path))


def run_check(python, floorplan, layout):
    command = [python, str(ROOT / "flow/ldpc_top/check_bands.py"), str(floorplan), str(layout)]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    last = (run.stdout + run.stderr).strip().splitlines()
    print(f"test: exit code {run.returncode}, {last[-1] if last else 'no output'}", flush=True)
    return run.returncode


def main():
    parser = argparse.ArgumentParser(description="Run the reserved band check on bad floorplans and layouts")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF of the top")
    parser.add_argument("--python", default=sys.executable, help="Python that runs the check")
    parser.add_argument("--work", default=str(ROOT / "build/checks_bands"))
    args = parser.parse_args()
    results = Results()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Lay a strap in each feed gap, and one across the middle of the first band
    text = pathlib.Path(args.floorplan).read_text()
    bands, die = read_bands(text)
    if not bands:
        results.check("floorplan", False, f"no M7 band in {args.floorplan}")
        return results.finish()
    edges = [die[0]] + [edge for band in bands for edge in band] + [die[2]]
    gaps = [(edges[index] + 0.5, edges[index + 1] - 0.5) for index in range(0, len(edges), 2)
            if edges[index + 1] - edges[index] > 1.5]
    clear = work / "clear.gds"
    write_layout(clear, [(low, die[1], low + 0.3, die[3]) for low, high in gaps])
    middle = sum(bands[0]) / 2
    intruding = work / "intruding.gds"
    write_layout(intruding, [(middle, die[1], middle + 0.3, die[3])])
    doubled = work / "doubled.def"
    doubled.write_text(lay_band_twice(text))
    print(f"test: {len(bands)} bands, {len(gaps)} feed gaps with a strap", flush=True)

    cases = [
        ("floorplan and layout as built", args.floorplan, clear, 0),
        ("one band laid twice, 1 nm apart", doubled, clear, 1),
        ("M7 strap inside a band", args.floorplan, intruding, 1),
    ]
    for name, floorplan, layout, expected in cases:
        print(f"test: {name}", flush=True)
        code = run_check(args.python, floorplan, layout)
        results.check(name, (code == 0) == (expected == 0), f"exit code {code}, expected {'0' if expected == 0 else 'a failure'}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
