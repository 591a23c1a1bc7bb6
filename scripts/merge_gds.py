"""GDS of a routed level"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

DRAWN = 0
PIN = 251


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of library cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that ship no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_resolution_mode = 0
    layout = db.Layout()
    layout.dbu = config.dbu
    layout.read(args.def_file, options)
    return layout


def clear_masters(layout, top):
    # Empty every cell of a LEF macro, keeping the vias, so that the cell
    # layouts can be read into them
    masters = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.upper().startswith("VIA"):
            cell.clear()
            masters[cell.name] = cell.cell_index()
    return masters


def same_cell(layout, cell, other_layout, other):
    for info in set(layout.layer_infos()) | set(other_layout.layer_infos()):
        mine = db.Region(cell.begin_shapes_rec(layout.layer(info)))
        theirs = db.Region(other.begin_shapes_rec(other_layout.layer(info)))
        if not (mine ^ theirs).is_empty():
            return False
    return True


def block_file(name, path, layout, allowed, work):
    # Empty the block's copies of cells that the top already holds alike,
    # such as the kit's cells and shared vias, and rename any other cell of
    # the block that meets one of the top's names
    block = db.Layout()
    block.read(path)
    if not block.has_cell(name):
        sys.exit(f"merge_gds: {path} has no cell {name}")
    renamed = 0
    for cell in list(block.each_cell()):
        if cell.name == name or (allowed and allowed.fullmatch(cell.name)):
            continue
        if "_ASAP7_75t_" in cell.name:
            cell.clear()
        elif layout.has_cell(cell.name):
            if same_cell(block, cell, layout, layout.cell(cell.name)):
                cell.clear()
            else:
                cell.name = f"{name}_{cell.name}"
                renamed += 1
    print(f"merge_gds: {renamed} cells of {name} renamed")
    copy = os.path.join(work, f"{name}.gds")
    block.write(copy)
    return copy


def copy_pins(layout, top):
    # The DRC deck reads drawn metal only, so the top cell's pin shapes are
    # drawn too
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN:
            continue
        drawn = layout.layer(info.layer, DRAWN)
        shapes = top.shapes(index)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
    return copied


def main():
    args = arguments()
    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no design {args.top}")
    masters = clear_masters(layout, top)
    print(f"merge_gds: {args.top} places {len(masters)} kinds of cell")

    # Read the kit's cells into the emptied masters
    for path in args.gds:
        layout.read(path)
        print(f"merge_gds: read {path}")

    # Read each hardened block
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    with tempfile.TemporaryDirectory() as work:
        for entry in args.block:
            name, path = entry.split("=", 1)
            if name not in masters:
                sys.exit(f"merge_gds: {args.top} places no {name}")
            layout.read(block_file(name, path, layout, allowed, work))
            print(f"merge_gds: read block {name} from {path}")

    # Every master must now hold a layout, unless it ships none
    empty = []
    for name, index in sorted(masters.items()):
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_instances() == 0:
            if allowed and allowed.fullmatch(name):
                print(f"merge_gds: {name} ships no layout and stays empty")
            else:
                empty.append(name)
    if empty:
        sys.exit(f"merge_gds: no layout for {', '.join(empty)}")

    # Make the pins drawn metal, drop cells that nothing places, and write
    print(f"merge_gds: {copy_pins(layout, top)} pin shapes copied to drawn metal")
    for index in [cell.cell_index() for cell in layout.top_cells()]:
        if index != top.cell_index():
            layout.prune_cell(index, -1)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
