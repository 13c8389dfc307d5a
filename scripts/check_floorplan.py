#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed layout held to the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
UTILIZATION_LIMIT = 62.0
TOP_LAYER = {"ras_channel_group": "M5", "ras_stack": "M5", "ras_top": "M7"}
CHAINS = {
    "ras_channel_group": {"core_clk": list(range(0, 8))},
    "ras_stack": {"core_clk": list(range(0, 4))},
    "ras_top": {"core_clk": [36, 37, 38], "apb_clk": [39]},
}
NORTH_PINS = {
    "ras_channel_group": ["noc_*", "spine_*", "core_clk"],
    "ras_stack": ["spine_*", "core_clk"],
    "ras_top": ["noc_*", "core_clk", "apb_*", "core_rst_n", "ras_irq"],
}
SOUTH_PINS = {
    "ras_channel_group": ["sch_*"],
    "ras_stack": [],
    "ras_top": ["sch_*"],
}
WEST_PINS = {
    "ras_channel_group": [],
    "ras_stack": [],
    "ras_top": ["scan_*", "test_mode"],
}
CENTRE_PINS = ["core_clk"]
CENTRE_TOLERANCE_UM = 1.0
PARTITION_ORDER = ["u_group0", "u_group1", "u_stack", "u_group2", "u_group3"]
CHANNEL_LIMIT_UM = 12.0
SLICE_PINS = ["noc_req_valid", "noc_req_ready", "noc_req_data", "noc_cpl_valid", "noc_cpl_ready",
              "noc_cpl_data", "sch_cmd_valid", "sch_cmd_ready", "sch_cmd_data", "sch_sts_valid",
              "sch_sts_ready", "sch_sts_data"]
SLICE_WIDTH = {"noc_req_data": 80, "noc_cpl_data": 32, "sch_cmd_data": 72, "sch_sts_data": 24}

ORIENTATION_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                     "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


