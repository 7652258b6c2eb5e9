#!/usr/bin/env python3
# Kept pin check on doctored layouts
#
# Each case copies the reduced outline's DEF with one fault in its pins: a kept pin one track
# off, a kept pin on another layer, two east pins swapped, an east pin off the new edge, a pin
# missing, and a kept supply strap dropped. The kept pin check must pass the copy as it is and
# fail each fault by the check that names it.

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results  # noqa: E402

PIN = re.compile(r"^    - (\S+) \+ NET .*?;\n", re.M | re.S)
PLACE = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N")


def pin_statements(text):
    """Return each pin's statement by name, with its span in the text."""
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS")
    return {match.group(1): match for match in PIN.finditer(text, start, end)}


def shift_pin(text, name, dx, dy):
    """Move one pin by the given offset."""
    match = pin_statements(text)[name]
    moved = PLACE.sub(lambda place: f"+ {place.group(1)} ( {int(place.group(2)) + dx} {int(place.group(3)) + dy} ) N",
                      match.group(0))
    return text[:match.start()] + moved + text[match.end():]


def relayer_pin(text, name, layer):
    """Put one pin's shapes on another layer."""
    match = pin_statements(text)[name]
    changed = re.sub(r"\+ LAYER \S+", f"+ LAYER {layer}", match.group(0))
    return text[:match.start()] + changed + text[match.end():]


def swap_pins(text, first, second):
    """Exchange the places of two pins."""
    statements = pin_statements(text)
    places = {name: PLACE.search(statements[name].group(0)) for name in (first, second)}
    first_y = int(places[first].group(3))
    second_y = int(places[second].group(3))
    text = shift_pin(text, first, 0, second_y - first_y)
    return shift_pin(text, second, 0, first_y - second_y)


def drop_pin(text, name):
    """Remove one pin and count one pin fewer."""
    match = pin_statements(text)[name]
    text = text[:match.start()] + text[match.end():]
    count = re.search(r"^PINS (\d+) ;", text, re.M)
    return text[:count.start()] + f"PINS {int(count.group(1)) - 1} ;" + text[count.end():]


def drop_supply_shape(text, name):
    """Remove the last shape of a supply pin, which lies west of the one that the edge may cut."""
    match = pin_statements(text)[name]
    lines = match.group(0).split("\n")
    index = max(number for number, line in enumerate(lines) if "+ LAYER" in line)
    if "+ FIXED" in lines[index] or "+ PORT" in lines[index]:
        raise ValueError(f"the last shape of {name} shares its line with the placement")
    del lines[index]
    return text[:match.start()] + "\n".join(lines) + text[match.end():]


def run_check(base, reduced):
    command = [sys.executable, str(ROOT / "scripts/check_kept_pins.py"), "--base", str(base), "--reduced", str(reduced)]
    print(f"test: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    failed = re.findall(r"^check (.+?): FAIL \((.*)\)$", run.stdout, re.M)
    print(f"test: exit code {run.returncode}, {'; '.join(': '.join(item) for item in failed) or 'no failure'}",
          flush=True)
    return run.returncode, [name for name, _ in failed]


def main():
    parser = argparse.ArgumentParser(description="Run the kept pin check on doctored copies of the reduced outline")
    parser.add_argument("--base", required=True)
    parser.add_argument("--reduced", required=True)
    parser.add_argument("--work", default=str(ROOT / "build/checks_kept_pins/cases"))
    args = parser.parse_args()
    results = Results()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(args.reduced).read_text()

    # Pick the pins to spoil: the first west and south pins, and the two lowest east pins
    sys.path.insert(0, str(ROOT / "scripts"))
    from check_kept_pins import height, on_east_edge, read_layout
    die, pins = read_layout(args.reduced)
    signals = {name: pin for name, pin in pins.items() if not pin["supply"]}
    west = min(name for name, pin in signals.items() if pin["shapes"][0][1] == die[0])
    south = min(name for name, pin in signals.items() if pin["shapes"][0][2] == die[1])
    east = sorted((name for name, pin in signals.items() if on_east_edge(pin, die)), key=lambda name: height(signals[name]))
    supply = min(name for name, pin in pins.items() if pin["supply"])
    results.check("pins picked", len(east) >= 2, f"west {west}, south {south}, east {east[:2]}, supply {supply}")

    cases = [
        ("unchanged", text, None),
        ("kept pin one track off", shift_pin(text, west, 0, 48), "kept signal pins in place"),
        ("kept pin on another layer", relayer_pin(text, south, "M4"), "kept signal pins in place"),
        ("east pins swapped", swap_pins(text, east[0], east[1]), "east pins in order"),
        ("east pin off the edge", shift_pin(text, east[0], -1000, 0), "east pins on the new edge"),
        ("pin missing", drop_pin(text, west), "same signal pins"),
        ("kept supply strap dropped", drop_supply_shape(text, supply), "kept supply pins in place"),
    ]
    for name, doctored, expected in cases:
        copy = work / f"{re.sub(r'[^a-z]+', '_', name)}.def"
        copy.write_text(doctored)
        code, failed = run_check(args.base, copy)
        if expected is None:
            results.check(name, code == 0 and not failed, f"exit code {code}")
        else:
            results.check(name, code != 0 and expected in failed, f"exit code {code}, expected '{expected}' to fail")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
