#!/usr/bin/env python3
# ============================================================================
# m5_strap_drop.py
# Static drop along partition M5 straps between top M6 feeds
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

NETS = ["VDD", "VSS"]
MEMORY_PATTERNS = ["fakeram*", "fakeregfile*"]
SWAPPED = {"E", "W", "FE", "FW"}


class DropError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Drop along each partition's M5 supply straps between the "
                                                 "crossings of the top's M6 straps, for a uniform load")
    parser.add_argument("--top-def", required=True, help="routed DEF of the top")
    parser.add_argument("--partition", action="append", default=[], required=True,
                        help="MASTER=DEF, the routed DEF of a partition")
    parser.add_argument("--power", action="append", default=[], required=True,
                        help="MASTER=REPORT, a sign-off report.json with figures.power_mw and macro_power_mw, "
                             "or MASTER=TOTAL[/MACROS] in mW")
    parser.add_argument("--rc", required=True, help="the platform's RC script (set_layer_rc)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a memory macro, for its size")
    parser.add_argument("--volts", type=float, default=0.7)
    return parser.parse_args()


def pairs(values, what):
    result = {}
    for value in values:
        if "=" not in value:
            raise DropError("%s %s is not MASTER=VALUE" % (what, value))
        master, _, rest = value.partition("=")
        result[master] = rest
    return result


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def statements(path, section):
    inside = False
    found = False
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = found = True
                continue
            if words[0] == "END" and words[1:2] == [section]:
                inside = False
                continue
            tokens.extend(words)
            if words[-1] == ";":
                if tokens[0] == "-":
                    yield tokens
                tokens = []
    if not found:
        raise DropError("%s has no %s section" % (path, section))


def def_header(path):
    units = die = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    if units is None or die is None:
        raise DropError("%s has no UNITS or DIEAREA" % path)
    return units, die


def wiring(tokens):
    """Yields (layer, width, shape, points, via) for every piece of a special net."""
    i = 0
    while i < len(tokens):
        if tokens[i] in ("ROUTED", "NEW", "FIXED", "COVER") and i + 2 < len(tokens):
            layer = tokens[i + 1]
            width = int(tokens[i + 2]) if re.fullmatch(r"\d+", tokens[i + 2]) else None
            i += 2
            shape = None
            points = []
            via = None
            while i < len(tokens) and tokens[i] not in ("NEW", ";"):
                if tokens[i] == "SHAPE":
                    shape = tokens[i + 1]
                    i += 1
                elif tokens[i] == "(":
                    x, y = tokens[i + 1], tokens[i + 2]
                    last = points[-1] if points else None
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    i = tokens.index(")", i)
                elif tokens[i] == "+" and tokens[i + 1] not in ("SHAPE", "MASK"):
                    break
                elif re.match(r"[A-Za-z]", tokens[i]) and points and tokens[i - 1] == ")":
                    via = tokens[i]
                i += 1
            yield layer, width, shape, points, via
            continue
        i += 1


def via_layers(path):
    """Layers and V5 cut count of every via the DEF defines."""
    layers = {}
    for tokens in statements(path, "VIAS"):
        names = set()
        cuts = 0
        for i, token in enumerate(tokens):
            if token == "LAYERS":
                names.update(tokens[i + 1:i + 4])
            elif token == "RECT":
                names.add(tokens[i + 1])
                cuts += tokens[i + 1] == "V5"
            elif token == "ROWCOL":
                cuts = int(tokens[i + 1]) * int(tokens[i + 2])
        layers[tokens[1]] = (names, cuts)
    return layers


def partition_straps(path, units):
    """M5 stripes of each supply net, as (x, y0, y1, width) in um."""
    straps = {net: [] for net in NETS}
    for tokens in statements(path, "SPECIALNETS"):
        if tokens[1] not in straps:
            continue
        for layer, width, shape, points, via in wiring(tokens):
            if layer != "M5" or shape != "STRIPE" or len(points) != 2 or via or not width:
                continue
            (x0, y0), (x1, y1) = points
            if x0 != x1:
                raise DropError("%s: M5 stripe of %s is not vertical at (%d %d)" % (path, tokens[1], x0, y0))
            straps[tokens[1]].append((x0 / units, min(y0, y1) / units, max(y0, y1) / units, width / units))
    for net, found in straps.items():
        if not found:
            raise DropError("%s has no M5 stripes of %s" % (path, net))
    return straps


