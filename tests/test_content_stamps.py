#!/usr/bin/env python3
# Content stamps on a dummy chain

import argparse
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results  # noqa: E402

# Two stages, each logging its run. The first drops comment lines, so a comment in its input
# reruns it and leaves its output as it was.
CHAIN = """\
include content.mk

SCALE ?= 1
THREADS ?= 1
first_command = SCALE=$(SCALE) THREADS=$(THREADS) sh first.sh input.txt

build/first.txt: $(call content,input.txt first.sh) $(call content_command,build/first.txt,$(first_command))
\t@mkdir -p build
\t@$(first_command) > $@
\t@echo first >> runs.log

build/second.txt: $(call content,build/first.txt second.sh) $(call content_command,build/second.txt,sh second.sh)
\t@sh second.sh build/first.txt > $@
\t@echo second >> runs.log
"""

FIRST = 'grep -v "^#" "$1" | sed "s/^/$SCALE /"\n'
SECOND = 'wc -l < "$1"\n'
INPUT = "alpha\nbeta\n"


def append(path, text):
    with open(path, "a") as handle:
        handle.write(text)


def backdate(path, seconds):
    then = time.time() - seconds
    os.utime(path, (then, then))


# Each step changes the chain's folder, runs make and names the stages that must run
STEPS = [
    ("first build", lambda work: None, [], {"first", "second"}),
    ("second build", lambda work: None, [], set()),
    ("touched input", lambda work: (work / "input.txt").touch(), [], set()),
    ("touched scripts", lambda work: [(work / name).touch() for name in ("first.sh", "second.sh")], [], set()),
    ("touched make file", lambda work: (work / "Makefile").touch(), [], set()),
    ("comment in make file", lambda work: append(work / "Makefile", "# unrelated note\n"), [], set()),
    ("other thread count", lambda work: None, ["THREADS=4"], set()),
    ("comment in input", lambda work: append(work / "input.txt", "# note\n"), [], {"first"}),
    ("changed input", lambda work: append(work / "input.txt", "gamma\n"), [], {"first", "second"}),
    ("changed command", lambda work: None, ["SCALE=2"], {"first", "second"}),
    ("changed input dated back", lambda work: (append(work / "input.txt", "delta\n"),
                                               backdate(work / "input.txt", 3600)), ["SCALE=2"], {"first", "second"}),
    ("dry run of another command", lambda work: None, ["-n", "SCALE=3"], set()),
    ("build after the dry run", lambda work: None, ["SCALE=2"], set()),
]


def run_chain(label, content_file, work):
    """Run every step on a fresh chain, and return each step's name, outcome and detail."""
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    shutil.copy(content_file, work / "content.mk")
    (work / "Makefile").write_text(CHAIN)
    (work / "first.sh").write_text(FIRST)
    (work / "second.sh").write_text(SECOND)
    (work / "input.txt").write_text(INPUT)
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    outcomes = []
    for name, change, options, expected in STEPS:
        change(work)
        runs = work / "runs.log"
        runs.unlink(missing_ok=True)
        command = ["make", "--no-print-directory", "build/second.txt"] + options
        print(f"test: {label}, {name}, running {' '.join(command)}", flush=True)
        run = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True)
        ran = set(runs.read_text().split()) if runs.exists() else set()
        ok = run.returncode == 0 and ran == expected
        detail = f"exit code {run.returncode}, ran {', '.join(sorted(ran)) or 'nothing'}, " \
                 f"expected {', '.join(sorted(expected)) or 'nothing'}"
        if run.returncode != 0:
            detail += f", {run.stderr.strip().splitlines()[-1] if run.stderr.strip() else 'no message'}"
        print(f"test: {label}, {name}, {'as expected' if ok else 'WRONG'} ({detail})", flush=True)
        outcomes.append((name, ok, detail))
    return outcomes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--content", required=True, help="make include with the content functions")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    results = Results()

    # Run the chain with the stamps, where every step must hold
    for name, ok, detail in run_chain("stamps", pathlib.Path(args.content), work / "stamps"):
        results.check(f"stamps: {name}", ok, detail)

    # Run it with plain prerequisites, which a touched file must rebuild
    plain = work / "plain.mk"
    plain.write_text("content = $(1)\ncontent_command =\n")
    outcomes = run_chain("plain prerequisites", plain, work / "plain")
    wrong = [name for name, ok, detail in outcomes if not ok]
    results.check("plain prerequisites seen failing", "touched input" in wrong,
                  f"wrong at {', '.join(wrong) or 'no step'}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
