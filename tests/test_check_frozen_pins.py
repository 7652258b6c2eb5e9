#!/usr/bin/env python3
# Frozen pin check on doctored layouts
#
# Each case copies the checked DEF with one fault: a signal pin one track off, on another layer
# or swapped with its neighbor, a pin missing or added, a supply shape moved or dropped, the die
# grown and, against a layout, a partition moved. The frozen pin check must pass the copy as it
# is and fail each fault by the check that names it, against the layout an ECO started from or
# against one revision of a release's pin table.

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results  # noqa: E402
from check_kept_pins import read_layout  # noqa: E402
from test_check_kept_pins import drop_pin, drop_supply_shape, pin_statements, relayer_pin, shift_pin, swap_pins  # noqa: E402

SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def add_pin(text, name, copy):
    """Add a copy of one pin under another name and count one pin more."""
    match = pin_statements(text)[name]
    added = match.group(0).replace(f"- {name} + NET {name} ", f"- {copy} + NET {copy} ", 1)
    if added == match.group(0):
        raise ValueError(f"cannot rename {name}")
    text = text[:match.end()] + added + text[match.end():]
    count = re.search(r"^PINS (\d+) ;", text, re.M)
    return text[:count.start()] + f"PINS {int(count.group(1)) + 1} ;" + text[count.end():]


def move_supply_shape(text, name, dx):
    """Move the last shape of a supply pin sideways, keeping its size."""
    match = pin_statements(text)[name]
    shapes = list(SHAPE.finditer(match.group(0)))
    if not shapes:
        raise ValueError(f"no shape in {name}")
    last = shapes[-1]
    layer, x0, y0, x1, y1 = last.groups()
    moved = f"+ LAYER {layer} ( {int(x0) + dx} {y0} ) ( {int(x1) + dx} {y1} )"
    statement = match.group(0)[:last.start()] + moved + match.group(0)[last.end():]
    return text[:match.start()] + statement + text[match.end():]


def grow_die(text, dx):
    """Move the die's east edge out."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1 + dx} {y1} ) ;" + text[die.end():]


def move_partition(text, name, dx):
    """Move one partition instance sideways."""
    line = re.compile(rf"^(\s*- {name} ldpc_\w+\s+\+ FIXED \( )(-?\d+)( -?\d+ \) \w+)", re.M)
    changed, count = line.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + dx}{match.group(3)}", text, count=1)
    if count != 1:
        raise ValueError(f"no partition {name}")
    return changed


def run_check(reference, after):
    command = [sys.executable, str(ROOT / "scripts/check_frozen_pins.py"), *reference, "--after", str(after)]
    print(f"test: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    failed = re.findall(r"^check (.+?): FAIL \((.*)\)$", run.stdout, re.M)
    print(f"test: exit code {run.returncode}, {'; '.join(': '.join(item) for item in failed) or 'no failure'}",
          flush=True)
    return run.returncode, [name for name, _ in failed]


def main():
    parser = argparse.ArgumentParser(description="Run the frozen pin check on doctored copies of a layout")
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--before", help="final DEF of the layout that an ECO started from")
    reference.add_argument("--table", help="pin table of a release")
    parser.add_argument("--revision", choices=["base", "reduced"], help="revision of the table")
    parser.add_argument("--after", required=True)
    parser.add_argument("--work", default=str(ROOT / "build/checks_frozen_pins/cases"))
    args = parser.parse_args()
    if args.table and not args.revision:
        parser.error("--table needs --revision")
    reference = ["--table", args.table, "--revision", args.revision] if args.table else ["--before", args.before]
    results = Results()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(args.after).read_text()

    # Pick the pins to spoil: the first west and south pins, two neighbors on the east edge and a supply
    die, pins = read_layout(args.after)
    signals = {name: pin for name, pin in pins.items() if not pin["supply"]}
    west = min(name for name, pin in signals.items() if pin["shapes"][0][1] == die[0])
    south = min(name for name, pin in signals.items() if pin["shapes"][0][2] == die[1])
    east = sorted((name for name, pin in signals.items() if pin["shapes"][0][3] == die[2]),
                  key=lambda name: pins[name]["shapes"][0][2])
    supply = min(name for name, pin in pins.items() if pin["supply"])
    results.check("pins picked", len(east) >= 2, f"west {west}, south {south}, east {east[:2]}, supply {supply}")

    cases = [
        ("unchanged", lambda: text, None),
        ("signal pin one track off", lambda: shift_pin(text, west, 0, 48), "signal pins in place"),
        ("signal pin on another layer", lambda: relayer_pin(text, south, "M4"), "signal pins in place"),
        ("east pins swapped", lambda: swap_pins(text, east[0], east[1]), "signal pins in place"),
        ("pin missing", lambda: drop_pin(text, west), "same pins"),
        ("pin added", lambda: add_pin(text, west, "spare_test_pin"), "same pins"),
        ("supply shape moved", lambda: move_supply_shape(text, supply, 2160), "supply pins in place"),
        ("supply shape dropped", lambda: drop_supply_shape(text, supply), "supply pins in place"),
        ("die grown", lambda: grow_die(text, 54), "same die"),
    ]
    if args.before:
        cases.append(("partition moved", lambda: move_partition(text, "u_engine_0", 54), "partitions in place"))
    for name, doctor, expected in cases:
        try:
            doctored = doctor()
        except (ValueError, KeyError) as error:
            results.check(name, False, f"cannot write the case: {error}")
            continue
        copy = work / f"{re.sub(r'[^a-z]+', '_', name)}.def"
        copy.write_text(doctored)
        code, failed = run_check(reference, copy)
        if expected is None:
            results.check(name, code == 0 and not failed, f"exit code {code}")
        else:
            results.check(name, code != 0 and expected in failed, f"exit code {code}, expected '{expected}' to fail")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
