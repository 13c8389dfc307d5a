#!/usr/bin/env python3
# ============================================================================
# measure.py
# Layout and clock figures held to the specification's targets
# ============================================================================

import argparse
import bisect
import collections
import fnmatch
import math
import re
import sys

MET = 0
MISSED = 1
UNMEASURED = 2

PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP"}
FILL_CLASSES = {"SPACER"}


class Unmeasured(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF and DEF readers
# ----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    sites = {}
    if not paths:
        raise Unmeasured("no LEF given")
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unmeasured(f"cannot read LEF {path}: {error.strerror}")
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            kind, name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Unmeasured(f"{path}: {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            kind_match = re.search(r"\bCLASS\s+([^;]*);", body)
            words = kind_match.group(1).split() if kind_match else []
            masters[name] = {"width": width, "height": height,
                             "class": words[0] if words else "CORE",
                             "subclass": words[1] if len(words) > 1 else ""}
    return masters, sites


def read_def(path):
    """Header, rows and components; the reading stops at the end of COMPONENTS."""
    layout = {"design": None, "dbu": None, "die": None, "rows": [], "components": []}
    try:
        handle = open(path)
    except OSError as error:
        raise Unmeasured(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        in_components = False
        entry = ""
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    in_components = False
                    layout["complete"] = True
                    break
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    layout["components"].append(parse_component(path, entry))
                    entry = ""
                continue
            if words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = re.findall(r"-?\d+", line)
                layout["die"] = [int(value) for value in numbers[:4]]
            elif words[0] == "ROW":
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", line.strip())
                if not match:
                    raise Unmeasured(f"{path}: row not understood: {line.strip()}")
                site, x, y, count_x, count_y, step_x, step_y = match.groups()
                layout["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
            elif words[0] == "COMPONENTS":
                in_components = True
    if not layout.get("complete"):
        raise Unmeasured(f"{path}: no complete COMPONENTS section")
    if layout["dbu"] is None or layout["design"] is None:
        raise Unmeasured(f"{path}: no DESIGN or UNITS line")
    return layout


def parse_component(path, entry):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", entry)
    if not match:
        raise Unmeasured(f"{path}: component not understood: {entry.strip()}")
    name, master, rest = match.groups()
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
    return {"name": name.replace("\\", ""), "master": master,
            "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None}


def master_of(component, masters, path):
    master = masters.get(component["master"])
    if master is None:
        raise Unmeasured(f"{path}: master {component['master']} of {component['name']} is in no LEF given")
    return master


def core_area(layout, sites, path):
    if not layout["rows"]:
        raise Unmeasured(f"{path}: no rows")
    dbu = layout["dbu"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise Unmeasured(f"{path}: site {site} is in no LEF given")
        width, height = sites[site]
        span_x = (count_x - 1) * step_x / dbu + width
        span_y = (count_y - 1) * step_y / dbu + height
        boxes.append((x / dbu, y / dbu, x / dbu + span_x, y / dbu + span_y))
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    return (x1 - x0) * (y1 - y0)


# Standard cells without taps and fill, and their area
def logic_cells(layout, masters, path):
    cells = []
    for component in layout["components"]:
        master = master_of(component, masters, path)
        if master["class"] == "CORE" and master["subclass"] not in PHYSICAL_CLASSES:
            cells.append((component, master["width"] * master["height"]))
    if not cells:
        raise Unmeasured(f"{path}: no standard cells")
    return cells


# ----------------------------------------------------------------------------
# Arrival table and flat summary readers
# ----------------------------------------------------------------------------
def read_arrivals(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unmeasured(f"cannot read arrival table {path}: {error.strerror}")
    with handle:
        header = handle.readline().split()
        if header != ["pin", "kind", "level", "rise_max", "rise_min"]:
            raise Unmeasured(f"{path}: unknown header {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise Unmeasured(f"{path}:{number}: line not understood: {line.strip()}")
            try:
                late, early = float(words[3]), float(words[4])
            except ValueError:
                raise Unmeasured(f"{path}:{number}: arrival not a number: {line.strip()}")
            rows.append({"pin": words[0], "kind": words[1], "level": words[2], "late": late, "early": early})
    if not rows:
        raise Unmeasured(f"{path}: no arrivals")
    return rows


def read_summary(path):
    figures = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unmeasured(f"cannot read flat summary {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise Unmeasured(f"{path}: line not understood: {line.strip()}")
            figures[words[0]] = words[1]
    for key in ("corner", "mode", "parasitics", "setup_wns_ps", "hold_wns_ps", "spine_setup_wns_ps",
                "spine_hold_wns_ps"):
        if key not in figures:
            raise Unmeasured(f"{path}: no {key}")
    return figures


def number(figures, key, path):
    try:
        return float(figures[key])
    except ValueError:
        raise Unmeasured(f"{path}: {key} is {figures[key]}, not a number")


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def measure_utilization(args):
    masters, sites = read_lefs(args.lef)
    layout = read_def(args.def_file)
    cell_um2 = 0.0
    macro_um2 = 0.0
    for component in layout["components"]:
        master = master_of(component, masters, args.def_file)
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_um2 += area
        elif master["class"] == "CORE" and master["subclass"] not in FILL_CLASSES:
            cell_um2 += area
    core_um2 = core_area(layout, sites, args.def_file)
    utilization = 100.0 * (cell_um2 + macro_um2) / core_um2
    met = abs(utilization - args.target) <= args.tolerance
    detail = f"cells {cell_um2:.1f} um2, macros {macro_um2:.1f} um2, core {core_um2:.1f} um2"
    return (f"{utilization:.2f}%", f"{args.target:g}% +-{args.tolerance:g}", met,
            f"utilization {layout['design']} {utilization:.2f}% ({detail})")


def measure_channels(args):
    masters, _ = read_lefs(args.lef)
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    blocks = []
    for component in layout["components"]:
        master = master_of(component, masters, args.def_file)
        if master["class"] != "BLOCK":
            continue
        if component["x"] is None:
            raise Unmeasured(f"{args.def_file}: block {component['name']} is not placed")
        width, height = master["width"], master["height"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["x"] / dbu, component["y"] / dbu
        blocks.append((x, x + width, y, y + height, component["name"]))
    if len(blocks) < 2:
        raise Unmeasured(f"{args.def_file}: {len(blocks)} blocks, no channel between them")
    blocks.sort()
    gaps = []
    for west, east in zip(blocks, blocks[1:]):
        if west[2] >= east[3] or east[2] >= west[3]:
            raise Unmeasured(f"{args.def_file}: {west[4]} and {east[4]} do not stand in one row")
        gaps.append((east[0] - west[1], west[4], east[4]))
    widest = max(gaps)
    narrowest = min(gaps)
    met = widest[0] <= args.limit and narrowest[0] >= 0.0
    listing = ", ".join(f"{west}-{east} {gap:.2f}" for gap, west, east in gaps)
    return (f"{widest[0]:.2f} um", f"{args.limit:g} um at most", met,
            f"plain channels {layout['design']} widest {widest[0]:.2f} um ({listing} um)")


def slvt_count(layout, masters, path):
    cells = logic_cells(layout, masters, path)
    slvt = sum(1 for component, _ in cells if component["master"].endswith("_SL"))
    return slvt, len(cells)


def measure_slvt(args):
    masters, _ = read_lefs(args.lef)
    layout = read_def(args.def_file)
    slvt, total = slvt_count(layout, masters, args.def_file)
    parts = [f"{layout['design']} {slvt}/{total}"]
    scope = layout["design"]
    if args.partition_def:
        scope = f"block {layout['design']}"
        partitions = {}
        for item in args.partition_def:
            if "=" not in item:
                raise Unmeasured(f"--partition-def {item}: give MASTER=DEF")
            master, path = item.split("=", 1)
            partition = read_def(path)
            if partition["design"] != master:
                raise Unmeasured(f"{path} holds {partition['design']}, not {master}")
            partitions[master] = slvt_count(partition, masters, path)
        instances = {}
        for component in layout["components"]:
            if masters[component["master"]]["class"] != "BLOCK":
                continue
            if component["master"] not in partitions:
                raise Unmeasured(f"{args.def_file}: no layout given for block {component['name']} "
                                 f"({component['master']})")
            instances[component["master"]] = instances.get(component["master"], 0) + 1
        for master in partitions:
            if master not in instances:
                raise Unmeasured(f"{args.def_file}: no instance of {master}")
        for master, (part_slvt, part_total) in partitions.items():
            slvt += instances[master] * part_slvt
            total += instances[master] * part_total
            parts.append(f"{instances[master]} x {master} {part_slvt}/{part_total}")
    share = 100.0 * slvt / total
    met = share <= args.limit
    return (f"{share:.2f}%", f"{args.limit:g}% at most", met,
            f"SLVT share {scope} {share:.2f}% of {total} cells ({', '.join(parts)})")


def hold_area(layout, masters, path, pattern):
    cells = logic_cells(layout, masters, path)
    cell_um2 = sum(area for _, area in cells)
    hold = [(component, area) for component, area in cells if fnmatch.fnmatchcase(component["name"], pattern)]
    return len(hold), sum(area for _, area in hold), cell_um2


def measure_hold_buffers(args):
    masters, _ = read_lefs(args.lef)
    layout = read_def(args.def_file)
    count, hold_um2, cell_um2 = hold_area(layout, masters, args.def_file, args.pattern)
    scope = layout["design"]
    parts = [f"{layout['design']} {hold_um2:.1f}/{cell_um2:.1f}"]
    if args.partition_def:
        scope = f"block {layout['design']}"
        instances = {}
        for component in layout["components"]:
            if masters[component["master"]]["class"] == "BLOCK":
                instances[component["master"]] = instances.get(component["master"], 0) + 1
        given = set()
        for item in args.partition_def:
            if "=" not in item:
                raise Unmeasured(f"--partition-def {item}: give MASTER=DEF")
            master, path = item.split("=", 1)
            partition = read_def(path)
            if partition["design"] != master or master not in instances:
                raise Unmeasured(f"{path} holds {partition['design']}, which {args.def_file} does not place as {master}")
            part_count, part_hold, part_cells = hold_area(partition, masters, path, args.pattern)
            count += instances[master] * part_count
            hold_um2 += instances[master] * part_hold
            cell_um2 += instances[master] * part_cells
            parts.append(f"{instances[master]} x {master} {part_hold:.1f}/{part_cells:.1f}")
            given.add(master)
        missing = sorted(set(instances) - given)
        if missing:
            raise Unmeasured(f"{args.def_file}: no layout given for {', '.join(missing)}")
    share = 100.0 * hold_um2 / cell_um2
    met = share < args.limit
    return (f"{share:.2f}%", f"under {args.limit:g}%", met,
            f"hold buffers {scope} {share:.2f}% of cell area ({count} cells named "
            f"{args.pattern}, {hold_um2:.1f} of {cell_um2:.1f} um2; {', '.join(parts)})")


def measure_taps(args):
    rows = [row for row in read_arrivals(args.arrivals) if row["kind"] == "tap"]
    if len(rows) != args.taps:
        raise Unmeasured(f"{args.arrivals}: {len(rows)} taps, {args.taps} expected")
    late = max(row["late"] for row in rows) - min(row["late"] for row in rows)
    early = max(row["early"] for row in rows) - min(row["early"] for row in rows)
    spread = max(late, early)
    listing = ", ".join(f"{row['level']} {row['late']:.1f}" for row in rows)
    met = spread <= args.limit
    return (f"{spread:.2f} ps", f"{args.limit:g} ps at most", met,
            f"tap spread{args.label} {spread:.2f} ps (late {late:.2f}, early {early:.2f}; late arrivals {listing} ps)")


def sinks(args):
    kinds = args.kinds.split(",")
    rows = [row for row in read_arrivals(args.arrivals) if row["kind"] in kinds]
    if not rows:
        raise Unmeasured(f"{args.arrivals}: no clock pins of kind {args.kinds}")
    return rows


def measure_insertion(args):
    rows = sinks(args)
    latest = max(rows, key=lambda row: row["late"])
    met = latest["late"] <= args.limit
    return (f"{latest['late']:.2f} ps", f"{args.limit:g} ps at most", met,
            f"insertion{args.label} {latest['late']:.2f} ps at {latest['pin']} ({len(rows)} clock pins)")


# Skew is the spread of the late arrivals over the core-domain clock pins at
# one corner. The latest late arrival less the earliest early one, with the
# derates of both edges, is printed beside it; the timing of each path
# accounts for the derates.
def measure_skew(args):
    rows = sinks(args)
    latest = max(rows, key=lambda row: row["late"])
    earliest_late = min(rows, key=lambda row: row["late"])
    earliest = min(rows, key=lambda row: row["early"])
    skew = latest["late"] - earliest_late["late"]
    derated = latest["late"] - earliest["early"]
    met = skew <= args.limit
    return (f"{skew:.2f} ps", f"{args.limit:g} ps at most", met,
            f"core-domain skew{args.label} {skew:.2f} ps, late at {latest['pin']} less late at {earliest_late['pin']} "
            f"(with both edges' derates {derated:.2f} ps; {len(rows)} clock pins)")


def measure_flat(args):
    figures = read_summary(args.summary)
    label = f"{figures['corner']} {figures['mode']}"
    setup = number(figures, "setup_wns_ps", args.summary)
    hold = number(figures, "hold_wns_ps", args.summary)
    met = setup >= 0.0 and hold >= 0.0 and figures["parasitics"] == "spef"
    note = "" if figures["parasitics"] == "spef" else ", no parasitics read, so not the target's condition"
    return (f"{setup:.1f}/{hold:.1f} ps", "setup and hold >= 0", met,
            f"flat timing {label} setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps, spine setup "
            f"{figures['spine_setup_wns_ps']} ps, spine hold {figures['spine_hold_wns_ps']} ps{note}")


# ----------------------------------------------------------------------------
# Routing readers
# ----------------------------------------------------------------------------
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def strip_lef(body):
    body = re.sub(r'"[^"]*"', " ", body)
    return re.sub(r"#[^\n]*", " ", body)


def spacing_rows(body):
    """Spacing table rows as (width, spacing at the longest parallel run)."""
    table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\b(.*?);", body, re.S)
    if not table:
        return []
    rows = []
    for row in re.finditer(r"\bWIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1)):
        rows.append((float(row.group(1)), float(row.group(2).split()[-1])))
    return rows


def read_lef_routing(paths):
    """Routing layers in stack order, LEF vias and each block's obstructed layers."""
    layers = {}
    order = []
    vias = {}
    obstructions = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unmeasured(f"cannot read LEF {path}: {error.strerror}")
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), strip_lef(match.group(2))
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind or kind.group(1) != "ROUTING":
                continue
            direction = re.search(r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)\b", body)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if not direction or not width:
                raise Unmeasured(f"{path}: routing layer {name} has no DIRECTION or WIDTH")
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            layers[name] = {"direction": direction.group(1)[0], "width": float(width.group(1)),
                            "spacing": float(spacing.group(1)) if spacing else None,
                            "table": spacing_rows(body)}
            order.append(name)
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            shapes = []
            for part in re.finditer(r"\bLAYER\s+(\S+)\s*;([^L]*)", match.group(2)):
                for rect in re.finditer(r"\bRECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", part.group(2)):
                    shapes.append((part.group(1), tuple(float(value) for value in rect.groups())))
            vias[match.group(1)] = ("um", shapes)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", match.group(2), re.M | re.S)
            obstructions[match.group(1)] = set(re.findall(r"\bLAYER\s+(\S+)\s*;", obs.group(1))) if obs else set()
    if not layers:
        raise Unmeasured("no routing layer in the LEFs given, so the technology LEF is missing")
    return layers, order, vias, obstructions


def def_statements(handle, first, path):
    """Statements of the section opened by the line first, as token lists."""
    count = first.split()[1] if len(first.split()) > 1 else "0"
    section = first.split()[0]
    statements = []
    tokens = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if tokens:
                raise Unmeasured(f"{path}: {section} ends inside a statement")
            if count.isdigit() and int(count) != len(statements):
                raise Unmeasured(f"{path}: {section} holds {len(statements)} statements, not {count}")
            return statements
        tokens.extend(words)
        if words[-1] == ";":
            if tokens[0] != "-":
                raise Unmeasured(f"{path}: {section} statement not understood: {' '.join(tokens[:8])}")
            statements.append(tokens)
            tokens = []
    raise Unmeasured(f"{path}: {section} has no end")


def read_routed_def(path):
    layout = {"design": None, "dbu": None, "die": None, "rows": [], "tracks": {}, "vias": {}, "rules": {},
              "components": {}, "special": None, "nets": None}
    try:
        handle = open(path)
    except OSError as error:
        raise Unmeasured(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", line.strip())
                if not match:
                    raise Unmeasured(f"{path}: row not understood: {line.strip()}")
                site, *numbers = match.groups()
                layout["rows"].append((site, *[int(value) for value in numbers]))
            elif words[0] == "TRACKS":
                match = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(.+?)\s*;",
                                 line.strip())
                if not match:
                    raise Unmeasured(f"{path}: tracks not understood: {line.strip()}")
                axis, start, count, step, names = match.groups()
                for name in names.split():
                    layout["tracks"].setdefault((name, axis), set()).add((int(start), int(count), int(step)))
            elif words[0] == "VIAS":
                for tokens in def_statements(handle, line, path):
                    layout["vias"][tokens[1]] = ("dbu", def_via_shapes(tokens, path))
            elif words[0] == "NONDEFAULTRULES":
                for tokens in def_statements(handle, line, path):
                    layout["rules"][tokens[1]] = rule_layers(tokens)
            elif words[0] == "COMPONENTS":
                for tokens in def_statements(handle, line, path):
                    component = parse_component(path, " ".join(tokens))
                    layout["components"][component["name"]] = component
            elif words[0] == "SPECIALNETS":
                layout["special"] = def_statements(handle, line, path)
            elif words[0] == "NETS":
                layout["nets"] = def_statements(handle, line, path)
    if layout["dbu"] is None or layout["design"] is None or layout["die"] is None:
        raise Unmeasured(f"{path}: no DESIGN, UNITS or DIEAREA line")
    if layout["nets"] is None or layout["special"] is None:
        raise Unmeasured(f"{path}: no complete NETS and SPECIALNETS sections")
    if not layout["components"]:
        raise Unmeasured(f"{path}: no components")
    return layout


def keyword_values(tokens, key, count):
    for i, token in enumerate(tokens):
        if token == key:
            return [int(value) for value in tokens[i + 1:i + 1 + count]]
    return None


def def_via_shapes(tokens, path):
    """Metal rectangles of a DEF via, in database units about its origin."""
    shapes = []
    for i, token in enumerate(tokens):
        if token == "RECT":
            x0, y0, x1, y1 = (int(tokens[i + index]) for index in (3, 4, 7, 8))
            shapes.append((tokens[i + 1], (x0, y0, x1, y1)))
    if "VIARULE" not in tokens:
        return shapes
    cut = keyword_values(tokens, "CUTSIZE", 2)
    spacing = keyword_values(tokens, "CUTSPACING", 2)
    enclosure = keyword_values(tokens, "ENCLOSURE", 4)
    rowcol = keyword_values(tokens, "ROWCOL", 2) or [1, 1]
    origin = keyword_values(tokens, "ORIGIN", 2) or [0, 0]
    offset = keyword_values(tokens, "OFFSET", 4) or [0, 0, 0, 0]
    names = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4] if "LAYERS" in tokens else []
    if not cut or not spacing or not enclosure or len(names) != 3:
        raise Unmeasured(f"{path}: via {tokens[1]} not understood")
    half_x = (rowcol[1] * cut[0] + (rowcol[1] - 1) * spacing[0]) / 2
    half_y = (rowcol[0] * cut[1] + (rowcol[0] - 1) * spacing[1]) / 2
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (names[0], enclosure[0:2], offset[0:2]), (names[2], enclosure[2:4], offset[2:4])):
        centre_x, centre_y = origin[0] + shift_x, origin[1] + shift_y
        shapes.append((layer, (centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                               centre_x + half_x + enclose_x, centre_y + half_y + enclose_y)))
    return shapes


def rule_layers(tokens):
    layers = {}
    for i, token in enumerate(tokens):
        if token == "LAYER" and tokens[i - 1] == "+":
            width = spacing = None
            j = i + 2
            while j < len(tokens) and tokens[j] not in ("+", ";"):
                if tokens[j] == "WIDTH":
                    width = int(tokens[j + 1])
                elif tokens[j] == "SPACING":
                    spacing = int(tokens[j + 1])
                j += 1
            layers[tokens[i + 1]] = (width, spacing)
    return layers


def read_point(tokens, i, last, path):
    """The point at tokens[i] == '(', and the index after it."""
    end = tokens.index(")", i)
    values = tokens[i + 1:end]
    if len(values) not in (2, 3):
        raise Unmeasured(f"{path}: point not understood: {' '.join(tokens[i:end + 1])}")
    try:
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
    except (TypeError, ValueError):
        raise Unmeasured(f"{path}: point not understood: {' '.join(tokens[i:end + 1])}")
    return (x, y), end + 1


def via_metals(name, vias, dbu, path):
    if name not in vias:
        raise Unmeasured(f"{path}: via {name} is in neither the DEF nor the LEFs given")
    units, shapes = vias[name]
    scale = dbu if units == "um" else 1
    return [(layer, tuple(round(value * scale) for value in box)) for layer, box in shapes]


def other_metal(name, layer, vias, dbu, path, routing):
    metals = {metal for metal, _ in via_metals(name, vias, dbu, path) if metal in routing} - {layer}
    if len(metals) != 1:
        raise Unmeasured(f"{path}: via {name} does not lead from {layer} to one other layer")
    return metals.pop()


def net_wiring(tokens, start, path, vias, dbu, routing):
    """Wire segments (layer, x0, y0, x1, y1, taper, rule) of a regular net from tokens[start]."""
    segments = []
    i = start
    while i < len(tokens):
        token = tokens[i]
        if token not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            return segments, i
        layer = tokens[i + 1]
        i += 2
        taper = False
        rule = None
        last = None
        joined = True
        while i < len(tokens) and tokens[i] not in ("NEW", "+", ";"):
            token = tokens[i]
            if token == "(":
                point, i = read_point(tokens, i, last, path)
                if last is not None and joined:
                    segments.append((layer, *last, *point, taper, rule))
                last = point
                joined = True
                continue
            if token == "TAPER":
                taper = True
            elif token == "TAPERRULE":
                rule = tokens[i + 1]
                i += 1
            elif token == "MASK":
                i += 1
            elif token == "VIRTUAL":
                joined = False
            elif token == "RECT":
                i = tokens.index(")", i)
            elif token == "STYLE":
                raise Unmeasured(f"{path}: wire style in net {tokens[1]} is not read")
            elif token in ORIENTATIONS:
                if token != "N":
                    raise Unmeasured(f"{path}: turned via in net {tokens[1]} is not read")
            else:
                if last is None:
                    raise Unmeasured(f"{path}: via {token} without a point in net {tokens[1]}")
                if i + 1 < len(tokens) and tokens[i + 1] == "(":
                    layer = other_metal(token, layer, vias, dbu, path, routing)
            i += 1
    return segments, i


def special_shapes(tokens, path, vias, dbu):
    """Metal rectangles (layer, x0, y0, x1, y1) of a special net."""
    shapes = []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "POLYGON":
            raise Unmeasured(f"{path}: polygon in special net {tokens[1]} is not read")
        if token == "RECT" and tokens[i - 1] == "+":
            layer = tokens[i + 1]
            first, j = read_point(tokens, i + 2, None, path)
            second, j = read_point(tokens, j, first, path)
            shapes.append((layer, min(first[0], second[0]), min(first[1], second[1]),
                           max(first[0], second[0]), max(first[1], second[1])))
            i = j
            continue
        if token not in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            i += 1
            continue
        layer = tokens[i + 1]
        if token == "SHIELD":
            i += 1
            layer = tokens[i + 1]
        try:
            width = int(tokens[i + 2])
        except (IndexError, ValueError):
            raise Unmeasured(f"{path}: special wire without a width in net {tokens[1]}")
        i += 3
        last = None
        while i < len(tokens) and tokens[i] not in ("NEW", ";"):
            token = tokens[i]
            if token == "+":
                if tokens[i + 1] not in ("SHAPE", "MASK", "STYLE"):
                    break
                if tokens[i + 1] == "STYLE":
                    raise Unmeasured(f"{path}: wire style in special net {tokens[1]} is not read")
                i += 3
                continue
            if token == "(":
                point, i = read_point(tokens, i, last, path)
                if last is not None:
                    half = width // 2
                    if last[0] == point[0]:
                        shapes.append((layer, point[0] - half, min(last[1], point[1]),
                                       point[0] + half, max(last[1], point[1])))
                    elif last[1] == point[1]:
                        shapes.append((layer, min(last[0], point[0]), point[1] - half,
                                       max(last[0], point[0]), point[1] + half))
                    else:
                        raise Unmeasured(f"{path}: diagonal special wire in net {tokens[1]}")
                last = point
                continue
            if token == "DO":
                raise Unmeasured(f"{path}: via array in special net {tokens[1]} is not read")
            if token in ORIENTATIONS:
                if token != "N":
                    raise Unmeasured(f"{path}: turned via in special net {tokens[1]} is not read")
            elif last is not None:
                for metal, box in via_metals(token, vias, dbu, path):
                    shapes.append((metal, last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
            i += 1
    return shapes


def parse_net(tokens, path, vias, dbu, routing):
    net = {"name": tokens[1].replace("\\", ""), "use": "SIGNAL", "rule": None, "pins": [], "segments": []}
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        end = tokens.index(")", i)
        if end - i != 3 and tokens[i + 3:end] != ["+", "SYNTHESIZED"]:
            raise Unmeasured(f"{path}: connection not understood in net {tokens[1]}")
        net["pins"].append((tokens[i + 1].replace("\\", ""), tokens[i + 2].replace("\\", "")))
        i = end + 1
    while i < len(tokens) and tokens[i] != ";":
        if tokens[i] != "+":
            raise Unmeasured(f"{path}: net {tokens[1]} not understood at {tokens[i]}")
        key = tokens[i + 1]
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            segments, i = net_wiring(tokens, i + 1, path, vias, dbu, routing)
            net["segments"].extend(segments)
            continue
        if key == "USE":
            net["use"] = tokens[i + 2]
        elif key == "NONDEFAULTRULE":
            net["rule"] = tokens[i + 2]
        i += 2
        while i < len(tokens) and tokens[i] not in ("+", ";"):
            i += 1
    return net


# ----------------------------------------------------------------------------
# Spine and channel regions
# ----------------------------------------------------------------------------
def rows_box(layout, sites, path):
    if not layout["rows"]:
        raise Unmeasured(f"{path}: no rows")
    dbu = layout["dbu"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise Unmeasured(f"{path}: site {site} is in no LEF given")
        width, height = (round(value * dbu) for value in sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def partition_boxes(layout, masters, path):
    dbu = layout["dbu"]
    boxes = []
    for component in layout["components"].values():
        master = master_of(component, masters, path)
        if master["class"] != "BLOCK":
            continue
        if component["x"] is None:
            raise Unmeasured(f"{path}: block {component['name']} is not placed")
        width, height = round(master["width"] * dbu), round(master["height"] * dbu)
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height,
                      component["name"], component["master"]))
    if not boxes:
        raise Unmeasured(f"{path}: no partition placed")
    return sorted(boxes)


# The spine runs over the die's length above the highest partition, the
# south strip below the lowest, and every channel spans the partitions' row
def layout_regions(layout, sites, masters, path):
    die = layout["die"]
    core = rows_box(layout, sites, path)
    boxes = partition_boxes(layout, masters, path)
    bottom = min(box[1] for box in boxes)
    top = max(box[3] for box in boxes)
    regions = [("spine", (die[0], top, die[2], core[3]))]
    if top >= core[3]:
        raise Unmeasured(f"{path}: no spine channel, the partitions reach the core's top edge")
    west = [("west end", (die[0], bottom, boxes[0][0], top))]
    channels = []
    for west_box, east_box in zip(boxes, boxes[1:]):
        if east_box[0] < west_box[2]:
            raise Unmeasured(f"{path}: {west_box[4]} and {east_box[4]} overlap in x, no channel between them")
        channels.append((f"{west_box[4]}-{east_box[4]}", (west_box[2], bottom, east_box[0], top)))
    east = [("east end", (boxes[-1][2], bottom, die[2], top))]
    south = [("south", (die[0], core[1], die[2], bottom))] if bottom > core[1] else []
    over = [(f"over {box[4]}", box[:4]) for box in boxes]
    regions += channels + west + east + south

    # The spine cut at the partitions' edges, to show where along the die its tracks fill
    cuts = [("west end", die[0], boxes[0][0])]
    for west_box, east_box in zip(boxes, boxes[1:]):
        cuts.append((west_box[4], west_box[0], west_box[2]))
        cuts.append((f"{west_box[4]}-{east_box[4]}", west_box[2], east_box[0]))
    cuts += [(boxes[-1][4], boxes[-1][0], boxes[-1][2]), ("east end", boxes[-1][2], die[2])]
    spans = [(f"spine above {name}", (start, top, end, core[3])) for name, start, end in cuts]
    return ([(name, box) for name, box in regions if box[2] > box[0] and box[3] > box[1]], over,
            [(name, box) for name, box in spans if box[2] > box[0]], boxes)


# ----------------------------------------------------------------------------
# Bus classes of the top's nets
# ----------------------------------------------------------------------------
PARTITION_PIN_CLASSES = [
    ("spine_evt_", "uplinks"), ("spine_bcast_", "broadcasts"),
    ("spine_ue_count", "error-counter inputs"), ("spine_ce_count", "error-counter inputs"),
    ("spine_reg_", "table access"), ("spine_init_done", "table access"), ("spine_log_ptr", "table access"),
    ("spine_", "control"), ("noc_", "NoC ports"), ("sch_", "scheduler ports"),
    ("scan_", "scan"), ("test_mode", "scan"), ("core_clk", "clock"),
]
PORT_CLASSES = [
    ("noc_", "NoC ports"), ("sch_", "scheduler ports"), ("core_clk", "clock"), ("apb_clk", "clock"),
    ("core_rst_n", "control"), ("apb_rst_n", "control"), ("apb_", "APB"), ("ras_irq", "APB"),
    ("scan_", "scan"), ("test_mode", "scan"),
]
INSTANCE_CLASSES = {
    "u_error_counters": "error counters", "u_bridge_apb": "APB", "u_apb_regs": "APB",
    "u_apb_reset_sync": "APB", "u_refusal_crossing": "APB", "u_remap_crossing": "APB",
    "u_bridge_core": "core registers", "u_core_regs": "core registers", "u_core_reset_sync": "control",
}
BUS_CLASSES = ["uplinks", "broadcasts", "error-counter inputs", "table access", "control", "NoC ports",
               "scheduler ports", "APB", "core registers", "error counters", "clock", "scan", "other"]


def first_class(name, table):
    for prefix, kind in table:
        if name.startswith(prefix):
            return kind
    return None


# A net takes the class of the partition pin or port it reaches, directly or
# through buffers. A net that reaches none takes the class of the top's module
# whose named cells it joins, and the module's logic between them takes the
# class of the nearest such net.
def classify_nets(nets, components, masters, buffer_patterns):
    strong = {}
    weak = {}
    cells = {}
    buffers = set()
    for net in nets:
        name = net["name"]
        pins = net["pins"]
        kinds = []
        if net["use"] == "CLOCK":
            kinds.append("clock")
        for instance, pin in pins:
            component = components.get(instance)
            if instance == "PIN":
                kinds.append(first_class(pin, PORT_CLASSES) or "other")
            elif component is None:
                continue
            elif masters.get(component["master"], {}).get("class") == "BLOCK":
                kinds.append(first_class(pin, PARTITION_PIN_CLASSES) or "other")
            else:
                cells.setdefault(instance, []).append(name)
                if any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in buffer_patterns):
                    buffers.add(instance)
                module = INSTANCE_CLASSES.get(instance.split(".")[0])
                if module and name not in weak:
                    weak[name] = module
        if not kinds and len(pins) > 1 and sum(pin == "SI" for _, pin in pins) == len(pins) - 1:
            kinds.append("scan")
        if kinds:
            strong[name] = min(kinds, key=BUS_CLASSES.index)

    def spread(classes, through, stop=()):
        queue = collections.deque(classes)
        while queue:
            name = queue.popleft()
            for instance in net_cells.get(name, ()):
                if instance not in through:
                    continue
                for other in cells[instance]:
                    if other not in classes and other not in stop:
                        classes[other] = classes[name]
                        queue.append(other)

    net_cells = {}
    for instance, members in cells.items():
        for name in members:
            net_cells.setdefault(name, []).append(instance)
    spread(strong, buffers)
    modules = {name: kind for name, kind in weak.items() if name not in strong}
    spread(modules, buffers, strong)
    spread(modules, set(cells), strong)
    classes = dict(modules)
    classes.update(strong)
    return {net["name"]: classes.get(net["name"], "other") for net in nets}


# ----------------------------------------------------------------------------
# Track use
# ----------------------------------------------------------------------------
def track_lines(layout, layer, direction, path):
    """Track coordinates of a layer across its preferred direction."""
    axis = "Y" if direction == "H" else "X"
    patterns = layout["tracks"].get((layer, axis))
    if not patterns:
        raise Unmeasured(f"{path}: no {axis} tracks on {layer}, the layer's preferred direction")
    lines = sorted({start + index * step for start, count, step in patterns for index in range(count)})
    if len(lines) < 2:
        raise Unmeasured(f"{path}: fewer than two tracks on {layer}")
    return lines


def shape_spacing(layer, width_um):
    spacing = layer["spacing"]
    for threshold, value in layer["table"]:
        if threshold == 0.0 or width_um > threshold:
            spacing = value
    if spacing is None:
        raise Unmeasured(f"no spacing for the layer of a {width_um:g} um shape")
    return spacing


def free_track_length(lines, region, shapes, layer, direction, dbu, keep_out):
    """Track length in the region that no special shape blocks, and the tracks' count.
    With keep_out, a shape blocks the tracks closer than its spacing and half a
    wire width; without, only the tracks whose centre line it covers."""
    x0, y0, x1, y1 = region
    across = (y0, y1) if direction == "H" else (x0, x1)
    along = (x0, x1) if direction == "H" else (y0, y1)
    first = bisect.bisect_left(lines, across[0])
    last = bisect.bisect_left(lines, across[1])
    blocked = {}
    for shape in shapes:
        sx0, sy0, sx1, sy1 = shape
        margin = 0
        if keep_out:
            width_um = min(sx1 - sx0, sy1 - sy0) / dbu
            margin = round((shape_spacing(layer, width_um) + layer["width"] / 2) * dbu)
        low, high = (sy0, sy1) if direction == "H" else (sx0, sx1)
        start, end = (sx0, sx1) if direction == "H" else (sy0, sy1)
        start, end = max(start - margin, along[0]), min(end + margin, along[1])
        if end <= start:
            continue
        index = bisect.bisect_right(lines, low - margin, first, last)
        while index < last and lines[index] < high + margin:
            blocked.setdefault(index, []).append((start, end))
            index += 1
    free = (last - first) * (along[1] - along[0])
    for pieces in blocked.values():
        pieces.sort()
        reach = None
        for start, end in pieces:
            if reach is None or start > reach:
                free -= end - start
                reach = end
            elif end > reach:
                free -= end - reach
                reach = end
    return free, last - first


def clipped_length(segment, region):
    _, sx0, sy0, sx1, sy1 = segment[:5]
    x0, y0, x1, y1 = region
    if sy0 == sy1:
        if not y0 <= sy0 < y1:
            return 0
        return max(0, min(max(sx0, sx1), x1) - max(min(sx0, sx1), x0))
    if sx0 == sx1:
        if not x0 <= sx0 < x1:
            return 0
        return max(0, min(max(sy0, sy1), y1) - max(min(sy0, sy1), y0))
    raise Unmeasured("diagonal wire segment")


def layer_range(text, order):
    names = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-", 1)
            if low not in order or high not in order:
                raise Unmeasured(f"layers {part}: not routing layers of the LEFs given")
            names += order[order.index(low):order.index(high) + 1]
        elif part in order:
            names.append(part)
        else:
            raise Unmeasured(f"layer {part}: not a routing layer of the LEFs given")
    return names


def table_text(title, header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [title, ""]
    lines.append("  ".join(str(header[column]).ljust(widths[column]) for column in range(len(header))))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(row[column]).ljust(widths[column]) for column in range(len(header))))
    return "\n".join(lines) + "\n\n"


# Share of a region's tracks in use on one layer: the wire length there, each
# wire counted once for every track its rule takes, over the track length
# that no power or other special shape blocks. Vias and pin patches are left
# out, and wrong-way jogs count as wire on the layer they are drawn on.
def measure_spine_tracks(args):
    masters, sites = read_lefs(args.lef)
    routing, order, lef_vias, obstructions = read_lef_routing(args.lef)
    layout = read_routed_def(args.def_file)
    path = args.def_file
    dbu = layout["dbu"]
    names = layer_range(args.layers, order)
    judged = layer_range(args.judged, order)
    if not set(judged) <= set(names):
        raise Unmeasured(f"judged layers {args.judged} are not all among {args.layers}")
    vias = dict(lef_vias)
    vias.update(layout["vias"])
    regions, over, spans, boxes = layout_regions(layout, sites, masters, path)

    special = {name: [] for name in names}
    for tokens in layout["special"]:
        for layer, *box in special_shapes(tokens, path, vias, dbu):
            if layer in special:
                special[layer].append(tuple(box))
    nets = [parse_net(tokens, path, vias, dbu, routing) for tokens in layout["nets"]]
    if not any(segment[0] in names for net in nets for segment in net["segments"]):
        raise Unmeasured(f"{path}: no signal wire on {args.layers}, so the layout is not routed")
    classes = classify_nets(nets, layout["components"], masters, args.buffers.split(","))

    lines = {}
    pitch = {}
    for name in names:
        lines[name] = track_lines(layout, name, routing[name]["direction"], path)
        pitch[name] = (lines[name][-1] - lines[name][0]) / (len(lines[name]) - 1)

    def tracks_taken(net, segment):
        layer, taper, rule_name = segment[0], segment[5], segment[6]
        rule_name = rule_name or (None if taper else net["rule"])
        if rule_name is None:
            return 1
        if rule_name not in layout["rules"]:
            raise Unmeasured(f"{path}: rule {rule_name} of net {net['name']} is not in the DEF")
        width, spacing = layout["rules"][rule_name].get(layer, (None, None))
        default = routing[layer]
        width = width if width is not None else round(default["width"] * dbu)
        spacing = spacing if spacing is not None else round(pitch[layer] - default["width"] * dbu)
        return max(1, math.ceil((width + spacing) / pitch[layer] - 1e-6))

    # Usage, capacity and the spine's use by class
    measured = []
    for region_name, box in regions:
        for name in names:
            measured.append((region_name, box, name))
    for region_name, box in spans:
        for name in names:
            measured.append((region_name, box, name))
    for region_name, box in over:
        instance = region_name.split(" ", 1)[1]
        covered = obstructions.get(layout["components"][instance]["master"], set())
        for name in names:
            if name not in covered:
                measured.append((region_name, box, name))
    by_layer = {}
    for region_name, box, name in measured:
        by_layer.setdefault(name, []).append((region_name, box))
    used = {}
    by_class = {}
    for net in nets:
        kind = classes[net["name"]]
        for segment in net["segments"]:
            name = segment[0]
            taken = None
            for region_name, box in by_layer.get(name, ()):
                length = clipped_length(segment, box)
                if not length:
                    continue
                taken = taken or tracks_taken(net, segment)
                used[region_name, name] = used.get((region_name, name), 0) + length * taken
                if region_name.startswith("spine"):
                    by_class[region_name, kind, name] = by_class.get((region_name, kind, name), 0) + length * taken
    figures = {}
    for region_name, box, name in measured:
        layer = routing[name]
        direction = layer["direction"]
        reach = round(dbu)
        shapes = [shape for shape in special[name] if shape[0] < box[2] + reach and shape[2] > box[0] - reach
                  and shape[1] < box[3] + reach and shape[3] > box[1] - reach]
        free, count = free_track_length(lines[name], box, shapes, layer, direction, dbu, keep_out=True)
        drawn, _ = free_track_length(lines[name], box, shapes, layer, direction, dbu, keep_out=False)
        if count == 0 or free <= 0:
            if region_name == "spine":
                raise Unmeasured(f"{path}: no free track on {name} in the spine channel")
            continue
        wire = used.get((region_name, name), 0)
        figures[region_name, name] = {"wire": wire, "free": free, "drawn": drawn, "count": count,
                                      "share": 100.0 * wire / free, "drawn_share": 100.0 * wire / drawn,
                                      "box": box}

    spine = {name: figures["spine", name] for name in names}
    worst = max(judged, key=lambda name: spine[name]["share"])
    listing = ", ".join(f"{name} {spine[name]['share']:.1f}" for name in names)

    peak = max(((region_name, name) for region_name, _ in spans for name in judged if (region_name, name) in figures),
               key=lambda item: figures[item]["share"])
    # Every span along the spine is judged too, since the mean over the whole
    # channel hides a full centre
    met = spine[worst]["share"] <= args.limit and figures[peak]["share"] <= args.limit

    if args.report:
        box = spine[names[0]]["box"]
        text = (f"Track use of {layout['design']} from {path}\n"
                f"spine channel ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) ({box[2] / dbu:.3f}, {box[3] / dbu:.3f}) um; "
                f"partitions {', '.join(f'{item[4]} x {item[0] / dbu:.3f}-{item[2] / dbu:.3f}' for item in boxes)}\n"
                f"share = wire length x tracks taken / free track length; vias and pin patches left out\n\n")
        rows = []
        for (region_name, name), item in figures.items():
            if region_name.startswith("spine above"):
                continue
            rows.append([region_name, name, f"{pitch[name] / dbu * 1000:.1f}", item["count"],
                         f"{item['free'] / dbu:.1f}", f"{item['drawn'] / dbu:.1f}", f"{item['wire'] / dbu:.1f}",
                         f"{item['share']:.1f}", f"{item['drawn_share']:.1f}"])
        text += table_text("Tracks in use by region and layer",
                           ["region", "layer", "pitch_nm", "tracks", "free_um", "free_drawn_um", "wire_um",
                            "share_%", "share_drawn_%"], rows)
        rows = []
        for region_name, box in spans:
            rows.append([region_name.removeprefix("spine above "), f"{box[0] / dbu:.1f}-{box[2] / dbu:.1f}"]
                        + [f"{figures[region_name, name]['share']:.1f}" if (region_name, name) in figures else "--"
                           for name in names])
        text += table_text("Spine tracks in use along the die, % of the free track length",
                           ["above", "x_um"] + names, rows)
        for region_name, title in (("spine", "Spine tracks"), (peak[0], f"Tracks of the {peak[0]}")):
            rows = []
            for kind in BUS_CLASSES:
                values = [100.0 * by_class.get((region_name, kind, name), 0) / figures[region_name, name]["free"]
                          for name in names]
                if any(values):
                    rows.append([kind] + [f"{value:.1f}" for value in values])
            rows.append(["all"] + [f"{figures[region_name, name]['share']:.1f}" for name in names])
            text += table_text(f"{title} in use by bus class, % of the free track length", ["class"] + names, rows)
        counts = {}
        for net in nets:
            if any(clipped_length(segment, spine[names[0]]["box"]) for segment in net["segments"]
                   if segment[0] in lines):
                counts[classes[net["name"]]] = counts.get(classes[net["name"]], 0) + 1
        text += table_text("Nets with wire in the spine channel", ["class", "nets"],
                           [[kind, counts[kind]] for kind in BUS_CLASSES if kind in counts])
        with open(args.report, "w") as handle:
            handle.write(text)

    key = args.key or "spine_tracks"
    extra = [(f"{key}_{name}", f"{spine[name]['share']:.1f}%",
              "judged in the worst" if name in judged else "reported", "reported", path) for name in names]
    extra.append((f"{key}_peak", f"{figures[peak]['share']:.1f}%",
                  f"{args.limit:g}% at most in every span, {peak[1]} {peak[0].removeprefix('spine ')}",
                  "met" if figures[peak]["share"] <= args.limit else "missed", path))
    return (f"{spine[worst]['share']:.1f}%", f"{args.limit:g}% at most on {args.judged}, in every span too", met,
            f"spine tracks {layout['design']} worst {spine[worst]['share']:.1f}% on {worst} ({listing} %; "
            f"{figures[peak]['share']:.1f}% on {peak[1]} {peak[0].removeprefix('spine ')})", extra)


# ----------------------------------------------------------------------------
# Records and table
# ----------------------------------------------------------------------------
def write_record(path, key, figure, limit, state, source, extra=()):
    with open(path, "w") as handle:
        handle.write("\t".join([key, figure, limit, state, source]) + "\n")
        for row in extra:
            handle.write("\t".join(row) + "\n")


def print_table(args):
    rows = []
    for path in args.records:
        try:
            with open(path) as handle:
                lines = [line for line in handle if line.strip()]
        except OSError:
            name = path.rsplit("/", 1)[-1].removesuffix(".txt")
            rows.append([name, "unmeasured", "", "unmeasured", "no record"])
            continue
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Unmeasured(f"{path}: record not understood: {line.strip()}")
            rows.append(fields)
    if not rows:
        raise Unmeasured("no records")
    header = ["figure", "measured", "limit", "state", "source"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    print("  ".join(header[column].ljust(widths[column]) for column in range(4)) + "  " + header[4])
    print("  ".join("-" * width for width in widths) + "  " + "-" * 6)
    for row in sorted(rows):
        print("  ".join(row[column].ljust(widths[column]) for column in range(4)) + "  " + row[4])
    # A figure that stands beside a judged one is reported, never judged itself
    missed = sum(1 for row in rows if row[3] not in ("met", "reported"))
    print(f"measure: {len(rows)} figures, {missed} not met")
    return MET if not missed else MISSED


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Measure one figure against its target.")
    commands = parser.add_subparsers(dest="command", required=True)

    def command(name, function, layout=False, arrivals=False):
        sub = commands.add_parser(name)
        sub.set_defaults(function=function)
        sub.add_argument("--key", help="record name, LEVEL.FIGURE")
        sub.add_argument("--record", help="file that takes the figure as one tab-separated line")
        if layout:
            sub.add_argument("--def", dest="def_file", required=True)
            sub.add_argument("--lef", action="append", default=[])
        if arrivals:
            sub.add_argument("--arrivals", required=True)
            sub.add_argument("--label", default="", help="corner named in the line")
            sub.add_argument("--kinds", default="flop,macro")
            sub.add_argument("--summary", help="flat summary of the run that wrote the table")
        return sub

    # The routed core is sized to stand at 62%, so the figure is held to it
    # within a point either way
    sub = command("utilization", measure_utilization, layout=True)
    sub.add_argument("--target", type=float, default=62.0)
    sub.add_argument("--tolerance", type=float, default=1.0)
    sub = command("channels", measure_channels, layout=True)
    sub.add_argument("--limit", type=float, default=12.0)
    sub = command("slvt", measure_slvt, layout=True)
    sub.add_argument("--limit", type=float, default=32.0)
    sub.add_argument("--partition-def", action="append", default=[])
    # Hold repair names its buffers hold1000, hold1001 and so on. The digit
    # keeps registers such as the stack's holdoff out of the count.
    sub = command("hold-buffers", measure_hold_buffers, layout=True)
    sub.add_argument("--limit", type=float, default=7.0)
    sub.add_argument("--pattern", default="hold[0-9]*")
    sub.add_argument("--partition-def", action="append", default=[])
    sub = command("taps", measure_taps, arrivals=True)
    sub.add_argument("--limit", type=float, default=15.0)
    sub.add_argument("--taps", type=int, default=5)
    sub = command("insertion", measure_insertion, arrivals=True)
    sub.add_argument("--limit", type=float, default=650.0)
    sub = command("skew", measure_skew, arrivals=True)
    sub.add_argument("--limit", type=float, default=120.0)
    # The partitions' own layers are left out over each partition
    sub = command("spine-tracks", measure_spine_tracks, layout=True)
    sub.add_argument("--limit", type=float, default=80.0)
    sub.add_argument("--layers", default="M2-M7")
    sub.add_argument("--judged", default="M3-M7")
    sub.add_argument("--buffers", default="BUF*,HB*", help="masters that a bus class passes through")
    sub.add_argument("--report", help="file that takes the tables by region, layer and bus class")
    sub = command("flat", measure_flat)
    sub.add_argument("--summary", required=True)
    table = commands.add_parser("table")
    table.add_argument("records", nargs="*")
    table.set_defaults(function=None)
    args = parser.parse_args()
    if getattr(args, "label", ""):
        args.label = f" {args.label}"

    if args.command == "table":
        try:
            return print_table(args)
        except Unmeasured as error:
            print(f"measure: cannot print the table: {error}")
            return UNMEASURED

    key = args.key or args.command
    source = getattr(args, "def_file", None) or getattr(args, "arrivals", None) or getattr(args, "summary", "")
    try:
        figure, limit, met, line, *extra = args.function(args)
    except Unmeasured as error:
        print(f"measure: {key}: cannot measure: {error}")
        if args.record:
            write_record(args.record, key, "unmeasured", "", "unmeasured", str(error))
        return UNMEASURED
    except Exception as error:
        print(f"measure: {key}: cannot measure: {type(error).__name__}: {error}")
        if args.record:
            write_record(args.record, key, "unmeasured", "", "unmeasured", f"{type(error).__name__}: {error}")
        return UNMEASURED
    # Clock figures count only from a run with extracted parasitics
    if getattr(args, "arrivals", None) and args.summary:
        try:
            parasitics = read_summary(args.summary)["parasitics"]
        except Unmeasured as error:
            print(f"measure: {key}: cannot measure: {error}")
            if args.record:
                write_record(args.record, key, "unmeasured", "", "unmeasured", str(error))
            return UNMEASURED
        if parasitics != "spef":
            met = False
            line += ", timed without parasitics, so not the target's condition"
    state = "met" if met else "missed"
    print(f"measure: {key}: {line}, limit {limit}, {state}")
    if args.record:
        write_record(args.record, key, figure, limit, state, source, extra[0] if extra else ())
    return MET if met else MISSED


if __name__ == "__main__":
    sys.exit(main())
