#!/usr/bin/env python3
"""Asynchronous resets behind memory write pins"""

import argparse
import glob
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

# Write pins of memories and registers whose contents outlive a core reset, by instance and cell. "data" stands
# for a register's data pins and "enable" for a clock gate's enable pin.
GROUPS = [
    ("egress buffer", r"\.u_egress\.", r"^fakeregfile_128x64$", ("wen_in", "waddr_in", "wdata_in", "wmask_in")),
    ("message length entries", r"\.u_egress\.u_write\.g_entry\[\d+\]\.", r"^(?!fake)", ("data", "enable")),
    ("session table", r"\.u_sessions\.", r"^fakeregfile_128x64$", ("wen_in", "waddr_in", "wdata_in", "wmask_in")),
    ("descriptor store", r"\.u_fetch\.", r"^fakeram7_128x64$", ("we_in", "ce_in", "addr_in", "wd_in")),
]


class Unreadable(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = False
        self.asynchronous = {}
        self.data_pins = set()
        self.enable_pins = set()


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def expression_pins(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))


def read_liberty(path, cells):
    """Pin directions, functions and register attributes of each cell, statement by statement."""
    text = re.sub(r"/\*.*?\*/", " ", open_text(path).read(), flags=re.S).replace("\\\n", " ")
    groups = []
    cell = None
    pin = None
    pin_level = 0
    for statement, end in re.findall(r"([^{};]*)([{};])", text):
        statement = statement.strip()
        if end == "{":
            opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", statement)
            kind, name = (opened.group(1), opened.group(2).strip()) if opened else (statement, "")
            groups.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif cell is not None and kind in ("pin", "bus", "bundle") and pin is None:
                pin = name
                pin_level = len(groups)
            elif cell is not None and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                cell.sequential = True
            continue
        if end == "}":
            kind = groups.pop() if groups else None
            if pin is not None and len(groups) < pin_level:
                pin = None
            if kind == "cell":
                cell = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\"]*)\"?$", statement)
        if attribute is None or cell is None:
            continue
        key, value = attribute.group(1), attribute.group(2).strip()
        if key == "direction" and pin is not None:
            cell.direction[pin] = value
        elif key == "function" and pin is not None:
            cell.function[pin] = value
        elif key == "clock_gate_enable_pin" and pin is not None and value == "true":
            cell.enable_pins.add(pin)
        elif key == "clock_gating_integrated_cell":
            cell.sequential = True
        elif key in ("clear", "preset"):
            # the pin is active low where the expression inverts it
            for name in expression_pins(value):
                cell.asynchronous[name] = "!" in value
        elif key in ("next_state", "data_in"):
            cell.data_pins |= expression_pins(value)


# Netlist reading: one flat module of cell instances and assigns

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[{}()\[\]:,.;=]")


class Netlist:
    def __init__(self):
        self.inputs = set()
        self.widths = {}
        self.instances = {}
        self.driver = {}


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


def parse_expression(tokens, position, widths):
    """Return (bit nets, most significant first, next position)."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, widths)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = 1 if high >= low else -1
            return [f"{name}[{i}]" for i in range(high, low - step, -step)], position + 5
        return [f"{name}[{high}]"], position + 3
    if name in widths:
        high, low = widths[name]
        step = 1 if high >= low else -1
        return [f"{name}[{i}]" for i in range(high, low - step, -step)], position
    return [name], position


def read_netlist(path, cells):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open_text(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    if tokens.count("module") != 1:
        raise Unreadable(f"{path}: expected one flat module, found {tokens.count('module')}")
    netlist = Netlist()
    position = tokens.index(";", tokens.index("module")) + 1
    while tokens[position] != "endmodule":
        keyword = tokens[position]

        # Declarations
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if span:
                        netlist.widths[name] = span
                    if keyword == "input":
                        netlist.inputs |= {f"{name}[{i}]" for i in range(min(span), max(span) + 1)} if span else {name}
                position += 1
            position += 1
            continue

        # Assigns act as buffers, bit by bit
        if keyword == "assign":
            left, position = parse_expression(tokens, position + 1, netlist.widths)
            right, position = parse_expression(tokens, position + 1, netlist.widths)
            for target, source in zip(left, right):
                name = f"assign {target}"
                netlist.instances[name] = ("assign", {"A": [source], "Y": [target]})
                netlist.driver[target] = (name, "Y")
            position += 1
            continue

        # Cell instances
        cell_name = keyword
        name = tokens[position + 1].lstrip("\\")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    bits, position = [], position + 3
                else:
                    bits, position = parse_expression(tokens, position + 3, netlist.widths)
                pins[pin] = bits
                position += 1
            else:
                position += 1
        position += 2
        if cell_name not in cells:
            raise Unreadable(f"cell {cell_name} of {name} is in no Liberty file given")
        netlist.instances[name] = (cell_name, pins)
        for pin, bits in pins.items():
            if cells[cell_name].direction.get(pin) == "output":
                for bit in bits:
                    netlist.driver[bit] = (name, pin)
    return netlist


def constant_value(netlist, cells, net):
    if net in ("1'b0", "1'b1"):
        return int(net[-1])
    source = netlist.driver.get(net)
    if source is None or source[0].startswith("assign "):
        return constant_value(netlist, cells, netlist.instances[source[0]][1]["A"][0]) if source else None
    function = cells[netlist.instances[source[0]][0]].function.get(source[1], "")
    return int(function) if function in ("0", "1") else None


def driven_resets(netlist, cells, instance, sources):
    """Asynchronous clear and preset pins of a register that are not tied inactive, with what drives them."""
    cell_name, pins = netlist.instances[instance]
    driven = []
    for pin, active_low in sorted(cells[cell_name].asynchronous.items()):
        for net in pins.get(pin, []):
            if constant_value(netlist, cells, net) != (1 if active_low else 0):
                if net not in sources:
                    registers, stops, ports = fanin_registers(netlist, cells, [net])
                    sources[net] = ", ".join(sorted(registers | stops | ports)) or net
                driven.append(f"{pin} from {sources[net]}")
    return driven


def fanin_registers(netlist, cells, nets):
    """Registers, macros and ports that reach these nets through combinational cells."""
    registers, stops, ports = set(), set(), set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            ports.add(net) if net in netlist.inputs else stops.add(f"undriven net {net}")
            continue
        instance = source[0]
        cell_name, pins = netlist.instances[instance]
        if cell_name != "assign" and cells[cell_name].sequential:
            (registers if cells[cell_name].asynchronous or cells[cell_name].data_pins else stops).add(instance)
            continue
        for pin, bits in pins.items():
            if cell_name == "assign" or cells[cell_name].direction.get(pin) == "input":
                stack.extend(bits)
    return registers, stops, ports


def target_nets(netlist, cells, instance_pattern, cell_pattern, pin_names):
    """Nets on the group's pins, by lane, and the instances that carry them."""
    nets = defaultdict(set)
    found = defaultdict(set)
    for instance, (cell_name, pins) in netlist.instances.items():
        if cell_name == "assign" or not re.search(instance_pattern, instance) or not re.search(cell_pattern, cell_name):
            continue
        lane = re.search(r"g_lane\[(\d+)\]", instance)
        lane = int(lane.group(1)) if lane else 0
        cell = cells[cell_name]
        chosen = set()
        for pin in pin_names:
            chosen |= cell.data_pins if pin == "data" else cell.enable_pins if pin == "enable" else {pin}
        chosen &= set(pins)
        if chosen:
            found[lane].add(instance)
            for pin in chosen:
                nets[lane] |= set(pins[pin])
    return nets, found


