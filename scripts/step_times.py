#!/usr/bin/env python3
# Wall time of each step of a timestamped make log

import argparse
import re
import sys
from datetime import datetime, timedelta

STAMP = re.compile(r"^(\d{4}-\d{2}-\d{2} \d{2}:\d{2}:\d{2}) (.*)$")
LEVEL = re.compile(r"^LEVEL=(\S+) ")
VERDICT = re.compile(r"^SIGNOFF (\w+) (\S+):")
SCRIPT = re.compile(r"((?:flow|eco)/\S+\.(?:tcl|py))(?: |$)")
STEPS = [
    (re.compile(r"^synthesis: (\S+)$"), "synthesis {}"),
    (re.compile(r"EQ_TOP=(\S+) .*EQ_WORK=\S+_placed"), "placed equivalence {}"),
    (re.compile(r"EQ_TOP=(\S+) "), "equivalence {}"),
    (re.compile(r"^LEVEL=(\S+) .* ((?:flow|eco)/\S+\.(?:tcl|py))(?: |$)"), "{} {}"),
    (re.compile(r"REDUCED_DIR=\S+ .* (\S+\.tcl)"), "ldpc_top_reduced {}"),
    (re.compile(r"^signoff run (signoff/\S+\.toml)"), "sign-off {}"),
    (re.compile(r"^signoff: (\S+) started$"), "sign-off {}"),
    (re.compile(r"^\S*python\S* ((?:scripts|tests)/\S+\.py)(?: (\w[^ =]*))?"), "check {} {}"),
    (re.compile(r"^(?:PASS|FAIL|N/A|OPEN)\s+lock\s"), "sign-off"),
    (re.compile(r"^make\[\d+\]: Entering directory"), None),
]


def fail(message):
    print(f"step times: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Sum the wall time of each step in a timestamped make log")
    parser.add_argument("log", help="log whose lines begin with 'YYYY-MM-DD HH:MM:SS '")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error.strerror}")
    events = []
    pending = None
    for number, line in enumerate(lines, start=1):
        match = STAMP.match(line)
        if not match:
            fail(f"line {number} has no time stamp: {line[:80]}")
        when = datetime.strptime(match.group(1), "%Y-%m-%d %H:%M:%S")
        text = match.group(2)
        # A layout command may name its script on a continuation line
        if pending and text[:1].isspace():
            if SCRIPT.search(text):
                events.append((when, f"{pending} {SCRIPT.search(text).group(1)}"))
                pending = None
            continue
        pending = None
        verdict = VERDICT.match(text)
        if verdict and events and events[-1][1] == "sign-off":
            events[-1] = (events[-1][0], f"sign-off {verdict.group(2)}, {verdict.group(1)}")
            continue
        level = LEVEL.match(text)
        for pattern, label in STEPS:
            step = pattern.search(text)
            if step:
                if label:
                    events.append((when, label.format(*[part.strip() for part in step.groups("")]).strip()))
                break
        else:
            if level:
                pending = level.group(1)
    if not events:
        fail("no step found")
    end = datetime.strptime(STAMP.match(lines[-1]).group(1), "%Y-%m-%d %H:%M:%S")

    # A step lasts until the next one starts
    totals = {}
    order = []
    for index, (when, label) in enumerate(events):
        following = events[index + 1][0] if index + 1 < len(events) else end
        if label not in totals:
            totals[label] = timedelta()
            order.append(label)
        totals[label] += following - when
    for label in order:
        minutes = totals[label].total_seconds() / 60
        print(f"{minutes:7.1f} min  {label}")
    print(f"{(end - events[0][0]).total_seconds() / 60:7.1f} min  in all")


if __name__ == "__main__":
    main()
