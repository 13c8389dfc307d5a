#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py
# ECO target netlist with the released scan chains
# ============================================================================
"""Writes the netlist that the released top's routed database is to take on.

The new logic comes from synthesis of the patched RTL, which has no scan.
Every register that the released layout holds as a scan flip-flop keeps
its scan cell, shift enable and scan input, every clock gate keeps its test
enable, and the scan outputs keep their drivers, each taken back through
the layout's buffers to the flip-flop, port or partition pin that drives
it and named by that pin's net in the new netlist. New registers stay
plain, and no chain changes.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[(){},;.=:\[\]]|\S")

BUFFER_CELLS = re.compile(r"^(BUF|HB)\w*x\w*_ASAP7_75t_\w+$")
INVERTER_CELLS = re.compile(r"^INVx\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class NetlistError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = []  # (pin, [bit nets])


class Netlist:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.instances = []
        self.by_name = {}
        self.assigns = []
        self.ports = {}
        self.parse(open(path).read())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statements = []
        current = []
        for token in TOKEN.findall(text):
            current.append(token)
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                current = []
        modules = [s for s in statements if s and s[0] == "module"]
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: expected one module, found {len(modules)}")
        self.module = clean(modules[0][1])
        for statement in statements:
            head = statement[0]
            if head == "module":
                continue
            if head in ("input", "output", "inout", "wire"):
                self.header.append(statement)
                if head != "wire":
                    self.declare(statement)
                continue
            if head == "assign":
                self.assigns.append(statement)
                continue
            self.instance(statement)

    def declare(self, statement):
        width = None
        index = 1
        if statement[1] == "[":
            msb, lsb = int(statement[2]), int(statement[4])
            width = (msb, lsb)
            index = 6
        for token in statement[index:]:
            if token in (",", ";"):
                continue
            self.ports[clean(token)] = (statement[0], width)

    def instance(self, statement):
        cell, name = statement[0], clean(statement[1])
        if statement[2] != "(":
            raise NetlistError(f"{self.path}: cannot read the statement of {name}")
        inst = Instance(cell, name)
        position = 3
        while statement[position] == ".":
            pin = clean(statement[position + 1])
            if statement[position + 2] != "(":
                raise NetlistError(f"{self.path}: {name}.{pin} is not connected by name")
            depth = 1
            position += 3
            bits = []
            while depth:
                token = statement[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token not in ("{", "}", ","):
                    bits.append(self.bit(token, statement, position))
                position += 1
            inst.pins.append((pin, bits))
            if statement[position] == ",":
                position += 1
        if statement[position] != ")":
            raise NetlistError(f"{self.path}: unread pins on {name}")
        self.instances.append(inst)
        self.by_name[name] = inst

    def bit(self, token, statement, position):
        if token.startswith("\\"):
            return clean(token)
        return token

    def pin_net(self, inst_name, pin):
        inst = self.by_name.get(inst_name)
        if inst is None:
            return None
        for name, bits in inst.pins:
            if name == pin:
                if len(bits) != 1:
                    raise NetlistError(f"{self.path}: {inst_name}.{pin} is a bus")
                return bits[0]
        return None

    def drivers(self, block_outputs):
        result = {}
        for inst in self.instances:
            for pin, bits in inst.pins:
                if self.is_block(inst):
                    if inst.cell not in block_outputs:
                        raise NetlistError(f"{self.path}: no abstract for {inst.cell}")
                    output = pin in block_outputs[inst.cell]
                else:
                    output = pin in OUTPUT_PINS
                if not output:
                    continue
                if len(bits) == 1:
                    result.setdefault(bits[0], []).append((inst.name, pin, None))
                else:
                    for index, net in enumerate(bits):
                        result.setdefault(net, []).append((inst.name, pin, len(bits) - 1 - index))
        for statement in self.assigns:
            left, right = statement[1], statement[3]
            result.setdefault(clean(left), []).append(("=", clean(right), None))
        return result

    @staticmethod
    def is_block(inst):
        return not inst.cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))


def block_outputs(lefs):
    """Output pins of each partition, by bus name, from its abstract."""
    result = {}
    for lef in lefs:
        macro = None
        pin = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                result[macro] = set()
            elif len(words) >= 2 and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin is not None and macro is not None:
                if words[1] == "OUTPUT":
                    result[macro].add(pin)
                pin = None
    if not result:
        raise NetlistError("no partition abstract was read")
    return result


def trace(netlist, drivers, net, path):
    """Endpoint (instance, pin, bit) or ('port', name) of a layout net, through buffers."""
    inverted = False
    for _ in range(64):
        base = re.sub(r"\[\d+\]$", "", net)
        if base in netlist.ports and netlist.ports[base][0] == "input":
            return ("port", net), inverted
        found = drivers.get(net, [])
        if len(found) != 1:
            raise NetlistError(f"{path}: net {net} has {len(found)} drivers")
        inst_name, pin, bit = found[0]
        if inst_name == "=":
            net = pin
            continue
        inst = netlist.by_name[inst_name]
        if BUFFER_CELLS.match(inst.cell) or INVERTER_CELLS.match(inst.cell):
            if INVERTER_CELLS.match(inst.cell):
                inverted = not inverted
            inputs = [bits[0] for name, bits in inst.pins if name == "A"]
            if len(inputs) != 1:
                raise NetlistError(f"{path}: buffer {inst_name} has no input A")
            net = inputs[0]
            continue
        return (inst_name, pin, bit), inverted
    raise NetlistError(f"{path}: no end behind net {net}")


def new_net(new, endpoint):
    if endpoint[0] == "port":
        return endpoint[1]
    inst_name, pin, bit = endpoint
    inst = new.by_name.get(inst_name)
    if inst is None:
        raise NetlistError(f"the new netlist has no {inst_name}, which drives a scan path of the layout")
    for name, bits in inst.pins:
        if name == pin:
            if bit is None:
                return bits[0]
            return bits[len(bits) - 1 - bit]
    raise NetlistError(f"the new netlist's {inst_name} has no pin {pin}")


def drop_unloaded_ties(new):
    """Tie cells left without a load by the scan outputs and the clock gates' test enables."""
    used = {}
    for inst in new.instances:
        for pin, bits in inst.pins:
            for net in bits:
                used[net] = used.get(net, 0) + 1
    for statement in new.assigns:
        used[clean(statement[3])] = used.get(clean(statement[3]), 0) + 1
    for inst in list(new.instances):
        if inst.cell.startswith("TIE") and all(used.get(bits[0], 0) == 1 for _, bits in inst.pins):
            new.instances.remove(inst)
            del new.by_name[inst.name]


