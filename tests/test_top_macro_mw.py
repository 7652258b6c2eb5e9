#!/usr/bin/env python3
# Partition charge at the tops on doctored configurations
#
# Every case copies the configurations with each top's macro_mw set to its partition's logic
# plus 3 mW a register file, to 0.1 mW, as the build's runs give them, and then spoils one.

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results  # noqa: E402
from power_reports import DROP_MACRO_MW, read_level  # noqa: E402

TOPS = ("ldpc_top", "ldpc_top_reduced", "ldpc_top_reduced_metal")


def set_figure(text, partition, value):
    line = re.compile(rf"^macro_mw\.{partition} = .*$", re.M)
    if len(line.findall(text)) != 1:
        raise SystemExit(f"test: a top's configuration does not set macro_mw.{partition} once")
    return line.sub("" if value is None else f"macro_mw.{partition} = {value}", text)


def write_configurations(folder, figures, change=None):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for path in (ROOT / "signoff").glob("*.toml"):
        text = path.read_text()
        if path.stem in TOPS:
            for partition, value in figures.items():
                text = set_figure(text, partition, value)
        if change and path.stem == change[0]:
            text = change[1](text)
        (folder / path.name).write_text(text)


def run_check(build, folder):
    command = [sys.executable, str(ROOT / "scripts/check_top_macro_mw.py"), "--build", str(build),
               "--configurations", str(folder)]
    print(f"test: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print("\n".join(f"test| {line}" for line in run.stdout.splitlines()), flush=True)
    return run


def main():
    parser = argparse.ArgumentParser(description="See the tops' partition charge check pass and fail")
    parser.add_argument("--build", default="build", help="build folder of the partitions' sign-off runs")
    parser.add_argument("--work", required=True, help="folder for the doctored configurations")
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve()
    work = pathlib.Path(args.work).resolve()
    results = Results()

    # Find the figures that the build's partition runs give
    figures = {}
    for partition in ("ldpc_engine", "ldpc_edge"):
        level = read_level(build / "signoff" / partition, ROOT / "signoff" / f"{partition}.toml", partition)
        figures[partition] = round(level["logic_mw"] + DROP_MACRO_MW * level["register_files"], 1)
    print(f"test: the partitions' runs give {figures}", flush=True)

    # Pass on the right figures
    write_configurations(work / "right", figures)
    run = run_check(build, work / "right")
    results.check("right figures", run.returncode == 0, f"exit code {run.returncode}")

    # Fail on each spoiled configuration
    cases = (("engine 0.1 mW high on the reduced top",
              ("ldpc_top_reduced", lambda text: set_figure(text, "ldpc_engine", round(figures["ldpc_engine"] + 0.1, 1))),
              r"check ldpc_top_reduced macro_mw.ldpc_engine: FAIL"),
             ("edge unit unset on the base top", ("ldpc_top", lambda text: set_figure(text, "ldpc_edge", None)),
              r"check ldpc_top macro_mw.ldpc_edge: FAIL \(not set"),
             ("engine window over the whole run",
              ("ldpc_engine", lambda text: re.sub(r'^(from_ns|to_ns) = .*\n', "", text, flags=re.M)),
              r"check inputs: FAIL \(.*ldpc_engine.toml sets the power window from None"))
    for name, change, expected in cases:
        folder = work / re.sub(r"\W+", "_", name)
        write_configurations(folder, figures, change)
        run = run_check(build, folder)
        found = re.search(expected, run.stdout, re.M) is not None
        results.check(name, run.returncode == 1 and found,
                      f"exit code {run.returncode}, " + ("the expected line" if found else "no line " + expected))
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
