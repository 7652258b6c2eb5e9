#!/usr/bin/env python3
# Register file additions on doctored partition reports
#
# Each case copies the edge unit's report and power table, lowers its register files to the
# powers that gating is expected to give (stage memories 2.2 and 2.3 mW, decisions 1.1 mW), and
# adds to the report's figures what the case's configuration adds, as sign-off does. The update
# must write 0.80 and 1.90 mW, the check must pass on them and fail on any other figure.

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
from macro_addition import rewrite_configuration  # noqa: E402
from power_reports import read_level  # noqa: E402

GATED_MW = {"u_stage_low.u_macro": 2.2, "u_stage_high.u_macro": 2.3, "u_decisions.u_macro": 1.1}
EXPECTED = {"fakeregfile_128x64": 0.80, "fakeregfile_64x64": 1.90}
INSTANCES = {"fakeregfile_128x64": 2, "fakeregfile_64x64": 1}


def write_report(source, folder, additions):
    """Copy a report and power table with the gated powers and the given additions."""
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "power").mkdir(parents=True)
    lines = (source / "power/instances.tsv").read_text().splitlines(keepends=True)
    report = json.loads((source / "report.json").read_text())
    figures = report["figures"]
    changed = 0
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in GATED_MW:
            old = float(fields[5])
            new = GATED_MW[fields[0]] * 1e-3
            fields[2] = repr(float(fields[2]) + new - old)
            fields[5] = repr(new)
            lines[index] = "\t".join(fields) + "\n"
            for name in ("power_mw", "macro_power_mw"):
                figures[name] += 1e3 * (new - old)
            changed += 1
    if changed != len(GATED_MW):
        raise SystemExit(f"test: {source} holds {changed} of the {len(GATED_MW)} edge unit register files")
    for master, value in additions.items():
        for name in ("power_mw", "macro_power_mw"):
            figures[name] += value * INSTANCES[master]
    (folder / "power/instances.tsv").write_text("".join(lines))
    (folder / "report.json").write_text(json.dumps(report))


def write_configuration(path, additions):
    shutil.copy(ROOT / "signoff/ldpc_edge.toml", path)
    needed = {master: ("", 0.0, value) for master, value in additions.items()}
    rewrite_configuration(path, needed)


def run_script(report, configuration, action):
    command = [sys.executable, str(ROOT / "scripts/macro_addition.py"), "ldpc_edge", "--report", str(report),
               "--configuration", str(configuration), action]
    print(f"test: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print("\n".join(f"test| {line}" for line in run.stdout.splitlines()), flush=True)
    return run


def main():
    parser = argparse.ArgumentParser(description="See the register file additions written, passed and failed")
    parser.add_argument("--build", default="build", help="build folder of a make signoff")
    parser.add_argument("--work", required=True, help="folder for the doctored copies")
    args = parser.parse_args()
    source = pathlib.Path(args.build).resolve() / "signoff/ldpc_edge"
    work = pathlib.Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    results = Results()

    # Take the build's report back to Liberty's figures, whatever its configuration added
    level = read_level(source, ROOT / "signoff/ldpc_edge.toml", "ldpc_edge")
    base = work / "base"
    (base / "power").mkdir(parents=True)
    shutil.copy(source / "power/instances.tsv", base / "power/instances.tsv")
    report = level["report"]
    for name in ("power_mw", "macro_power_mw"):
        report["figures"][name] -= level["added_mw"]
    (base / "report.json").write_text(json.dumps(report))

    # Write the additions into a configuration without any
    configuration = work / "update.toml"
    write_configuration(configuration, {})
    write_report(base, work / "plain", {})
    run = run_script(work / "plain", configuration, "--update")
    text = configuration.read_text()
    written = {master: float(value) for master, value in re.findall(r"^macro_mw\.(\w+) = (\S+)$", text, re.M)}
    results.check("update", run.returncode == 0 and written == EXPECTED, f"exit code {run.returncode}, wrote {written}")

    # Pass on the written figures, with the report that they give
    write_report(base, work / "added", EXPECTED)
    run = run_script(work / "added", configuration, "--check")
    results.check("written figures", run.returncode == 0, f"exit code {run.returncode}")

    # Fail on each wrong figure and on a missing one
    cases = (("addition too small", {"fakeregfile_128x64": 0.79, "fakeregfile_64x64": 1.90},
              r"check ldpc_edge macro_mw.fakeregfile_128x64: FAIL \(configured 0.79 mW, needed 0.80"),
             ("addition too large", {"fakeregfile_128x64": 0.80, "fakeregfile_64x64": 2.00},
              r"check ldpc_edge macro_mw.fakeregfile_64x64: FAIL \(configured 2.00 mW, needed 1.90"),
             ("addition missing", {"fakeregfile_128x64": 0.80},
              r"check ldpc_edge macro_mw.fakeregfile_64x64: FAIL \(configured 0.00 mW, needed 1.90"))
    for name, additions, expected in cases:
        folder = work / re.sub(r"\W+", "_", name)
        write_report(base, folder, additions)
        write_configuration(folder / "ldpc_edge.toml", additions)
        run = run_script(folder, folder / "ldpc_edge.toml", "--check")
        found = re.search(expected, run.stdout, re.M) is not None
        results.check(name, run.returncode == 1 and found, f"exit code {run.returncode}, "
                      + ("the expected line" if found else "no line " + expected))

    # Fail on a configuration that does not match the run
    run = run_script(work / "plain", configuration, "--check")
    found = re.search(r"check inputs: FAIL \(ldpc_edge: the power table's .* do not make the report's", run.stdout)
    results.check("configuration unlike the run", run.returncode == 1 and found is not None,
                  f"exit code {run.returncode}, " + ("the expected line" if found else "no mismatch found"))
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
