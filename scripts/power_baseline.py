#!/usr/bin/env python3
# Power baseline figures

import argparse
import collections
import hashlib
import json
import pathlib
import re
import sys

from check_common import ROOT, read_netlist
from power_reports import (POWER_FIGURES, REGISTER_FILE_VIEWS, ReportError, macro_additions, read_activity,
                           read_configuration, read_power_table, read_report, relative, split_level, table)

LEVELS = ("ldpc_engine", "ldpc_edge", "ldpc_top", "ldpc_top_reduced", "ldpc_top_reduced_metal")
REQUIRED_LEVELS = ("ldpc_engine", "ldpc_edge", "ldpc_top")
TOPS = ("ldpc_top", "ldpc_top_reduced", "ldpc_top_reduced_metal")
PARTITIONS = ("ldpc_engine", "ldpc_edge")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")

# Instance groups
# Each rule gives a group, the pattern of the instance names that it holds, and the group that
# takes the unnamed gates feeding those instances. Synthesis flattens each level, so most gates
# carry no hierarchical name: such a gate joins the group of the named registers, macros and
# ports that its output reaches through other unnamed gates, its power split evenly over them.
# SOURCES hands a gate to the named cells that drive it instead, for the inputs of macros,
# partitions and output ports, whose logic belongs to whatever produces the data.
SOURCES = "sources"
OTHER = "Other"
CLOCK_TREE = ("Clock tree", r"^clkbuf_|_gate\.u_cell$", "Clock tree")

ENGINE_RULES = (
    ("Register files", r"^u_\w+\.u_macro(_\d+)?$", SOURCES),
    CLOCK_TREE,
    ("Check-state banks", r"^u_check_bank\.old_state", "Check-state banks"),
    ("Check-state banks", r"^u_check_bank\.new_state", "Check update"),
    ("Retired least and known parity", r"^u_check_bank\.g_retired_row|^u_parity\.", "Retired least and known parity"),
    ("Rotators", r"^u_own_write\.", "Rotators"),
    ("Own and return message selection", r"^u_(own|return)_read\.", "Own and return message selection"),
    ("Lane logic", r"^g_lane\[\d+\]\.u_lane\.", "Lane logic"),
    ("Schedule and roles", r"^u_schedule\.|^(step_start|valid|first|oldest|erased|retire|offset|bank|in_\w+"
     r"|own_row_[ab]|coupled_row)[\[$]", "Schedule and roles"),
    ("Link and port registers", r"^(fwd_in_word|fwd_in_beat|fwd_out_\w+|ret_in|load_(word|address|write)"
     r"|retire_\w+)[\[$]", "Link and port registers"),
)
ENGINE_VIAS = (("Lane logic", "Own and return message selection", "Rotators"),)

EDGE_RULES = (
    ("Register files", r"^u_\w+\.u_macro(_\d+)?$", SOURCES),
    CLOCK_TREE,
    ("Input register and quantizer", r"^u_input\.", "Input register and quantizer"),
    ("Load master", r"^u_load\.", "Load master"),
    ("Retire receiver", r"^u_retire\.", "Retire receiver"),
    ("Syndrome and uncorrected flag", r"^u_syndrome\.", "Syndrome and uncorrected flag"),
    ("Interval counters", r"^u_counters\.", "Interval counters"),
    ("Decision output", r"^u_output\.", "Decision output"),
)

TOP_RULES = (
    ("Partitions, counted by macro_mw", r"^u_engine_\d+$|^u_edge$", SOURCES),
    CLOCK_TREE,
    *((f"Forward rotator {link}", rf"^u_fwd_rot_{link}\.", f"Forward rotator {link}") for link in range(4)),
    *((f"Return rotator {link}", rf"^u_ret_rot_{link}\.", f"Return rotator {link}") for link in range(4)),
    ("Sequencer", r"^u_sequencer\.", "Sequencer"),
    ("Input pipeline", r"^u_input_pipe\.", "Input pipeline"),
    ("Output pipeline", r"^u_output_pipe\.", "Output pipeline"),
    ("Load broadcast", r"^u_load_broadcast\.", "Load broadcast"),
    ("Retire select", r"^u_retire_select\.", "Retire select"),
    ("Register block", r"^u_register(s|_port)\.", "Register block"),
    ("Reset synchronizers", r"^u_(reg_)?rst_sync\.", "Reset synchronizers"),
)

