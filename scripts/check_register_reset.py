#!/usr/bin/env python3
# Register transfers across core resets

import argparse
import pathlib
import re
import sys

from check_common import CHECK_LINE, ROOT, SUMMARY, Results, design_files, fail_early, fill_command, run_streamed

BENCH = ROOT / "tests/register_reset/ldpc_register_reset_tb.sv"
BENCH_TOP = "ldpc_register_reset_tb"
BENCH_CHECKS = ["configuration", "read_data stability", "whole value", "acknowledge after reset", "write outcome",
                "single access", "completion"]
READS = re.compile(r"^register-reset: (\d+) reads, (\d+) read before the reset, (\d+) read after the reset, "
                   r"closest read_data change (-?[\d.]+) ns")
WRITES = re.compile(r"^register-reset: (\d+) writes, (\d+) performed after the reset, (\d+) kept by the repeat, "
                    r"(\d+) undone by the reset, (\d+) in the window \((\d+) kept, (\d+) undone\)")
VERDICT = re.compile(r"^register-reset: (PASS|FAIL)$")


def main():
    parser = argparse.ArgumentParser(description="Sweep a core reset across register reads and writes of the whole RTL")
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {seed}")
    parser.add_argument("--cell-models", action="append", default=[], help="kit cell models that the RTL instantiates")
    parser.add_argument("--design", default=str(ROOT / "designs/ldpc_top.json"))
    parser.add_argument("--work", default=str(ROOT / "build/checks_register_reset"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--substitute", action="append", default=[], metavar="ORIGINAL=COPY",
                        help="simulate COPY in place of the RTL file ORIGINAL")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="plusarg for the bench, such as +length_last=6 for a short sweep")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    results = Results()

    # Collect the RTL, the register-file models and the kit's cells
    try:
        design, files = design_files(args.design)
    except (OSError, KeyError, ValueError) as error:
        fail_early(f"cannot read {args.design}: {error}")
    for substitution in args.substitute:
        original, _, copy = substitution.partition("=")
        original = str((ROOT / original).resolve())
        if original not in files or not pathlib.Path(copy).is_file():
            fail_early(f"cannot substitute {copy} for {original}")
        files[files.index(original)] = str(pathlib.Path(copy).resolve())
        print(f"register-reset: {copy} stands in for {original}", flush=True)
    models = [ROOT / f"models/{macro}.v" for macro in design.get("macros", [])]
    models = [str(model) for model in models if model.is_file()]
    inputs = files + models + args.cell_models + [str(BENCH)]
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        fail_early(f"missing {', '.join(missing)}")
    if not models:
        fail_early("no register-file model found in models/")
    file_list = work / "files.f"
    file_list.write_text("\n".join(inputs) + "\n")
    print(f"register-reset: {len(files)} RTL files, {len(models)} macro models, "
          f"{len(args.cell_models)} cell model files, seed {args.seed}", flush=True)

    # Run the bench
    command = fill_command(args.simulator, files=file_list, top=BENCH_TOP, seed=args.seed) + args.plusarg
    code, lines = run_streamed(command, work / "simulation.log", "simulator")

    # Read its verdicts
    bench_passed = 0
    bench_failed = 0
    seen = []
    summary = None
    reads = None
    writes = None
    verdict = None
    for line in lines:
        check = CHECK_LINE.match(line)
        if check:
            results.check(check.group(1), check.group(2) == "PASS", check.group(3))
            seen.append(check.group(1))
            bench_passed += check.group(2) == "PASS"
            bench_failed += check.group(2) == "FAIL"
        elif SUMMARY.match(line):
            summary = tuple(int(value) for value in SUMMARY.match(line).groups())
        elif READS.match(line):
            reads = READS.match(line).groups()
        elif WRITES.match(line):
            writes = [int(value) for value in WRITES.match(line).groups()]
        elif VERDICT.match(line):
            verdict = VERDICT.match(line).group(1)
        elif line.startswith("check "):
            results.check("bench line", False, f"cannot read '{line[:80]}'")
    results.check("simulator exit", code == 0, f"exit code {code}")
    missing = [name for name in BENCH_CHECKS if name not in seen]
    results.check("bench checks", not missing, f"missing {', '.join(missing)}" if missing else
                  f"all {len(BENCH_CHECKS)} reported")
    consistent = summary == (bench_passed, bench_failed) and verdict == ("FAIL" if bench_failed else "PASS")
    results.check("bench summary", consistent,
                  f"bench reports {summary} and {verdict}, {bench_passed} passed and {bench_failed} failed read")

    # Ask for a sweep that reached every outcome
    if reads is None:
        results.check("read summary", False, "no line with the count of reads")
    else:
        count, before, after = (int(value) for value in reads[:3])
        closest = reads[3]
        results.check("read summary", count > 0 and before > 0 and after > 0,
                      f"{count} reads, {before} read before the reset, {after} after, "
                      f"closest read_data change {closest} ns from a loading edge")
    if writes is None:
        results.check("write summary", False, "no line with the count of writes")
    else:
        count, after, kept, undone, window, window_kept, window_undone = writes
        results.check("write summary", count > 0 and min(after, kept, undone, window) > 0,
                      f"{count} writes, {after} performed after the reset, {kept} kept by the repeat, "
                      f"{undone} undone by the reset, {window} in the window ({window_kept} kept, "
                      f"{window_undone} undone)")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
