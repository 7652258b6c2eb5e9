#!/usr/bin/env python3
# Decoder power targets on doctored reports
#
# Each case copies every run that the decoder sum reads, with the logic cells' and the register
# files' power scaled by a factor of their own in the power tables and the reports alike, so
# that the decoder lands below both targets, above the power target alone or above the logic
# target alone. The build as it stands is judged too, and its verdict printed, and a copy whose
# report names another engine layout must stop the check.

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
from check_power_targets import DECODER_TARGET_MW, LOGIC_TARGET_MW, TOPS  # noqa: E402
from power_reports import PARTITION_VIEWS, REGISTER_FILE_VIEWS, decoder_sum, read_level  # noqa: E402

MACRO_VIEWS = REGISTER_FILE_VIEWS + PARTITION_VIEWS


def runs(build):
    """List each run of the decoder sum: its folder under the build and its configuration."""
    listed = [(f"signoff/{level}", ROOT / "signoff" / f"{level}.toml", level)
              for level in ("ldpc_engine", "ldpc_edge") + TOPS]
    for copy in (1, 2, 3):
        listed.append((f"power_engines/u_engine_{copy}/signoff", build / f"power_engines/u_engine_{copy}/ldpc_engine.toml",
                       "ldpc_engine"))
    return listed


def scale_run(source, target, level, logic_factor, macro_factor):
    """Copy a run with its logic and macro rows scaled, and its report made to agree."""
    (target / "power").mkdir(parents=True, exist_ok=True)
    lines = (source / "power/instances.tsv").read_text().splitlines(keepends=True)
    for index, line in enumerate(lines[1:], start=1):
        fields = line.rstrip("\n").split("\t")
        factor = macro_factor if fields[1] in MACRO_VIEWS else logic_factor
        lines[index] = "\t".join(fields[:2] + [repr(float(value) * factor) for value in fields[2:]]) + "\n"
    (target / "power/instances.tsv").write_text("".join(lines))
    report = json.loads((source / "report.json").read_text())
    figures = report["figures"]
    figures["power_mw"] = level["logic_mw"] * logic_factor + level["macro_mw"] * macro_factor + level["added_mw"]
    figures["macro_power_mw"] = level["macro_mw"] * macro_factor + level["added_mw"]
    (target / "report.json").write_text(json.dumps(report))


def run_check(build, copies):
    command = [sys.executable, str(ROOT / "scripts/check_power_targets.py"), "--build", str(build),
               "--engine-copies", str(copies)]
    print(f"test: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print("\n".join(f"test| {line}" for line in run.stdout.splitlines() if line.startswith(("check", "power"))),
          flush=True)
    return run


def verdicts(output):
    return {(top, kind): word for top, kind, word in
            re.findall(r"^check (\w+) decoder (power|logic power): (PASS|FAIL)", output, re.M)}


def main():
    parser = argparse.ArgumentParser(description="See the decoder power targets pass and fail")
    parser.add_argument("--build", default="build", help="build folder of the sign-off runs and power-engines")
    parser.add_argument("--work", required=True, help="folder for the doctored copies")
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve()
    work = pathlib.Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    results = Results()

    # Judge the build as it stands
    run = run_check(build, build / "power_engines")
    found = verdicts(run.stdout)
    results.check("build as it stands", len(found) == 2 * len(TOPS) and run.returncode == (
        1 if "FAIL" in found.values() else 0), f"exit code {run.returncode}, "
        + ", ".join(f"{top} {kind} {word}" for (top, kind), word in sorted(found.items())))

    # Find the decoder's logic and register files in the build
    levels = {folder: read_level(build / folder, configuration, name) for folder, configuration, name in runs(build)}
    engines = [("u_engine_0", levels["signoff/ldpc_engine"])] + [
        (f"u_engine_{copy}", levels[f"power_engines/u_engine_{copy}/signoff"]) for copy in (1, 2, 3)]
    decoder = decoder_sum(levels["signoff/ldpc_top"], engines, levels["signoff/ldpc_edge"])
    logic, register_files = decoder["logic_mw"], decoder["register_file_mw"]
    print(f"test: the build's decoder draws {logic:.3f} mW of logic and {register_files:.3f} mW in register files",
          flush=True)

    # Land each case where it must
    cases = (("below both targets", 0.90 * LOGIC_TARGET_MW, 0.90 * DECODER_TARGET_MW, "PASS", "PASS"),
             ("above the power target", 0.90 * LOGIC_TARGET_MW, 1.02 * DECODER_TARGET_MW, "FAIL", "PASS"),
             ("above the logic target", 1.02 * LOGIC_TARGET_MW, 0.95 * DECODER_TARGET_MW, "PASS", "FAIL"))
    for name, logic_mw, power_mw, power_verdict, logic_verdict in cases:
        copy = work / re.sub(r"\W+", "_", name)
        logic_factor = logic_mw / logic
        macro_factor = (power_mw - logic_mw) / register_files
        for folder, configuration, _ in runs(build):
            scale_run(build / folder, copy / folder, levels[folder], logic_factor, macro_factor)
        for number in (1, 2, 3):
            for file_name in ("ldpc_engine.toml", "ldpc_engine.json"):
                shutil.copy(build / f"power_engines/u_engine_{number}/{file_name}",
                            copy / f"power_engines/u_engine_{number}/{file_name}")
        run = run_check(copy, copy / "power_engines")
        found = verdicts(run.stdout)
        expected = {(top, kind): word for top in TOPS
                    for kind, word in (("power", power_verdict), ("logic power", logic_verdict))}
        code = 1 if "FAIL" in (power_verdict, logic_verdict) else 0
        results.check(name, found == expected and run.returncode == code,
                      f"decoder {power_mw:.1f} mW with {logic_mw:.1f} mW of logic, exit code {run.returncode}, "
                      f"{len([word for word in found.values() if word == 'FAIL'])} of {len(found)} targets failed")

    # Stop on an engine copy measured on another layout
    copy = work / "below_both_targets"
    path = copy / "power_engines/u_engine_2/signoff/report.json"
    report = json.loads(path.read_text())
    report["inputs"]["build/ldpc_engine/route/ldpc_engine.def"] = "0" * 64
    path.write_text(json.dumps(report))
    run = run_check(copy, copy / "power_engines")
    found = re.search(r"^check inputs: FAIL \(engine copy 2 ran on other inputs .*ldpc_engine\.def", run.stdout, re.M)
    results.check("engine copy on another layout", run.returncode == 1 and found is not None,
                  f"exit code {run.returncode}, " + ("the expected line" if found else "no line on engine copy 2"))
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