def write(new, path, scan_enable):
    def net_text(net):
        if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ]+", net):
            return net
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net) and "$" not in net:
            return net
        return "\\" + net + " "

    with open(path, "w") as out:
        out.write("// Generated by eco/eco_netlist.py: the patched RTL's netlist with the\n")
        out.write("// released layout's scan cells, shift enable and scan paths\n")
        ports = [name for name, (kind, _) in new.ports.items()]
        out.write(f"module {new.module} ({', '.join(ports)});\n")
        for statement in new.header:
            out.write("  " + join_tokens(statement) + "\n")
        for inst in new.instances:
            pins = []
            for pin, bits in inst.pins:
                if len(bits) == 1:
                    pins.append(f".{pin}({net_text(bits[0])})")
                else:
                    pins.append(f".{pin}({{ {', '.join(net_text(b) for b in bits)} }})")
            out.write(f"  {inst.cell} {net_text(inst.name)} ({', '.join(pins)});\n")
        for statement in new.assigns:
            out.write(f"  assign {net_text(clean(statement[1]))} = {net_text(clean(statement[3]))};\n")
        out.write("endmodule\n")


def join_tokens(statement):
    text = " ".join(statement)
    text = re.sub(r"\s*([\[\]:])\s*", r"\1", text)
    text = re.sub(r"\s+([,;])", r"\1", text)
    return text


