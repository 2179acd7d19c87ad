"""Stream a routed DEF to GDS, with the cells' own layouts merged in."""

import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(technology_file):
    tree = ElementTree.parse(technology_file)
    text = tree.find("reader-options/lefdef/layer-map").text
    entries = re.findall(r"'([^']+)'", text)
    if not entries:
        raise SystemExit(f"no LEF/DEF layer map in {technology_file}")
    layer_map = db.LayerMap()
    for entry in entries:
        layer_map.map(entry)
    return layer_map


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="a partition's abstract")
    parser.add_argument("--gds", action="append", default=[], help="a partition's layout")
    parser.add_argument("--empty", default="fakeregfile_*",
                        help="cells that have no layout and are written empty")
    args = parser.parse_args()

    platform = args.platform
    lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lef_files += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files += sorted(glob.glob(f"{platform}/lef/fakeregfile_*.lef"))
    lef_files += args.lef
    cell_layouts = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")] + args.gds
    for path in lef_files + cell_layouts + [args.def_file]:
        if not os.path.isfile(path):
            raise SystemExit(f"missing input {path}")

    # DEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.layer_map = lefdef_layer_map(f"{platform}/KLayout/asap7.lyt")
    config.create_other_layers = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.pins_suffix_per_mask = []
    config.produce_labels = True
    config.produce_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    config.dbu = 0.00025
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    # Only the LEF macros need a drawn layout; the reader makes cells of the vias too.
    macros = set()
    for path in lef_files:
        with open(path) as lef:
            macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    abstract_cells = {cell.name for cell in layout.each_cell()
                      if cell.cell_index() != top.cell_index() and cell.name in macros}
    print(f"{top.name}: {len(abstract_cells)} cells from LEF, {top.child_instances()} instances")

    # CELL LAYOUTS
    # Cells of the same name are replaced, so that each placed cell takes its drawn layout.
    drawn = set()
    for path in cell_layouts:
        library = db.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()}
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, merge)
        drawn |= names
        print(f"{os.path.basename(path)}: {len(names)} cells")

    empty_pattern = re.compile("^" + args.empty.replace("*", ".*") + "$")
    missing = sorted(name for name in abstract_cells - drawn if not empty_pattern.match(name))
    if missing:
        raise SystemExit(f"no layout for {len(missing)} cells, such as {missing[:5]}")
    for name in sorted(abstract_cells - drawn):
        cell = layout.cell(name)
        cell.clear()
        print(f"{name}: written empty")

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    # No time stamps, so that the same layout always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