GROUPING = {
    "ldpc_engine": (ENGINE_RULES, ENGINE_VIAS, "Link and port registers"),
    "ldpc_edge": (EDGE_RULES, (), "Port buffers"),
    "ldpc_top": (TOP_RULES, (), "Port buffers"),
}

# Register file accesses in the window step, from the RTL's schedule
# Each entry gives the read and the write burst of one macro: its accesses, the bursts that one
# steady step holds (an engine loads and retires in one step of four), and what makes it.
BURSTS = {
    ("ldpc_engine", "u_llr_low"): ((72, 1, "issue, 2 passes of 36 columns"), (36, 0.25, "a position's load")),
    ("ldpc_engine", "u_llr_high"): ((72, 1, "issue, 2 passes of 36 columns"), (36, 0.25, "a position's load")),
    ("ldpc_engine", "u_own_sign"): ((72, 1, "issue, 2 passes of 36 columns"), (72, 1, "sign write, 2 passes")),
    ("ldpc_engine", "u_coupled_sign"): ((72, 1, "issue, 2 passes of 36 columns"), (72, 1, "sign write, 2 passes")),
    ("ldpc_engine", "u_posterior"): ((36, 0.25, "a position's retire"), (72, 1, "decision write, 2 passes")),
    ("ldpc_edge", "u_stage_low"): ((36, 1, "a position's load"), (36, 1, "a position's input beats")),
    ("ldpc_edge", "u_stage_high"): ((36, 1, "a position's load"), (36, 1, "a position's input beats")),
    ("ldpc_edge", "u_decisions"): ((16, 1, "a position's output beats"), (18, 1, "a retire, 2 columns a word")),
}


def fail(message):
    print(f"power baseline: FAIL ({message})", file=sys.stderr, flush=True)
    sys.exit(1)


def say(message):
    print(f"power baseline: {message}", flush=True)


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


# Library views

def lef_directions(paths):
    """Read each macro's signal pin directions from LEF files, bus bits folded into the bus."""
    directions = {}
    for path in paths:
        macro = pin = None
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND") and macro and pin:
                directions[macro].pop(pin, None)
            elif len(words) == 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return directions


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?|[(){}:;,]|\\\n')


def parse_liberty(text):
    """Parse Liberty text into nested groups: (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = collections.defaultdict(list)
        children = []
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                end = tokens.index(";", position)
                attributes[name].append(" ".join(tokens[position + 2:end]).strip('"'))
                position = end + 1
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                    position += 1
                else:
                    attributes[name].append(values)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected '{name}' in {kind}")
        return kind, arguments, attributes, children

    if tokens[:2] != ["library", "("]:
        raise ValueError("no library group")
    end = tokens.index(")")
    position = end + 2
    return group("library", tokens[2:end])


def energy_value(group):
    values = []
    for child in group[3]:
        for row in child[2].get("values", []):
            values += [float(value) for item in row for value in item.split(",")]
    return values


def read_register_file_view(path):
    """Read a register file's Liberty energy and leakage, and where it charges them."""
    say(f"reading {relative(path)}")
    try:
        library = parse_liberty(pathlib.Path(path).read_text())
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
    attributes = library[2]
    try:
        capacitance = attributes["capacitive_load_unit"][0]
        farads = float(capacitance[0]) * {"pf": 1e-12, "ff": 1e-15}[capacitance[1].lower()]
        volts = {"1V": 1.0, "1mV": 1e-3}[attributes["voltage_unit"][0]]
        leakage_unit = {"1uW": 1e-6, "1nW": 1e-9, "1pW": 1e-12, "1mW": 1e-3}[attributes["leakage_power_unit"][0]]
    except (KeyError, IndexError, ValueError, AttributeError) as error:
        fail(f"{path} gives no unit of capacitance, voltage or leakage: {error}")
    joules = farads * volts * volts
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    try:
        leakage = float(cell[2]["cell_leakage_power"][0]) * leakage_unit
    except (KeyError, IndexError, ValueError):
        fail(f"{path} gives no cell_leakage_power")
    if any(child[0] == "leakage_power" for child in cell[3]):
        fail(f"{path} gives leakage by state, which this record does not read")
    pins = {}
    for pin in cell[3]:
        if pin[0] not in ("pin", "bus"):
            continue
        entries = []
        for power in pin[3]:
            if power[0] != "internal_power":
                continue
            energies = energy_value(power)
            if not energies:
                fail(f"{path} gives {pin[1][0]} an internal power group without values")
            if max(energies) - min(energies) > 1e-9:
                fail(f"{path} gives {pin[1][0]} an energy that varies with edge or slew, which this record does not read")
            when = power[2].get("when", ["every state"])[0]
            entries.append((when, energies[0] * joules))
        if len({energy for _, energy in entries}) > 1:
            fail(f"{path} gives {pin[1][0]} an energy that varies with its state, which this record does not read")
        pins[pin[1][0]] = {
            "direction": pin[2].get("direction", ["?"])[0],
            "clock": pin[2].get("clock", ["false"])[0] == "true",
            "bus": pin[0] == "bus",
            "power": entries,
        }
    return {"path": path, "leakage_w": leakage, "pins": pins}


