#!/usr/bin/env python3
# ============================================================================
# measure.py
# Layout and clock figures held to the specification's targets
# ============================================================================

import argparse
import fnmatch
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
# Records and table
# ----------------------------------------------------------------------------
def write_record(path, key, figure, limit, state, source):
    with open(path, "w") as handle:
        handle.write("\t".join([key, figure, limit, state, source]) + "\n")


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
    missed = sum(1 for row in rows if row[3] != "met")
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
        figure, limit, met, line = args.function(args)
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
        write_record(args.record, key, figure, limit, state, source)
    return MET if met else MISSED


if __name__ == "__main__":
    sys.exit(main())