def memories(path, units, sizes):
    boxes = []
    for tokens in statements(path, "COMPONENTS"):
        master = tokens[2]
        if not any(fnmatch.fnmatchcase(master, p) for p in MEMORY_PATTERNS):
            continue
        if master not in sizes:
            raise DropError("no LEF size for memory %s" % master)
        index = tokens.index("(")
        x, y = int(tokens[index + 1]) / units, int(tokens[index + 2]) / units
        width, height = sizes[master]
        if tokens[index + 4] in SWAPPED:
            width, height = height, width
        boxes.append((master, x, y, x + width, y + height))
    return boxes


def top_crossings(path, units, masters):
    """Partition instances of the top and the M5-M6 vias of each net inside them."""
    instances = []
    for tokens in statements(path, "COMPONENTS"):
        if tokens[2] in masters:
            index = tokens.index("(")
            orient = tokens[index + 4]
            if orient != "N":
                raise DropError("%s: partition %s is placed %s, only N is handled" % (path, tokens[1], orient))
            instances.append((tokens[1], tokens[2], int(tokens[index + 1]) / units, int(tokens[index + 2]) / units))
    if not instances:
        raise DropError("%s places none of %s" % (path, ", ".join(sorted(masters))))

    stack_vias = {name: cuts for name, (layers, cuts) in via_layers(path).items() if {"M5", "M6"} <= layers}
    vias = {net: [] for net in NETS}
    for tokens in statements(path, "SPECIALNETS"):
        if tokens[1] not in vias:
            continue
        for layer, width, shape, points, via in wiring(tokens):
            if via in stack_vias:
                if stack_vias[via] <= 0:
                    raise DropError("%s: via %s has no V5 cut" % (path, via))
                vias[tokens[1]].append((points[-1][0] / units, points[-1][1] / units, stack_vias[via]))
    for net, found in vias.items():
        if not found:
            raise DropError("%s has no M5-M6 vias on %s" % (path, net))
    return instances, vias