# Netlist groups

def level_kind(level):
    return "ldpc_top" if level.startswith("ldpc_top") else level


def instance_groups(level, netlist_path, lefs, rows, say=say):
    """Split a level's power table into its groups, with the power of each group's registers."""
    rules, vias, port_group = GROUPING[level_kind(level)]
    compiled = [(group, re.compile(pattern), feeder) for group, pattern, feeder in rules]
    say(f"reading {relative(netlist_path)}")
    try:
        modules = read_netlist(netlist_path)
    except (OSError, ValueError, IndexError) as error:
        raise ReportError(f"cannot read {netlist_path}: {error}")
    if len(modules) != 1:
        raise ReportError(f"{netlist_path} holds {len(modules)} modules, not one")
    module = next(iter(modules.values()))

    # Connect every net to its driver and loads
    masters = {}
    driver = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for port, direction in module.ports.items():
        for bit in module.port_bits(port):
            if direction == "input":
                driver[bit] = ("port", bit)
            else:
                loads[bit].append(("port", bit))
    for raw_name, (master, connections) in module.instances.items():
        name = raw_name.lstrip("\\")
        masters[name] = master
        if master not in lefs:
            raise ReportError(f"{netlist_path}: no LEF view gives the pins of {master} ({name})")
        for pin, bits in connections.items():
            direction = lefs[master].get(pin)
            if direction is None:
                raise ReportError(f"{netlist_path}: the LEF view of {master} has no signal pin {pin} ({name})")
            for bit in bits:
                if re.fullmatch(r"\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+", bit):
                    continue
                bit = bit.lstrip("\\")
                if direction == "output":
                    driver[bit] = ("cell", name)
                else:
                    loads[bit].append(("cell", name))
                    inputs[name].append(bit)
    outputs = collections.defaultdict(list)
    for bit, (kind, name) in driver.items():
        if kind == "cell":
            outputs[name].append(bit)

    # Name the fixed groups
    fixed = {}
    feeder = {}
    for name, master in masters.items():
        for group, pattern, feeds in compiled:
            if pattern.search(name):
                fixed[name] = group
                feeder[name] = feeds
                break
        else:
            if SEQUENTIAL_CELL.match(master) or master in lefs and master.startswith(("fakeregfile", "ldpc_")):
                fixed[name] = OTHER
                feeder[name] = OTHER

    # Trace each unnamed gate to the named cells that it feeds
    mixes = {}
    loops = 0
    for start in masters:
        if start in fixed or start in mixes:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in mixes:
                continue
            following = [load[1] for bit in outputs[name] for load in loads[bit]
                         if load[0] == "cell" and load[1] not in fixed and load[1] not in mixes]
            if not expanded:
                if name in active:
                    continue
                active.add(name)
                stack.append((name, True))
                for load in following:
                    if load in active:
                        loops += 1
                    else:
                        stack.append((load, False))
                continue
            mix = collections.defaultdict(float)
            ends = [load for bit in outputs[name] for load in loads[bit]]
            for kind, load in ends:
                part = 1.0 / len(ends)
                if kind == "port":
                    mix[SOURCES] += part
                elif load in fixed:
                    mix[feeder[load]] += part
                else:
                    for label, weight in mixes.get(load, {OTHER: 1.0}).items():
                        mix[label] += part * weight
            mixes[name] = dict(mix) if ends else {OTHER: 1.0}
            active.discard(name)

    # Trace each unnamed gate back to the named cells and ports that drive it
    origins = {}

    def origin_groups(start):
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in origins:
                continue
            drivers = [driver[bit] for bit in inputs[name] if bit in driver]
            if not expanded:
                active.add(name)
                stack.append((name, True))
                stack += [(cell, False) for kind, cell in drivers
                          if kind == "cell" and cell not in fixed and cell not in origins and cell not in active]
                continue
            found = set()
            for kind, cell in drivers:
                if kind == "port":
                    found.add(port_group)
                elif cell in fixed:
                    found.add(fixed[cell])
                else:
                    found |= origins.get(cell, set())
            origins[name] = found
            active.discard(name)
        return origins[start]

    # Share out each instance's power
    power = {name: (cell, total) for name, cell, _, _, _, total in rows}
    missing = [name for name in masters if name not in power]
    if missing:
        raise ReportError(f"the power table lacks {len(missing)} instances of {netlist_path}, the first {missing[0]}")
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (cell, watts) in power.items():
        if name in fixed or name not in masters:
            group = fixed.get(name, OTHER)
            share = {group: 1.0}
        else:
            share = collections.defaultdict(float)
            sources = None
            for label, weight in mixes[name].items():
                if label == SOURCES or any(via[0] == label for via in vias):
                    sources = origin_groups(name) if sources is None else sources
                if label == SOURCES:
                    for group in sorted(sources) or [OTHER]:
                        share[group] += weight / max(len(sources), 1)
                    continue
                for from_group, via_group, to_group in vias:
                    if label == from_group and via_group in sources:
                        label = to_group
                share[label] += weight
        for group, weight in share.items():
            groups[group][0] += weight if name in masters else 0.0
            groups[group][1] += weight * watts
            if name in fixed and SEQUENTIAL_CELL.match(cell):
                groups[group][2] += weight * watts
    if loops:
        say(f"{level}: {loops} gates close a loop of unnamed gates and count as {OTHER}")
    return groups


