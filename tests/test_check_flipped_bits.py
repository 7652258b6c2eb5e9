#!/usr/bin/env python3
# Flipped revision bit check on a top with no bit moved
#
# The routed top as built has every revision bit on its low tie, so 0x04 reads the built value
# and no path runs through the joins. The check, told that every bit is flipped, must fail on
# the read, on each bit's tie and on each bit's timing at both corners.

import argparse
import pathlib
import subprocess
import sys

BITS = (0, 1, 2, 3, 8)


def main():
    parser = argparse.ArgumentParser(description="See the flipped bit check fail on a top whose bits are not flipped")
    parser.add_argument("--unflipped", required=True, metavar="NAME=PREFIX:VALUE",
                        help="a routed top as built, with the value that its flipped copy would read")
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="after --, the check's command without copies or work folder")
    args = parser.parse_args()
    check = args.check[1:] if args.check[:1] == ["--"] else args.check
    if not check:
        parser.error("no check command after --")

    # Run the check on the top as built
    name = args.unflipped.split("=")[0]
    command = check + ["--copy", args.unflipped, "--work", args.work]
    print(f"test: running the check on {args.unflipped}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    pathlib.Path(args.work).mkdir(parents=True, exist_ok=True)
    (pathlib.Path(args.work) / "check.log").write_text("\n".join(lines) + "\n")

    # Each of these must fail
    expected = [f"check {name} read 0x04: FAIL"]
    expected += [f"check {name} bit {bit} tie: FAIL" for bit in BITS]
    expected += [f"check {name} {corner} bit {bit}: FAIL" for corner in ("SS", "FF") for bit in BITS]
    failures = 0
    if result.returncode == 0:
        print("FAIL the check passed a top whose bits are not flipped", flush=True)
        failures += 1
    for line in expected:
        seen = [text for text in lines if text.startswith(line)]
        print(f"{'PASS' if seen else 'FAIL'} {line[6:-6]}: {'fails as it should' if seen else 'is not caught'}"
              + (f" ({seen[0].split('(', 1)[-1].rstrip(')')})" if seen else ""), flush=True)
        failures += 0 if seen else 1
    if failures:
        print("\n".join(lines[-40:]))
    print(f"{len(expected) + 1 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
