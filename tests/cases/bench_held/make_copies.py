#!/usr/bin/env python3
"""Copies of a design description with one edit each to its bench runs, for the floorplan check's cases."""

import json
import sys
from pathlib import Path


def edit_run(runs, start, change):
    matches = [index for index, run in enumerate(runs) if run.startswith(start)]
    if len(matches) != 1:
        sys.exit(f"make_copies: {len(matches)} bench runs start with '{start}'")
    runs[matches[0]] = change(runs[matches[0]])


def drop_name(run, name):
    words = run.split()
    names = words[0][len("+test="):].split(",")
    if name not in names:
        sys.exit(f"make_copies: '{run}' has no test {name}")
    names.remove(name)
    return " ".join(["+test=" + ",".join(names)] + words[1:])


def replace(run, old, new):
    if old not in run:
        sys.exit(f"make_copies: '{run}' has no '{old}'")
    return run.replace(old, new)


EDITS = {
    "drop_run": lambda runs: runs.pop(),
    "extra_run": lambda runs: runs.append("+test=loop"),
    "drop_test": lambda runs: edit_run(runs, "+test=marker,", lambda run: drop_name(run, "realign")),
    "drop_flag": lambda runs: edit_run(runs, "+test=reset_min",
                                       lambda run: replace(run, " +verilator+rand+reset+2", "")),
    "change_seed": lambda runs: edit_run(runs, "+test=marker,", lambda run: replace(run, "+seed=1", "+seed=4")),
    "add_flag": lambda runs: edit_run(runs, "+test=los", lambda run: run + " +rounds=2"),
    "first_test": lambda runs: edit_run(runs, "+test=marker,", lambda run: replace(run, "+test=", "+test=loop,")),
    "add_test": lambda runs: edit_run(runs, "+test=marker,", lambda run: replace(run, " +seed=1", ",loop +seed=1")),
}

design, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
for name, edit in EDITS.items():
    description = json.loads(design.read_text())
    edit(description["bench"]["plusargs"])
    (out / f"{name}.json").write_text(json.dumps(description, indent=2) + "\n")
