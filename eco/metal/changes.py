#!/usr/bin/env python3
"""Changes of a metal-only ECO: cells, nets and mask layers between two routed tops."""

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_sections(path):
    """Return each DEF section as a dict of item name to its normalized text."""
    sections = {name: {} for name in SECTIONS}
    current = None
    item = None
    lines = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in SECTIONS:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                if item is not None:
                    sections[current][item] = " ".join(lines)
                current, item, lines = None, None, []
                continue
            if words[0] == "-":
                if item is not None:
                    sections[current][item] = " ".join(lines)
                item = words[1].replace("\\", "")
                lines = [" ".join(words[2:])]
            else:
                lines.append(" ".join(words))
    return sections


def connections(text):
    """Return the pins that a net's DEF text connects, without its wiring."""
    head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE|WEIGHT|SOURCE)", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def compare_layouts(start, final):
    """Return the shapes that differ by layer and cell, and the cells of instances that differ.

    An instance that differs counts on every layer of its cell, as a via does.
    """
    import klayout.db as db

    layouts = []
    for path in (start, final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    differences = {}
    instances = {}
    state = {"cell": None}

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(layer, index_a, index_b):
        state["layer"] = f"{layer.layer}/{layer.datatype}"

    def shape(*args):
        key = (state["layer"], state["cell"])
        differences[key] = differences.get(key, 0) + 1

    def instance(side):
        def record(array, *args):
            layout = layouts[side]
            cell = layout.cell(array.cell_index)
            instances[cell.name] = instances.get(cell.name, 0) + 1
            for index in layout.layer_indexes():
                if not cell.bbox_per_layer(index).empty():
                    info = layout.get_info(index)
                    key = (f"{info.layer}/{info.datatype}", state["cell"])
                    differences[key] = differences.get(key, 0) + 1
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for event in ("polygon", "path", "box", "text"):
        getattr(diff, f"on_{event}_in_a_only")(shape)
        getattr(diff, f"on_{event}_in_b_only")(shape)
    diff.on_instance_in_a_only(instance(0))
    diff.on_instance_in_b_only(instance(1))
    same = diff.compare(layouts[0], layouts[1], db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Verbose)

    # Count every shape of a layer that only one layout has
    keys = [{f"{info.layer}/{info.datatype}": index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
            for layout in layouts]
    for side, other in ((0, 1), (1, 0)):
        for layer, index in keys[side].items():
            if layer in keys[other]:
                continue
            for cell in layouts[side].each_cell():
                count = cell.shapes(index).size()
                if count:
                    differences[(layer, cell.name)] = differences.get((layer, cell.name), 0) + count
    return same, differences, instances, layouts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the routed top before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--start-gds")
    parser.add_argument("--final-gds")
    parser.add_argument("--technology", help="KLayout technology, for the layers' names")
    parser.add_argument("--held", nargs="*", default=[], help="layers, by name, that must not change")
    parser.add_argument("--assignment", required=True, help="the plan's table of spare gates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Compare the DEF sections
    print(f"changes: reading {args.start} and {args.final}")
    start = read_sections(args.start)
    final = read_sections(args.final)
    report = []
    failures = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        changed = sorted(name for name in set(start[section]) | set(final[section])
                         if start[section].get(name) != final[section].get(name))
        report.append(f"{section.lower()}_changed {len(changed)}")
        if changed:
            failures.append(f"{section} differ: {' '.join(changed[:10])}")
    added = sorted(set(final["NETS"]) - set(start["NETS"]))
    removed = sorted(set(start["NETS"]) - set(final["NETS"]))
    rewired, rerouted = [], []
    for name in sorted(set(start["NETS"]) & set(final["NETS"])):
        if start["NETS"][name] == final["NETS"][name]:
            continue
        if connections(start["NETS"][name]) != connections(final["NETS"][name]):
            rewired.append(name)
        else:
            rerouted.append(name)
    report.append(f"nets_added {len(added)}")
    report.append(f"nets_removed {len(removed)}")
    report.append(f"nets_rewired {len(rewired)}")
    report.append(f"nets_rerouted_alone {len(rerouted)}")
    report.append(f"nets_changed {len(added) + len(rewired) + len(rerouted)}")
    for name in added:
        report.append(f"net added {name}")
    for name in rewired:
        report.append(f"net rewired {name}")
    for name in rerouted:
        report.append(f"net rerouted with its pins unchanged {name}")
    if removed:
        failures.append(f"nets removed: {' '.join(removed[:10])}")
    if rerouted:
        failures.append(f"nets rerouted that the patch does not touch: {' '.join(rerouted[:10])}")

    # List the spare gates used, by site
    sites = {}
    with open(args.assignment) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            site = "_".join(row["gate"].split("_")[:2])
            sites.setdefault(site, []).append(f"{row['gate'].split('_')[-1]} ({row['function']})")
    for site in sorted(sites, key=lambda name: int(name.split("_")[1])):
        report.append(f"site {site}: {', '.join(sites[site])}")

    # Compare the layouts layer by layer
    if args.start_gds and args.final_gds:
        print(f"changes: comparing {args.start_gds} and {args.final_gds} layer by layer")
        same, differences, instances, layouts = compare_layouts(args.start_gds, args.final_gds)
        layers = {}
        for (layer, cell), count in differences.items():
            layers.setdefault(layer, {})
            layers[layer][cell] = count
        names = {}
        if args.technology:
            text = open(args.technology).read()
            for name, layer in re.findall(r"'([\w.]+) : (\d+/\d+)'", text):
                names.setdefault(layer, name)
        report.append(f"gds_identical {1 if same else 0}")
        report.append(f"gds_layers_changed {len(layers)}")
        for layer in sorted(layers, key=lambda text: tuple(int(part) for part in text.split("/"))):
            cells = ", ".join(f"{cell} {count}" for cell, count in sorted(layers[layer].items()))
            report.append(f"layer {layer} {names.get(layer, '')}: {sum(layers[layer].values())} shapes differ ({cells})")
            if names.get(layer) in args.held:
                failures.append(f"held layer {names[layer]} changed")
            if any(cell != layouts[0].top_cell().name for cell in layers[layer]):
                failures.append(f"layer {layer} changed inside a cell")
        for cell, count in sorted(instances.items()):
            report.append(f"instance of {cell} differs {count}")
            if not cell.startswith("VIA_"):
                failures.append(f"an instance of {cell} differs")

    with open(args.out, "w") as out:
        for line in report:
            out.write(line + "\n")
    for line in report:
        if not line.startswith(("net ", "layer ", "site ")):
            print(f"changes: {line}")
    if failures:
        for failure in failures:
            print(f"changes: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
