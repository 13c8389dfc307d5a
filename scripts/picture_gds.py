#!/usr/bin/env python3
# ============================================================================
# picture_gds.py
# Routed layout of one level as a PNG
# ============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Cell outline, metals and vias of the ASAP7 stack (layer/datatype)
ROUTING_LAYERS = ["235/0", "100/0"] + ["%d/0" % n for n in (19, 20, 30, 40, 50, 60, 70, 80, 90)] + \
                 ["%d/0" % n for n in (21, 25, 35, 45, 55, 65, 75, 85)]


def parse_args():
    parser = argparse.ArgumentParser(description="Draw a GDS as a PNG")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyp", help="layer colours, such as the platform's KLayout/asap7.lyp")
    parser.add_argument("--width", type=int, default=4000)
    parser.add_argument("--all-layers", action="store_true", help="draw the cells' device layers too")
    return parser.parse_args()


def main():
    args = parse_args()
    for path in [args.gds] + ([args.lyp] if args.lyp else []):
        if not os.path.isfile(path):
            print("picture_gds: error: missing input: %s" % path, file=sys.stderr)
            return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    if args.lyp:
        view.load_layer_props(args.lyp)
    view.max_hier()

    # Device layers hidden, so that wires and macros show at block scale
    if not args.all_layers:
        node = view.begin_layers()
        while not node.at_end():
            properties = node.current()
            source = "%d/%d" % (properties.source_layer, properties.source_datatype)
            if source not in ROUTING_LAYERS:
                properties.visible = False
                view.set_layer_properties(node, properties)
            node.next()

    view.zoom_fit()
    box = view.cellview(index).layout().top_cell().dbbox()
    if box.empty() or box.width() <= 0:
        print("picture_gds: error: %s has an empty top cell" % args.gds, file=sys.stderr)
        return 1
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        print("picture_gds: error: no picture written to %s" % args.out, file=sys.stderr)
        return 1
    print("picture_gds: %s (%d x %d)" % (args.out, args.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
