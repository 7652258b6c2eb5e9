# Sign-off power reports

import collections
import json
import math
import pathlib
import re
import tomllib

from check_common import ROOT

POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
                 "workload_energy_nj")
POWER_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
REGISTER_FILE_VIEWS = ("fakeregfile_128x64", "fakeregfile_64x64")
PARTITION_VIEWS = ("ldpc_engine", "ldpc_edge")
TOLERANCE_MW = 0.01

# Drop limit's charge for each register file
DROP_MACRO_MW = 3.0


class ReportError(Exception):
    pass


def relative(path):
    path = pathlib.Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def quiet(message):
    pass


# Report, power table and activity

def read_report(folder, say=quiet):
    path = pathlib.Path(folder) / "report.json"
    say(f"reading {relative(path)}")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    for name in POWER_FIGURES:
        if not isinstance(figures.get(name), (int, float)) or isinstance(figures.get(name), bool):
            raise ReportError(f"{path} gives no figure {name}")
    if report.get("checks", {}).get("power", {}).get("status") is None:
        raise ReportError(f"{path} has no power check")
    return report, figures, verdict


def read_power_table(path, say=quiet):
    say(f"reading {relative(path)}")
    rows = []
    try:
        with open(path) as file:
            header = file.readline().rstrip("\n")
            if header != POWER_HEADER:
                raise ReportError(f"{path} does not start with the power table's header")
            for number, line in enumerate(file, start=2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 6:
                        raise ValueError
                    watts = [float(value) for value in fields[2:]]
                except ValueError:
                    raise ReportError(f"{path} line {number} does not parse: {line.strip()[:100]}")
                if min(watts) < 0 or not all(math.isfinite(value) for value in watts):
                    raise ReportError(f"{path} line {number} gives a negative or infinite power")
                rows.append((fields[0], fields[1], *watts))
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise ReportError(f"{path} lists no instance")
    return rows


def read_activity(path, say=quiet):
    """Read each pin's toggle density (per second) and duty from sign-off's activity table."""
    say(f"reading {relative(path)}")
    activity = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, start=1):
                # Stop at the loop that applies the table
                if line.startswith("foreach "):
                    break
                match = ACTIVITY_LINE.match(line.rstrip("\n"))
                try:
                    if match is None:
                        raise ValueError
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise ReportError(f"{path} line {number} does not parse: {line.strip()[:100]}")
                activity[match.group(1).replace("\\", "")] = (density, duty)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not activity:
        raise ReportError(f"{path} gives no activity")
    return activity


# Configurations

def read_configuration(path):
    """Read a configuration with its included files, as one table."""
    merged = {}
    try:
        data = tomllib.loads(pathlib.Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in read_configuration(ROOT / include).items():
            if isinstance(value, dict):
                merged.setdefault(key, {}).update(value)
            else:
                merged.setdefault(key, value)
    for key, value in data.items():
        if isinstance(value, dict):
            merged.setdefault(key, {}).update(value)
        else:
            merged[key] = value
    return merged


def macro_additions(configuration, path):
    """The figure in mW that [power] macro_mw adds to each instance of a master."""
    additions = configuration.get("power", {}).get("macro_mw", {})
    if not isinstance(additions, dict):
        raise ReportError(f"{path}: [power] macro_mw is not a table of masters")
    for master, value in additions.items():
        if not isinstance(value, (int, float)) or isinstance(value, bool) or value < 0:
            raise ReportError(f"{path}: macro_mw.{master} is not a figure in mW")
    return dict(additions)


# Level split

def split_level(level, figures, rows, additions):
    """Split a level's sign-off power into its logic and its macros, without macro_mw's addition.

    Sign-off adds macro_mw to the power and the macro power of the report, and leaves the
    power table as Liberty gives it, so the table and the report must differ by exactly the
    instances of each master times its addition.
    """
    counts = collections.Counter(cell for _, cell, *_ in rows)
    for master in additions:
        if not counts[master]:
            raise ReportError(f"{level}: macro_mw.{master} names a master that the power table does not hold")
    added = sum(value * counts[master] for master, value in additions.items())
    listed = 1e3 * sum(row[5] for row in rows)
    if abs(listed + added - figures["power_mw"]) > TOLERANCE_MW:
        raise ReportError(f"{level}: the power table's {listed:.3f} mW and {added:.3f} mW of macro_mw do not make "
                          f"the report's {figures['power_mw']:.3f} mW")
    macros = 1e3 * sum(row[5] for row in rows if row[1] in REGISTER_FILE_VIEWS + PARTITION_VIEWS)
    if abs(macros + added - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise ReportError(f"{level}: the power table's macros draw {macros:.3f} mW and macro_mw adds {added:.3f} mW, "
                          f"the report's macro power is {figures['macro_power_mw']:.3f} mW")
    register_files = [row for row in rows if row[1] in REGISTER_FILE_VIEWS]
    return {
        "power_mw": figures["power_mw"] - added,
        "logic_mw": figures["power_mw"] - figures["macro_power_mw"],
        "macro_mw": figures["macro_power_mw"] - added,
        "added_mw": added,
        "listed_mw": listed,
        "register_files": len(register_files),
        "register_file_mw": 1e3 * sum(row[5] for row in register_files),
        "additions": {master: (value, counts[master]) for master, value in additions.items()},
    }


def read_level(folder, configuration_path, level, say=quiet):
    """Read one sign-off run and split its power as its configuration adds to it."""
    report, figures, verdict = read_report(folder, say)
    if report["checks"]["power"]["status"] != "pass":
        raise ReportError(f"{relative(folder)}: the power check did not pass")
    rows = read_power_table(pathlib.Path(folder) / "power/instances.tsv", say)
    configuration = read_configuration(configuration_path)
    split = split_level(level, figures, rows, macro_additions(configuration, configuration_path))
    return {"folder": pathlib.Path(folder), "report": report, "figures": figures, "verdict": verdict, "rows": rows,
            "configuration": configuration, **split}


# Decoder sum

def decoder_sum(top, engines, edge):
    """Add the decoder up from its top's own cells, its four engines and its edge unit."""
    copies = collections.Counter(cell for _, cell, *_ in top["rows"])
    if copies["ldpc_engine"] != len(engines) or copies["ldpc_edge"] != 1:
        raise ReportError(f"the top holds {copies['ldpc_engine']} engines and {copies['ldpc_edge']} edge units, "
                          f"against {len(engines)} engine runs and one edge unit run")
    if top["register_files"]:
        raise ReportError("the top holds register files of its own")
    parts = [(name, level) for name, level in engines] + [("u_edge", edge)]
    own = top["logic_mw"]
    logic = own + sum(level["logic_mw"] for _, level in parts)
    register_files = sum(level["macro_mw"] for _, level in parts)
    return {"parts": parts, "own_mw": own, "logic_mw": logic, "register_file_mw": register_files,
            "power_mw": logic + register_files}


# Tables

def table(title, headers, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines) + "\n"


def text_table(headers, rows):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [headers] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)
