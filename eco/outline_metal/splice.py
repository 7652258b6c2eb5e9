#!/usr/bin/env python3
# Revision bit splice

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "NETS")


def read_items(path):
    """Return a DEF's lines and, for each section, its items as name and line range."""
    lines = open(path).read().split("\n")
    sections = {}
    current = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in SECTIONS and len(words) >= 2:
                current = words[0]
                sections[current] = {"start": number, "items": []}
            continue
        if words[0] == "END" and words[1:2] == [current]:
            sections[current]["end"] = number
            current = None
        elif words[0] == "-":
            sections[current]["items"].append([words[1].replace("\\", ""), number, number + 1])
        elif sections[current]["items"]:
            sections[current]["items"][-1][2] = number + 1
    missing = [name for name in SECTIONS if "end" not in sections.get(name, {})]
    if missing:
        raise SystemExit(f"splice: {path} has no complete {' '.join(missing)} section")
    return lines, sections


def item_texts(lines, section):
    return {name: "\n".join(lines[first:last]) for name, first, last in section["items"]}


def connections(text):
    """Return the pins of a net's DEF text, without its wiring."""
    head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE|WEIGHT|SOURCE)", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Take the rewired nets of a DEF into the DEF that it started from")
    parser.add_argument("--start", required=True)
    parser.add_argument("--rewired", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both layouts
    print(f"splice: reading {args.start} and {args.rewired}", flush=True)
    start_lines, start = read_items(args.start)
    rewired_lines, rewired = read_items(args.rewired)

    # Stop unless the cells and pins are the start's
    for name in ("COMPONENTS", "PINS"):
        if item_texts(start_lines, start[name]) != item_texts(rewired_lines, rewired[name]):
            sys.exit(f"splice: FAIL the rewired {name.lower()} differ from the start's")

    # Take each net whose pins changed, and each new net, from the rewired layout
    start_nets = item_texts(start_lines, start["NETS"])
    rewired_nets = item_texts(rewired_lines, rewired["NETS"])
    lost = sorted(set(start_nets) - set(rewired_nets))
    if lost:
        sys.exit(f"splice: FAIL nets missing from the rewired layout: {' '.join(lost[:10])}")
    changed = sorted(name for name in rewired_nets
                     if name not in start_nets or connections(start_nets[name]) != connections(rewired_nets[name]))
    if not changed:
        sys.exit("splice: FAIL no net changed its pins")

    # Write the start's layout with those nets replaced or added
    output = start_lines[:start["NETS"]["start"]]
    output.append(f"NETS {len(rewired_nets)} ;")
    for name, first, last in start["NETS"]["items"]:
        output.append(rewired_nets[name] if name in changed else "\n".join(start_lines[first:last]))
    output += [rewired_nets[name] for name in changed if name not in start_nets]
    output += start_lines[start["NETS"]["end"]:]
    with open(args.out, "w") as out:
        out.write("\n".join(output))
    for name in changed:
        print(f"splice: net {name} {'added' if name not in start_nets else 'rewired'}", flush=True)
    print(f"splice: {len(changed)} nets from the rewired layout, {len(start_nets) - len(changed)} kept", flush=True)


if __name__ == "__main__":
    main()
