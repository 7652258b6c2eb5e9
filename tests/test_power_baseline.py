#!/usr/bin/env python3
# Power baseline on doctored sign-off folders
#
# The figures are written once from the build as it stands. Each other case links a copy of the
# build's sign-off folders with one input spoiled, and the script must stop on it with the
# message given. The addition cases put macro_mw's figure into the engine's report, its
# configuration or both, where only both together may pass, with the decoder's figures unchanged.

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results  # noqa: E402

INPUTS = ("report.json", "power/instances.tsv", "layout/final.v", "activity/activity.tcl")
LEVELS = ("ldpc_engine", "ldpc_edge", "ldpc_top")


def link_build(build, work):
    """Link every input of the script from the build into a folder of its own."""
    shutil.rmtree(work, ignore_errors=True)
    for level in LEVELS:
        for name in INPUTS:
            source = build / "signoff" / level / name
            if level == "ldpc_top" and name.startswith("activity"):
                continue
            target = work / "signoff" / level / name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(source.resolve())
    for partition in ("ldpc_engine", "ldpc_edge"):
        target = work / partition / "views" / f"{partition}.lef"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.symlink_to((build / partition / "views" / f"{partition}.lef").resolve())


def replace(work, relative_path, change):
    """Put a changed copy in place of one linked input."""
    path = work / relative_path
    text = path.read_text()
    path.unlink()
    path.write_text(change(text))


def drop_power_figure(text):
    report = json.loads(text)
    del report["figures"]["power_mw"]
    return json.dumps(report)


def garble_power_line(text):
    lines = text.splitlines(keepends=True)
    lines[1000] = lines[1000].replace("\t", " ", 1)
    return "".join(lines)


def drop_power_line(text):
    lines = text.splitlines(keepends=True)
    victim = next(index for index, line in enumerate(lines) if line.startswith("u_sequencer."))
    return "".join(lines[:victim] + lines[victim + 1:])


def drop_clock_activity(text):
    return re.sub(r'^set "::so::activity\(u_llr_low\.u_macro\.rclk\)".*\n', "", text, flags=re.M)


CASES = (
    ("report without a power figure", "signoff/ldpc_engine/report.json", drop_power_figure,
     r"gives no figure power_mw"),
    ("power table with a garbled line", "signoff/ldpc_edge/power/instances.tsv", garble_power_line,
     r"line 1001 does not parse"),
    ("power table without a sequencer cell", "signoff/ldpc_top/power/instances.tsv", drop_power_line,
     r"the power table lacks 1 instances"),
    ("activity without a macro clock", "signoff/ldpc_engine/activity/activity.tcl", drop_clock_activity,
     r"gives no toggles of u_llr_low\.u_macro\.rclk"),
)


def add_engine_addition(text):
    """Give each engine register file 0.5 mW more, as macro_mw would."""
    report = json.loads(text)
    for name in ("power_mw", "macro_power_mw"):
        report["figures"][name] += 5 * 0.5
    return json.dumps(report)


def write_configurations(folder, addition):
    """Copy the configurations, with an addition for the engine's register files where one is given."""
    folder.mkdir(parents=True, exist_ok=True)
    for path in (ROOT / "signoff").glob("*.toml"):
        text = path.read_text()
        if path.name == "ldpc_engine.toml" and addition is not None:
            text = re.sub(r'^(to_ns = .*)$', rf"\1\nmacro_mw.fakeregfile_128x64 = {addition}", text, count=1, flags=re.M)
            if "macro_mw.fakeregfile_128x64" not in text:
                raise SystemExit(f"test: cannot add macro_mw to {path}")
        (folder / path.name).write_text(text)
    return folder


def decoder_table(path):
    text = path.read_text() if path.is_file() else ""
    match = re.search(r"\.\. list-table:: Decoder power on ldpc_top \(mW\).*?\n\n(.*?)(?=\n\.\. |\Z)", text, re.S)
    return match.group(1) if match else None


def run_script(build, output, kit, configurations=None):
    command = [sys.executable, str(ROOT / "scripts/power_baseline.py"), "--build", str(build), "--output", str(output),
               *kit]
    if configurations:
        command += ["--configurations", str(configurations)]
    print(f"test: running {' '.join(command)}", flush=True)
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="See the power baseline stop on spoiled inputs")
    parser.add_argument("--build", default="build", help="build folder of a make signoff")
    parser.add_argument("--kit-lef", required=True, help="the kit's LEF folder")
    parser.add_argument("--kit-lib", required=True, help="the kit's Liberty folder")
    parser.add_argument("--work", required=True, help="folder for the doctored copies")
    args = parser.parse_args()
    kit = ["--kit-lef", args.kit_lef, "--kit-lib", args.kit_lib]
    build = pathlib.Path(args.build).resolve()
    work = pathlib.Path(args.work).resolve()
    results = Results()

    # Write the figures from the build as it stands
    run = run_script(build, work / "figures.rst", kit)
    written = re.search(r"wrote (\d+) tables", run.stdout)
    results.check("build as it stands", run.returncode == 0 and written is not None,
                  f"exit code {run.returncode}, " + (f"{written.group(1)} tables" if written
                                                     else run.stderr.strip()[-200:]))

    # Subtract exactly the configured addition, and stop on a wrong one
    baseline = decoder_table(work / "figures.rst")
    additions = (("engine addition in report and configuration", True, 0.5, None),
                 ("engine addition in the configuration alone", False, 0.5,
                  r"ldpc_engine: the power table's .* mW of macro_mw do not make the report's"),
                 ("engine addition in the report alone", True, None,
                  r"ldpc_engine: the power table's .* mW of macro_mw do not make the report's"),
                 ("wrong engine addition", True, 0.4,
                  r"ldpc_engine: the power table's .* mW of macro_mw do not make the report's"))
    for name, in_report, addition, expected in additions:
        copy = work / re.sub(r"\W+", "_", name)
        link_build(build, copy)
        if in_report:
            replace(copy, "signoff/ldpc_engine/report.json", add_engine_addition)
        configurations = write_configurations(copy / "configurations", addition)
        run = run_script(copy, copy / "figures.rst", kit, configurations)
        message = run.stderr.strip().splitlines()[-1] if run.stderr.strip() else "no message"
        if expected is None:
            same = baseline is not None and decoder_table(copy / "figures.rst") == baseline
            results.check(name, run.returncode == 0 and same,
                          f"exit code {run.returncode}, decoder table "
                          + ("equal to the build's" if same else f"differs from the build's, {message[:160]}"))
        else:
            results.check(name, run.returncode == 1 and re.search(expected, message) is not None,
                          f"exit code {run.returncode}, {message[:160]}")

    # Stop on each spoiled input
    for name, path, change, expected in CASES:
        copy = work / re.sub(r"\W+", "_", name)
        link_build(build, copy)
        replace(copy, path, change)
        run = run_script(copy, copy / "figures.rst", kit)
        message = run.stderr.strip().splitlines()[-1] if run.stderr.strip() else "no message"
        results.check(name, run.returncode == 1 and re.search(expected, message) is not None,
                      f"exit code {run.returncode}, {message[:160]}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