# Workload definition

def workload_run(design, selection):
    """Pick the design file's run that gives power, by sign-off's rule."""
    plusargs = design.get("bench", {}).get("plusargs", [])
    if not plusargs:
        return None
    if selection:
        wanted = set(selection.replace("+", " ").split())
        for run in plusargs:
            if wanted <= set(run.replace("+", " ").split()):
                return run
        return None
    named = [run for run in plusargs if "workload" in run]
    return named[0] if named else plusargs[0]


def window_value(value, figures):
    if value is None:
        return "none, the whole run"
    if isinstance(value, str):
        figure = figures.get(f"bench_{value}") if figures else None
        return f"FIGURE {value}" + (f" ({figure:g} ns in this build)" if figure is not None else "")
    return f"{value:g} ns"


def milliwatts(watts):
    return f"{1e3 * watts:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Write the power baseline's figures from a sign-off build")
    parser.add_argument("--build", default="build", help="build folder of a make signoff")
    parser.add_argument("--kit-lef", required=True, help="the kit's LEF folder")
    parser.add_argument("--kit-lib", required=True, help="the kit's Liberty folder")
    parser.add_argument("--output", required=True, help="reStructuredText file of the tables")
    parser.add_argument("--configurations", default=str(ROOT / "signoff"),
                        help="folder of the configurations that the runs used")
    args = parser.parse_args()
    try:
        write_figures(args)
    except ReportError as error:
        fail(str(error))