def compact(names):
    """Registers by name with bit indices joined, for a readable list."""
    groups = defaultdict(list)
    for name in names:
        base = re.sub(r"\$_.*$", "", name)
        match = re.match(r"^(.*)\[(\d+)\]$", base)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[base].append(None)
    lines = []
    for base, bits in sorted(groups.items()):
        bits = sorted(b for b in bits if b is not None)
        lines.append(f"{base}[{','.join(str(b) for b in bits)}]" if bits else base)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="file or pattern, once each")
    parser.add_argument("--out", help="report with every register listed")
    args = parser.parse_args()

    try:
        # Read the cells and the netlist
        cells = {}
        paths = sorted({p for pattern in args.liberty for p in glob.glob(pattern)})
        if not paths:
            raise Unreadable(f"no Liberty file matches {args.liberty}")
        print(f"reset_fanin: reading {len(paths)} Liberty files")
        for path in paths:
            read_liberty(path, cells)
        if not Path(args.netlist).is_file():
            raise Unreadable(f"no netlist {args.netlist}")
        print(f"reset_fanin: reading {args.netlist}")
        netlist = read_netlist(args.netlist, cells)
        print(f"reset_fanin: {len(netlist.instances)} instances")
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"reset_fanin: FAIL, cannot run: {error}")
        return 2

    # Walk back from each group's pins, lane by lane
    report = []
    sources = {}
    failed = 0
    missing = []
    for title, instance_pattern, cell_pattern, pin_names in GROUPS:
        nets, found = target_nets(netlist, cells, instance_pattern, cell_pattern, pin_names)
        if not nets:
            missing.append(title)
            continue
        for lane in sorted(nets):
            registers, stops, ports = fanin_registers(netlist, cells, nets[lane])
            reset = {r: driven_resets(netlist, cells, r, sources) for r in registers}
            reset = {r: pins for r, pins in reset.items() if pins}
            heading = (f"lane {lane} {title}: {len(found[lane])} instances, {len(nets[lane])} pin nets, "
                       f"{len(registers)} registers in the fan-in, {len(reset)} with a driven asynchronous "
                       f"clear or preset")
            item = f"lane{lane}_{title.replace(' ', '_')}"
            print(f"check: {item}: {'FAIL' if reset else 'PASS'} {heading}")
            report.append(heading)
            for line in compact(reset):
                print(f"  {line}")
            for register in sorted(reset):
                report.append(f"  {register}  {netlist.instances[register][0]}  {'; '.join(reset[register])}")
            for port in sorted(ports):
                report.append(f"  port {port}")
            failed += len(reset)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(report) + "\n")
    if missing:
        for title in missing:
            print(f"check: {title.replace(' ', '_')}: FAIL no instance or pin found")
        print(f"reset_fanin: FAIL, no pins found for: {', '.join(missing)}")
        return 2
    if failed:
        print(f"reset_fanin: FAIL, {failed} registers with a driven asynchronous clear or preset reach write pins")
        return 1
    print("reset_fanin: PASS, no register with a driven asynchronous clear or preset reaches a write pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
