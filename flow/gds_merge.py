# ------------------------------------------------------------------
# gds_merge.py   Final GDS from the DEF and the cells' layouts
# ------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db


def main():
    build = os.environ["FLOW_BUILD"]
    platform = os.environ["FLOW_PLATFORM"]
    source = os.path.join(build, "final.def")
    target = os.path.join(build, "final.gds")

    # Layer map and reader options of the kit's technology
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [os.environ["FLOW_TECH_LEF"], os.environ["FLOW_CELL_LEF"]] + os.environ["FLOW_MACRO_LEFS"].split()
    config.read_lef_with_def = False

    # Cells and macros take their layouts from the GDS files, not from the
    # LEF abstracts. Mode 2 uses the layouts always.
    config.macro_layout_files = os.environ["FLOW_GDS"].split()
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(source, options)

    # The SRAM layouts hold empty placeholder cells of their bit kits, which
    # come twice, once from each macro, and the second copy takes a suffix.
    allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")
    top = layout.top_cell()
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and cell.cell_index() != top.cell_index() and not allowed.fullmatch(cell.name)]
    if empty:
        print("GDS merge: cells without layout: " + " ".join(sorted(empty)))
        return 1

    layout.write(target)
    print(f"GDS merge: {target}, top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
