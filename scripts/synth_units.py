#!/usr/bin/env python3
# usage: synth_units.py SYNTH_STAT, the stat report of a hierarchical Yosys run: cells and area of each unit below the top
import re
import sys

HEADER = re.compile(r"^=== (.+) ===$")
TOTAL = re.compile(r"^\s+(\d+)\s+(\S+) cells$")
CELL = re.compile(r"^\s+(\d+)\s+(\S+)\s+(sky130_\S+)$")
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


def units(path):
    found = {}
    module = None
    for line in open(path):
        header = HEADER.match(line)
        if header:
            module = header.group(1)
            if module == "design hierarchy":
                break
            continue
        cell = CELL.match(line)
        if module and cell:
            # instance path after the top: rsmp_lane$rsmp.u_lane0.u_farrow belongs to u_lane0
            path = module.split("$", 1)[1].split(".") if "$" in module else [module]
            unit = path[1] if len(path) > 1 else "(top)"
            count, area, name = int(cell.group(1)), float(cell.group(2)), cell.group(3)
            entry = found.setdefault(unit, [0, 0.0, 0, 0.0])
            if name == MACRO:
                entry[2] += count
                entry[3] += area
            else:
                entry[0] += count
                entry[1] += area
    return found


def main(path):
    found = units(path)
    print(f"{'unit':<20} {'cells':>8} {'cell area um2':>14} {'SRAMs':>6}")
    total = [0, 0.0, 0, 0.0]
    for unit in sorted(found):
        cells, area, macros, macro_area = found[unit]
        print(f"{unit:<20} {cells:>8} {area:>14.0f} {macros:>6}")
        total = [a + b for a, b in zip(total, found[unit])]
    print(f"{'total':<20} {total[0]:>8} {total[1]:>14.0f} {total[2]:>6}  (SRAM area {total[3]:.0f} um2)")


if __name__ == "__main__":
    main(*sys.argv[1:])
