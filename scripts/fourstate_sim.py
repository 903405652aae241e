#!/usr/bin/env python3
# ============================================================================
# fourstate_sim.py : four-state reset simulation of the RTL in Icarus
# ============================================================================
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/ICGx1_ASAP7_75t_L.sv"]
BENCH = "tests/fourstate/fourstate_tb.sv"

# A fault removes the reset of one control register and names the output
# that must then be reported unknown.
FAULTS = {
    "tvalid_reset": ("rtl/rce_packer.sv",
                     "    if (rst) begin\n      out_beat.valid <= 1'b0;\n      out_beat.last  <= 1'b0;\n",
                     "    if (rst) begin\n      out_beat.last  <= 1'b0;\n",
                     "m_byt_tvalid"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # Sources as the design file lists them, one of them damaged in fault mode.
    # A fault names its file by module file name, so it also finds the file in
    # a patched copy of the RTL.
    design = ROOT / args.design
    files = [str(ROOT / name) for name in json.loads(design.read_text())["files"]]
    missing = [path for path in files if not pathlib.Path(path).is_file()]
    if missing:
        print(f"FOURSTATE ERROR {len(missing)} sources of {args.design} are missing, first {missing[0]}")
        sys.exit(1)
    if args.fault:
        name, text, replacement, _ = FAULTS[args.fault]
        matches = [path for path in files if pathlib.Path(path).name == pathlib.Path(name).name]
        if len(matches) != 1:
            print(f"FOURSTATE ERROR fault {args.fault}: {args.design} lists {pathlib.Path(name).name} {len(matches)} times")
            sys.exit(1)
        source = pathlib.Path(matches[0]).read_text()
        if source.count(text) != 1:
            print(f"FOURSTATE ERROR fault {args.fault}: the reset to remove is not found once in {matches[0]}")
            sys.exit(1)
        damaged = out / pathlib.Path(name).name
        damaged.write_text(source.replace(text, replacement))
        files = [str(damaged) if path == matches[0] else path for path in files]

    binary = out / "fourstate.vvp"
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "fourstate_tb", *files,
                               *[str(ROOT / name) for name in MODELS], str(ROOT / BENCH)],
                              capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        print(compiled.stderr)
        print(f"FOURSTATE ERROR iverilog stopped with code {compiled.returncode}")
        sys.exit(1)

    simulated = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)
    (out / "simulate.log").write_text(simulated.stdout + simulated.stderr)
    lines = simulated.stdout.splitlines()
    for line in lines:
        if line.startswith(("FAIL", "samples", "FOURSTATE")):
            print(line)
    verdicts = [line for line in lines if line.startswith("FOURSTATE")]
    passed = verdicts[-1:] == ["FOURSTATE PASS"]

    if not args.fault:
        sys.exit(0 if passed and simulated.returncode == 0 else 1)

    # A fault counts as caught only if its own output is reported.
    output = FAULTS[args.fault][3]
    if any(line.startswith(f"FAIL {output}:") for line in lines):
        print(f"fault {args.fault}: caught, {output} reported unknown")
        sys.exit(0)
    print(f"fault {args.fault}: not caught, {output} was not reported")
    sys.exit(1)


if __name__ == "__main__":
    main()
