#!/usr/bin/env python3
# ============================================================================
# check_constraints.py : every endpoint timed and every SDC name matched
# ============================================================================
# Each SDC is read in an OpenROAD session of its own. An endpoint that one
# mode leaves untimed passes when another mode times it.

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

UNMATCHED = re.compile(r"\[(WARNING|ERROR) STA-\d+\].*(not found|no match|matches no)", re.I)


def run_mode(odb, sdc, libs, folder, threads):
    out = Path(folder) / (Path(sdc).stem + ".txt")
    env = dict(os.environ, LIBS=" ".join(libs), ODB=odb, SDC=sdc, OUT=str(out))
    script = Path(__file__).with_name("check_constraints.tcl")
    done = subprocess.run(["openroad", "-no_init", "-threads", str(threads), "-exit", str(script)],
                          env=env, capture_output=True, text=True)
    log = done.stdout + done.stderr
    (Path(folder) / (Path(sdc).stem + ".log")).write_text(log)
    if done.returncode or not out.is_file():
        raise SystemExit(f"check_constraints: {sdc} could not be read:\n{log[-2000:]}")
    unmatched = [line for line in log.splitlines() if UNMATCHED.search(line)]
    found = {}
    for line in out.read_text().splitlines():
        kind, name = line.split("\t")
        found.setdefault(kind, set()).add(name)
    return unmatched, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--folder", default=None)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    libs = args.libs.split()
    folder = args.folder or tempfile.mkdtemp()
    Path(folder).mkdir(parents=True, exist_ok=True)
    failures = 0
    untimed = None
    for sdc in args.sdc:
        unmatched, found = run_mode(args.odb, sdc, libs, folder, args.threads)
        for line in unmatched:
            print(f"FAIL {sdc}: {line}")
            failures += 1
        for kind, names in sorted(found.items()):
            fatal = not re.search(r"unconstrained|input delay|output delay", kind, re.I)
            print(f"{'FAIL' if fatal else 'info'} {sdc}: {len(names)} x {kind.strip()}: {', '.join(sorted(names)[:4])}")
            failures += fatal
        endpoints = set().union(*[names for kind, names in found.items() if re.search("unconstrained", kind, re.I)])
        untimed = endpoints if untimed is None else untimed & endpoints
        print(f"info {sdc}: {len(endpoints)} endpoints unconstrained in this mode")
    if untimed:
        print(f"FAIL {len(untimed)} endpoints are constrained in no mode: {', '.join(sorted(untimed)[:8])}")
        failures += 1
    print(f"check_constraints: {failures} failures" if failures else "check_constraints: every endpoint timed, every name matched")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
