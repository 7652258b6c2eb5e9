#!/usr/bin/env python3
# Testbench runs outside sign-off's bench list

import argparse
import pathlib
import re
import sys

from check_common import ROOT, Results, design_files, fail_early, fill_command, run_streamed

VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")


def main():
    parser = argparse.ArgumentParser(description="Run testbench runs of a design in the simulator and read each verdict")
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {seed}")
    parser.add_argument("--design", required=True, help="design JSON whose RTL and testbench files are simulated")
    parser.add_argument("--run", action="append", required=True, help="one run's plusargs, as one string")
    parser.add_argument("--cell-models", action="append", default=[], help="kit cell models that the RTL instantiates")
    parser.add_argument("--bench-file", action="append", default=[],
                        help="simulate these testbench files in place of the design's own")
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass",
                        help="the verdict that every run must give; fail is for a design that lacks the feature")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    results = Results()

    # Collect the RTL, the register-file models and the testbench
    try:
        design, files = design_files(args.design)
        bench = design["bench"]
    except (OSError, KeyError, ValueError) as error:
        fail_early(f"cannot read {args.design}: {error}")
    models = [ROOT / f"models/{macro}.v" for macro in design.get("macros", [])]
    models = [str(model) for model in models if model.is_file()]
    bench_files = [str(ROOT / path) for path in (args.bench_file or bench["files"])]
    inputs = files + models + args.cell_models + bench_files
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        fail_early(f"missing {', '.join(missing)}")
    file_list = work / "files.f"
    file_list.write_text("\n".join(inputs) + "\n")
    print(f"bench runs: {len(files)} RTL files, {len(models)} macro models, {len(bench_files)} bench files, "
          f"{len(args.run)} runs, each must {args.expect}", flush=True)

    # Run each and read its last verdict
    for index, plusargs in enumerate(args.run):
        command = fill_command(args.simulator, files=file_list, top=bench["top"], seed=1)
        command += plusargs.split()
        code, lines = run_streamed(command, work / f"run_{index}.log", f"run {index}")
        verdicts = [VERDICT.match(line).group(1) for line in lines if VERDICT.match(line)]
        if not verdicts:
            results.check(plusargs, False, f"no BENCH verdict, exit code {code}")
            continue
        verdict = verdicts[-1]
        if args.expect == "pass":
            results.check(plusargs, verdict == "PASS" and code == 0, f"BENCH {verdict}, exit code {code}")
        else:
            results.check(plusargs, verdict == "FAIL", f"BENCH {verdict}, exit code {code}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