def main():
    parser = argparse.ArgumentParser(description="ECO target netlist with the released scan chains")
    parser.add_argument("--layout", required=True, help="netlist of the released routed database")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a partition, for its pin directions")
    parser.add_argument("--report", help="summary of what was carried over")
    args = parser.parse_args()

    try:
        layout = Netlist(args.layout)
        new = Netlist(args.new)
        layout_drivers = layout.drivers(block_outputs(args.lef))
        scan_cells = 0
        scan_inputs = {}
        gates = 0
        for inst in new.instances:
            old = layout.by_name.get(inst.name)
            if old is None:
                continue
            if old.cell.startswith("SDF") and not inst.cell.startswith("SDF"):
                si = layout.pin_net(inst.name, "SI")
                se = layout.pin_net(inst.name, "SE")
                if si is None or se is None:
                    raise NetlistError(f"{inst.name}: scan cell of the layout without SI or SE")
                endpoint, inverted = trace(layout, layout_drivers, si, args.layout)
                if inverted:
                    raise NetlistError(f"{inst.name}: scan input through an odd number of inverters")
                source, _ = trace(layout, layout_drivers, se, args.layout)
                if source != ("port", args.scan_enable):
                    raise NetlistError(f"{inst.name}: shift enable from {source}, not {args.scan_enable}")
                inst.cell = old.cell
                inst.pins.append(("SE", [args.scan_enable]))
                inst.pins.append(("SI", [new_net(new, endpoint)]))
                scan_inputs[inst.name] = endpoint
                scan_cells += 1
            elif old.cell.startswith("ICG") and inst.cell.startswith("ICG"):
                test = layout.pin_net(inst.name, "SE")
                source, _ = trace(layout, layout_drivers, test, args.layout)
                if source != ("port", args.scan_enable):
                    continue
                inst.pins = [(pin, [args.scan_enable] if pin == "SE" else bits) for pin, bits in inst.pins]
                gates += 1
            elif old.cell != inst.cell and (old.cell.startswith("SDF") or inst.cell.startswith("SDF")):
                raise NetlistError(f"{inst.name}: {old.cell} in the layout, {inst.cell} in the new netlist")

        # Scan outputs of the top's own chains
        outputs = 0
        scan_ports = [name for name, (kind, _) in new.ports.items() if kind == "output" and name == "scan_out"]
        if not scan_ports:
            raise NetlistError("the new netlist has no scan_out port")
        width = new.ports["scan_out"][1]
        for index in range(min(width), max(width) + 1):
            port = f"scan_out[{index}]"
            endpoint, inverted = trace(layout, layout_drivers, port, args.layout) if port in layout_drivers \
                else (None, False)
            if endpoint is None:
                raise NetlistError(f"{port} has no driver in the layout")
            if inverted:
                raise NetlistError(f"{port}: driven through an odd number of inverters")
            if endpoint[0] != "port" and Netlist.is_block(layout.by_name[endpoint[0]]):
                continue
            net = new_net(new, endpoint)
            # The patched RTL ties the top's own scan outputs, which the flow stitches
            for inst in list(new.instances):
                for pin, bits in inst.pins:
                    if port in bits and pin in OUTPUT_PINS:
                        if not (inst.cell.startswith("TIE") or BUFFER_CELLS.match(inst.cell)):
                            raise NetlistError(f"{port} is driven by {inst.name} in the new netlist")
                        new.instances.remove(inst)
                        del new.by_name[inst.name]
            new.assigns = [s for s in new.assigns if clean(s[1]) != port]
            new.assigns.append(["assign", port, "=", net, ";"])
            outputs += 1
        drop_unloaded_ties(new)
        if scan_cells == 0:
            raise NetlistError("no scan cell of the layout was found in the new netlist")
        write(new, args.out, args.scan_enable)
    except (NetlistError, KeyError, IndexError, ValueError) as error:
        print(f"eco_netlist: {error}", file=sys.stderr)
        return 1

    summary = (f"scan cells carried over     {scan_cells}\n"
               f"clock gates on shift enable {gates}\n"
               f"top scan outputs            {outputs}\n"
               f"new netlist instances       {len(new.instances)}\n")
    if args.report:
        open(args.report, "w").write(summary)
    print(summary, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
