#!/usr/bin/env python3
# Floorplan check on bad final layouts of the top
#
# Each case copies a final DEF of the top with one fault: a logic cell moved into the east strip,
# a spare scan flop in no chain, two clk chains that trade their tails so that their lengths
# part by more than the spread allows, a reduced die one site too wide, bands too narrow, or one band laid twice. The floorplan
# check must pass both copies as they are and fail each fault by the item that names it.

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402
from check_common import Results  # noqa: E402

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \w+)", re.M)


def move_into_strip(text, design):
    """Move the first two-input NAND of the top into the east strip."""
    units = int(design.units)
    strip_x = design.die[2] - check_floorplan.strip_width(design.die[2] - design.die[0])
    x = int(round((strip_x + 1.0) * units / 54)) * 54
    for match in COMPONENT.finditer(text):
        if match.group(3).startswith("NAND2x1_"):
            print(f"test: {match.group(2)} moved to x {x / units:.3f} um, the strip starts at {strip_x:.3f} um", flush=True)
            return text[:match.start()] + f"{match.group(1)}{x}{match.group(5)}" + text[match.end():]
    raise ValueError("no NAND2x1 cell")


def add_spare_flop(text, design):
    """Place a scan flop that no net reaches, beside the first NAND."""
    match = next(match for match in COMPONENT.finditer(text) if match.group(3).startswith("NAND2x1_"))
    line = text[match.start():text.index("\n", match.start())]
    spare = re.sub(r"- \S+ \S+", "- scan_test_spare SDFHx1_ASAP7_75t_R", line, count=1)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:match.start()] + spare + "\n" + text[match.start():]
    return text[:count.start()] + f"COMPONENTS {int(count.group(1)) + 1} ;" + text[count.end():]


def trade_tails(text, design):
    """Swap the scan inputs of the first top flop of chain 2 and a late one of chain 3, and their output pins.

    The top's own flops follow the partitions' chains, so the first of chain 2 sits about 600
    flops before the end and chain 3 grows by as many.
    """
    chains, problem = check_floorplan.trace_chains(design, 9)
    if chains is None:
        raise ValueError(problem)
    early = [element for element in chains[2] if isinstance(element, str)][0]
    late = [element for element in chains[3] if isinstance(element, str)][-10]
    swaps = [(f"( {early} SI )", f"( {late} SI )"), ("( PIN scan_out[2] )", "( PIN scan_out[3] )")]
    start = text.index("\nNETS ")
    nets = text[start:]
    for one, two in swaps:
        if nets.count(one) != 1 or nets.count(two) != 1:
            raise ValueError(f"cannot find {one} and {two} once each")
        nets = nets.replace(one, "\0").replace(two, one).replace("\0", two)
    print(f"test: chain 2 takes chain 3's tail from {late}, chain 3 takes chain 2's from {early}", flush=True)
    return text[:start] + nets


def widen_die(text, design):
    """Move the die's east edge out by one site."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1 + 54} {y1} ) ;" + text[die.end():]


def thin_bands_twice(text, design):
    """Narrow every M7 band below a third of the width, and lay each band twice, 1 nm apart."""
    header = re.search(r"^BLOCKAGES (\d+) ;", text, re.M)
    lines = re.findall(r"^    - LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\n", text, re.M)
    if not header or not lines:
        raise ValueError("no M7 blockages")
    doubled = ""
    for x0, y0, x1, y1 in lines:
        x0, x1 = int(x0) + 2000, int(x1) - 2000
        doubled += f"    - LAYER M7 RECT ( {x0} {y0} ) ( {x1} {y1} ) ;\n"
        doubled += f"    - LAYER M7 RECT ( {x0 + 1} {y0} ) ( {x1 + 1} {y1} ) ;\n"
    body = re.sub(r"^    - LAYER M7 RECT .*\n", "", text[header.end():], flags=re.M)
    count = int(header.group(1)) + len(lines)
    return text[:header.start()] + f"BLOCKAGES {count} ;\n" + doubled + body.lstrip("\n")


def lay_band_twice(text, design):
    """Lay the first M7 band a second time, 1 nm further east, and leave the others as they are."""
    header = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
    band = re.search(r"^    - LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\n", text, re.M)
    if not header or not band:
        raise ValueError("no M7 blockage")
    x0, y0, x1, y1 = (int(value) for value in band.groups())
    second = f"    - LAYER M7 RECT ( {x0 + 1} {y0} ) ( {x1 + 1} {y1} ) ;\n"
    print(f"test: band from {x0 / design.units:.3f} um laid again from {(x0 + 1) / design.units:.3f} um", flush=True)
    text = text[:band.end()] + second + text[band.end():]
    return text[:header.start()] + f"BLOCKAGES {int(header.group(1)) + 1} ;\n" + text[header.end():]


def run_check(lefs, layout, base):
    command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "ldpc_top", "--placed", str(layout)]
    if base:
        command += ["--base", str(base)]
    for lef in lefs:
        command += ["--lef", lef]
    print(f"test: checking {layout}", flush=True)
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    failed = re.findall(r"^check (.+?): FAIL \((.*)\)$", run.stdout, re.M)
    print(f"test: exit code {run.returncode}, {'; '.join(': '.join(item)[:160] for item in failed) or 'no failure'}",
          flush=True)
    return run.returncode, [name for name, _ in failed]


def main():
    parser = argparse.ArgumentParser(description="Run the floorplan check on bad copies of the top's final layouts")
    parser.add_argument("--layout", required=True, help="final DEF of the base outline")
    parser.add_argument("--reduced", required=True, help="final DEF of the reduced outline")
    parser.add_argument("--base", required=True, help="final DEF of the base outline that the reduced one was cut from")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--work", default=str(ROOT / "build/layout_check_cases/final"))
    args = parser.parse_args()
    results = Results()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read both layouts
    layouts = {}
    for outline, path in (("base", args.layout), ("reduced", args.reduced)):
        print(f"test: reading {path}", flush=True)
        layouts[outline] = (pathlib.Path(path).read_text(), check_floorplan.read_def(path))

    cases = [
        ("base as built", "base", None, None),
        ("reduced as built", "reduced", None, None),
        ("logic cell in the east strip", "base", move_into_strip, "east strip"),
        ("spare scan flop in no chain", "base", add_spare_flop, "scan coverage"),
        ("clk chains trade tails", "base", trade_tails, "scan balance"),
        ("reduced die one site too wide", "reduced", widen_die, "east strip cut"),
        ("bands under a third, each laid twice", "base", thin_bands_twice, "M7 bands"),
        ("one band laid twice, 1 nm apart", "base", lay_band_twice, "M7 bands laid once"),
    ]
    for name, outline, fault, expected in cases:
        text, design = layouts[outline]
        base = args.base if outline == "reduced" else None
        print(f"test: {name}", flush=True)
        if fault is None:
            code, failed = run_check(args.lef, args.layout if outline == "base" else args.reduced, base)
            results.check(name, code == 0 and not failed, f"exit code {code}")
            continue
        try:
            doctored = fault(text, design)
        except (ValueError, KeyError, IndexError, StopIteration) as error:
            results.check(name, False, f"cannot write the case: {error}")
            continue
        copy = work / f"{re.sub(r'[^a-z]+', '_', name)}.def"
        copy.write_text(doctored)
        code, failed = run_check(args.lef, copy, base)
        results.check(name, code != 0 and expected in failed, f"exit code {code}, expected '{expected}' to fail")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
