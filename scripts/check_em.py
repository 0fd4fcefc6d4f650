#!/usr/bin/env python3
"""Current density of the power grid against the technology LEF's DC limits."""

import csv
import re
import sys
from collections import defaultdict

BUCKET_UM = 20.0
CUT_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def lef_limits(path):
    """{layer: limit}, mA per um of width on routing layers and mA per cut on cut layers."""
    limits = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
    return limits


def def_grid(path, nets):
    """Wires {layer: [(x0, y0, x1, y1, half width)]} and vias {(x, y): [via name]} of the supply nets, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.S | re.M):
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", body)
        if rowcol and layers:
            vias[name] = (layers.group(1), int(rowcol.group(1)) * int(rowcol.group(2)))
        else:
            cuts = defaultdict(int)
            for layer in re.findall(r"\+ RECT (\S+)", body):
                cuts[layer] += 1
            for layer, count in cuts.items():
                if layer in CUT_LAYERS:
                    vias[name] = (layer, count)
    wires = defaultdict(list)
    points = defaultdict(list)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    for net_text in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        if net_text.split()[0] not in nets:
            continue
        for piece in re.split(r"\+ ROUTED|NEW", net_text)[1:]:
            match = re.match(r"\s*(\S+) (\d+)(.*)", piece, re.S)
            if not match:
                continue
            layer, width, rest = match.group(1), float(match.group(2)) / units, match.group(3)
            coords = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            via = re.search(r"\)\s+(\S+)\s*$", rest.strip() + " ")
            xy = []
            for x, y in coords:
                x = xy[-1][0] if x == "*" else float(x) / units
                y = xy[-1][1] if y == "*" else float(y) / units
                xy.append((x, y))
            if len(xy) >= 2 and width > 0:
                for (x0, y0), (x1, y1) in zip(xy, xy[1:]):
                    wires[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width / 2))
            elif len(xy) == 1:
                name = rest.strip().split()[-1]
                if name in vias:
                    points[(round(xy[0][0], 3), round(xy[0][1], 3))].append(name)
    return wires, vias, points


def bucketed(wires):
    index = defaultdict(list)
    for layer, shapes in wires.items():
        for shape in shapes:
            x0, y0, x1, y1, half = shape
            for bx in range(int((x0 - half) // BUCKET_UM), int((x1 + half) // BUCKET_UM) + 1):
                for by in range(int((y0 - half) // BUCKET_UM), int((y1 + half) // BUCKET_UM) + 1):
                    index[(layer, bx, by)].append(shape)
    return index


def width_at(index, layer, x, y):
    """Width of the widest supply wire of the layer that holds the point, or None."""
    found = None
    for x0, y0, x1, y1, half in index.get((layer, int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
        if x0 - half - 1e-3 <= x <= x1 + half + 1e-3 and y0 - half - 1e-3 <= y <= y1 + half + 1e-3:
            found = max(found or 0.0, 2 * half)
    return found


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_em.py TECH.lef FINAL.def NET.current.csv [more csv]")
    limits = lef_limits(sys.argv[1])
    nets = [re.sub(r"\.current\.csv$", "", path.split("/")[-1]) for path in sys.argv[3:]]
    print(f"em: limits from the LEF: {limits}")
    wires, vias, points = def_grid(sys.argv[2], nets)
    print(f"em: {sum(len(shapes) for shapes in wires.values())} supply wire segments, {len(points)} via places of {nets}")
    if not wires or not points:
        sys.exit("em: FAIL, no supply wires or vias found in the DEF")
    index = bucketed(wires)
    failed = 0
    for path in sys.argv[3:]:
        net = nets[sys.argv[3:].index(path)]
        worst = {}
        outside = defaultdict(int)
        outside_current = defaultdict(float)
        segments = 0
        with open(path) as handle:
            rows = csv.reader(handle)
            header = next(rows)
            if len(header) != 7 or header[-1] != "Current":
                sys.exit(f"em: FAIL, {path}: unexpected header {header}")
            for row in rows:
                layer0, x0, y0, layer1, x1, y1, current = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6])) * 1e3
                segments += 1
                if layer0 == layer1:
                    width = width_at(index, layer0, (x0 + x1) / 2, (y0 + y1) / 2)
                    if width is None:
                        outside[layer0] += 1
                        outside_current[layer0] = max(outside_current[layer0], current)
                        continue
                    density = current / width
                    key = layer0
                else:
                    cut = next((name for name, pair in CUT_LAYERS.items() if set(pair) == {layer0, layer1}), None)
                    cuts = [vias[name][1] for name in points.get((round(x0, 3), round(y0, 3)), []) if vias[name][0] == cut]
                    if cut is None or not cuts:
                        outside[f"{layer0}-{layer1}"] += 1
                        outside_current[f"{layer0}-{layer1}"] = max(outside_current[f"{layer0}-{layer1}"], current)
                        continue
                    density = current / min(cuts)
                    key = cut
                if density > worst.get(key, (0.0,))[0]:
                    worst[key] = (density, row)
        print(f"em: {net}: {segments} segments of the grid analysis")
        for key in sorted(worst):
            density, row = worst[key]
            limit = limits.get(key)
            unit = "mA/um" if key not in CUT_LAYERS else "mA/cut"
            verdict = "PASS" if limit is not None and density <= limit else "FAIL"
            if verdict == "FAIL":
                failed += 1
            print(f"em: {verdict} {net} {key}: worst {density:.3f} {unit}, limit {limit} {unit}, at {row[1]} {row[2]}")
        for key, count in sorted(outside.items()):
            print(f"em: note {net} {key}: {count} segments on no supply wire of the DEF (pad and macro rails), "
                  f"up to {outside_current[key]:.3f} mA, not judged")
    if failed:
        print(f"em: FAIL, {failed} layers over their limit")
        sys.exit(1)
    print("em: PASSED")


if __name__ == "__main__":
    main()
