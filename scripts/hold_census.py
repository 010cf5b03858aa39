#!/usr/bin/env python3
"""Hold buffer census"""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift", "lifted")

# Release 1.2 bounds on the final layout, which sign-off has no figure for
MAX_HOLD_BUFFERS = 6000
MAX_CELLS = 142000
MAX_SLEW_NS = 0.25
SLEW_MARKS_NS = (0.25, 0.32)
DELAY_CELL_LOAD_FF = 5.0

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}
MACRO_TYPE = "BLOCK"
DELAY_CELL = re.compile(r"^HB[1-4]xp67_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
MUX_FLOP = re.compile(r"^DFFASRHQN")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
MACRO_READ_CLOCK = {"clk", "rclk"}
RESET_PORTS = {"core_rst_n", "mac_rst_n"}
RESET_SYNCHRONIZERS = re.compile(r"^(u_core_reset|u_mac_reset)\.")
PORT = "<port>"

# Cells that the layout steps insert, by the names that they give them
HOLD_NAME = re.compile(r"^hold(_drive)?\d+$")
REPAIR_NAME = re.compile(r"^rebuffer\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input|output|port_buffer)\d+$")
SCAN_ENABLE_NAME = re.compile(r"^scan_en_(buf|inv|trunk)_")
SCAN_MUX_NAME = re.compile(r"_scan_mux$")
SCAN_OUTPUT_NAME = re.compile(r"^scan_out_gate_\d+$")

KINDS = [
    ("macro", "macros (not counted in the final cells)"),
    ("ungated", "flops with no clock gate above them"),
    ("gated", "flops behind a clock gate"),
    ("tree", "clock tree buffers"),
    ("gate", "clock gates"),
    ("logic", "logic"),
    ("repair", "repair buffers (rebuffer*)"),
    ("hold", "hold buffers (hold*)"),
    ("port", "port buffers (input*, output*, port_buffer*)"),
    ("scan_enable", "scan enable tree (scan_en_buf*, scan_en_inv*, scan_en_trunk*)"),
    ("scan_mux", "scan muxes (*_scan_mux)"),
    ("scan_output", "scan output gates (scan_out_gate_*)"),
]

CLASSES = [
    ("scan", "scan input only"),
    ("shared", "D net shared by functional and shift paths"),
    ("macro", "macro input"),
    ("crossing", "synchronizer or crossing"),
    ("reset", "reset"),
    ("other", "other"),
]
# A chain that serves several classes counts under the class of the pins behind the most of its buffers, and
# where they tie, under the first of these
PRIORITY = ["macro", "crossing", "reset", "shared", "other", "scan"]

MACRO_PIN_GROUPS = {
    "addr_in": "address",
    "raddr_in": "read address",
    "waddr_in": "write address",
    "wd_in": "data in",
    "wdata_in": "data in",
    "we_in": "write enable",
    "wen_in": "write enable",
    "wmask_in": "write mask",
    "ce_in": "chip enable",
    "ren_in": "read enable",
}

SPLITS = [
    ("leaf", "same leaf"),
    ("gate", "same gate"),
    ("subtree", "other subtree"),
]


class Failure(Exception):
    pass


def progress(message):
    print(f"hold-census: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def open_dump(path):
    try:
        return open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def read_rows(path, shapes):
    """Yield (kind, fields) of a tab-separated dump whose rows have the given kinds and field counts."""
    count = 0
    ended = False
    with open_dump(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise Failure(f"{path} line {number}: a row after the end row: '{line.strip()[:100]}'")
            if fields[0] == "end" and len(fields) == 2:
                if not fields[1].isdigit() or int(fields[1]) != count:
                    raise Failure(f"{path} line {number}: the end row counts {fields[1]} rows, {count} were read")
                ended = True
                continue
            if fields[0] not in shapes or len(fields) != shapes[fields[0]]:
                raise Failure(f"{path} line {number}: cannot read '{line.strip()[:100]}'")
            count += 1
            yield fields[0], fields[1:]
    if not ended:
        raise Failure(f"{path} has no end row, so the dump was cut off")


def number(text, path, what):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{path}: {what} '{text}' is not a number")
    if value != value or abs(value) == float("inf"):
        raise Failure(f"{path}: {what} '{text}' is not a finite number")
    return value


class Design:
    def __init__(self):
        self.masters = {}
        self.cells = {}
        self.places = {}
        self.pins = defaultdict(dict)
        self.physical = Counter()
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def master(self, cell):
        return self.cells[cell]

    def type_of(self, cell):
        return self.masters[self.cells[cell]][0]

    def area(self, cell):
        return self.masters[self.cells[cell]][1]

    def net(self, cell, pin):
        return self.pins[cell].get(pin, (None, None))[1]

    def inputs(self, cell):
        return [(pin, net) for pin, (direction, net) in self.pins[cell].items() if direction == "input" and net]


def read_netlist(path):
    design = Design()
    shapes = {"master": 4, "cell": 5, "pin": 5, "physical": 3, "port": 4}
    for kind, fields in read_rows(path, shapes):
        if kind == "master":
            design.masters[fields[0]] = (fields[1], number(fields[2], path, "master area"))
        elif kind == "cell":
            name = plain(fields[0])
            if name in design.cells:
                raise Failure(f"{path}: instance {name} appears twice")
            if fields[1] not in design.masters:
                raise Failure(f"{path}: instance {name} is of master {fields[1]}, which has no master row")
            design.cells[name] = fields[1]
            design.places[name] = (number(fields[2], path, "x"), number(fields[3], path, "y"))
        elif kind == "pin":
            cell, pin, direction, net = plain(fields[0]), fields[1], fields[2], plain(fields[3])
            if cell not in design.cells:
                raise Failure(f"{path}: pin {pin} of {cell}, which has no cell row")
            if direction not in ("input", "output", "inout"):
                raise Failure(f"{path}: pin {cell}/{pin} has the direction '{direction}'")
            net = None if net == "-" else net
            design.pins[cell][pin] = (direction, net)
            if net is None:
                continue
            if direction == "output":
                if net in design.driver:
                    raise Failure(f"{path}: net {net} has two drivers, {design.driver[net][0]} and {cell}")
                design.driver[net] = (cell, pin)
            else:
                design.loads[net].append((cell, pin))
        elif kind == "physical":
            if fields[0] not in design.masters:
                raise Failure(f"{path}: physical cells of master {fields[0]}, which has no master row")
            design.physical[fields[0]] += int(number(fields[1], path, "physical cell count"))
        else:
            name, direction, net = plain(fields[0]), fields[1], plain(fields[2])
            net = None if net == "-" else net
            design.ports[name] = (direction, net)
            if net is None:
                continue
            if direction == "input":
                if net in design.driver:
                    raise Failure(f"{path}: net {net} is driven by port {name} and by {design.driver[net][0]}")
                design.driver[net] = (PORT, name)
            else:
                design.loads[net].append((PORT, name))
    if not design.cells:
        raise Failure(f"{path} holds no cells")
    return design


def read_session(path):
    keys = ("layout", "mode", "constraints", "parasitics", "routed_nets")
    notes = {kind: fields[0] for kind, fields in read_rows(path, {key: 2 for key in keys})}
    missing = [key for key in keys if key not in notes]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    return notes


def read_slews(path):
    slews = {}
    for kind, fields in read_rows(path, {"pin": 4, "port": 4}):
        name = plain(fields[0])
        slews[name] = max(number(fields[1], path, "rise slew"), number(fields[2], path, "fall slew"))
    if not slews:
        raise Failure(f"{path} holds no slews")
    return slews


CAPACITANCE_ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read_capacitance(path):
    """Read the timer's capacitance check of every driver, as {pin: (load, limit)} in fF."""
    rows = {}
    seen_title = seen_header = False
    with open_dump(path) as stream:
        for line_number, line in enumerate(stream, start=1):
            text = line.strip()
            if not text:
                continue
            if text == "max capacitance" and not seen_title:
                seen_title = True
                continue
            if text.split() == ["Pin", "Limit", "Cap", "Slack"] and seen_title and not seen_header:
                seen_header = True
                continue
            if re.fullmatch(r"-+", text) and seen_header:
                continue
            match = CAPACITANCE_ROW.match(text)
            if not match or not seen_header:
                raise Failure(f"{path} line {line_number}: cannot read '{text[:100]}'")
            pin, limit, load = plain(match.group(1)), float(match.group(2)), float(match.group(3))
            rows[pin] = (load, limit)
    if not rows:
        raise Failure(f"{path} holds no capacitance rows, so the check did not run")
    return rows


class Clocks:
    """Trace clock pins back through the tree to the nearest clock gate and to the clock port."""

    def __init__(self, design):
        self.design = design
        self.nearest = {}
        self.root = {}
        self.tree = set()

    def trace(self, net, sink):
        """Return (nearest gate or None, clock port) of a clock net, marking the tree's buffers."""
        design = self.design
        path = []
        while True:
            if net is None:
                raise Failure(f"{sink}: a clock net on its path is not connected")
            if net in self.nearest:
                gate, root = self.nearest[net], self.root[net]
                break
            if net in path:
                raise Failure(f"{sink}: the clock path loops through net {net}")
            driver = design.driver.get(net)
            if driver is None:
                raise Failure(f"{sink}: the clock net {net} has no driver")
            cell, pin = driver
            path.append(net)
            if cell == PORT:
                gate, root = None, pin
                break
            master = design.master(cell)
            if CLOCK_GATE.match(master) and pin == "GCLK":
                net = design.net(cell, "CLK")
                continue
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
                self.tree.add(cell)
                net = design.net(cell, "A")
                continue
            raise Failure(f"{sink}: the clock net {net} is driven by {cell} ({master}, pin {pin}), which is "
                          f"neither a buffer, a clock gate nor a port")

        # Give each net on the way the gate nearest above it
        for step in reversed(path):
            cell, pin = design.driver[step]
            if cell != PORT and CLOCK_GATE.match(design.master(cell)) and pin == "GCLK":
                gate = cell
            self.nearest[step] = gate
            self.root[step] = root
        return gate, root


class Cones:
    """Clock domains of the registers and macros in the fan-in cone of a net."""

    def __init__(self, design, domain_of):
        self.design = design
        self.domain_of = domain_of
        self.memo = {}

    def domains(self, net):
        design = self.design
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo or (current in open_nets and not expanded):
                continue
            driver = design.driver.get(current)
            if driver is None or driver[0] == PORT:
                self.memo[current] = frozenset()
                continue
            cell, _ = driver
            if cell in self.domain_of:
                self.memo[current] = frozenset([self.domain_of[cell]])
                continue
            master = design.master(cell)
            if design.type_of(cell) == MACRO_TYPE or FLOP.match(master) or CLOCK_GATE.match(master):
                self.memo[current] = frozenset()
                continue
            inputs = [input_net for _, input_net in design.inputs(cell)]
            if expanded:
                found = set()
                for input_net in inputs:
                    found |= self.memo.get(input_net, frozenset())
                self.memo[current] = frozenset(found)
                continue
            open_nets.add(current)
            stack.append((current, True))
            for input_net in inputs:
                if input_net not in self.memo:
                    stack.append((input_net, False))
        return self.memo[net]


def rst_table(headers, rows, right=()):
    columns = list(zip(headers, *rows)) if rows else [[header] for header in headers]
    widths = [max(len(str(value)) for value in column) for column in columns]
    border = "  ".join("=" * width for width in widths)

    def line(values):
        cells = [str(value).rjust(width) if index in right else str(value).ljust(width)
                 for index, (value, width) in enumerate(zip(values, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([border, line(headers), border, *(line(row) for row in rows), border])


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of the layout tool's dumps")
    parser.add_argument("--scan-listing", type=Path, default=PROJECT / "build" / "pnr" / "scan_chains.txt")
    parser.add_argument("--bounds", action="store_true", help="hold the layout to the bounds of the final layout")
    parser.add_argument("--max-hold-buffers", type=int, default=MAX_HOLD_BUFFERS)
    parser.add_argument("--max-cells", type=int, default=MAX_CELLS)
    parser.add_argument("--max-slew-ns", type=float, default=MAX_SLEW_NS)
    parser.add_argument("--worst", type=int, default=10, help="rows in each table of worst pins")
    parser.add_argument("--out", type=Path, help="write the tables to this .rst file too")
    return parser.parse_args()


def main():
    args = parse_args()
    started = time.monotonic()

    # Read the dumps
    sessions = {}
    for mode in MODES:
        sessions[mode] = read_session(args.dir / f"session_{mode}.tsv")
    layouts = {notes["layout"] for notes in sessions.values()}
    sources = {notes["parasitics"] for notes in sessions.values()}
    if len(layouts) != 1 or len(sources) != 1:
        raise Failure(f"the sessions read different layouts or parasitics: {sorted(layouts)}, {sorted(sources)}")
    layout, parasitics = layouts.pop(), sources.pop()
    progress(f"layout {layout}, parasitics {parasitics}")
    design = read_netlist(args.dir / "netlist.tsv")
    progress(f"{len(design.cells):,} cells, {sum(design.physical.values()):,} fill and tap cells, "
             f"{len(design.ports):,} ports, {time.monotonic() - started:.0f} s")
    slews = {mode: read_slews(args.dir / f"slew_{mode}.tsv") for mode in MODES}
    names = set(slews["func"])
    for mode in MODES[1:]:
        if set(slews[mode]) != names:
            raise Failure(f"the {mode} session lists {len(set(slews[mode]) ^ names):,} pins that the func "
                          f"session does not, or the other way round")
    capacitance = {}
    for mode in MODES:
        for pin, (load, limit) in read_capacitance(args.dir / f"capacitance_{mode}.rpt").items():
            if pin not in capacitance or load - limit > capacitance[pin][0] - capacitance[pin][1]:
                capacitance[pin] = (load, limit)
    progress(f"{len(names):,} pin slews in each of {', '.join(MODES)}, {len(capacitance):,} drivers' loads, "
             f"{time.monotonic() - started:.0f} s")

    # Trace the clock pins of flops, clock gates and macros
    clocks = Clocks(design)
    flops = {}
    domain_of = {}
    for cell, master in design.cells.items():
        if design.type_of(cell) == MACRO_TYPE:
            for pin in design.pins[cell]:
                if pin in MACRO_CLOCK_PINS and design.net(cell, pin):
                    _, root = clocks.trace(design.net(cell, pin), f"macro {cell} pin {pin}")
                    if pin in MACRO_READ_CLOCK:
                        domain_of[cell] = root
        elif FLOP.match(master):
            gate, root = clocks.trace(design.net(cell, "CLK"), f"flop {cell}")
            flops[cell] = gate
            domain_of[cell] = root
        elif CLOCK_GATE.match(master):
            clocks.trace(design.net(cell, "CLK"), f"clock gate {cell}")
    if not flops:
        raise Failure("the netlist holds no flops")

    # Sort the cells by kind
    kinds = {}
    for cell, master in design.cells.items():
        if design.type_of(cell) == MACRO_TYPE:
            kind = "macro"
        elif cell in flops:
            kind = "gated" if flops[cell] else "ungated"
        elif CLOCK_GATE.match(master):
            kind = "gate"
        elif cell in clocks.tree:
            kind = "tree"
        elif HOLD_NAME.match(cell):
            kind = "hold"
        elif REPAIR_NAME.match(cell):
            kind = "repair"
        elif PORT_BUFFER_NAME.match(cell):
            kind = "port"
        elif SCAN_ENABLE_NAME.match(cell):
            kind = "scan_enable"
        elif SCAN_MUX_NAME.search(cell):
            kind = "scan_mux"
        elif SCAN_OUTPUT_NAME.match(cell):
            kind = "scan_output"
        else:
            kind = "logic"
        kinds[cell] = kind
    counts = Counter(kinds.values())
    areas = Counter()
    for cell, kind in kinds.items():
        areas[kind] += design.area(cell)
    final_cells = sum(count for kind, count in counts.items() if kind != "macro")
    final_area = sum(area for kind, area in areas.items() if kind != "macro")
    kind_rows = [[title, f"{counts[key]:,}", f"{areas[key]:,.1f}"] for key, title in KINDS]
    kind_rows.append(["final cells (every kind but the macros)", f"{final_cells:,}", f"{final_area:,.1f}"])
    physical_count = sum(design.physical.values())
    physical_area = sum(count * design.masters[master][1] for master, count in design.physical.items())
    kind_text = rst_table(["Kind", "Cells", "Area (um2)"], kind_rows, right=(1, 2))
    kind_note = (f"Fill and taps are left out: {physical_count:,} cells, {physical_area:,.1f} um2. Flops are "
                 f"sorted by whether a clock gate is above their clock pin, and clock tree buffers by tracing "
                 f"every flop, gate and macro clock pin back to its port.")
    progress(f"{final_cells:,} final cells on {final_area:,.1f} um2, {counts['hold']:,} hold buffers")

    # Collect the hold buffers into chains
    hold = {cell for cell in design.cells if HOLD_NAME.match(cell)}
    for cell in hold:
        if not BUFFER.match(design.master(cell)) or not design.net(cell, "A") or not design.net(cell, "Y"):
            raise Failure(f"hold buffer {cell} ({design.master(cell)}) is not a buffer with A and Y connected")

    # Look through buffers and inverters to the pins that a chain serves and to its source
    # Repair builds buffers from inverter pairs too (rebuffer* may be an inverter), and a flop with only QN
    # reaches its Q loads through an inverter.
    def passes(cell):
        master = design.master(cell)
        return bool((BUFFER.match(master) or INVERTER.match(master)) and kinds[cell] not in ("tree", "scan_enable"))

    def through_buffers_back(net):
        """The driver of a net, looking back through buffers that are no hold buffers."""
        for _ in range(64):
            driver = design.driver.get(net)
            if driver is None or driver[0] == PORT:
                return driver
            cell, pin = driver
            if cell in hold or not passes(cell):
                return driver
            net = design.net(cell, "A")
        raise Failure(f"net {net}: more than 64 buffers in a row")

    # A hold buffer behind another, even through repair buffers, continues its chain
    parent = {}
    for cell in hold:
        driver = through_buffers_back(design.net(cell, "A"))
        if driver and driver[0] in hold:
            parent[cell] = driver[0]
    roots = sorted(cell for cell in hold if cell not in parent)
    chains = []
    placed = set()
    for root in roots:
        members = {root: 1}
        sinks = []
        queue = [root]
        while queue:
            cell = queue.pop()
            depth = members[cell]
            pending = [(design.net(cell, "Y"), 0)]
            while pending:
                net, passed = pending.pop()
                for load_cell, load_pin in design.loads.get(net, []):
                    if load_cell in hold:
                        if load_cell in members:
                            raise Failure(f"hold buffers loop through {load_cell}")
                        members[load_cell] = depth + 1
                        queue.append(load_cell)
                    elif load_cell != PORT and passes(load_cell) and passed < 16:
                        pending.append((design.net(load_cell, "Y"), passed + 1))
                    else:
                        sinks.append((load_cell, load_pin, depth))
        placed.update(members)
        chains.append({"members": members, "sinks": sinks,
                       "source": through_buffers_back(design.net(root, "A")), "root": root})
    if placed != hold:
        raise Failure(f"{len(hold - placed):,} hold buffers are in no chain, so they loop among themselves")

    # Classify each pin that a chain serves
    cones = Cones(design, domain_of)

    def behind_mux(mux):
        return behind_mux_net(design.net(mux, "Y"))

    def behind_mux_net(net, depth=0):
        for load_cell, load_pin in design.loads.get(net, []):
            if load_cell == PORT:
                continue
            if MUX_FLOP.match(design.master(load_cell)) and load_pin == "D":
                return load_cell
            if BUFFER.match(design.master(load_cell)) and depth < 64:
                found = behind_mux_net(design.net(load_cell, "Y"), depth + 1)
                if found:
                    return found
        return None

    def crossing(flop, source_net):
        """Return how a flop's data crosses from the other clock, or None."""
        own = domain_of.get(flop)
        source = through_buffers_back(source_net)
        if source and source[0] != PORT and source[0] in domain_of and domain_of[source[0]] != own:
            return "synchronizer first stage"
        if any(domain != own for domain in cones.domains(source_net)):
            return "read in the other clock"
        return None

    def reset_source(source):
        if source is None:
            return False
        cell, pin = source
        return (cell == PORT and pin in RESET_PORTS) or (cell != PORT and bool(RESET_SYNCHRONIZERS.match(cell)))

    def classify(sink, chain):
        cell, pin, _ = sink
        source = chain["source"]
        source_net = design.net(chain["root"], "A")
        if cell == PORT:
            return "other", "output port"
        master = design.master(cell)
        if design.type_of(cell) == MACRO_TYPE:
            return "macro", MACRO_PIN_GROUPS.get(re.sub(r"\[\d+\]$", "", pin), pin)
        if pin in ("RESETN", "SETN"):
            return "reset", "asynchronous set or reset"
        if SCAN_FLOP.match(master) and pin == "SI":
            return "scan", "SI pin of a scan flop"
        if SCAN_MUX_NAME.search(cell) and pin == "A2":
            return "scan", "scan leg of a scan mux"
        if SCAN_OUTPUT_NAME.match(cell):
            return "other", "scan output gate"
        if MUX_FLOP.match(master) and pin == "D":
            if source and source[0] != PORT and SCAN_MUX_NAME.search(source[0]):
                return "shared", "between a scan mux and its flop's D"
        if reset_source(source):
            return "reset", "from a reset port or synchronizer"
        if FLOP.match(master) and pin == "D" and source and source[0] == PORT:
            return "other", "D of a flop from an input port"
        if FLOP.match(master) and pin == "D":
            how = crossing(cell, source_net)
            if how:
                return "crossing", how
            return "other", "functional D of a scan flop" if SCAN_FLOP.match(master) else "D of a flop"
        if SCAN_MUX_NAME.search(cell) and pin == "B2":
            flop = behind_mux(cell)
            how = crossing(flop, source_net) if flop else None
            if how:
                return "crossing", how
            return "other", "functional leg of a scan mux"
        if CLOCK_GATE.match(master) and pin == "ENA":
            return "other", "clock gate enable"
        return "other", "logic input"

    class_rows = {key: [0, 0, 0.0] for key, _ in CLASSES}
    subclass_rows = defaultdict(lambda: [0, 0, 0.0])
    mixes = Counter()
    macro_rows = defaultdict(lambda: [0, 0, 0.0])
    for chain in chains:
        if not chain["sinks"]:
            raise Failure(f"the hold chain from {chain['root']} drives no pin")
        labelled = [(classify(sink, chain), sink[2]) for sink in chain["sinks"]]
        deepest = max(depth for _, depth in labelled)
        candidates = [label for label, depth in labelled if depth == deepest]
        chosen = min(candidates, key=lambda label: PRIORITY.index(label[0]))
        chain["class"], chain["subclass"] = chosen
        served = sorted({label[0] for label, _ in labelled}, key=PRIORITY.index)
        if len(served) > 1:
            mixes[(chosen[0], " and ".join(dict(CLASSES)[key] for key in served))] += 1
        buffers = len(chain["members"])
        area = sum(design.area(cell) for cell in chain["members"])
        for row in (class_rows[chosen[0]], subclass_rows[chosen]):
            row[0] += 1
            row[1] += buffers
            row[2] += area
        if chosen[0] == "macro":
            macro = next(sink[0] for (label, depth), sink in zip(labelled, chain["sinks"])
                         if label == chosen and depth == deepest)
            row = macro_rows[(macro, chosen[1])]
            row[0] += 1
            row[1] += buffers
            row[2] += area
    # Write every chain with the pins it serves
    with open(args.dir / "hold_chains.tsv", "w") as stream:
        stream.write("first_buffer\tbuffers\tarea_um2\tclass\tsubclass\tsource\tpins\n")
        for chain in chains:
            source = chain["source"]
            source_text = "-" if source is None else "/".join(source).replace(f"{PORT}/", "")
            pins = " ".join(pin if cell == PORT else f"{cell}/{pin}:{depth}" for cell, pin, depth in chain["sinks"])
            stream.write(f"{chain['root']}\t{len(chain['members'])}\t"
                         f"{sum(design.area(cell) for cell in chain['members']):.4f}\t{chain['class']}\t"
                         f"{chain['subclass']}\t{source_text}\t{pins}\n")

    chained = sum(row[1] for row in class_rows.values())
    if chained != len(hold):
        raise Failure(f"the chains hold {chained:,} buffers of {len(hold):,}")
    hold_rows = []
    for key, title in CLASSES:
        count, buffers, area = class_rows[key]
        hold_rows.append([title, f"{count:,}", f"{buffers:,}", f"{area:,.1f}"])
        for (parent_key, subclass), (sub_count, sub_buffers, sub_area) in sorted(subclass_rows.items()):
            if parent_key == key:
                hold_rows.append([f"   {subclass}", f"{sub_count:,}", f"{sub_buffers:,}", f"{sub_area:,.1f}"])
    total_area = sum(row[2] for row in class_rows.values())
    hold_rows.append(["total", f"{len(chains):,}", f"{len(hold):,}", f"{total_area:,.1f}"])
    hold_text = rst_table(["Path served", "Chains", "Buffers", "Area (um2)"], hold_rows, right=(1, 2, 3))
    mix_rows = [[dict(CLASSES)[key], served, f"{count:,}"] for (key, served), count in sorted(mixes.items())]
    mix_text = rst_table(["Counted as", "Pins served", "Chains"], mix_rows, right=(2,)) if mix_rows else None
    macro_table = sorted(macro_rows.items(), key=lambda item: (-item[1][1], item[0]))
    macro_text = rst_table(["Macro", "Pin group", "Chains", "Buffers", "Area (um2)"],
                           [[macro, group, f"{count:,}", f"{buffers:,}", f"{area:,.1f}"]
                            for (macro, group), (count, buffers, area) in macro_table], right=(2, 3, 4))
    progress(f"{len(chains):,} hold chains classified, {time.monotonic() - started:.0f} s")

    # Trace the scan chains from their ports
    scan_pins = set()
    for cell, master in design.cells.items():
        if SCAN_FLOP.match(master) and design.net(cell, "SI"):
            scan_pins.add((cell, "SI"))
        elif SCAN_MUX_NAME.search(cell) and design.net(cell, "A2"):
            scan_pins.add((cell, "A2"))

    def next_scan_pin(net, where):
        found = []
        pending = [(net, 0)]
        while pending:
            current, holds = pending.pop()
            for load_cell, load_pin in design.loads.get(current, []):
                if (load_cell, load_pin) in scan_pins:
                    found.append((load_cell, load_pin, holds))
                elif load_cell != PORT and SCAN_OUTPUT_NAME.match(load_cell) and load_pin == "A":
                    found.append((load_cell, load_pin, holds))
                elif (load_cell != PORT and kinds[load_cell] != "tree"
                      and (BUFFER.match(design.master(load_cell)) or INVERTER.match(design.master(load_cell)))):
                    pending.append((design.net(load_cell, "Y"), holds + (load_cell in hold)))
        if len(found) != 1:
            raise Failure(f"{where} reaches {len(found)} scan pins, not one: "
                          f"{', '.join(f'{cell}/{pin}' for cell, pin, _ in found[:3]) or 'none'}")
        return found[0]

    traced = {}
    links = []
    index = 0
    while f"scan_in[{index}]" in design.ports:
        port = f"scan_in[{index}]"
        net = design.ports[port][1]
        members = []
        launch = None
        while True:
            cell, pin, holds = next_scan_pin(net, f"chain {index} after {launch or port}")
            if SCAN_OUTPUT_NAME.match(cell):
                out_net = design.net(cell, "Y")
                for _ in range(16):
                    buffers = [load for load in design.loads.get(out_net, [])
                               if load[0] != PORT and BUFFER.match(design.master(load[0]))]
                    if len(buffers) != 1:
                        break
                    out_net = design.net(buffers[0][0], "Y")
                if (PORT, f"scan_out[{index}]") not in design.loads.get(out_net, []):
                    raise Failure(f"chain {index} ends at {cell}, which does not drive scan_out[{index}]")
                break
            element = cell if pin == "SI" else behind_mux(cell)
            if element is None:
                raise Failure(f"scan mux {cell} of chain {index} feeds no asynchronous-reset flop")
            if element in members:
                raise Failure(f"chain {index} loops through {element}")
            if launch:
                links.append((launch, element, holds))
            members.append(element)
            launch = element
            net = design.net(element, "QN")
        traced[index] = members
        index += 1
    if not traced:
        raise Failure("the netlist has no scan_in ports")
    elements = sum(len(members) for members in traced.values())

    # Compare the chains with the stitch listing
    listing = {}
    try:
        listing_text = args.scan_listing.read_text()
    except OSError as error:
        raise Failure(f"cannot read the scan listing {args.scan_listing}: {error}")
    current = None
    for line_number, line in enumerate(listing_text.splitlines(), start=1):
        match = re.fullmatch(r"chain (\d+) (\w+) (\d+) scan_in\[\d+\] scan_out\[\d+\]", line)
        if match:
            current = int(match.group(1))
            listing[current] = []
        elif line.startswith("  ") and current is not None and line.strip():
            listing[current].append(plain(line.strip()))
        else:
            raise Failure(f"{args.scan_listing} line {line_number}: cannot read '{line[:100]}'")
    differing = [chain for chain in sorted(set(traced) | set(listing)) if traced.get(chain) != listing.get(chain)]
    if differing:
        chain = differing[0]
        mine, theirs = traced.get(chain, []), listing.get(chain, [])
        where = next((index for index, (a, b) in enumerate(zip(mine, theirs)) if a != b), min(len(mine), len(theirs)))
        listing_check = (f"FAIL {len(differing)} of {len(traced)} chains differ from {args.scan_listing}, first "
                         f"chain {chain} at element {where} ({len(mine)} traced, {len(theirs)} listed)")
    else:
        listing_check = f"PASS {len(traced)} chains of {elements:,} flops traced equal to {args.scan_listing}"

    # Sort the scan links by where their clocks split
    split_rows = {key: [0, 0, 0] for key, _ in SPLITS}
    for launch, capture, holds in links:
        launch_net, capture_net = design.net(launch, "CLK"), design.net(capture, "CLK")
        if launch_net == capture_net:
            split = "leaf"
        elif flops[launch] is not None and flops[launch] == flops[capture]:
            split = "gate"
        else:
            split = "subtree"
        row = split_rows[split]
        row[0] += 1
        row[1] += holds > 0
        row[2] += holds
    link_rows = [[title, f"{split_rows[key][0]:,}", f"{split_rows[key][1]:,}", f"{split_rows[key][2]:,}"]
                 for key, title in SPLITS]
    link_rows.append(["total", f"{len(links):,}", f"{sum(row[1] for row in split_rows.values()):,}",
                      f"{sum(row[2] for row in split_rows.values()):,}"])
    link_text = rst_table(["Clock split", "Links", "Links with hold buffers", "Hold buffers"], link_rows,
                          right=(1, 2, 3))
    progress(f"{len(traced)} scan chains, {len(links):,} links, {time.monotonic() - started:.0f} s")

    # Find the scan enable and test mode trees, which both modes hold constant
    tree_of = {}
    for port in ("scan_en", "test_mode"):
        if port not in design.ports or design.ports[port][1] is None:
            raise Failure(f"the netlist has no connected port {port}")
        nets = set()
        pending = [design.ports[port][1]]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for load_cell, load_pin in design.loads.get(net, []):
                if load_cell != PORT and (BUFFER.match(design.master(load_cell))
                                          or INVERTER.match(design.master(load_cell))):
                    pending.append(design.net(load_cell, "Y"))
        pins = {port}
        for net in nets:
            for cell, pin in design.loads.get(net, []) + ([design.driver[net]] if net in design.driver else []):
                pins.add(pin if cell == PORT else f"{cell}/{pin}")
        tree_of[port] = pins & names
    tree_pins = tree_of["scan_en"] | tree_of["test_mode"]

    # The ports keep their driving cells' slew under case analysis, so only cell pins tell
    lifted_live = sum(1 for pin in tree_of["scan_en"] if "/" in pin and slews["lifted"][pin] > 0)
    if lifted_live == 0:
        raise Failure("the lifted session gives the scan enable tree no slew, so its case analysis was not lifted")

    # Take each pin's worst slew, the trees' from the lifted session
    def cell_of(pin):
        return pin.rsplit("/", 1)[0] if "/" in pin else None

    worst_slew = {}
    for pin in names:
        modes = MODES if pin in tree_pins else MODES[:2]
        mode = max(modes, key=lambda name: slews[name][pin])
        worst_slew[pin] = (slews[mode][pin], mode)

    def describe(pin):
        cell = cell_of(pin)
        if cell is None:
            return "port", "port"
        if cell not in design.cells:
            raise Failure(f"the slews name pin {pin}, whose cell is not in the netlist")
        return design.master(cell), dict(KINDS)[kinds[cell]].split(" (")[0]

    def worst_rows(pins):
        ranked = sorted(pins, key=lambda pin: (-worst_slew[pin][0], pin))[:args.worst]
        return [[pin, *describe(pin), f"{worst_slew[pin][0] / 1000:.3f}", worst_slew[pin][1]] for pin in ranked]

    slew_headers = ["Pin", "Cell", "Kind", "Slew (ns)", "Mode"]
    hold_pins = [pin for pin in names if cell_of(pin) in hold]
    macro_pins = [pin for pin in names if cell_of(pin) in design.cells and kinds[cell_of(pin)] == "macro"]
    other_pins = [pin for pin in names if pin not in tree_pins]
    worst_text = rst_table(slew_headers, worst_rows(names), right=(3,))
    tree_text = rst_table(slew_headers, worst_rows(tree_of["scan_en"]), right=(3,))
    hold_slew_text = rst_table(slew_headers, worst_rows(hold_pins), right=(3,)) if hold_pins else None
    mark_rows = []
    for label, pins in (("every pin", names), ("scan enable tree", tree_of["scan_en"]),
                        ("test mode tree", tree_of["test_mode"]),
                        ("hold buffers", hold_pins), ("macro pins", macro_pins), ("pins off those trees", other_pins)):
        values = [worst_slew[pin][0] / 1000 for pin in pins]
        mark_rows.append([label, f"{len(values):,}", f"{max(values, default=0):.3f}",
                          *(f"{sum(value > mark for value in values):,}" for mark in SLEW_MARKS_NS)])
    mark_text = rst_table(["Pins", "Count", "Worst (ns)", *(f"Over {mark:g} ns" for mark in SLEW_MARKS_NS)],
                          mark_rows, right=(1, 2, 3, 4))
    overall_pin = max(names, key=lambda pin: (worst_slew[pin][0], pin))
    overall_ns = worst_slew[overall_pin][0] / 1000

    # Write every pin's slew
    with open(args.dir / "pin_slews.tsv", "w") as stream:
        stream.write("pin\tcell\tkind\tfunc_ps\tshift_ps\tlifted_ps\tworst_ps\tworst_mode\n")
        for pin in sorted(names):
            cell, kind = describe(pin)
            stream.write(f"{pin}\t{cell}\t{kind}\t{slews['func'][pin]:.2f}\t{slews['shift'][pin]:.2f}\t"
                         f"{slews['lifted'][pin]:.2f}\t{worst_slew[pin][0]:.2f}\t{worst_slew[pin][1]}\n")

    # Hold each driver's load to its Liberty limit
    over_limit = sorted((pin for pin, (load, limit) in capacitance.items() if load > limit),
                        key=lambda pin: capacitance[pin][1] - capacitance[pin][0])
    ranked = sorted(capacitance, key=lambda pin: (capacitance[pin][1] - capacitance[pin][0], pin))[:5]
    capacitance_text = rst_table(["Driver", "Cell", "Load (fF)", "Limit (fF)"],
                                 [[pin, describe(pin)[0], f"{capacitance[pin][0]:.2f}", f"{capacitance[pin][1]:.2f}"]
                                  for pin in ranked], right=(2, 3))
    heaviest = max(capacitance, key=lambda pin: (capacitance[pin][0], pin))

    # Check the delay cells: hold buffers only, and kept off loaded nets and macro pins
    repeaters = sorted(cell for cell, master in design.cells.items() if DELAY_CELL.match(master) and cell not in hold)
    delay_holds = sorted(cell for cell in hold if DELAY_CELL.match(design.master(cell)))
    loaded = []
    on_macros = []
    for cell in delay_holds:
        load = capacitance.get(f"{cell}/Y", (None, None))[0]
        if load is None:
            raise Failure(f"delay cell {cell} has no load in the capacitance check")
        if load > DELAY_CELL_LOAD_FF:
            loaded.append((cell, load))
        if any(load_cell != PORT and design.type_of(load_cell) == MACRO_TYPE
               for load_cell, _ in design.loads.get(design.net(cell, "Y"), [])):
            on_macros.append(cell)
    warnings = []
    for cell, load in loaded:
        warnings.append(f"delay cell {cell} ({design.master(cell)}) drives {load:.2f} fF, over "
                        f"{DELAY_CELL_LOAD_FF:g} fF")
    for cell in on_macros:
        warnings.append(f"delay cell {cell} ({design.master(cell)}) drives a macro pin")

    # Judge
    checks = []
    if repeaters:
        named = ", ".join(f"{cell} ({design.master(cell)}, {dict(KINDS)[kinds[cell]].split(' (')[0]})"
                                 for cell in repeaters[:5])
        checks.append(f"check: delay_cells: FAIL {len(repeaters):,} delay cells that are no hold buffers: "
                      f"{named}")
    else:
        checks.append(f"check: delay_cells: PASS {len(delay_holds):,} delay cells, every one a hold buffer; "
                      f"{len(loaded):,} on more than {DELAY_CELL_LOAD_FF:g} fF and {len(on_macros):,} before a "
                      f"macro pin (warnings)")
    checks.append(f"check: scan_listing: {listing_check}")
    if args.bounds:
        for name, value, bound, text in (
                ("hold_buffers", len(hold), args.max_hold_buffers, f"{len(hold):,} hold buffers"),
                ("cells", final_cells, args.max_cells, f"{final_cells:,} final cells"),
                ("slew", overall_ns, args.max_slew_ns, f"worst slew {overall_ns:.3f} ns at {overall_pin}")):
            verdict = "PASS" if value <= bound else "FAIL"
            limit = f"{bound:,}" if isinstance(bound, int) else f"{bound:g} ns"
            checks.append(f"check: {name}: {verdict} {text}, at most {limit}")

    # Print and write the report
    sections = [
        ("Cells and area by kind", [kind_text, kind_note]),
        ("Hold buffer chains by the path they serve", [hold_text] + (
            ["Chains that serve pins of several classes:", mix_text] if mix_text else [])),
        ("Macro inputs by macro and pin group", [macro_text]),
        ("Scan links by the point where their clocks split", [
            link_text,
            f"{len(traced)} chains of {elements:,} flops traced from their ports through the netlist; "
            f"{listing_check.split(' ', 1)[1]}."]),
        ("Slew at SS", [mark_text, "Worst pins:", worst_text, "Worst pins of the scan enable tree (lifted: the functional "
                        "constraints without their case analysis on scan_en and test_mode):", tree_text]
         + (["Worst pins of hold buffers:", hold_slew_text] if hold_slew_text else [])),
        ("Load against the Liberty limit", [
            capacitance_text,
            f"{len(over_limit):,} of {len(capacitance):,} drivers over their limit; the heaviest load is "
            f"{capacitance[heaviest][0]:.2f} fF at {heaviest}."]),
    ]
    print()
    for title, parts in sections:
        print(f"{title}\n")
        for part in parts:
            print(f"{part}\n")
    for line in warnings[:20]:
        progress(f"WARNING {line}")
    if len(warnings) > 20:
        progress(f"WARNING and {len(warnings) - 20} more")
    for line in checks:
        print(line)
    if not args.bounds:
        progress("bounds not applied (--bounds applies them)")
    if args.out:
        command = " ".join(["scripts/hold_census.py", *sys.argv[1:]])
        lines = ["Hold buffer census", "==================", "",
                 f"Generated by ``{command}`` from the dumps of ``scripts/hold_census.tcl`` on ``{layout}``, "
                 f"slow corner, parasitics: {parasitics}.", ""]
        for title, parts in sections:
            lines += [title, "-" * len(title), ""]
            for part in parts:
                lines += [part, ""]
        lines += ["Checks", "------", "", *(f"* {line}" for line in checks + [f"warning: {w}" for w in warnings])]
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")
        progress(f"wrote {args.out}")
    failed = sum(": FAIL" in line for line in checks)
    progress(f"done in {time.monotonic() - started:.0f} s, {len(checks) - failed} checks passed and {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"hold-census: FAIL: {error}", flush=True)
        sys.exit(1)
