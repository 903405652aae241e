#!/usr/bin/env python3
# ============================================================================
# stage_stamp.py : content hashes that decide whether a flow stage reruns
# ============================================================================
# check exits 0 when the stamp holds the hash of the inputs and every output
# exists. Inputs count by content and by path from the project root, so a
# touched file or a fresh checkout keeps the stamp. A failed check leaves the
# hash it saw, and write stores that one, so an input edited while the stage
# runs makes the next check fail.

import argparse
import hashlib
import json
import os
import sys
from pathlib import Path


# Source paths in a design description count from the project root, where
# make runs, wherever the description lies.
def rtl_files(design_json):
    design = json.loads(Path(design_json).read_text())
    return [os.path.abspath(name) for name in design["files"]]


# The bench runs of a design description never reach the flow, so a new run
# leaves every stage standing.
def content(path):
    data = path.read_bytes()
    if path.suffix == ".json":
        design = json.loads(data)
        if isinstance(design, dict) and "bench" in design:
            design.pop("bench")
            data = json.dumps(design, sort_keys=True).encode()
    return data


def expand(inputs):
    found = []
    for name in inputs:
        path = Path(name)
        if path.is_dir():
            found += sorted(str(one) for one in path.rglob("*") if one.is_file())
        else:
            found.append(name)
    return found


def digest(inputs, values):
    total = hashlib.sha256()
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    for name in expand(inputs):
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"stage_stamp: input {name} does not exist")
        shown = os.path.relpath(os.path.abspath(path), Path.cwd())
        total.update(b"file\0" + shown.encode() + b"\0")
        total.update(hashlib.sha256(content(path)).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(add_help=True)
    parser.add_argument("command", choices=["rtl", "check", "write"])
    parser.add_argument("target")
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    if args.command == "rtl":
        print(" ".join(rtl_files(args.target)))
        return 0

    stamp = Path(args.target)
    seen = stamp.with_suffix(".seen")

    if args.command == "write":
        now = seen.read_text().strip() if seen.is_file() else digest(args.inputs, args.value)
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(now + "\n")
        seen.unlink(missing_ok=True)
        return 0

    now = digest(args.inputs, args.value)
    missing = [name for name in args.output if not Path(name).is_file()]
    if missing or not stamp.is_file() or stamp.read_text().strip() != now:
        reason = f"{missing[0]} is missing" if missing else "its inputs changed"
        print(f"stage_stamp: {stamp.stem} reruns, {reason}")
        stamp.parent.mkdir(parents=True, exist_ok=True)
        seen.write_text(now + "\n")
        return 1
    print(f"stage_stamp: {stamp.stem} is up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
