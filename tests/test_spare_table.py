#!/usr/bin/env python3
# Spare table on doctored layouts

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import Results  # noqa: E402


def component_line(name):
    return re.compile(rf"^(\s*- {re.escape(name)} \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.M)


def rename(text, name, new_name):
    """Give one placed instance another name in the components."""
    changed, count = component_line(name).subn(
        lambda match: match.group(0).replace(f"- {name} ", f"- {new_name} ", 1), text, count=1)
    if count != 1:
        raise ValueError(f"no placed instance {name}")
    return changed


def move(text, names, dx):
    """Move placed instances sideways by a number of database units."""
    for name in names:
        text, count = component_line(name).subn(
            lambda match: f"{match.group(1)}{int(match.group(2)) + dx} {match.group(3)}{match.group(4)}", text, count=1)
        if count != 1:
            raise ValueError(f"no placed instance {name}")
    return text


def site_cells(sites, site):
    for line in sites.splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] == site:
            return fields[4].split()
    raise ValueError(f"no spare site {site}")


def run_table(layout, reduced, extra, out):
    command = [sys.executable, str(ROOT / "scripts/spare_table.py"), "--def", str(layout), "--reduced", str(reduced),
               *extra, "--out", str(out)]
    print(f"test: running the spare table on {layout.name} and {reduced.name}", flush=True)
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    failed = re.findall(r"^check (.+?): FAIL \((.*)\)$", run.stdout, re.M)
    print(f"test: exit code {run.returncode}, {'; '.join(': '.join(item) for item in failed) or 'no failure'}", flush=True)
    # A table that stops before its summary has crashed, whatever it failed before
    if not re.search(r"^\d+ passed, \d+ failed$", run.stdout, re.M):
        print(f"test: the table stopped early: {run.stderr.strip().splitlines()[-1:] or run.stdout[-200:]}", flush=True)
        return run.returncode, ["stopped early"]
    return run.returncode, [name for name, _ in failed]


def main():
    parser = argparse.ArgumentParser(description="Run the spare table on doctored copies of the routed tops")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reduced", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--work", default=str(ROOT / "build/checks_spares"))
    args = parser.parse_args()
    results = Results()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    print("test: reading the routed tops", flush=True)
    base = pathlib.Path(args.layout).read_text()
    reduced = pathlib.Path(args.reduced).read_text()
    sites = pathlib.Path(args.sites).read_text()
    extra = ["--sites", args.sites, *(word for lef in args.lef for word in ("--lef", lef))]
    read_path = site_cells(sites, "spare_30") + site_cells(sites, "spare_31")
    spare_gate = site_cells(sites, "spare_12")[2]

    # Spoil one cell at a time, which the table must fail by the check that names it
    cases = [
        ("unchanged", lambda: (base, reduced), None),
        ("revision tie missing", lambda: (rename(base, "u_registers.u_revision_8.u_low", "u_registers.lost_tie"), reduced),
         "revision cells placed"),
        ("join gate 20 um away", lambda: (move(base, ["u_registers.u_revision_join_2.u_gate"], 20000), reduced),
         "revision cells at the read multiplexer"),
        ("spare gate missing", lambda: (rename(base, spare_gate, "lost_gate"), reduced), "spare cells placed"),
        ("read path sites 60 um away", lambda: (move(base, read_path, 60000), reduced),
         "read path sites by the register block"),
        ("spare moved in the reduced top", lambda: (base, move(reduced, [spare_gate], 540)), "same places in the reduced top"),
    ]
    for name, doctor, expected in cases:
        try:
            layout_text, reduced_text = doctor()
        except ValueError as error:
            results.check(name, False, f"cannot write the case: {error}")
            continue
        stem = re.sub(r"[^a-z0-9]+", "_", name)
        layout = work / f"{stem}.def"
        reduced_copy = work / f"{stem}_reduced.def"
        layout.write_text(layout_text)
        reduced_copy.write_text(reduced_text)
        code, failed = run_table(layout, reduced_copy, extra, work / f"{stem}.rst")
        if expected is None:
            results.check(name, code == 0 and not failed, f"exit code {code}")
        else:
            results.check(name, code != 0 and expected in failed, f"exit code {code}, expected '{expected}' to fail")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
