"""Run the kit's two KLayout DRC decks on clips of the chip layout

Each clip is a square cut out of the final GDS, with a border around the box
that is judged, so that shapes cut at the clip's edge break no rule inside the
box. Both the main deck (ihp-sg13g2.drc) and the kit's full rule set
(sg13g2_maximal.drc, with its fill and latch-up rules) run on each clip, in
flat mode. A marker counts when it touches the judged box. The clips are listed
in tests/cases/drc_clips.csv.

This is a quick probe of places where fill, seal ring, pads and cells meet. It
judges only the clips, and runs no density rule, since those need 800 um
windows: the whole die is judged by the sign-off's drc.

Exit 0 when every clip is clean, 1 on any marker, a deck that did not finish
or a report that can't be read.
"""

import argparse
import csv
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
DECKS = {"main": DECK_DIR / "ihp-sg13g2.drc", "maximal": DECK_DIR / "rule_decks/sg13g2_maximal.drc"}

# Border of each clip around its judged box (um). Latch-up rules reach 20 um
# from a tap; the border keeps a cut cell's missing tap out of the box.
BORDER = 30.0

# Cells of the kit whose inside is not judged: every placed cell but the core's
# standard cells and the router's via cells
def is_kit_macro(name):
    standard = name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner"))
    return not standard and not name.startswith("VIA_")


def read_clips(path):
    clips = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            clips.append((row["name"], float(row["x"]), float(row["y"]), float(row["size"])))
    if not clips:
        raise SystemExit(f"drc clips: FAIL, no clip in {path}")
    return clips


def kit_region(top):
    """Outlines of the kit's macros, pads and pad ring cells, merged, in dbu."""
    region = db.Region([instance.bbox() for instance in top.each_inst() if is_kit_macro(instance.cell.name)])
    return region.merged()


def cut_lines(outer, die):
    """The edges of a clip that are not edges of the die, as thin boxes in um."""
    lines = []
    for edge in db.DPolygon(outer).each_edge():
        on_die = (edge.p1.x == edge.p2.x and edge.p1.x in (die.left, die.right)) or \
                 (edge.p1.y == edge.p2.y and edge.p1.y in (die.bottom, die.top))
        if not on_die:
            lines.append(edge.bbox().enlarged(0.01, 0.01))
    return lines


def cut(layout, top, name, x, y, size, folder):
    """Write the clip of the box (x, y, size) with its border, flat; return its path, judged box and cut lines."""
    judged = db.DBox(x, y, x + size, y + size)
    outer = judged.enlarged(BORDER, BORDER) & top.dbbox()
    index = layout.clip(top.cell_index(), outer)
    clip = layout.cell(index)
    clip.flatten(True)
    clip.name = f"CLIP_{name}"
    path = folder / f"{name}.gds"
    options = db.SaveLayoutOptions()
    options.select_cell(index)
    layout.write(str(path), options)
    layout.delete_cell(index)
    return path, judged, cut_lines(outer, top.dbbox())


def run_deck(deck_name, gds, top_name, folder):
    report = folder / f"{gds.stem}_{deck_name}.lyrdb"
    log = folder / f"{gds.stem}_{deck_name}.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(DECKS[deck_name]), "-rd", f"input={gds}", "-rd", f"topcell={top_name}",
               "-rd", f"report={report}", "-rd", "run_mode=flat", "-rd", "threads=1", "-rd", f"log={log}.deck"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        raise RuntimeError(f"{DECKS[deck_name].name} exited {result.returncode} on {gds.name}; see {log}")
    if not re.search(r"KLayout DRC run for (tables '[\w ]+'|maximum ruleSet) completed", log.read_text()):
        raise RuntimeError(f"{DECKS[deck_name].name} did not reach its end on {gds.name}; see {log}")
    return report


def markers(report):
    """(rule, box) of each marker in a KLayout report."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise RuntimeError(f"no readable report {report}: {error}") from None
    if root.find("items") is None:
        raise RuntimeError(f"{report} has no items section")
    found = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        box = db.DBox()
        for value in item.iterfind("values/value"):
            text = value.text or ""
            kind, _, shape = text.partition(":")
            if kind in ("polygon", "box", "edge-pair", "edge", "path"):
                parsed = {"polygon": db.DPolygon, "box": db.DBox, "edge-pair": db.DEdgePair,
                          "edge": db.DEdge, "path": db.DPath}[kind].from_s(shape)
                box += parsed.bbox()
            elif kind not in ("text", "float", "string"):
                raise RuntimeError(f"{report}: a marker value that can't be read: {text[:80]}")
        found.append((rule, box))
    return found


def main():
    parser = argparse.ArgumentParser(description="Run the kit's DRC decks on clips of a layout.")
    parser.add_argument("gds", help="final GDS")
    parser.add_argument("clips", help="CSV of clips: name, x, y, size in um")
    parser.add_argument("folder", help="working folder")
    parser.add_argument("--jobs", type=int, default=4, help="decks run side by side")
    arguments = parser.parse_args()
    folder = Path(arguments.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    macros = kit_region(top)
    dbu = layout.dbu
    clips = []
    for name, x, y, size in read_clips(arguments.clips):
        path, judged, lines = cut(layout, top, name, x, y, size, folder)
        clips.append((name, path, judged, lines))
    del layout

    jobs = [(name, path, judged, lines, deck) for name, path, judged, lines in clips for deck in DECKS]
    failed = 0

    def one(job):
        name, path, _, _, deck = job
        return job, markers(run_deck(deck, path, f"CLIP_{name}", folder))

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda job: _safe(one, job), jobs))
    for job, outcome in results:
        name, _, judged, lines, deck = job
        if isinstance(outcome, Exception):
            print(f"drc clips: {name} {deck}: FAIL, {outcome}")
            failed += 1
            continue
        counts, at_cut, in_kit = {}, {}, {}
        for rule, box in outcome:
            if not box.touches(judged):
                continue
            if any(box.touches(line) for line in lines):
                target = at_cut
            elif not re.search(r"Fil\.|_filler", rule) and (db.Region(box.to_itype(dbu).enlarged(1)) - macros).is_empty():
                target = in_kit
            else:
                target = counts
            target[rule] = target.get(rule, 0) + 1
        text = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "clean"
        for words, group in (("at the cut", at_cut), ("inside kit cells", in_kit)):
            if group:
                text += f"; not counted {words}: " + ", ".join(f"{rule} {count}" for rule, count in sorted(group.items()))
        print(f"drc clips: {name} {deck} {judged}: {text}")
        failed += bool(counts)
    print(f"drc clips: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} of {len(results)} deck runs clean")
    return 1 if failed else 0


def _safe(function, job):
    try:
        return function(job)
    except Exception as error:  # reported as a failed run
        return job, error


if __name__ == "__main__":
    sys.exit(main())
