#!/usr/bin/env python3
"""Splice the changed nets of a rewired DEF into the DEF that it started from."""

import argparse
import re
import sys


def read_blocks(path):
    """Return the DEF's lines, and for each section its items' names and line ranges."""
    lines = open(path).read().split("\n")
    sections = {}
    current = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
                current = words[0]
                sections[current] = {"start": number, "items": []}
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            sections[current]["end"] = number
            current = None
        elif words[0] == "-":
            sections[current]["items"].append([words[1].replace("\\", ""), number, number + 1])
        elif sections[current]["items"]:
            sections[current]["items"][-1][2] = number + 1
    return lines, sections


def pins(text):
    head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE|WEIGHT|SOURCE)", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--rewired", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both DEFs
    start_lines, start = read_blocks(args.start)
    rewired_lines, rewired = read_blocks(args.rewired)

    def text(lines, item):
        return "\n".join(lines[item[1]:item[2]])

    def table(lines, section):
        return {item[0]: text(lines, item) for item in section["items"]}

    # Check that the cells and pins are the start's
    for name in ("COMPONENTS", "PINS"):
        if table(start_lines, start[name]) != table(rewired_lines, rewired[name]):
            raise SystemExit(f"splice: the rewired {name} differ from the start's")

    # Take each net whose pins changed, and every new net, from the rewired DEF
    start_nets = table(start_lines, start["NETS"])
    rewired_nets = table(rewired_lines, rewired["NETS"])
    changed = [name for name in rewired_nets
               if name not in start_nets or pins(start_nets[name]) != pins(rewired_nets[name])]
    lost = sorted(set(start_nets) - set(rewired_nets))
    if lost:
        raise SystemExit(f"splice: nets lost in the rewired DEF: {' '.join(lost[:10])}")
    output = start_lines[:start["NETS"]["start"]]
    output.append(f"NETS {len(rewired_nets)} ;")
    for item in start["NETS"]["items"]:
        output.append(rewired_nets[item[0]] if item[0] in changed else text(start_lines, item))
    for name in changed:
        if name not in start_nets:
            output.append(rewired_nets[name])
    output.extend(start_lines[start["NETS"]["end"]:])
    with open(args.out, "w") as out:
        out.write("\n".join(output))
    kept = len([name for name in start_nets if name not in changed])
    print(f"splice: {len(changed)} nets from {args.rewired}, {kept} kept from {args.start}")


if __name__ == "__main__":
    main()
