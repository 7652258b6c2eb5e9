#!/usr/bin/env python3
# Engine copy's design file and configuration

import argparse
import json
import os
import pathlib
import sys
import tomllib

from check_common import ROOT

MEASURED_INSTANCE = "dut.u_engine_0"


def fail(message):
    print(f"engine copy: FAIL ({message})", file=sys.stderr, flush=True)
    sys.exit(1)


def replace_once(text, old, new, path):
    if text.count(old) != 1:
        fail(f"{path} holds {text.count(old)} copies of '{old}', not one")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Write an engine copy's design file and sign-off configuration")
    parser.add_argument("--copy", type=int, required=True, choices=(1, 2, 3), help="engine copy at the top")
    parser.add_argument("--design", default="designs/ldpc_engine.json")
    parser.add_argument("--configuration", default="signoff/ldpc_engine.toml")
    parser.add_argument("--folder", required=True, help="folder of the copy's files, inside the project")
    args = parser.parse_args()
    folder = pathlib.Path(os.path.normpath(ROOT / args.folder))
    if not folder.is_relative_to(ROOT):
        fail(f"{folder} is outside the project, where sign-off cannot name it")
    instance = f"dut.u_engine_{args.copy}"

    # Change the instance alone
    # The text is edited in place, so that the copy differs from the committed file in one line.
    design_path = ROOT / args.design
    design_text = design_path.read_text()
    design = json.loads(design_text)
    if design.get("bench", {}).get("instance") != MEASURED_INSTANCE:
        fail(f"{args.design} measures {design.get('bench', {}).get('instance')}, not {MEASURED_INSTANCE}")
    copy_text = replace_once(design_text, f'"instance": "{MEASURED_INSTANCE}"', f'"instance": "{instance}"',
                             args.design)
    copy = json.loads(copy_text)
    design["bench"]["instance"] = instance
    if copy != design:
        fail(f"the copy of {args.design} differs in more than its instance")

    # Point the configuration at the copy's design file
    configuration_path = ROOT / args.configuration
    configuration_text = configuration_path.read_text()
    configuration = tomllib.loads(configuration_text)
    design_file = str((folder / "ldpc_engine.json").relative_to(ROOT))
    copy_configuration_text = replace_once(configuration_text, f'design = "{configuration.get("design")}"',
                                           f'design = "{design_file}"', args.configuration)
    copy_configuration = tomllib.loads(copy_configuration_text)
    configuration["design"] = design_file
    if copy_configuration != configuration or configuration_text.count("\n") != copy_configuration_text.count("\n"):
        fail(f"the copy of {args.configuration} differs in more than its design file")

    # Write both
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "ldpc_engine.json").write_text(copy_text)
    (folder / "ldpc_engine.toml").write_text(copy_configuration_text)
    print(f"engine copy: wrote {design_file} for {instance} and its configuration "
          f"{(folder / 'ldpc_engine.toml').relative_to(ROOT)}", flush=True)


if __name__ == "__main__":
    main()
