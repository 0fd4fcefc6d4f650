#!/usr/bin/env python3
"""Pad list of the package"""

import argparse
import csv
import fnmatch
import json
import os
import re
import sys
import textwrap
import tkinter
from pathlib import Path

PINS_PER_SIDE = 16
SIDES = ("left", "bottom", "right", "top")
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": ("VDD", "core supply, 1.2 V"),
    "sg13g2_IOPadVss": ("VSS", "core ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "I/O supply, 3.3 V"),
    "sg13g2_IOPadIOVss": ("IOVSS", "I/O ground"),
}
# The previous board's pixel link order, top to bottom on the left side
PIXEL_ORDER = ["pix_sol", "pix_valid", "pix_data[7]", "pix_data[6]", "pix_data[5]", "pix_data[4]", "pix_clk",
               "pix_data[3]", "pix_data[2]", "pix_data[1]", "pix_data[0]"]
CSV_COLUMNS = ["pin", "side", "signal", "pad", "cell", "bond_x_um", "bond_y_um", "cell_x_um", "cell_y_um", "direction",
               "clock"]


def fail(text):
    print(f"pad list: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def statements(lines):
    """Yield DEF statements of a section, joined up to their semicolon."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    units = 1000.0
    die = None
    components = {}
    ports = {}
    nets = {}
    section = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if section is None:
                if word == "UNITS":
                    units = float(line.split()[3])
                elif word == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / units for value in numbers[:4]]
                elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = word
                    buffer = []
                continue
            if word == "END":
                section = None
                continue
            buffer.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(part.strip() for part in buffer)
            buffer = []
            tokens = statement.split()
            if section == "COMPONENTS" and len(tokens) > 2:
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if place:
                    components[tokens[1]] = (tokens[2], float(place.group(1)) / units,
                                             float(place.group(2)) / units, place.group(3))
            elif section == "PINS" and len(tokens) > 1:
                direction = re.search(r"\+ DIRECTION (\S+)", statement)
                if not re.search(r"\+ USE (POWER|GROUND)", statement):
                    ports[tokens[1]] = direction.group(1).lower() if direction else "?"
            elif section in ("NETS", "SPECIALNETS") and len(tokens) > 1 and "( PIN " in statement:
                nets[tokens[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
    if die is None:
        fail(f"{path} has no DIEAREA")
    return die, components, ports, nets


def bondpad_size(lef):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text())
    if not match:
        fail(f"no SIZE in {lef}")
    return float(match.group(1)), float(match.group(2))


def side_of(x, y, die):
    gaps = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(gaps, key=gaps.get)


def along(side, x, y):
    """Counter-clockwise position along a side, from pin 1 at the top of the left side."""
    return {"left": -y, "bottom": x, "right": y, "top": -x}[side]


def cell_sizes(lef):
    sizes = {}
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(),
                                          re.S):
        sizes[name] = (float(width), float(height))
    return sizes


def collect_pads(die, components, ports, nets, lef, io_lef):
    width, height = bondpad_size(lef)
    io_sizes = cell_sizes(io_lef)
    port_of_pad = {}
    for net, connections in nets.items():
        pins = [pin for inst, pin in connections if inst == "PIN"]
        for inst, pin in connections:
            if inst != "PIN" and pin == "pad" and pins:
                port_of_pad[inst] = pins[0]
    pads = []
    for name, (master, x, y, orient) in components.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = components.get(f"IO_BOND_{name}")
        if bond is None:
            fail(f"pad {name} has no bond pad IO_BOND_{name}")
        centre = (bond[1] + width / 2, bond[2] + height / 2)
        if master not in io_sizes:
            fail(f"no size of {master} in {io_lef}")
        cell_width, cell_depth = io_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_depth = cell_depth, cell_width
        cell_centre = (x + cell_width / 2, y + cell_depth / 2)
        side = side_of(*centre, die)
        if master in SUPPLY_MASTERS:
            signal, function = SUPPLY_MASTERS[master]
            direction = "supply"
        else:
            signal = port_of_pad.get(name)
            if signal is None:
                fail(f"signal pad {name} reaches no port")
            direction = ports.get(signal, "?")
            function = None
        pads.append({"pad": name, "cell": master, "signal": signal, "side": side, "centre": centre,
                     "cell_centre": cell_centre,
                     "direction": direction, "function": function})
    return pads


def number_pins(pads):
    """Give the pads of each side its pins in counter-clockwise order; the rest stay unbonded."""
    rows = []
    for index, side in enumerate(SIDES):
        on_side = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: along(side, *pad["centre"]))
        if len(on_side) > PINS_PER_SIDE:
            fail(f"{len(on_side)} pads on the {side} side, which has {PINS_PER_SIDE} pins")
        for slot in range(PINS_PER_SIDE):
            pin = index * PINS_PER_SIDE + slot + 1
            pad = on_side[slot] if slot < len(on_side) else None
            rows.append({"pin": pin, "side": side, **(pad or {})})
    return rows


# Constraints
# Each SDC is run in a Tcl interpreter whose constraint commands only record
# their arguments, so that variables, lists and loops resolve as in the timer.
RECORDED = ("create_clock create_generated_clock set_input_delay set_output_delay set_max_delay set_min_delay "
            "set_false_path set_multicycle_path set_case_analysis set_load set_driving_cell set_clock_uncertainty "
            "set_timing_derate set_propagated_clock set_input_transition").split()


def read_sdc(path, port_names):
    tcl = tkinter.Tcl()
    tcl.eval("set ::records {}")
    for command in RECORDED:
        tcl.eval(f"proc {command} args {{lappend ::records [list {command} $args]; return {{}}}}")
    for command, kind in (("get_ports", "ports"), ("get_pins", "pins"), ("get_clocks", "clocks"),
                          ("get_cells", "cells"), ("get_nets", "nets")):
        tcl.eval(f"proc {command} args {{return [list {kind} [lindex $args end]]}}")
    tcl.eval("proc all_inputs args {return [list ports *]}")
    tcl.eval("proc all_outputs args {return [list ports *]}")
    tcl.eval("proc all_clocks args {return [list clocks *]}")
    tcl.eval(f"source {{{path}}}")
    records = []
    for record in tcl.splitlist(tcl.eval("set ::records")):
        command, arguments = tcl.splitlist(record)
        records.append((command, list(tcl.splitlist(arguments)), tcl))
    return records


def expand(tcl, value, port_names, direction=None):
    """Port names that an object argument names."""
    parts = tcl.splitlist(value)
    if len(parts) != 2 or parts[0] != "ports":
        return []
    names = []
    for pattern in tcl.splitlist(parts[1]):
        names += [name for name in port_names if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))
                  or fnmatch.fnmatchcase(name, pattern)]
    if direction:
        names = [name for name in names if port_names[name] == direction]
    return names


def clock_of(tcl, value):
    parts = tcl.splitlist(value)
    return parts[1] if len(parts) == 2 and parts[0] == "clocks" else value


def options(arguments):
    flags = {}
    rest = []
    index = 0
    while index < len(arguments):
        word = arguments[index]
        if word in ("-min", "-max", "-setup", "-hold", "-add_delay", "-ignore_clock_latency", "-rise", "-fall"):
            flags[word] = True
        elif word.startswith("-") and index + 1 < len(arguments) and not re.fullmatch(r"-[\d.]+", word):
            flags[word] = arguments[index + 1]
            index += 1
        else:
            rest.append(word)
        index += 1
    return flags, rest


def budgets(path, port_names):
    """Per port: clocks, input and output windows, bounds and case values of one mode."""
    records = read_sdc(path, port_names)
    clocks = {}
    budget = {name: {} for name in port_names}
    for command, arguments, tcl in records:
        flags, rest = options(arguments)
        if command == "create_clock":
            name = flags.get("-name")
            clocks[name] = float(flags["-period"])
            for port in expand(tcl, rest[-1], port_names):
                budget[port]["is_clock"] = name
        elif command == "create_generated_clock":
            for port in expand(tcl, rest[-1], port_names):
                budget[port]["is_clock"] = flags.get("-name")
        elif command in ("set_input_delay", "set_output_delay"):
            value, objects = float(rest[0]), rest[1]
            kind = "input" if command == "set_input_delay" else "output"
            for port in expand(tcl, objects, port_names):
                entry = budget[port].setdefault(kind, {"clock": clock_of(tcl, flags["-clock"])})
                for bound in ("-min", "-max"):
                    if bound in flags or ("-min" not in flags and "-max" not in flags):
                        entry[bound[1:]] = value
        elif command == "set_multicycle_path" and "-to" in flags:
            for port in expand(tcl, flags["-to"], port_names):
                budget[port]["multicycle_" + ("setup" if "-setup" in flags else "hold")] = int(rest[0])
        elif command == "set_max_delay":
            for key in ("-from", "-to"):
                if key in flags:
                    for port in expand(tcl, flags[key], port_names):
                        budget[port]["max_delay"] = float(rest[0])
        elif command == "set_case_analysis":
            for port in expand(tcl, rest[1], port_names):
                budget[port]["case"] = rest[0]
        elif command == "set_load":
            for port in expand(tcl, rest[1], port_names, "output"):
                budget[port]["load_pf"] = float(rest[0])
        elif command == "set_driving_cell":
            for port in expand(tcl, rest[-1], port_names, "input"):
                budget[port]["driver"] = flags.get("-lib_cell")
    return clocks, budget


def format_ns(value):
    return f"{value:g}"


def timing_text(port, budget, clocks):
    entry = budget.get(port, {})
    if "case" in entry:
        return f"held at {entry['case']}"
    if "is_clock" in entry and "output" not in entry:
        clock = entry["is_clock"]
        period = clocks.get(clock)
        return f"clock {clock}" + (f", {format_ns(period)} ns" if period else ", forwarded")
    if "input" in entry:
        window = entry["input"]
        return (f"changes {format_ns(window['min'])} to {format_ns(window['max'])} ns after {window['clock']}")
    if "output" in entry:
        window = entry["output"]
        period = clocks.get(window["clock"])
        if entry.get("multicycle_setup") == 0:
            return (f"within {format_ns(window['min'])} ns before to {format_ns(-window['max'])} ns after "
                    f"{window['clock']}")
        if period:
            return (f"valid {format_ns(period - window['max'])} ns after {window['clock']}, held "
                    f"{format_ns(window['min'])} ns past the next edge")
        return f"output delay {window['min']} to {window['max']} ns against {window['clock']}"
    if "max_delay" in entry:
        return f"asynchronous, paths bounded by {format_ns(entry['max_delay'])} ns"
    return ""


def reference_clock(port, budgets_by_mode):
    names = {}
    for mode, (clocks, budget) in budgets_by_mode.items():
        entry = budget.get(port, {})
        clock = (entry.get("input") or entry.get("output") or {}).get("clock")
        if "is_clock" in entry and "output" not in entry:
            clock = f"is {entry['is_clock']}"
        elif "case" in entry:
            clock = "static"
        elif clock is None and "max_delay" in entry:
            clock = "async"
        names[mode] = clock or "none"
    text = names.pop("func", "none")
    for mode, clock in names.items():
        if clock != text:
            text += f"; {mode}: {clock}"
    return text


# Sign-off results
def signoff_slacks(signoff_dir):
    """Worst setup and hold slack of the paths that start or end at each port, by mode."""
    slacks = {}
    timing = Path(signoff_dir) / "timing"
    tables = sorted(timing.glob("*/*/sta.tsv"))
    if not tables:
        fail(f"no sign-off timing in {timing}")
    for table in tables:
        mode = table.parent.parent.name
        with open(table) as stream:
            for line in stream:
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                check, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
                kind = "hold" if "hold" in check or "removal" in check else "setup"
                for point in (endpoint, startpoint):
                    if "/" not in point:
                        key = (point, mode, kind)
                        slacks[key] = min(slacks.get(key, slack), slack)
    return slacks, sorted({table.parent.name for table in tables})


def pad_liberty(path):
    """Input capacitance of the input pad and drive of the output pad."""
    text = Path(path).read_text()
    figures = {}
    for cell in ("sg13g2_IOPadIn", "sg13g2_IOPadOut16mA"):
        start = re.search(rf'cell\s*\(\s*"?{cell}"?\s*\)', text)
        if not start:
            fail(f"{path} has no cell {cell}")
        body = text[start.end():]
        pin = re.search(r'pin\s*\(\s*"?pad"?\s*\)', body)
        body = body[pin.end():] if pin else body
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", body)
        drive = re.search(r"drive_current\s*:\s*([\d.]+)", body)
        figures[cell] = {"capacitance": float(capacitance.group(1)) if capacitance else None,
                         "drive": float(drive.group(1)) if drive else None}
    return figures


def drive_text(cell, pad_figures, load_pf):
    figures = pad_figures.get(cell, {})
    if cell == "sg13g2_IOPadOut16mA":
        return f"{figures['drive']:g} mA into {load_pf:g} pF" if load_pf else f"{figures['drive']:g} mA"
    if cell == "sg13g2_IOPadIn":
        return f"input, {figures['capacitance']:.2f} pF"
    return ""


def interface_functions(path):
    """First sentence of each port's function in the port table of the interface description."""
    functions = {}
    lines = Path(path).read_text().splitlines()
    starts = [index for index in range(len(lines) - 1)
              if lines[index].strip() == "Ports" and re.fullmatch(r"-{5,}", lines[index + 1].strip())]
    if not starts:
        fail(f"{path} has no section Ports")
    index = starts[0] + 2
    while index < len(lines) - 1:
        if re.fullmatch(r"-{3,}", lines[index + 1].strip()) and lines[index].strip():
            break
        match = re.match(r"\s*\* - ``([^`]+)``\s*$", lines[index])
        if not match:
            index += 1
            continue
        cells = []
        cursor = index + 1
        while cursor < len(lines) and len(cells) < 3:
            cell = re.match(r"\s+- ?(.*)$", lines[cursor])
            if not cell:
                break
            text = [cell.group(1)]
            cursor += 1
            while cursor < len(lines) and re.match(r"\s{7,}\S", lines[cursor]):
                text.append(lines[cursor].strip())
                cursor += 1
            cells.append(" ".join(text).strip())
        if len(cells) == 3:
            sentence = re.split(r"(?<=\.)\s", cells[2])[0]
            name = match.group(1)
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if bus:
                high, low = int(bus.group(2)), int(bus.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    functions[f"{bus.group(1)}[{bit}]"] = sentence
            else:
                functions[name] = sentence
        index = cursor
    return functions


def scan_roles(settings):
    text = Path(settings).read_text()
    roles = {}
    for variable, role in (("scan_in_ports", "scan in"), ("scan_out_ports", "scan out")):
        match = re.search(rf"set {variable} \{{([^}}]*)\}}", text)
        if match:
            for chain, port in enumerate(match.group(1).split()):
                roles[port] = f"{role}, chain {chain} in shift mode"
    return roles


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        first = True
        for cell in row:
            text = str(cell) if cell not in (None, "") else ""
            lines.append(f"   {'* -' if first else '  -'} {text}".rstrip())
            first = False
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bondpad-lef", required=True)
    parser.add_argument("--io-lef", required=True)
    parser.add_argument("--pad-lib", required=True)
    parser.add_argument("--func-sdc", default="constraints/func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/shift.sdc")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--source", required=True, help="commit and run of the layout, e.g. 'commit 5a8b440 (run R7)'")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()
    if not re.search(r"commit \S+ \(run \S+\)", arguments.source):
        fail(f"--source '{arguments.source}' does not name a commit and a run")

    # Read the layout
    print(f"pad list: reading {arguments.def_file}", flush=True)
    die, components, ports, nets = read_def(arguments.def_file)
    pads = collect_pads(die, components, ports, nets, arguments.bondpad_lef, arguments.io_lef)
    rows = number_pins(pads)
    signal_pads = [pad for pad in pads if pad["direction"] != "supply"]
    print(f"pad list: {len(pads)} pads, {len(signal_pads)} signal pads, {len(ports)} ports, die "
          f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
    pixel_pins = [row.get("signal") for row in rows[:len(PIXEL_ORDER)]]
    if pixel_pins != PIXEL_ORDER:
        fail(f"pins 1 to {len(PIXEL_ORDER)} carry {pixel_pins}, not the previous board's pixel order {PIXEL_ORDER}")
    missing = sorted(set(ports) - {pad["signal"] for pad in signal_pads})
    if missing:
        fail(f"ports without a pad: {', '.join(missing)}")

    # Read the constraints and the sign-off timing
    modes = {"func": budgets(arguments.func_sdc, ports), "shift": budgets(arguments.shift_sdc, ports)}
    slacks, corners = signoff_slacks(arguments.signoff)
    print(f"pad list: sign-off timing of modes {', '.join(sorted({key[1] for key in slacks}))} "
          f"at {', '.join(corners)}")
    report = Path(arguments.signoff) / "report.json"
    figures = json.loads(report.read_text()).get("figures", {}) if report.exists() else {}
    pad_figures = pad_liberty(arguments.pad_lib)
    functions = interface_functions(arguments.interface)
    roles = scan_roles(arguments.settings)

    # Write the machine-readable list
    with open(arguments.csv, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/pad_list.py from the layout of {arguments.source}; do not edit.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(CSV_COLUMNS)
        for row in rows:
            if "pad" not in row:
                writer.writerow([row["pin"], row["side"], "", "", "", "", "", "", "", "unbonded", ""])
                continue
            writer.writerow([row["pin"], row["side"], row["signal"], row["pad"], row["cell"],
                             f"{row['centre'][0]:.3f}", f"{row['centre'][1]:.3f}",
                             f"{row['cell_centre'][0]:.3f}", f"{row['cell_centre'][1]:.3f}", row["direction"],
                             reference_clock(row["signal"], modes) if row["direction"] != "supply" else ""])
    print(f"pad list: wrote {arguments.csv}")

    # Write the document
    table = []
    for row in rows:
        if "pad" not in row:
            table.append([row["pin"], row["side"], "NC", "", "", "", "", "not bonded, leave open", "", "", "", ""])
            continue
        signal = row["signal"]
        centre = f"{row['centre'][0]:.2f}, {row['centre'][1]:.2f}"
        if row["direction"] == "supply":
            table.append([row["pin"], row["side"], signal, f"``{row['pad']}``", f"``{row['cell']}``", centre,
                          "supply", row["function"], "", "", "", ""])
            continue
        function = functions.get(signal, "")
        if signal in roles:
            function = f"{function} Also {roles[signal]}." if function else roles[signal]
        timing = []
        for mode, (clocks, budget) in modes.items():
            text = timing_text(signal, budget, clocks)
            if text and not (mode == "shift" and text == timing_text(signal, modes["func"][1], modes["func"][0])):
                timing.append(f"{mode}: {text}")
        slack = []
        for mode in modes:
            setup = slacks.get((signal, mode, "setup"))
            hold = slacks.get((signal, mode, "hold"))
            if setup is not None or hold is not None:
                parts = [f"{value:+.2f}" if value is not None else "none" for value in (setup, hold)]
                slack.append(f"{mode}: {parts[0]} / {parts[1]}")
        load = modes["func"][1].get(signal, {}).get("load_pf")
        table.append([row["pin"], row["side"], f"``{signal}``", f"``{row['pad']}``", f"``{row['cell']}``", centre,
                      row["direction"], function, reference_clock(signal, modes), "; ".join(timing),
                      "; ".join(slack), drive_text(row["cell"], pad_figures, load)])

    counts = {kind: sum(1 for pad in pads if pad["signal"] == kind) for kind in ("VDD", "VSS", "IOVDD", "IOVSS")}
    used = {side: sum(1 for pad in pads if pad["side"] == side) for side in SIDES}
    func_clocks, func_budget = modes["func"]
    drivers = sorted({entry.get("driver") for entry in func_budget.values() if entry.get("driver")})
    loads = sorted({entry.get("load_pf") for entry in func_budget.values() if entry.get("load_pf")})
    pixel_text = ", ".join(f"``{name}``" for name in PIXEL_ORDER)

    def paragraph(*sentences):
        return textwrap.fill(" ".join(sentences), width=100, break_on_hyphens=False).splitlines() + [""]

    text = ["Apurimac-EJS pad list", "=====================", ""]
    text += paragraph(
        "This file is generated by ``scripts/pad_list.py`` (``make pad-list``) from the routed DEF, the",
        "constraints of both modes and the sign-off timing, and must not be edited by hand. Its figures",
        f"come from the layout of {arguments.source}. ``doc/pad_list.csv`` is written beside it with",
        "the same pins, and the floorplan check compares the pads of the placed DEF with it.")
    text += paragraph(
        f"Apurimac-EJS sits in a QFN-64 with {len(pads)} pads: {len(signal_pads)} signal pads,",
        f"{counts['VDD']} core supply pairs and {counts['IOVDD']} I/O supply pairs. The die is",
        f"{die[2] - die[0]:,.1f} x {die[3] - die[1]:,.1f} um with its origin at the lower left corner, and",
        "every position below is the centre of the pad's bond pad in die coordinates. The sides hold",
        ", ".join(f"{used[side]} pads ({side})" for side in SIDES) + ".")
    text += ["Pin order", "---------", ""]
    text += paragraph(
        "No pin map of the package is given in the requirements or the architecture, so the pins are",
        f"numbered counter-clockwise, seen from the top, from pin 1 at the top of the left side, with {PINS_PER_SIDE}",
        "pins a side: the left side runs down, the bottom side to the right, the right side up and the top",
        "side to the left. The pads of a side take its pins in the same order from the side's first pin,",
        "and the pins left over at the end of each side are not bonded. The pixel link keeps the previous",
        f"board's order on pins 1 to {len(PIXEL_ORDER)} ({pixel_text}), and the generator stops if it does not.")
    text += ["Board timing", "------------", ""]
    text += paragraph(
        "Every budget holds at the pins and counts from the rising edge of the named clock at its own pin.",
        f"Inputs are driven by {', '.join(f'``{name}``' for name in drivers)} and every output drives",
        f"{', '.join(f'{load:g}' for load in loads)} pF. The clocks of the functional mode are",
        ", ".join(f"``{name}`` ({format_ns(period)} ns)" for name, period in func_clocks.items()) + ",",
        f"and in shift mode ``scan_clk`` ({format_ns(modes['shift'][0].get('scan_clk', 0))} ns) runs on",
        "``clk_core``. The slack column gives the sign-off's worst setup and hold slack of the paths that",
        f"start or end at the pin, over the corners {', '.join(corners)}, in ns. A pin whose paths are",
        "not timed, such as one held by case analysis, has none."
        + (f" The widest spread of a clock's port registers around its mean arrival that the sign-off"
           f" measures is {figures['port_skew_ns']:.2f} ns, over every clock, mode and corner."
           if "port_skew_ns" in figures else ""))
    text += ["Pins", "----", ""]
    text += rst_table(["Pin", "Side", "Signal", "Pad", "Cell", "Bond pad (um)", "Dir", "Function", "Clock",
                       "Board timing", "Slack setup / hold (ns)", "Drive"], table,
                      [4, 5, 9, 10, 10, 9, 5, 14, 7, 14, 8, 6])
    Path(arguments.rst).write_text("\n".join(text) + "\n")
    print(f"pad list: wrote {arguments.rst}, {len(rows)} pins")


if __name__ == "__main__":
    main()
