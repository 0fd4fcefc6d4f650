"""Stream a routed DEF to GDS, with the cell, pad and SRAM layouts merged in."""

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: def_to_gds.py ROUTED.def OUT.gds")
        return 2
    def_file, gds_file = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    srams = [f"RM_IHPSG13_1P_{size}_c2_bm_bist" for size in ("256x64", "256x32", "256x16")]

    # Read the LEFs by full path, so that no via is lost
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(platform, "lef", "sg13g2_io.lef"),
        os.path.join(platform, "lef", "bondpad_70x70.lef"),
    ] + [os.path.join(sram, "lef", f"{name}.lef") for name in srams]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [
        os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
        os.path.join(platform, "gds", "sg13g2_io.gds"),
        os.path.join(platform, "gds", "bondpad_70x70.gds"),
    ] + [os.path.join(sram, "gds", f"{name}.gds") for name in srams]

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    print(f"gds: reading {def_file}")
    layout.read(def_file, options)

    # Refuse a layout whose placed cells have no layout of their own
    top = layout.top_cell()
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})
    if empty:
        print(f"gds: FAILED, {len(empty)} cells without layout, such as {empty[:5]}")
        return 1

    layout.write(gds_file)
    print(f"gds: wrote {gds_file} with {layout.cells()} cells, top {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
