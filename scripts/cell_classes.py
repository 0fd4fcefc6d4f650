#!/usr/bin/env python3
"""Count the standard cells of a netlist or layout by class.

Reads a routed DEF (its COMPONENTS and NETS) or a flat Verilog netlist and
prints one line per class with the count and the area from the cell LEF:

  logic             combinational cells, inverters and muxes included
  registers         flip-flops and latches (the scan lockup latches too)
  clock gates       integrated clock gates
  clock buffers     buffers and inverters that drive a clock net (in a DEF,
                    a net with USE CLOCK)
  repeaters         other buffers: repair's slew, capacitance, fanout and
                    long-wire buffers, and synthesis's buffers
  hold delay cells  delay cells, and buffers that hold repair named hold*
  ties              tie-high and tie-low cells

Fill, decap, tap and antenna cells, pads, bond pads, I/O fillers and SRAMs are
not standard logic and are left out; the SRAMs are counted on a line of their
own. A cell that fits no class stops the count with an error.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(sg13g2_(fill|decap|antennanp|IOPad|Corner|Filler)|bondpad_)")
SRAM = re.compile(r"^RM_IHPSG13_")
REGISTER = re.compile(r"^sg13g2_(s?dfrbp|s?dfrbpq|dllrq|dlhq|dlhr|dllr|dfrbpq|sdfbbp|dfbbp|dlhrq)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
DELAY = re.compile(r"^sg13g2_dlygate")
BUFFER = re.compile(r"^sg13g2_buf_")
INVERTER = re.compile(r"^sg13g2_inv_")
LOGIC = re.compile(r"^sg13g2_")

CLASSES = ["logic", "registers", "clock gates", "clock buffers", "repeaters", "hold delay cells", "ties"]


def cell_areas(lef_path):
    areas = {}
    macro = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                areas[macro] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return areas


def read_def(path):
    """Instances {name: master} and the names of instances that drive a clock net."""
    instances = {}
    clock_drivers = set()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else "special"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS") \
                    or stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if section not in ("components", "nets"):
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                continue
            if section == "components":
                instances[words[1].replace("\\", "")] = words[2]
            elif "CLOCK" in words and "USE" in words:
                # ( instance pin ) pairs; the driver of a buffer is its X or Y pin
                for index, word in enumerate(words):
                    if word == "(" and index + 2 < len(words) and words[index + 2] in ("X", "Y"):
                        clock_drivers.add(words[index + 1].replace("\\", ""))
    return instances, clock_drivers


def read_verilog(path):
    instances = {}
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13|bondpad)_\w+)\s+(\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                instances[match.group(2).replace("\\", "")] = match.group(1)
    return instances, set()


def classify(name, master, clock_drivers):
    if PHYSICAL.match(master):
        return None
    if SRAM.match(master):
        return "SRAMs"
    if REGISTER.match(master):
        return "registers"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if TIE.match(master):
        return "ties"
    if DELAY.match(master):
        return "hold delay cells"
    if BUFFER.match(master) or INVERTER.match(master):
        if name in clock_drivers:
            return "clock buffers"
        if INVERTER.match(master):
            return "logic"
        if name.startswith("hold"):
            return "hold delay cells"
        return "repeaters"
    if LOGIC.match(master):
        return "logic"
    raise ValueError(f"cell {name} of master {master} fits no class")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="routed DEF or flat Verilog netlist")
    parser.add_argument("--lef", required=True, help="standard-cell LEF, for the areas")
    parser.add_argument("--label", default="", help="name of the column, for the CSV line")
    parser.add_argument("--csv", help="append one line per class to this CSV file")
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    if args.design.endswith(".def"):
        instances, clock_drivers = read_def(args.design)
    else:
        instances, clock_drivers = read_verilog(args.design)
    if not instances:
        sys.exit(f"cell classes: no instance read from {args.design}")
    counts = {name: 0 for name in CLASSES + ["SRAMs"]}
    area = {name: 0.0 for name in CLASSES + ["SRAMs"]}
    for name, master in instances.items():
        kind = classify(name, master, clock_drivers)
        if kind is None:
            continue
        counts[kind] += 1
        if kind != "SRAMs":
            if master not in areas:
                sys.exit(f"cell classes: no size for master {master} in {args.lef}")
            area[kind] += areas[master]
    total = sum(counts[name] for name in CLASSES)
    total_area = sum(area[name] for name in CLASSES)
    for name in CLASSES:
        print(f"cells: {name:17s} {counts[name]:7d} {area[name]:12.1f} um2")
    print(f"cells: {'standard cells':17s} {total:7d} {total_area:12.1f} um2")
    print(f"cells: {'SRAMs':17s} {counts['SRAMs']:7d}")
    if args.csv:
        with open(args.csv, "a") as handle:
            for name in CLASSES + ["standard cells"]:
                count = total if name == "standard cells" else counts[name]
                value = total_area if name == "standard cells" else area[name]
                handle.write(f"{args.label},{name},{count},{value:.1f}\n")


if __name__ == "__main__":
    main()