# ----------------------------------------------------------------------------
# Settings, read by sourcing the flow's own files
# ----------------------------------------------------------------------------
def read_settings(flow_dir, level):
    script = (
        "set ::env(PLATFORM_DIR) {}\n"
        f"source {{{flow_dir}/settings/common.tcl}}\n"
        f"source {{{flow_dir}/settings/{level}.tcl}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"settings of {level} do not load: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        if "\t" in line:
            name, value = line.split("\t", 1)
            settings[name] = value
    return settings


# ----------------------------------------------------------------------------
# DEF reader, only the sections this check needs
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise RuntimeError(f"{path}: no UNITS line")
    dbu = float(units.group(1))
    layout["dbu"] = dbu
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise RuntimeError(f"{path}: no DIEAREA line")
    layout["die"] = [int(value) / dbu for value in die.groups()]
    layout["design"] = re.search(r"^DESIGN (\S+)", text, re.M).group(1)

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        layout["rows"].append((int(x) / dbu, int(y) / dbu, int(count_x), int(step_x) / dbu))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise RuntimeError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / dbu, "y": int(y) / dbu, "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            layout["components"][unescape(name)] = {"master": None, "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise RuntimeError(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        layout["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "special": special}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise RuntimeError(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        layout["nets"][unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in terms]

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"-\s+PLACEMENT([^;]*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1)):
            kind, *box = match.groups()
            layout["blockages"].append(([int(value) / dbu for value in box], "SOFT" in kind))
    return layout


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\S+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def box_of(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b, margin=0.0005):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def glob_match(name, patterns):
    base = name.split("[")[0]
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_settings(level, settings, failures):
    layers = settings.get("routing_layers", "")
    failures.check(layers.split("-")[-1] == TOP_LAYER[level],
                   f"routing layers {layers}, the specification routes signals up to {TOP_LAYER[level]}")
    failures.check(re.fullmatch(r"M[12]-M\d", layers) is not None, f"routing layers {layers} do not start on M1 or M2")
    if level != "ras_top":
        target = float(settings.get("target_utilization", "1"))
        failures.check(target <= UTILIZATION_LIMIT / 100 + 1e-9,
                       f"target utilization {target} over the specification's {UTILIZATION_LIMIT}%")
    plan = settings.get("scan_chain_plan", "").split()
    expected = []
    for domain, bits in CHAINS[level].items():
        expected += [domain, str(bits[0]), str(len(bits))]
    failures.check(plan == expected, f"scan chain plan {plan}, the specification wants {expected}")
    for name in ("macro_halo_x", "macro_halo_y"):
        failures.check(float(settings.get(name, "0")) > 0, f"{name} is not set above zero")


def check_utilization(level, layout, sizes, failures):
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    rows = layout["rows"]
    if not failures.check(rows, "no rows in the layout"):
        return None
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[0] + row[2] * row[3] for row in rows)
    core_y1 = max(row[1] for row in rows) + 0.27
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    cell_area = 0.0
    block_area = 0.0
    for name, component in layout["components"].items():
        if not failures.check(component["status"] != "UNPLACED", f"{name} is not placed"):
            continue
        if not failures.check(component["master"] in sizes, f"{name}: master {component['master']} not in the LEFs"):
            continue
        width, height, kind = sizes[component["master"]]
        if kind == "BLOCK":
            block_area += width * height
        else:
            cell_area += width * height
    if level == "ras_top":
        free = core_area - block_area
        utilization = 100.0 * cell_area / free
        failures.check(utilization <= UTILIZATION_LIMIT,
                       f"top cells fill {utilization:.1f}% of the area left by the partitions, over {UTILIZATION_LIMIT}%")
    else:
        utilization = 100.0 * (cell_area + block_area) / core_area
        failures.check(utilization <= UTILIZATION_LIMIT,
                       f"utilization {utilization:.1f}% over {UTILIZATION_LIMIT}%")
    return utilization


def check_macros(level, layout, sizes, settings, failures):
    halo_x = float(settings.get("macro_halo_x", "0"))
    halo_y = float(settings.get("macro_halo_y", "0"))
    macros = {name: component for name, component in layout["components"].items()
              if component.get("master") in sizes and sizes[component["master"]][2] == "BLOCK"}
    if not failures.check(macros, "no macros in the layout"):
        return macros
    die = layout["die"]
    boxes = {name: box_of(component, sizes) for name, component in macros.items()}
    for name, component in macros.items():
        box = boxes[name]
        failures.check(component["status"] == "FIXED", f"macro {name} is {component['status']}, not fixed")
        orient = ORIENTATION_NAMES.get(component["orient"], component["orient"])
        failures.check(orient in ("R0", "MY") if level != "ras_top" else orient == "R0",
                       f"macro {name} in {orient}")
        failures.check(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3],
                       f"macro {name} outside the die")
        for value in (component["x"], component["y"]):
            failures.check(abs(value * 1000 - round(value * 1000)) < 1e-6, f"macro {name} off the manufacturing grid")

        # Keep-out: no row and no cell within the halo
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for row in layout["rows"]:
            row_box = (row[0], row[1], row[0] + row[2] * row[3], row[1] + 0.27)
            if overlaps(row_box, keepout, margin=0.01):
                failures.items.append(f"row at ({row[0]:.3f}, {row[1]:.3f}) inside the halo of {name}")
                break
        for other, box_other in boxes.items():
            if other != name and overlaps(box, box_other):
                failures.items.append(f"macros {name} and {other} overlap")

        # Pins face logic: the pin edge has the halo free of macros and is not on the core edge
        if level != "ras_top":
            pin_x = box[2] if orient == "MY" else box[0]
            strip = (pin_x - halo_x, box[1], pin_x + halo_x, box[3])
            facing = [other for other, box_other in boxes.items() if other != name and overlaps(strip, box_other)]
            failures.check(not facing, f"pins of {name} face macro {facing[0] if facing else ''}")
            core_x0 = min(row[0] for row in layout["rows"])
            core_x1 = max(row[0] + row[2] * row[3] for row in layout["rows"])
            failures.check(core_x0 + 0.5 < pin_x < core_x1 - 0.5, f"pins of {name} face the core edge")

            # Room for hold buffers: a soft keep-out beside the pin edge
            side_ok = any(soft and blockage[1] <= box[1] + 0.01 and blockage[3] >= box[3] - 0.01
                          and (abs(blockage[2] - (box[0] - halo_x)) < 0.5 or abs(blockage[0] - (box[2] + halo_x)) < 0.5)
                          for blockage, soft in layout["blockages"])
            failures.check(side_ok, f"no soft keep-out beside the pins of {name}")
    return macros


def check_group_slices(layout, macros, sizes, failures):
    die_x0, _, die_x1, _ = layout["die"]
    core_x0 = min(row[0] for row in layout["rows"])
    core_x1 = max(row[0] + row[2] * row[3] for row in layout["rows"])
    slice_width = (core_x1 - core_x0) / 8
    for name, component in macros.items():
        match = re.search(r"g_channel\D*(\d+)\D*g_pc\D*(\d+)", name)
        if not failures.check(match, f"macro {name} names no channel and pseudo-channel"):
            continue
        slice_index = 2 * int(match.group(1)) + int(match.group(2))
        edge = core_x0 + (2 * int(match.group(1)) + 1) * slice_width
        orient = ORIENTATION_NAMES.get(component["orient"])
        failures.check(orient == ("R0" if slice_index % 2 == 0 else "MY"),
                       f"macro {name} of slice {slice_index} in {orient}, its pins must face its slice")
        box = box_of(component, sizes)
        failures.check(abs(box[0] - edge) < 1.0 or abs(box[2] - edge) < 1.0,
                       f"macro {name} not in the column of channel {match.group(1)}")
    for name, pin in layout["pins"].items():
        base = name.split("[")[0]
        if base not in SLICE_PINS or "[" not in name:
            continue
        bit = int(name.split("[")[1].rstrip("]"))
        slice_index = bit // SLICE_WIDTH.get(base, 1)
        low = core_x0 + slice_index * slice_width - 0.5
        high = core_x0 + (slice_index + 1) * slice_width + 0.5
        failures.check(pin["x"] is not None and low <= pin["x"] <= high,
                       f"pin {name} at x {pin['x']} outside slice {slice_index} ({low:.1f} to {high:.1f})")


def check_top_partitions(layout, sizes, failures):
    boxes = []
    for name in PARTITION_ORDER:
        component = layout["components"].get(name)
        if not failures.check(component is not None and component.get("master") in sizes,
                              f"partition {name} missing"):
            return
        boxes.append((name, box_of(component, sizes)))
    for (west, box_west), (east, box_east) in zip(boxes, boxes[1:]):
        gap = box_east[0] - box_west[2]
        failures.check(0 <= gap <= CHANNEL_LIMIT_UM,
                       f"channel between {west} and {east} is {gap:.2f} um, the specification allows {CHANNEL_LIMIT_UM}")
    heights = {round(box[1], 3) for _, box in boxes}
    failures.check(len(heights) == 1, "partitions do not share one row")


def check_pins(level, layout, failures):
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    top_layer = int(TOP_LAYER[level][1:])
    for name, pin in layout["pins"].items():
        if pin["special"] or name in ("VDD", "VSS"):
            continue
        if not failures.check(pin["x"] is not None and pin["layer"], f"pin {name} is not placed"):
            continue
        failures.check(int(pin["layer"][1:]) <= top_layer, f"pin {name} on {pin['layer']}, above {TOP_LAYER[level]}")
        if glob_match(name, NORTH_PINS[level]):
            failures.check(abs(pin["y"] - die_y1) < 1.0 and pin["layer"] == "M5",
                           f"pin {name} not on M5 at the north edge")
        elif glob_match(name, SOUTH_PINS[level]):
            failures.check(abs(pin["y"] - die_y0) < 1.0 and pin["layer"] == "M5",
                           f"pin {name} not on M5 at the south edge")
        elif glob_match(name, WEST_PINS[level]):
            failures.check(abs(pin["x"] - die_x0) < 1.0 and pin["layer"] == "M4",
                           f"pin {name} not on M4 at the west edge")
        if name in CENTRE_PINS:
            failures.check(abs(pin["x"] - (die_x0 + die_x1) / 2) <= CENTRE_TOLERANCE_UM,
                           f"pin {name} at x {pin['x']}, not at the centre of the north edge")


def check_scan(level, layout, settings, report_path, failures):
    if not failures.check(os.path.exists(report_path), f"no stitching report {report_path}"):
        return
    chains = {}
    with open(report_path) as handle:
        header = handle.readline().split()
        if not failures.check(header[:3] == ["chain", "length", "domain"], f"{report_path}: unknown header {header}"):
            return
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if not failures.check(len(fields) == 5 and fields[0].isdigit() and fields[1].isdigit(),
                                  f"{report_path}: unparsed line {line.strip()}"):
                continue
            chains[int(fields[0])] = (int(fields[1]), fields[2], fields[3], fields[4])
    for domain, bits in CHAINS[level].items():
        for bit in bits:
            failures.check(bit in chains and chains[bit][1] == domain,
                           f"chain {bit} on {domain} missing from the stitching report")
    expected = {bit for bits in CHAINS[level].values() for bit in bits}
    failures.check(set(chains) == expected, f"chains {sorted(chains)}, the specification wants {sorted(expected)}")

    # The layout itself: every scan cell's SI on a net, every other flip-flop
    # behind a scan multiplexer, scan_in and scan_out joined
    scan_cells = {name for name, component in layout["components"].items()
                  if (component.get("master") or "").startswith("SDFH")}
    flops = {name for name, component in layout["components"].items()
             if (component.get("master") or "").startswith("DFF")}
    mux_patterns = settings.get("scan_mux_pattern", "").split()
    mux_flops = {name for name in flops if any(fnmatch.fnmatchcase(name, pattern) for pattern in mux_patterns)}
    failures.check(flops == mux_flops, f"{len(flops - mux_flops)} plain flip-flops in the layout, "
                   f"such as {sorted(flops - mux_flops)[:3]}")
    # The swap names each multiplexer after its flop
    stitched = set()
    muxes = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if pin == "SI":
                stitched.add(inst)
            if pin == "D" and inst in mux_flops and (f"{inst}_scan_mux", "Y") in terms:
                muxes[f"{inst}_scan_mux"] = inst
    failures.check(scan_cells, "no scan cells in the layout")
    failures.check(scan_cells <= stitched, f"{len(scan_cells - stitched)} scan cells have no scan input")
    failures.check(set(muxes.values()) == mux_flops,
                   f"{len(mux_flops - set(muxes.values()))} flip-flops without a scan twin have no multiplexer on D")
    scan_cells |= mux_flops
    failures.check(sum(chain[0] for chain in chains.values()) == len(scan_cells),
                   f"chain lengths add up to {sum(chain[0] for chain in chains.values())}, "
                   f"the layout holds {len(scan_cells)} scan cells")
    lengths = [chain[0] for chain in chains.values()]
    if lengths and level != "ras_top":
        failures.check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)} not balanced")
    net_of_pin = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                net_of_pin[pin] = net
    input_net = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if pin == "A":
                input_net[inst] = net

    # Repair may put buffers on a scan port's net, so the search goes through them
    def reaches(net, wanted, depth=0):
        if net is None or depth > 16:
            return False
        for inst, pin in layout["nets"][net]:
            if pin == wanted and inst in scan_cells:
                return True
            if wanted == "SI" and inst in muxes and pin != "Y":
                return True
            master = layout["components"].get(inst, {}).get("master") or ""
            if master.startswith(("BUF", "HB")) and pin in ("A", "Y"):
                if wanted == "QN" and pin == "Y" and reaches(input_net.get(inst), wanted, depth + 1):
                    return True
                if wanted == "SI" and pin == "A":
                    for other_net, terms in layout["nets"].items():
                        if (inst, "Y") in terms and reaches(other_net, wanted, depth + 1):
                            return True
        return False

    for bit in expected:
        for port, wanted in ((f"scan_in[{bit}]", "SI"), (f"scan_out[{bit}]", "QN")):
            failures.check(reaches(net_of_pin.get(port), wanted), f"{port} does not reach a scan cell's {wanted}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a placed level against the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    failures = Failures()
    try:
        settings = read_settings(args.flow_dir, args.level)
        layout = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        print(f"check_floorplan: FAIL {error}")
        return 1

    failures.check(layout["design"] == args.level, f"DEF holds {layout['design']}, not {args.level}")
    check_settings(args.level, settings, failures)
    utilization = check_utilization(args.level, layout, sizes, failures)
    macros = check_macros(args.level, layout, sizes, settings, failures)
    if args.level == "ras_channel_group":
        check_group_slices(layout, macros, sizes, failures)
    if args.level == "ras_top":
        check_top_partitions(layout, sizes, failures)
    check_pins(args.level, layout, failures)
    check_scan(args.level, layout, settings, args.scan_report, failures)

    for item in failures.items[:40]:
        print(f"check_floorplan: {item}")
    if len(failures.items) > 40:
        print(f"check_floorplan: and {len(failures.items) - 40} more")
    shown = f"{utilization:.1f}%" if utilization is not None else "unknown"
    verdict = "PASS" if not failures.items else f"FAIL ({len(failures.items)} findings)"
    print(f"check_floorplan: {args.level} utilization {shown}, {len(macros)} macros, {verdict}")
    return 0 if not failures.items else 1


if __name__ == "__main__":
    sys.exit(main())
