#!/usr/bin/env python3
# ============================================================================
# picture_gds.py
# Routed layout of one level as a PNG
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# The flow writes no metal fill (no FILLS in the DEF, no fill datatype in the
# GDS); its fill is the filler and decap cells of every VT. Only instance boxes
# and the H-tree are drawn, so no other metal shows.
FILL_CELL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MEMORY_PATTERNS = ["fakeram*", "fakeregfile*"]
LAYER_MAP = re.compile(r"<layer-map>\s*layer_map\((.*?)\)\s*</layer-map>", re.S)
MAP_ENTRY = re.compile(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'")

# H-tree nets of the top, and the layers its trunk and branches take
HTREE_NETS = ["core_clk", "htree_*"]
HTREE_LAYERS = ["M6", "M7"]

# ----------------------------------------------------------------------------
# Palette
# ----------------------------------------------------------------------------
BACKGROUND = "#0e1013"
STYLES = {
    "rows":            {"fill": 0x2c3644, "frame": 0x2c3644, "width": 0},
    "rows_top":        {"fill": 0x4a3a1c, "frame": 0x4a3a1c, "width": 0},
    "cells":           {"fill": 0x5d7fa6, "frame": 0x5d7fa6, "width": 0},
    "cells_top":       {"fill": 0xe0a030, "frame": 0xe0a030, "width": 0},
    "memories":        {"fill": 0x133d45, "frame": 0x4fe0e8, "width": 2},
    "partitions":      {"fill": None,     "frame": 0xf2f2f2, "width": 3},
    "die":             {"fill": None,     "frame": 0x9aa4b0, "width": 1},
    "htree":           {"fill": 0xff2a6d, "frame": 0xff2a6d, "width": 1},
}
LEGEND_ROW = 26
DRAW_ORDER = ["rows", "rows_top", "cells", "cells_top", "memories", "partitions", "die", "htree"]


class PictureError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Draw a level's merged GDS as a PNG, fill left out")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF of the level, for the H-tree nets")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--max-height", type=int, default=1200)
    parser.add_argument("--htree-px", type=float, default=3.0, help="drawn width of the H-tree wires in pixels")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------
def read_layer_map(path):
    with open(path) as stream:
        text = stream.read()
    layers = {}
    for block in LAYER_MAP.findall(text):
        for name, layer, datatype in MAP_ENTRY.findall(block):
            layers[name] = (int(layer), int(datatype))
    needed = ["DIEAREA", "BOUNDARY"] + HTREE_LAYERS
    unknown = [name for name in needed if name not in layers]
    if unknown:
        raise PictureError("layer map of %s has no %s" % (path, ", ".join(unknown)))
    return layers


# ----------------------------------------------------------------------------
# Instances of the GDS
# ----------------------------------------------------------------------------
def is_memory(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in MEMORY_PATTERNS)


def collect(layout, cell, trans, depth, shapes, counts):
    """Sorts the instance boxes below one cell; descends into partitions only."""
    own = "_own" if depth == 0 else ""
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        name = child.name
        box = instance.bbox().transformed(trans)
        if FILL_CELL.search(name):
            shapes["rows" + own].insert(box)
            counts["fill"] += 1
        elif STD_CELL.search(name):
            shapes["rows" + own].insert(box)
            shapes["cells" + own].insert(box)
            counts["cells"] += 1
        elif is_memory(name):
            shapes["memories"].insert(box)
            counts["memories"] += 1
            counts["memory_kinds"].add("register file" if name.startswith("fakeregfile") else "SRAM")
        elif not child.is_leaf():
            shapes["partitions"].insert(box)
            counts["partitions"] += 1
            collect(layout, child, trans * instance.cplx_trans, depth + 1, shapes, counts)


def read_gds(path, layers):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise PictureError("missing or empty GDS: %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PictureError("%s has %d top cells, one expected" % (path, len(tops)))
    top = tops[0]

    # A GDS written with another layer map holds none of the kit's layers
    die_index = layout.find_layer(*layers["DIEAREA"])
    boundary_index = layout.find_layer(*layers["BOUNDARY"])
    if die_index is None or boundary_index is None:
        raise PictureError("%s has no DIEAREA %d/%d or BOUNDARY %d/%d layer: not written with this layer map"
                           % ((path,) + layers["DIEAREA"] + layers["BOUNDARY"]))
    die = db.Region(top.begin_shapes_rec(die_index)).bbox()
    if die.empty() or die.width() <= 0 or die.height() <= 0:
        raise PictureError("%s has no die area in its top cell %s" % (path, top.name))
    return layout, top, die


# ----------------------------------------------------------------------------
# H-tree wires of the DEF
# ----------------------------------------------------------------------------
def def_units(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
    raise PictureError("%s has no UNITS statement" % path)


def net_statements(path, patterns):
    inside = False
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "NETS"
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                return
            if words[0] == "-" and not tokens and not any(fnmatch.fnmatchcase(words[1], p) for p in patterns):
                if words[-1] != ";":
                    tokens = ["skip"]
                continue
            tokens.extend(words)
            if words[-1] == ";":
                if tokens[0] == "-":
                    yield tokens
                tokens = []
    if not inside:
        raise PictureError("%s has no NETS section" % path)


def wire_segments(tokens):
    """Centre lines of the routed wires of one net, as (layer, start, end)."""
    segments = []
    layer = None
    last = None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "FIXED", "COVER", "NEW") and i + 1 < len(tokens):
            layer = tokens[i + 1]
            last = None
            i += 2
            continue
        if token == "+" and layer is not None and tokens[i + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        if token in ("RECT", "VIRTUAL") and layer is not None:
            close = tokens.index(")", i)
            if token == "VIRTUAL":
                x, y = tokens[i + 2], tokens[i + 3]
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            i = close + 1
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", i)
            x, y = tokens[i + 1], tokens[i + 2]
            if last is None and "*" in (x, y):
                raise PictureError("wire of %s starts with a '*' point" % tokens[1])
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and point != last:
                segments.append((layer, last, point))
            last = point
            i = close + 1
            continue
        i += 1
    return segments


def htree_segments(path):
    for tokens in net_statements(path, HTREE_NETS):
        yield [s for s in wire_segments(tokens) if s[0] in HTREE_LAYERS]


def count_htree_nets(path):
    return sum(1 for segments in htree_segments(path) if segments)


def htree_wires(path, scale, width):
    """H-tree wires as paths of the drawn width, in GDS units."""
    region = db.Region()
    for segments in htree_segments(path):
        for _, start, end in segments:
            points = [db.Point(round(start[0] * scale), round(start[1] * scale)),
                      db.Point(round(end[0] * scale), round(end[1] * scale))]
            region.insert(db.Path(points, width, width // 2, width // 2))
    return region


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def legend_entries(counts, nets):
    entries = []
    if counts["partitions"]:
        entries += [("partitions", "partition"), ("cells", "partition cells"),
                    ("cells_top", "top-level cells")]
    else:
        entries += [("cells", "standard cells")]
    entries += [("memories", "%s macros" % " and ".join(sorted(counts["memory_kinds"]))),
                ("rows_top" if counts["partitions"] else "rows", "free row area (fill not drawn)")]
    if nets:
        entries += [("htree", "core_clk H-tree, %s" % "/".join(HTREE_LAYERS))]
    return entries


def legend_rows(entries, width):
    """Places the legend entries in rows of the given width, in pixels from the left."""
    rows = [[]]
    x = 0
    for name, label in entries:
        step = 16 + 6 + round(0.78 * 14 * len(label)) + 28
        if x and x + step - 28 > width:
            rows.append([])
            x = 0
        rows[-1].append((name, label, x))
        x += step
    return rows


def picture_layout(top, die, dbu, shapes, wires, rows, pixel):
    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell(top.name)
    for number, name in enumerate(DRAW_ORDER + ["labels"]):
        picture.layer(db.LayerInfo(1000 + number, 0, name))
    layer = {name: picture.find_layer(db.LayerInfo(1000 + n, 0, name)) for n, name in enumerate(DRAW_ORDER)}

    for name in ("rows", "rows_top", "cells", "cells_top"):
        cell.shapes(layer[name]).insert(shapes[name].merged())
    cell.shapes(layer["memories"]).insert(shapes["memories"])
    cell.shapes(layer["partitions"]).insert(shapes["partitions"])
    cell.shapes(layer["die"]).insert(die)
    cell.shapes(layer["htree"]).insert(wires.merged())

    # Legend strip under the die, sized in pixels
    labels = picture.find_layer(db.LayerInfo(1000 + len(DRAW_ORDER), 0, "labels"))
    swatch = round(16 * pixel)
    for number, row in enumerate(rows):
        y = die.bottom - round((LEGEND_ROW * number + LEGEND_ROW / 2 + 8) * pixel)
        for name, label, offset in row:
            x = die.left + round(offset * pixel)
            if name == "htree":
                box = db.Box(x, y - round(2 * pixel), x + swatch, y + round(2 * pixel))
            else:
                box = db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)
            cell.shapes(layer[name]).insert(box)
            text = db.Text(label, db.Trans(db.Vector(x + swatch + round(6 * pixel), y)))
            text.size = round(14 * pixel)
            text.halign = db.HAlign.HAlignLeft
            text.valign = db.VAlign.VAlignCenter
            cell.shapes(labels).insert(text)
    return picture


def draw(picture, view_box, width, height, out):
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#d8dde3")
    index = view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for number, name in enumerate(DRAW_ORDER + ["labels"]):
        style = STYLES.get(name, {"fill": None, "frame": 0xd8dde3, "width": 1})
        node = lay.LayerPropertiesNode()
        node.source_layer = 1000 + number
        node.source_datatype = 0
        node.source_cellview = index
        node.frame_color = style["frame"]
        node.width = style["width"]
        node.fill_color = style["fill"] if style["fill"] is not None else style["frame"]
        node.dither_pattern = 0 if style["fill"] is not None else 1
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(view_box.to_dtype(picture.dbu))
    view.save_image(out, width, height)


def main():
    args = parse_args()
    try:
        for path in [args.lyt] + ([args.def_file] if args.def_file else []):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise PictureError("missing or empty input: %s" % path)
        layers = read_layer_map(args.lyt)
        layout, top, die = read_gds(args.gds, layers)

        shapes = {name: db.Region() for name in DRAW_ORDER}
        counts = {"fill": 0, "cells": 0, "memories": 0, "partitions": 0, "memory_kinds": set()}
        shapes.update({"rows_own": db.Region(), "cells_own": db.Region()})
        collect(layout, top, db.ICplxTrans(), 0, shapes, counts)
        if counts["cells"] == 0:
            raise PictureError("%s has no standard cells below %s" % (args.gds, top.name))

        # The top's own cells in the channels stand out from the partitions'
        own = "_top" if counts["partitions"] else ""
        shapes["rows" + own] += shapes.pop("rows_own")
        shapes["cells" + own] += shapes.pop("cells_own")
        nets = count_htree_nets(args.def_file) if args.def_file else 0
        if args.def_file and counts["partitions"] and not nets:
            raise PictureError("%s has no H-tree wires on %s" % (args.def_file, "/".join(HTREE_LAYERS)))
        entries = legend_entries(counts, nets)

        # Picture size from the die, the height capped for tall levels
        margin = 12
        width = args.width
        pixel = die.width() / (width - 2 * margin)
        rows = legend_rows(entries, width - 2 * margin)
        if die.height() / pixel + 2 * margin + LEGEND_ROW * len(rows) + 8 > args.max_height:
            pixel = die.height() / (args.max_height - 2 * margin - LEGEND_ROW * len(rows) - 8)
            width = round(die.width() / pixel) + 2 * margin
            rows = legend_rows(entries, width - 2 * margin)
            pixel = die.height() / (args.max_height - 2 * margin - LEGEND_ROW * len(rows) - 8)
        legend = LEGEND_ROW * len(rows) + 8
        height = round(die.height() / pixel) + 2 * margin + legend
        view_box = db.Box(round(die.left - margin * pixel), round(die.bottom - (margin + legend) * pixel),
                          round(die.left + (width - margin) * pixel), round(die.top + margin * pixel))

        wires = db.Region()
        if nets:
            scale = 1.0 / (def_units(args.def_file) * layout.dbu)
            wires = htree_wires(args.def_file, scale, max(1, round(args.htree_px * pixel)))

        picture = picture_layout(top, die, layout.dbu, shapes, wires, rows, pixel)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        partial = args.out + ".part.png"
        draw(picture, view_box, width, height, partial)
        if not os.path.isfile(partial) or os.path.getsize(partial) == 0:
            raise PictureError("no picture written to %s" % args.out)
        os.replace(partial, args.out)
    except (PictureError, OSError, RuntimeError) as error:
        print("picture_gds: error: %s" % error, file=sys.stderr)
        return 1

    print("picture_gds: %s: %d cells, %d fill left out, %d memories, %d partitions, %d H-tree nets on %s"
          % (top.name, counts["cells"], counts["fill"], counts["memories"], counts["partitions"], nets,
             "/".join(HTREE_LAYERS)))
    print("picture_gds: %s (%d x %d, %.1f kB)" % (args.out, width, height, os.path.getsize(args.out) / 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main())