def write_figures(args):
    build = pathlib.Path(args.build)
    configurations_folder = pathlib.Path(args.configurations)
    signoff = build / "signoff"
    sections = []

    # Find the levels of this build
    levels = [level for level in LEVELS if (signoff / level).is_dir()]
    for level in REQUIRED_LEVELS:
        if level not in levels:
            fail(f"{signoff / level} is missing, a sign-off run of signoff/{level}.toml writes it")
    for level in LEVELS:
        if level not in levels:
            say(f"{level} is not in this build and is left out")

    # Read every level's sign-off figures and power table
    reports = {}
    tables = {}
    for level in levels:
        reports[level] = read_report(signoff / level)
        tables[level] = read_power_table(signoff / level / "power/instances.tsv")
    rows = []
    for level in levels:
        report, figures, verdict = reports[level]
        rows.append([level, verdict] + [f"{figures[name]:.3f}" for name in POWER_FIGURES[:8]]
                    + [f"{figures['workload_ns']:.1f}"])
    sections.append(table("Sign-off power at the workload (mW)",
                          ["Level", "Verdict", "Power", "Internal", "Switching", "Leakage", "Clock", "Sequential",
                           "Combinational", "Macro", "Window (ns)"], rows))

    # Check that the power table holds each level's figure
    # Sign-off's power and macro power hold macro_mw's addition, which the power table leaves out.
    splits = {}
    for level in levels:
        path = configurations_folder / f"{level}.toml"
        additions = macro_additions(read_configuration(path), path)
        splits[level] = split_level(level, reports[level][1], tables[level], additions)
        say(f"{level}: {splits[level]['listed_mw']:.3f} mW in the power table, "
            f"{splits[level]['added_mw']:.3f} mW added by macro_mw")

    # Group each level's instances
    lef_files = sorted(pathlib.Path(args.kit_lef).glob("*.lef"))
    lef_files += [build / partition / "views" / f"{partition}.lef" for partition in PARTITIONS]
    for path in lef_files:
        if not path.is_file():
            fail(f"{path} is missing")
    lefs = lef_directions(lef_files)
    rules_shown = set()
    for level in levels:
        groups = instance_groups(level, signoff / level / "layout/final.v", lefs, tables[level])
        total = sum(group[1] for group in groups.values())
        order = sorted((name for name in groups if name != OTHER), key=lambda name: -groups[name][1])
        if OTHER in groups:
            order.append(OTHER)
        rows = [[name, f"{groups[name][0]:.0f}", milliwatts(groups[name][1]), milliwatts(groups[name][2]),
                 f"{100 * groups[name][1] / total:.1f}"] for name in order]
        rows.append(["Sum", f"{sum(group[0] for group in groups.values()):.0f}", milliwatts(total), "", "100.0"])
        sections.append(table(f"{level}, power by group", ["Group", "Cells", "Power (mW)", "Of it registers (mW)",
                                                           "Share (%)"], rows))
        kind = level_kind(level)
        if kind not in rules_shown:
            rules_shown.add(kind)
            rules, vias, port_group = GROUPING[kind]
            rows = [[group, f"``{pattern}``", "its sources" if feeds == SOURCES else feeds]
                    for group, pattern, feeds in rules]
            rows += [[to_group, f"gates feeding {from_group} from {via_group}", to_group]
                     for from_group, via_group, to_group in vias]
            rows.append([port_group, "input ports, where a gate's sources count", "its sources"])
            sections.append(table(f"Group rules of {kind}",
                                  ["Group", "Instance names", "Unnamed gates feeding it go to"], rows))

    # Read the register files' views
    views = {name: read_register_file_view(pathlib.Path(args.kit_lib) / f"{name}.lib") for name in REGISTER_FILE_VIEWS}
    rows = []
    for name, view in views.items():
        for pin, entry in view["pins"].items():
            for when, joules in entry["power"]:
                rows.append([name, pin + ("[]" if entry["bus"] else ""), "clock" if entry["clock"] else entry["direction"],
                             f"{1e12 * joules:.3f}", when])
        rows.append([name, "whole cell", "leakage", f"{1e6 * view['leakage_w']:.1f} uW", "every state"])
    sections.append(table("Register file energy as the Liberty views charge it",
                          ["View", "Pin", "Kind", "Energy a transition (pJ)", "Condition"], rows))

    # Charge each register file from its activity
    power_rows = []
    access_rows = []
    macro_totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for level in [level for level in levels if level in PARTITIONS]:
        figures = reports[level][1]
        activity = read_activity(signoff / level / "activity/activity.tcl")
        step = figures.get("bench_step_cycles")
        if not isinstance(step, (int, float)) or step <= 0:
            fail(f"{level}'s report gives no bench_step_cycles")
        for name, cell, internal, switching, leakage, total in tables[level]:
            if cell not in views:
                continue
            view = views[cell]
            unit = name.split(".")[0]
            if (level, unit) not in BURSTS:
                fail(f"{level}: no schedule is known for the register file {name}")
            clocks = {}
            scalar = bus = 0.0
            for pin, entry in view["pins"].items():
                if not entry["power"]:
                    continue
                bits = [key for key in activity if key == f"{name}.{pin}" or key.startswith(f"{name}.{pin}[")]
                if not bits:
                    fail(f"{level}: the activity gives no toggles of {name}.{pin}")
                watts = sum(entry["power"][0][1] * activity[bit][0] for bit in bits)
                if entry["clock"]:
                    clocks[pin] = (watts, activity[bits[0]][0] / 2)
                elif entry["bus"]:
                    bus += watts
                else:
                    scalar += watts
            if set(clocks) != {"rclk", "wclk"}:
                fail(f"{level}: {name} lacks the activity of a clock pin")

            # Hold the view's clock and enable energy to sign-off's internal power
            # Sign-off's figure holds none of the energy that the view gives the address and data
            # buses, so they are shown apart.
            model = clocks["rclk"][0] + clocks["wclk"][0] + scalar
            if abs(model - internal) > 0.01 * internal:
                fail(f"{level}: {name}'s clock and enable energy at its activity gives {1e3 * model:.3f} mW, "
                     f"sign-off's internal power {1e3 * internal:.3f} mW")
            if abs(view["leakage_w"] - leakage) > 1e-3 * view["leakage_w"]:
                fail(f"{level}: {name}'s leakage differs from its Liberty view")
            power_rows.append([level, name, cell, milliwatts(clocks["rclk"][0]), milliwatts(clocks["wclk"][0]),
                               milliwatts(internal - clocks["rclk"][0] - clocks["wclk"][0]), milliwatts(switching),
                               milliwatts(leakage), milliwatts(total), milliwatts(bus)])

            # Count the accesses and the clock edges that serve none
            cycles = figures["workload_ns"] * 1e-9 * clocks["rclk"][1]
            duties = {}
            for enable in ("ren_in", "wen_in"):
                if f"{name}.{enable}" not in activity:
                    fail(f"{level}: the activity gives no {name}.{enable}")
                duties[enable] = activity[f"{name}.{enable}"][1]
            idle = clocks["rclk"][0] * (1 - duties["ren_in"]) + clocks["wclk"][0] * (1 - duties["wen_in"])
            read_burst, write_burst = BURSTS[(level, unit)]
            steady = (clocks["rclk"][0] * (1 - read_burst[0] * read_burst[1] / step)
                      + clocks["wclk"][0] * (1 - write_burst[0] * write_burst[1] / step))
            counts = [duties[enable] * cycles for enable in ("ren_in", "wen_in")]
            access_rows.append([level, name, f"{duties['ren_in'] * step:.1f}", f"{read_burst[0] * read_burst[1]:g}",
                                f"{counts[0] / read_burst[0]:.2f} x {read_burst[0]}",
                                f"{duties['wen_in'] * step:.1f}", f"{write_burst[0] * write_burst[1]:g}",
                                f"{counts[1] / write_burst[0]:.2f} x {write_burst[0]}", milliwatts(idle),
                                milliwatts(steady)])
            macro_totals[level][0] += total
            macro_totals[level][1] += idle
            macro_totals[level][2] += steady
            macro_totals[level][3] += 1
    sections.append(table("Register file power at the workload, one copy of each level (mW)",
                          ["Level", "Instance", "View", "rclk", "wclk", "Enables", "Output nets", "Leakage",
                           "Sign-off total", "Address and data pins, not in sign-off's figure"], power_rows))
    sections.append(table("Register file accesses at the workload, one copy of each level",
                          ["Level", "Instance", "Reads a step, run", "Reads a step, schedule", "Read bursts in the run",
                           "Writes a step, run", "Writes a step, schedule", "Write bursts in the run",
                           "Clock in idle cycles, run (mW)", "Clock in idle cycles, schedule (mW)"], access_rows))
    rows = [[f"{level}.{unit}", f"{read[0]} accesses, {read[2]}, {read[1]:g} a step",
             f"{write[0]} accesses, {write[2]}, {write[1]:g} a step"]
            for (level, unit), (read, write) in BURSTS.items()]
    sections.append(table("Register file bursts, from the RTL's schedule", ["Macro", "Read burst", "Write burst"],
                          rows))

    # Add up the decoder from its levels
    # Each partition counts at its power less macro_mw's addition, and the engine's one run stands
    # for all four copies.
    engine = splits["ldpc_engine"]
    edge = splits["ldpc_edge"]
    for top in [level for level in TOPS if level in levels]:
        figures = reports[top][1]
        copies = collections.Counter(cell for _, cell, *_ in tables[top])
        if copies["ldpc_engine"] != 4 or copies["ldpc_edge"] != 1:
            fail(f"{top} holds {copies['ldpc_engine']} engines and {copies['ldpc_edge']} edge units")
        own = figures["power_mw"] - figures["macro_power_mw"]
        parts = [("Window engine", "ldpc_engine", 4, engine), ("Edge unit", "ldpc_edge", 1, edge)]
        rows = []
        decoder = own
        register_files = 0.0
        for label, level, count, level_figures in parts:
            power, macros = level_figures["power_mw"], level_figures["macro_mw"]
            rows.append([label, level, str(count), f"{power:.3f}", f"{count * (power - macros):.3f}",
                         f"{count * macros:.3f}", f"{count * power:.3f}"])
            decoder += count * power
            register_files += count * macros
        rows.append(["Top's own cells", top, "1", f"{own:.3f}", f"{own:.3f}", "0.000", f"{own:.3f}"])
        rows.append(["Decoder", "", "", "", f"{decoder - register_files:.3f}", f"{register_files:.3f}",
                     f"{decoder:.3f}"])
        rows.append([f"{top}'s own figure, partitions at macro_mw", top, "1", f"{figures['power_mw']:.3f}",
                     f"{own:.3f}", f"{figures['macro_power_mw']:.3f} (partitions)", f"{figures['power_mw']:.3f}"])
        sections.append(table(f"Decoder power on {top} (mW)",
                              ["Part", "Sign-off run", "Copies", "Power a copy", "Logic", "Register files", "Power"],
                              rows))
        say(f"{top}: decoder {decoder:.3f} mW, of it {register_files:.3f} mW in register files")

    # Add up the register files of the decoder
    rows = []
    for level, (total, idle, steady, macros) in macro_totals.items():
        count = 4 if level == "ldpc_engine" else 1
        rows.append([level, str(count), str(count * macros),
                     milliwatts(count * total), milliwatts(count * idle), milliwatts(count * steady)])
        say(f"{level}: register files {1e3 * total:.3f} mW, of it {1e3 * idle:.3f} mW of clock in idle cycles")
    sums = [sum(count * values[index] for values, count in
                ((macro_totals[level], 4 if level == "ldpc_engine" else 1) for level in macro_totals))
            for index in range(3)]
    rows.append(["Decoder", "", str(sum(int(row[2]) for row in rows))] + [milliwatts(value) for value in sums])
    sections.append(table("Register files in the decoder (mW)",
                          ["Level", "Copies", "Macros", "Sign-off power", "Clock in idle cycles, run",
                           "Clock in idle cycles, schedule"], rows))

    # Record the workload's definition
    case_folder = ROOT / "tests/cases/workload"
    files = sorted(path for path in case_folder.glob("*") if path.is_file())
    if not files:
        fail(f"{case_folder} holds no file")
    rows = [[f"``{relative(path)}``", str(len(path.read_text().splitlines())), f"``{digest(path)}``"]
            for path in files]
    sections.append(table("Workload case", ["File", "Lines", "SHA-256"], rows))
    designs = sorted((ROOT / "designs").glob("*.json"))
    rows = []
    for path in designs:
        try:
            design = json.loads(path.read_text())
        except ValueError as error:
            fail(f"cannot read {path}: {error}")
        run = workload_run(design, None)
        if run is None:
            fail(f"{path} names no bench run")
        defines = ", ".join(design.get("bench", {}).get("defines", design.get("defines", []))) or "none"
        rows.append([f"``{relative(path)}``", f"``{run}``", defines, f"``{digest(path)}``"])
    sections.append(table("Workload run in each design file", ["Design file", "Run", "Defines", "SHA-256"], rows))
    rows = []
    for path in sorted((ROOT / "signoff").glob("*.toml")):
        configuration = read_configuration(path)
        if "design" not in configuration:
            continue
        level = configuration.get("name", path.stem)
        power = configuration.get("power", {})
        figures = reports[level][1] if level in reports else None
        try:
            design = json.loads((ROOT / configuration["design"]).read_text())
        except (OSError, ValueError) as error:
            fail(f"cannot read the design file of {path}: {error}")
        run = workload_run(design, power.get("workload"))
        if run is None:
            fail(f"{path}: the workload {power.get('workload')} is none of its design file's runs")
        rows.append([f"``{relative(path)}``", f"``{configuration['design']}``", f"``{run}``",
                     window_value(power.get("from_ns"), figures), window_value(power.get("to_ns"), figures),
                     f"``{digest(path)}``"])
    sections.append(table("Power window of each configuration",
                          ["Configuration", "Design file", "Run", "From", "To", "SHA-256"], rows))

    # Write the tables
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(sections))
    say(f"wrote {len(sections)} tables to {output}")


if __name__ == "__main__":
    main()
