#!/usr/bin/env python3
"""The routed trial top streamed to GDS with the block's abstract replaced by the block's own GDS, and the band where
the top meets the block cut out flat for a DRC deck: merged, with the block alone, and with the top's routes alone."""

import argparse
import re
import sys

import klayout.db as db


# M1 to M9, V1 to V9 and the pad layer, the kit's layers from the first metal up
BAND_LAYERS = (19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95, 96)


class StreamError(Exception):
    pass


def def_vias(path):
    """Placed vias of the routed DEF by name, counted in the wiring of NETS and SPECIALNETS."""
    counts = {}
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(NETS|SPECIALNETS)\s+\d+\s*;(.*?)^\s*END\s+\1", text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        # a via is the name that follows a point of a wire; MASK and orientation words are not via names
        for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]\.$]*)", body):
            if name in ("NEW", "MASK", "RECT", "VIRTUAL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                continue
            counts[name] = counts.get(name, 0) + 1
    return counts


def load_options(tech_file, lefs):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config.dup()
    # The kit's .lyt names its LEF relative to the DEF's folder, and a DEF read from elsewhere then loses its vias
    # with a warning only, so the LEFs are given here by their full paths.
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def outline_box(layout, cell, layer_info):
    layer = layout.find_layer(layer_info)
    if layer is None:
        return None
    box = cell.dbbox_per_layer(layer)
    return None if box.empty() else box


def merged_layout(args):
    layout = db.Layout()
    options = load_options(args.tech_file, [args.tech_lef, args.abstract])
    layout.read(args.routed, options)
    with open(args.routed, encoding="utf-8") as handle:
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", handle.read(), re.MULTILINE)
    top = layout.cell(design.group(1)) if design else None
    if top is None:
        raise StreamError(f"{args.routed}: no design cell")
    outline_layer = db.LayerInfo(235, 0)
    die = outline_box(layout, top, outline_layer)
    if die is None:
        raise StreamError(f"{args.routed}: no die area")

    # the block's placement from the DEF
    block = layout.cell(args.macro)
    if block is None:
        raise StreamError(f"{args.routed}: no cell {args.macro} for the block")
    placements = [instance for instance in top.each_inst() if instance.cell_index == block.cell_index()]
    if len(placements) != 1:
        raise StreamError(f"{args.routed}: {len(placements)} placements of {args.macro}, not one")
    placement = placements[0].dcplx_trans
    with open(args.abstract, encoding="utf-8") as handle:
        size = re.search(r"^MACRO\s+" + re.escape(args.macro) + r"\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                         handle.read(), re.MULTILINE | re.DOTALL)
    if size is None:
        raise StreamError(f"{args.abstract}: no size of {args.macro}")
    abstract_box = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))

    # every via of the DEF's wiring must be a via cell placed in the top
    wanted = def_vias(args.routed)
    prefix = options.lefdef_config.via_cellname_prefix
    placed = {}
    for instance in top.each_inst():
        if instance.cell_index == block.cell_index():
            continue
        name = instance.cell.name[len(prefix):] if instance.cell.name.startswith(prefix) else instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    lost = {name: count - placed.get(name, 0) for name, count in wanted.items() if placed.get(name, 0) != count}
    if not wanted or lost:
        raise StreamError(f"{args.routed}: vias not streamed as placed: "
                          + (", ".join(f"{name} {count}" for name, count in sorted(lost.items())) or "none in the DEF"))

    # the abstract's contents give way to the block's GDS
    source = db.Layout()
    source.read(args.block_gds)
    if abs(source.dbu - layout.dbu) > 1e-9:
        raise StreamError(f"{args.block_gds}: database unit {source.dbu} against {layout.dbu} of the DEF")
    if source.top_cell() is None or source.top_cell().name != args.macro:
        raise StreamError(f"{args.block_gds}: top cell is not {args.macro}")
    gds_box = source.top_cell().dbbox()
    if not abstract_box.contains(gds_box.p1) or not abstract_box.contains(gds_box.p2):
        raise StreamError(f"{args.block_gds}: extent {gds_box} lies outside the abstract's outline {abstract_box}")
    block.clear()
    block.copy_tree(source.top_cell())
    return layout, top, block, die, placement * abstract_box, sum(wanted.values())


def band_cell(layout, top, boxes, name):
    """The top clipped to the band and flattened, so that the deck reports every marker in the band's own
    coordinates."""
    band = layout.create_cell(name)
    for index in layout.multi_clip(top.cell_index(), boxes):
        band.insert(db.CellInstArray(index, db.Trans()))
    band.flatten(True)
    return band


def write(layout, path, cell=None, layers=None):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    if cell is not None:
        options.select_cell(cell.cell_index())
    if layers is not None:
        options.deselect_all_layers()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in layers:
                options.add_layer(index, info)
    layout.write(path, options)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed", help="routed DEF of the trial top")
    parser.add_argument("--tech-file", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--abstract", required=True, help="the block's LEF abstract")
    parser.add_argument("--block-gds", required=True, help="the block's GDS")
    parser.add_argument("--macro", default="mdd")
    parser.add_argument("--inside", type=float, default=4.0, help="depth of the band inside the block's outline, um")
    parser.add_argument("--layers", default=",".join(str(layer) for layer in BAND_LAYERS),
                        help="GDS layers (datatype 0) that the band carries")
    parser.add_argument("--merged", required=True, help="the merged trial top, whole")
    parser.add_argument("--band", required=True, help="the band of the merged trial top")
    parser.add_argument("--alone", help="the band with the block alone in the same top")
    parser.add_argument("--routes", help="the band with the top's routes alone")
    args = parser.parse_args()

    try:
        layout, top, block, die, outline, vias = merged_layout(args)
    except (StreamError, RuntimeError, OSError) as error:
        print(f"trial top gds FAIL: {error}")
        return 1

    inner = outline.enlarged(-args.inside, -args.inside)
    band_boxes = [db.DBox(die.left, die.bottom, inner.left, die.top),
                  db.DBox(inner.right, die.bottom, die.right, die.top),
                  db.DBox(inner.left, die.bottom, inner.right, inner.bottom),
                  db.DBox(inner.left, inner.top, inner.right, die.top)]
    boxes = [box.to_itype(layout.dbu) for box in band_boxes]
    area = sum(box.area() for box in band_boxes)
    layers = {(int(layer), 0) for layer in args.layers.split(",")}
    write(layout, args.merged, top)
    write(layout, args.band, band_cell(layout, top, boxes, "trial_top_band"), layers)
    print(f"trial top gds: die {die.width():.3f} by {die.height():.3f} um, block outline {outline}, "
          f"{vias} vias of the DEF streamed")
    print(f"trial top gds: band from the die edge to {args.inside} um inside the block, {area:.1f} um2, "
          f"GDS layers {args.layers}")

    if args.routes:
        routes = layout.create_cell(top.name + "_routes")
        routes.copy_shapes(top)
        for instance in top.each_inst():
            if instance.cell_index != block.cell_index():
                routes.insert(instance.cell_inst)
        write(layout, args.routes, band_cell(layout, routes, boxes, "trial_top_band_routes"), layers)
        print("trial top gds: the same band with the top's routes alone")

    if args.alone:
        top.clear_shapes()
        for instance in list(top.each_inst()):
            if instance.cell_index != block.cell_index():
                instance.delete()
        write(layout, args.alone, band_cell(layout, top, boxes, "trial_top_band_alone"), layers)
        print("trial top gds: the same band with the block alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
