#!/usr/bin/env python3
# Register reset check on broken register blocks
#
# Each patch breaks the register block's handshake in its own way, and the check must fail on the
# patched copy with the named check:
#   serve_again.patch     a core reset clears the request synchronizer and the acknowledge, so the
#                         core serves a held request again after the reset and can reload read_data
#                         next to the edge that loads reg_rdata
#   repeat_reloads.patch  the repeat of an acknowledged access after a core reset loads read_data
#                         with the value read after the reset
#   no_repeat.patch       an acknowledged write is not performed again after a core reset, so it is
#                         undone although reg_req was still high; a short sweep of 4 to 6 clk cycles
#                         of reset is enough to show it

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results, run_streamed  # noqa: E402

ORIGINAL = "rtl/top/ldpc_top_registers.sv"
CASES = [
    ("serve_again", "read_data stability", []),
    ("repeat_reloads", "read_data stability", []),
    ("no_repeat", "write outcome", ["+length_last=6"]),
]
EXAMPLE = re.compile(r"^simulator\| register-reset: (read_data changed at .*)$", re.M)


def run_case(name, expected, plusargs, args, work, results):
    patch = ROOT / f"tests/register_reset/{name}.patch"
    work = work / name
    work.mkdir(parents=True, exist_ok=True)

    # Apply the patch to a copy
    copy = work / pathlib.Path(ORIGINAL).name
    command = ["patch", "--batch", "--silent", "--output", str(copy), str(ROOT / ORIGINAL), str(patch)]
    print(f"test: {name}: running {' '.join(command)}", flush=True)
    try:
        applied = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        results.check(f"{name} patch applies", False, f"cannot start patch: {error}")
        return
    results.check(f"{name} patch applies", applied.returncode == 0,
                  f"exit code {applied.returncode} {applied.stdout.strip()} {applied.stderr.strip()}".strip())
    if applied.returncode != 0:
        return
    print(f"test: {name}: {copy} is {ORIGINAL} with {patch.name}", flush=True)

    # Run the check on the copy
    command = [sys.executable, str(ROOT / "scripts/check_register_reset.py"), "--simulator", args.simulator,
               "--work", str(work / "run"), "--substitute", f"{ORIGINAL}={copy}"]
    for model in args.cell_models:
        command += ["--cell-models", model]
    for plusarg in plusargs:
        command.append(f"--plusarg={plusarg}")
    code, lines = run_streamed(command, work / "check.log", f"{name}")
    output = "\n".join(lines)
    failed = re.findall(r"^check (.+?): FAIL", output, re.M)
    print(f"test: {name}: the check exited {code} with failures {', '.join(failed) or 'none'}", flush=True)
    found = re.search(rf"^check {re.escape(expected)}: FAIL \((.*)\)$", output, re.M)
    example = EXAMPLE.search(output)
    if example:
        print(f"test: {name}: first example, {example.group(1)}", flush=True)

    # Judge the failure
    results.check(f"{name} check fails", code not in (0, None), f"exit code {code}")
    results.check(f"{name} {expected} failed", found is not None,
                  found.group(1) if found else "not among the failed checks")
    if expected == "read_data stability":
        results.check(f"{name} example printed", example is not None,
                      "the bench names the change and the edge" if example else "no read_data change printed")
    results.check(f"{name} summary line", re.search(r"^\d+ passed, [1-9]\d* failed$", output, re.M) is not None,
                  "the check ends with its count of failures")


def main():
    parser = argparse.ArgumentParser(description="Run the register reset check on broken register blocks")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--cell-models", action="append", default=[])
    parser.add_argument("--work", default=str(ROOT / "build/checks_register_reset/cases"))
    args = parser.parse_args()
    results = Results()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for name, expected, plusargs in CASES:
        run_case(name, expected, plusargs, args, work, results)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
