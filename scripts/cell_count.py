#!/usr/bin/env python3
# ============================================================================
# cell_count.py : cell, logic and flop counts from a yosys stat report
# ============================================================================
import collections
import re
import sys
from pathlib import Path

KINDS = [
    ("macros", re.compile(r"^fakeram")),
    ("flops", re.compile(r"^(DFF|SDF)")),
    ("latches", re.compile(r"^(DHL|DLL)")),
    ("clock_gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("ties", re.compile(r"^TIE")),
    ("inverters", re.compile(r"^(INV|CKINV)")),
]
CELL = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\w+_ASAP7_75t_\w+|fakeram\w*)\s*$")


def kind_of(cell):
    return next((kind for kind, pattern in KINDS if pattern.match(cell)), "gates")


def sections(text):
    """{module: {cell: (count, area)}}; the last section is the whole hierarchy."""
    found, name = {}, None
    for line in text.splitlines():
        if match := re.match(r"^=== (.+) ===\s*$", line):
            name = match[1]
            found[name] = {}
        elif name and (match := CELL.match(line)):
            found[name][match[3]] = (int(match[1]), float(match[2]))
    return found


def summary(cells):
    counts = collections.Counter()
    area = 0.0
    for cell, (count, cell_area) in cells.items():
        counts[kind_of(cell)] += count
        if kind_of(cell) != "macros":
            area += cell_area
    counts["cells"] = sum(count for kind, count in counts.items() if kind != "macros")
    counts["logic"] = counts["cells"] - counts["buffers"] - counts["ties"]
    return counts, area


def main():
    found = sections(Path(sys.argv[1]).read_text())
    whole = list(found.values())[-1]
    counts, area = summary(whole)
    print("Synthesized netlist")
    print(f"  standard cells {counts['cells']:8d}   area {area:10.1f} um2")
    print(f"  logic cells    {counts['logic']:8d}   (without buffers and ties)")
    for kind in ("gates", "inverters", "buffers", "ties", "flops", "latches", "clock_gates", "macros"):
        print(f"  {kind:14s} {counts[kind]:8d}")

    modules = collections.defaultdict(collections.Counter)
    instances = collections.Counter()
    for name, cells in list(found.items())[:-1]:
        base = name.split("$")[0]
        local, _ = summary(cells)
        modules[base].update(local)
        instances[base] += 1
    print("\nBy module (all instances, own cells without submodules)")
    print(f"  {'module':24s} {'inst':>5s} {'cells':>8s} {'logic':>8s} {'flops':>7s} {'buffers':>8s}")
    for base, local in sorted(modules.items(), key=lambda item: -item[1]["cells"]):
        print(f"  {base:24s} {instances[base]:5d} {local['cells']:8d} {local['logic']:8d} {local['flops']:7d} {local['buffers']:8d}")


if __name__ == "__main__":
    main()