# ----------------------------------------------------------------------------
# Kit values
# ----------------------------------------------------------------------------
def kit_values(rc_path, lef_path):
    per_um = cut = None
    with open(rc_path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["set_layer_rc", "-layer", "M5"] and "-resistance" in words:
                per_um = float(words[words.index("-resistance") + 1]) * 1e3
            if words[:3] == ["set_layer_rc", "-via", "V5"] and "-resistance" in words:
                cut = float(words[words.index("-resistance") + 1]) * 1e3
    if per_um is None or cut is None:
        raise DropError("%s gives no M5 or V5 resistance" % rc_path)

    width = None
    layer = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer == "M5" and words[:1] == ["WIDTH"] and width is None:
                width = float(words[1])
    if width is None:
        raise DropError("%s gives no M5 width" % lef_path)
    return per_um * width, width, per_um, cut


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def partition_power(value):
    if os.path.isfile(value):
        with open(value) as stream:
            figures = json.load(stream).get("figures", {})
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            raise DropError("%s has no figures.power_mw or macro_power_mw" % value)
        return float(figures["power_mw"]), float(figures["macro_power_mw"]), value
    match = re.fullmatch(r"([\d.]+)(?:/([\d.]+))?", value)
    if not match:
        raise DropError("power %s is neither a report nor TOTAL[/MACROS]" % value)
    return float(match.group(1)), float(match.group(2)) if match.group(2) else None, "given"


# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------
def spans(strap, feeds):
    """Lengths fed from both ends, and the two end pieces fed from one end."""
    x, y0, y1, _ = strap
    inner = [b - a for a, b in zip(feeds, feeds[1:])]
    return inner, [feeds[0] - y0, y1 - feeds[-1]]


def strap_drop(inner, ends, load, ohms_per_um):
    """Largest drop on one strap for a uniform load in A/um: I*R/8 inside, I*R/2 at a free end."""
    worst = 0.0
    for length in inner:
        worst = max(worst, load * length * ohms_per_um * length / 8)
    for length in ends:
        worst = max(worst, load * length * ohms_per_um * length / 2)
    return worst


def analyse(args):
    paths = [args.top_def, args.rc, args.tech_lef] + args.macro_lef
    partitions = pairs(args.partition, "--partition")
    powers = pairs(args.power, "--power")
    for path in paths + list(partitions.values()):
        if not os.path.isfile(path):
            raise DropError("missing input: %s" % path)
    missing = set(partitions) - set(powers)
    if missing:
        raise DropError("no power given for %s" % ", ".join(sorted(missing)))

    sheet, min_width, m5_per_um, cut_ohms = kit_values(args.rc, args.tech_lef)
    sizes = macro_sizes(args.macro_lef)
    top_units, _ = def_header(args.top_def)
    instances, vias = top_crossings(args.top_def, top_units, set(partitions))

    print("m5_strap_drop: M5 %.4f ohm/um at %.3f um (%s), %.3f ohm/sq; V5 %.1f ohm a cut; %.2f V"
          % (m5_per_um, min_width, args.rc, sheet, cut_ohms, args.volts))
    rows = []
    for master, def_path in sorted(partitions.items()):
        units, die = def_header(def_path)
        straps = partition_straps(def_path, units)
        boxes = memories(def_path, units, sizes)
        total_mw, macro_mw, source = partition_power(powers[master])
        amps = total_mw * 1e-3 / args.volts
        placed = [item for item in instances if item[1] == master]
        if not placed:
            raise DropError("%s places no %s" % (args.top_def, master))

        for net in NETS:
            length = sum(y1 - y0 for _, y0, y1, _ in straps[net])
            widths = sorted(set(w for *_, w in straps[net]))
            xs = sorted(x for x, *_ in straps[net])
            pitch = min(b - a for a, b in zip(xs, xs[1:])) if len(xs) > 1 else 0.0
            ohms_per_um = sheet / widths[0]
            uniform = amps / length

            # Memory power on the straps over each memory, the rest spread evenly
            memory_load = None
            if macro_mw is not None and boxes:
                over = defaultdict(float)
                for name, bx0, by0, bx1, by1 in boxes:
                    for x, y0, y1, _ in straps[net]:
                        if bx0 <= x <= bx1:
                            over[(name, bx0, by0)] += max(0.0, min(y1, by1) - max(y0, by0))
                if any(v <= 0 for v in over.values()) or len(over) != len(boxes):
                    raise DropError("%s: a memory of %s has no %s strap over it" % (def_path, master, net))
                logic = (total_mw - macro_mw) * 1e-3 / args.volts / length
                share = macro_mw * 1e-3 / args.volts / len(boxes)
                density = {key: share / value for key, value in over.items()}
                memory_load = logic + max(density.values())

            def span_load(x, a, b):
                """Load of one span: the densest memory under it, else the even load."""
                if memory_load is None:
                    return uniform
                under = [density[(name, bx0, by0)] for name, bx0, by0, bx1, by1 in boxes
                         if bx0 <= x <= bx1 and min(b, by1) > max(a, by0)]
                return logic + max(under) if under else logic

            for instance, _, ox, oy in placed:
                feeds = defaultdict(list)
                cuts = {}
                for vx, vy, count in vias[net]:
                    feeds[round(vx - ox, 4)].append(vy - oy)
                    cuts[round(vx - ox, 4), round(vy - oy, 4)] = count
                fewest = None
                worst = worst_memory = 0.0
                worst_inner = worst_end = worst_via = 0.0
                gaps = []
                crossings = 0
                for strap in straps[net]:
                    x, y0, y1, width = strap
                    ys = sorted(y for y in feeds.get(round(x, 4), []) if y0 <= y <= y1)
                    if ys:
                        least = min(cuts[round(x, 4), round(y, 4)] for y in ys)
                        fewest = least if fewest is None else min(fewest, least)
                    if not ys:
                        raise DropError("%s: %s strap of %s at x = %.3f has no M6 crossing in %s"
                                        % (args.top_def, net, instance, x, def_path))
                    crossings += len(ys)
                    inner, ends = spans(strap, ys)
                    gaps.extend(inner)
                    worst_inner = max([worst_inner] + inner)
                    worst_end = max([worst_end] + ends)
                    worst = max(worst, strap_drop(inner, ends, uniform, ohms_per_um))
                    # Current of each crossing: half of each inner span, all of an end piece
                    edges = [y0] + ys + [y1]
                    taken = []
                    for number, (a, b) in enumerate(zip(edges, edges[1:])):
                        end = number in (0, len(edges) - 2)
                        load = span_load(x, a, b)
                        taken.append(load * (b - a) * (1.0 if end else 0.5))
                        if memory_load is not None:
                            drop = load * (b - a) ** 2 * ohms_per_um / (2 if end else 8)
                            worst_memory = max(worst_memory, drop)
                    worst_via = max([worst_via] + [below + above for below, above in zip(taken, taken[1:])])
                typical = max(set(round(g, 3) for g in gaps), key=[round(g, 3) for g in gaps].count)
                rows.append({
                    "instance": instance, "master": master, "net": net, "straps": len(straps[net]),
                    "width": widths[0], "pitch": pitch, "length": length, "crossings": crossings,
                    "gap": typical, "gap_max": worst_inner, "end_max": worst_end,
                    "power_mw": total_mw, "macro_mw": macro_mw, "source": source,
                    "strap_ma": amps / len(straps[net]) * 1e3, "load": uniform,
                    "span_ua": uniform * typical * 1e6, "span_ohms": ohms_per_um * typical,
                    "drop_mv": worst * 1e3, "memory_load": memory_load,
                    "memory_mv": worst_memory * 1e3 if memory_load is not None else None,
                    "cuts": fewest,
                    "via_mv": worst_via * cut_ohms / fewest * 1e3,
                })
    return rows


def main():
    args = parse_args()
    try:
        rows = analyse(args)
    except (DropError, OSError, ValueError, IndexError) as error:
        print("m5_strap_drop: error: %s" % error, file=sys.stderr)
        return 1

    header = ("%-10s %-18s %-4s %6s %6s %6s %6s %8s %7s %7s %8s %9s %9s %9s %9s %7s"
              % ("instance", "master", "net", "straps", "width", "pitch", "feeds", "gap", "end",
                 "mW", "mA/strap", "uA/span", "ohm/span", "drop mV", "mem mV", "V5 mV"))
    print(header)
    for row in rows:
        print("%-10s %-18s %-4s %6d %6.3f %6.3f %6d %8.3f %7.3f %7.2f %8.3f %9.1f %9.2f %9.3f %9s %7.3f"
              % (row["instance"], row["master"], row["net"], row["straps"], row["width"], row["pitch"],
                 row["crossings"], row["gap"], row["end_max"], row["power_mw"], row["strap_ma"],
                 row["span_ua"], row["span_ohms"], row["drop_mv"],
                 "-" if row["memory_mv"] is None else "%.3f" % row["memory_mv"], row["via_mv"]))
    worst = max(rows, key=lambda r: max(r["drop_mv"], r["memory_mv"] or 0.0))
    value = max(worst["drop_mv"], worst["memory_mv"] or 0.0)
    print("m5_strap_drop: worst %.3f mV (%.4f%% of %.2f V) on %s of %s"
          % (value, 100.0 * value * 1e-3 / args.volts, args.volts, worst["net"], worst["instance"]))
    via = max(rows, key=lambda r: r["via_mv"])
    print("m5_strap_drop: V5 at one crossing, %d cuts at the kit's value a cut: at most %.3f mV (%.4f%%) on %s of %s"
          % (via["cuts"], via["via_mv"], 100.0 * via["via_mv"] * 1e-3 / args.volts, via["net"], via["instance"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
