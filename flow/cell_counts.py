#!/usr/bin/env python3
"""Cells of a flat netlist by unit: logic without buffers, flops, clock gates and all, and the spare cells apart."""
import re
import sys
from pathlib import Path


def main():
    netlist, lef = sys.argv[1:3]
    sizes = {}
    master = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = float(words[1]) * float(words[3])

    units = {}
    spare = {"gates": 0, "flops": 0, "ties": 0, "area": 0.0}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+\S*)\s*\(", Path(netlist).read_text(), re.M):
        if cell in ("module", "input", "output", "wire", "assign") or cell not in sizes and not cell.startswith("RM_"):
            continue
        if name.lstrip("\\").startswith("spare_"):
            kind = "flops" if re.match(r"sg13g2_s?df", cell) else "ties" if cell.startswith("sg13g2_tie") else "gates"
            spare[kind] += 1
            spare["area"] += sizes.get(cell, 0.0)
            continue
        unit = name.lstrip("\\").split(".")[0] if "." in name else "(top)"
        row = units.setdefault(unit, {"all": 0, "logic": 0, "flops": 0, "gates": 0, "area": 0.0})
        row["all"] += 1
        row["area"] += sizes.get(cell, 0.0)
        if re.match(r"sg13g2_s?df", cell):
            row["flops"] += 1
        elif cell == "sg13g2_slgcp_1":
            row["gates"] += 1
        elif not re.match(r"sg13g2_(buf|dlygate)", cell) and not cell.startswith("RM_"):
            row["logic"] += 1

    print(f"{'unit':32} {'logic':>8} {'flops':>7} {'gates':>6} {'all':>8} {'area um2':>10}")
    total = {"all": 0, "logic": 0, "flops": 0, "gates": 0, "area": 0.0}
    for unit in sorted(units):
        row = units[unit]
        print(f"{unit:32} {row['logic']:8} {row['flops']:7} {row['gates']:6} {row['all']:8} {row['area']:10.0f}")
        for key in total:
            total[key] += row[key]
    print(f"{'total':32} {total['logic']:8} {total['flops']:7} {total['gates']:6} {total['all']:8} {total['area']:10.0f}")
    spares = spare["gates"] + spare["flops"] + spare["ties"]
    print(f"{'spare':32} {spare['gates']:8} {spare['flops']:7} {0:6} {spares:8} {spare['area']:10.0f}")
    print("logic counts every standard cell but buffers, flops and clock gates; area leaves out the SRAM macros")
    print(f"spare cells (spare_*) stand apart from the units and the total: {spare['gates']} gates, "
          f"{spare['flops']} flops and {spare['ties']} tie cells")


if __name__ == "__main__":
    main()
