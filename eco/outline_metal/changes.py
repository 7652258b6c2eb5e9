#!/usr/bin/env python3
# Revision bit change list

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
JOIN = re.compile(r"^u_registers\.u_revision_join_(\d+)\.u_gate$")
TIE = re.compile(r"^u_registers\.u_revision_(\d+)\.u_(high|low)$")


def read_sections(path):
    """Return each DEF section as a dict of item name to its text on one line."""
    sections = {name: {} for name in SECTIONS}
    current = None
    item = None
    lines = []
    with open(path) as layout:
        for line in layout:
            words = line.replace("\\", "").split()
            if not words:
                continue
            if current is None:
                if words[0] in SECTIONS:
                    current = words[0]
                continue
            if words[0] == "END" and words[1:2] == [current]:
                if item is not None:
                    sections[current][item] = " ".join(lines)
                current, item, lines = None, None, []
            elif words[0] == "-":
                if item is not None:
                    sections[current][item] = " ".join(lines)
                item = words[1]
                lines = [" ".join(words[2:])]
            else:
                lines.append(" ".join(words))
    return sections


def connections(text):
    """Return the pins that a net's text connects, without its wiring."""
    head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE|WEIGHT|SOURCE)", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def pin_nets(nets):
    """Map each cell pin to the net that it is on."""
    found = {}
    for name, text in nets.items():
        for inst, pin in connections(text):
            if inst != "PIN":
                found[(inst, pin)] = name
    return found


def tie_on(nets, net):
    """Return the revision tie that drives a net, as name, bit and side, or None."""
    for inst, pin in connections(nets.get(net, "")):
        match = TIE.match(inst)
        if match and pin in ("H", "L"):
            return inst, int(match.group(1)), match.group(2)
    return None


def compare_layouts(start, final):
    """Count the shapes that differ by layer and cell, and the cells of instances that differ.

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
    state = {}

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
    return same, differences, instances, layouts[0].top_cell().name


def parse_move(text):
    match = re.fullmatch(r"(\d+)=(high|low)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"cannot read the move '{text}', which must be BIT=high or BIT=low")
    return int(match.group(1)), match.group(2)


def main():
    parser = argparse.ArgumentParser(description="List what a revision bit change altered between two routed tops")
    parser.add_argument("--start", required=True, help="DEF of the routed top before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology, for the layers' names")
    parser.add_argument("--held", nargs="*", default=[], help="layers, by name, that must not change")
    parser.add_argument("--expect", nargs="+", type=parse_move, required=True, help="the moves, as BIT=high or BIT=low")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Compare the cells, pins and grid
    print(f"changes: reading {args.start} and {args.final}", flush=True)
    start = read_sections(args.start)
    final = read_sections(args.final)
    report = []
    failures = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        changed = sorted(name for name in set(start[section]) | set(final[section])
                         if start[section].get(name) != final[section].get(name))
        report.append(f"{section.lower()}_changed {len(changed)}")
        if changed:
            failures.append(f"{section.lower()} differ: {' '.join(changed[:10])}")

    # Find the cell pins that moved to another net
    start_pins = pin_nets(start["NETS"])
    final_pins = pin_nets(final["NETS"])
    moved = sorted(key for key in set(start_pins) | set(final_pins) if start_pins.get(key) != final_pins.get(key))
    moves = {}
    for inst, pin in moved:
        before, after = start_pins.get((inst, pin)), final_pins.get((inst, pin))
        report.append(f"pin moved {inst}/{pin} from {before} to {after}")
        join = JOIN.match(inst)
        tie = TIE.match(inst)
        if join and pin == "B" and before and after:
            bit = int(join.group(1))
            old, new = tie_on(start["NETS"], before), tie_on(final["NETS"], after)
            moves[bit] = new[2] if new and new[1] == bit else None
            report.append(f"bit {bit} from {old[0] if old else before} to {new[0] if new else after}")
            if moves[bit] is None:
                failures.append(f"bit {bit} moved to {after}, which no tie of its own revision cell drives")
        elif tie and pin in ("H", "L") and before is None:
            continue
        else:
            failures.append(f"{inst}/{pin} moved from {before} to {after}")
    expected = dict(args.expect)
    report.append(f"bits_moved {len(moves)}")
    if moves != expected:
        failures.append(f"bits moved {sorted(moves.items())}, expected {sorted(expected.items())}")

    # Sort the nets into added, removed, rewired and rerouted alone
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
    report += [f"nets_added {len(added)}", f"nets_removed {len(removed)}", f"nets_rewired {len(rewired)}",
               f"nets_rerouted_alone {len(rerouted)}"]
    report += [f"net added {name}" for name in added]
    report += [f"net rewired {name}" for name in rewired]
    report += [f"net rerouted with its pins unchanged {name}" for name in rerouted]
    if removed:
        failures.append(f"nets removed: {' '.join(removed[:10])}")
    if rerouted:
        failures.append(f"nets rerouted that the change does not touch: {' '.join(rerouted[:10])}")

    # Compare the masks layer by layer
    print(f"changes: comparing {args.start_gds} and {args.final_gds} layer by layer", flush=True)
    same, differences, instances, top = compare_layouts(args.start_gds, args.final_gds)
    names = {}
    for name, layer in re.findall(r"'([\w.]+) : (\d+/\d+)'", open(args.technology).read()):
        names.setdefault(layer, name)
    layers = {}
    for (layer, cell), count in differences.items():
        layers.setdefault(layer, {})[cell] = count
    report.append(f"gds_identical {1 if same else 0}")
    report.append(f"gds_layers_changed {len(layers)}")
    for layer in sorted(layers, key=lambda text: tuple(int(part) for part in text.split("/"))):
        cells = ", ".join(f"{cell} {count}" for cell, count in sorted(layers[layer].items()))
        report.append(f"layer {layer} {names.get(layer, '')}: {sum(layers[layer].values())} shapes differ ({cells})")
        if names.get(layer) in args.held:
            failures.append(f"held layer {names[layer]} changed")
        if any(cell != top for cell in layers[layer]):
            failures.append(f"layer {layer} changed inside a cell")
    for cell, count in sorted(instances.items()):
        report.append(f"instance of {cell} differs {count}")
        if not cell.startswith("VIA_"):
            failures.append(f"an instance of {cell} differs")

    # Write the list and judge it
    with open(args.out, "w") as out:
        out.write("\n".join(report) + "\n")
    for line in report:
        print(f"changes: {line}", flush=True)
    for failure in failures:
        print(f"changes: FAIL {failure}", flush=True)
    if failures:
        sys.exit(1)
    print("changes: PASS", flush=True)


if __name__ == "__main__":
    main()
