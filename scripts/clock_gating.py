#!/usr/bin/env python3
"""Clock gating and power by group"""

import argparse
import json
import re
import sys
import time
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SIGNOFF_DIR = PROJECT / "build" / "signoff" / "order_encoder"
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SPEC_TITLE = "Registers without a clock gate"

# Output pins in the kit's Liberty (every other pin is a load)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)")
MACRO_CLOCK_PIN = re.compile(r"clk", re.I)

# Buffers that the layout steps insert, by the names that they give them
NAMED_GROUPS = [
    ("repair", re.compile(r"^rebuffer\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("port", re.compile(r"^(input|output|port_buffer)\d+$")),
]

GROUPS = [
    ("macro", "macros, from their Liberty"),
    ("stated", "macros, the stated figures that sign-off adds"),
    ("ungated", "flops with no clock gate above them"),
    ("gated", "flops behind a clock gate"),
    ("tree", "clock tree buffers"),
    ("logic", "logic"),
    ("repair", "repair buffers (rebuffer*)"),
    ("hold", "hold buffers (hold*)"),
    ("port", "port buffers (input*, output*, port_buffer*)"),
    ("gate", "clock gates"),
]

UNITS = {
    "u_directory": "template directory",
    "u_group": "group path",
    "u_config": "configuration",
    "u_sessions": "session table side",
    "u_egress": "egress buffer",
    "u_fetch": "descriptor fetch",
    "u_ingress": "command ingress",
    "u_queue": "lane queue",
    "u_select": "select",
    "u_first": "byte crossbar, first half",
    "u_second": "byte crossbar, second half",
    "u_assembly": "assembly",
    "u_core_reset": "reset synchronizers",
    "u_mac_reset": "reset synchronizers",
}


class Failure(Exception):
    pass


def progress(message):
    print(f"clock-gating: {message}", flush=True)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read the {what} {path}: {error}")


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.aliases = {}
        self.inputs = set()


def port_bits(declaration):
    match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", declaration, re.S)
    if not match:
        raise Failure(f"cannot parse the port declaration '{declaration[:80]}'")
    direction, high, low, names = match.groups()
    bits = []
    for name in names.split(","):
        name = name.strip().lstrip("\\")
        if high is None:
            bits.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            bits.extend(f"{name}[{index}]" for index in range(int(low), int(high) + step, step))
    return direction, bits


def assignment(statement):
    match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
    sides = [match.group(index).strip() for index in (1, 2)] if match else []
    nets = [side[1:-1].split(",") if side.startswith("{") and side.endswith("}") else [side] for side in sides]
    if len(nets) != 2 or len(nets[0]) != len(nets[1]):
        raise Failure(f"cannot parse the netlist statement '{statement[:80]}'")
    return {left.strip().lstrip("\\"): right.strip().lstrip("\\") for left, right in zip(*nets)}


PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")


def read_netlist(path):
    text = read_text(path, "netlist")
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules, and a flat netlist of one module is expected")
    if not re.search(r"\bendmodule\s*$", text):
        raise Failure(f"{path} does not end with endmodule, so it is cut off")

    # Split into statements, the module header first
    netlist = Netlist()
    statements = text[:text.rindex("endmodule")].split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            direction, bits = port_bits(statement)
            if direction == "input":
                netlist.inputs.update(bits)
            continue
        if keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "assign":
            netlist.aliases.update(assignment(statement))
            continue
        words = statement.split(None, 2)
        if len(words) < 3 or not words[2].startswith("("):
            raise Failure(f"cannot parse the netlist statement '{statement[:80]}'")
        cell, name, connections = words[0], words[1].lstrip("\\"), words[2]
        if name in netlist.cells:
            raise Failure(f"instance {name} appears twice in {path}")
        netlist.cells[name] = cell
        if PHYSICAL.match(cell):
            continue

        # Record the pins and the driver of each output net
        pins = {}
        for pin, net in PIN.findall(connections):
            if net.startswith("{"):
                nets = [part.strip().lstrip("\\") for part in net[1:-1].split(",")]
            else:
                nets = [net.lstrip("\\")] if net else []
                pins[pin] = nets[0] if nets else None
            if pin in OUTPUT_PINS:
                for bit in nets:
                    netlist.drivers.setdefault(bit, []).append((name, pin))
        netlist.pins[name] = pins
    return netlist


def read_power_table(path, negative_internal):
    """Read sign-off's power of every instance, in mW; negative_internal[0] counts negative internal powers."""
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read the power table {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            raise Failure(f"{path}: the header is {header}, and {TABLE_COLUMNS} is expected")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path} line {number}: {len(fields)} columns, 6 expected: '{line.strip()[:100]}'")
            try:
                power = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power that is not a number: '{line.strip()[:100]}'")
            if any(value != value or abs(value) == float("inf") for value in power):
                raise Failure(f"{path} line {number}: a power that is not a finite number: '{line.strip()[:100]}'")
            # Internal power may be below zero where a cell's Liberty tables give back charge on a
            # transition; switching and leakage power may not, and the total is their sum (to the
            # table's single-precision rounding, a few parts in 10^8)
            internal, switching, leakage, total = power
            if switching < 0 or leakage < 0:
                raise Failure(f"{path} line {number}: a negative switching or leakage power: '{line.strip()[:100]}'")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path} line {number}: the total is not the sum of its parts: '{line.strip()[:100]}'")
            if internal < 0:
                negative_internal[0] += 1
            if fields[0] in table:
                raise Failure(f"{path} line {number}: instance {fields[0]} appears twice")
            table[fields[0]] = (fields[1], power[3] * 1e3)
    if not table:
        raise Failure(f"{path} holds no instances")
    return table


def read_macro_figures(path):
    try:
        limits = tomllib.loads(read_text(path, "limits file"))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"cannot parse the limits file {path}: {error}")
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise Failure(f"{path} has no [power] macro_mw figures")
    return {cell: float(value) for cell, value in figures.items()}


def read_signoff_report(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise Failure(f"cannot parse the sign-off report {path}: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise Failure(f"{path} has no figures.power_mw, so sign-off's power check did not run")
    layout = next((digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")), None)
    return float(power), layout


def read_spec_table(path):
    lines = read_text(path, "specification").splitlines()

    # Find the table under its heading or its table directive
    start = None
    for index, line in enumerate(lines):
        text = line.strip()
        underline = lines[index + 1].strip() if index + 1 < len(lines) else ""
        heading = text.lower() == SPEC_TITLE.lower() and re.fullmatch(r"([=\-~^\"'`#*+])\1{2,}", underline)
        directive = re.fullmatch(rf"\.\.\s+table::\s+{re.escape(SPEC_TITLE)}", text, re.I)
        if heading or directive:
            start = index + 2 if heading else index + 1
            break
    if start is None:
        raise Failure(f"{path} has no table '{SPEC_TITLE}'")
    border = re.compile(r"^=+( +=+)*\s*$")
    first = None
    for index in range(start, len(lines)):
        if border.match(lines[index]):
            first = index
            break
        underline = lines[index + 1].strip() if index + 1 < len(lines) else ""
        if lines[index].strip() and re.fullmatch(r"([=\-~^\"'`#*+])\1{2,}", underline):
            break
    if first is None:
        raise Failure(f"{path}: no simple table under '{SPEC_TITLE}'")

    # Take the column spans from the top border and the parts between borders
    spans = [match.span() for match in re.finditer(r"=+", lines[first])]
    parts = [[]]
    end = None
    for index in range(first + 1, len(lines)):
        line = lines[index]
        if border.match(line):
            following = lines[index + 1] if index + 1 < len(lines) else ""
            if not following.strip() or len(parts) == 2:
                end = index
                break
            parts.append([])
            continue
        parts[-1].append((index + 1, line))
    if end is None:
        raise Failure(f"{path}: the table '{SPEC_TITLE}' has no closing border")
    body = parts[-1]

    # Read the rows, where a blank first column continues the row above
    rows = []
    for number, line in body:
        if not line.strip():
            continue
        for (_, stop), (begin, _) in zip(spans, spans[1:]):
            if line[stop:begin].strip():
                raise Failure(f"{path} line {number}: text between the table's columns: '{line.strip()}'")
        cells = [line[begin:stop].strip() for begin, stop in spans[:-1]] + [line[spans[-1][0]:].strip()]
        if not cells[0]:
            if not rows:
                raise Failure(f"{path} line {number}: a continuation line with no row above it")
            rows[-1]["cells"] = [" ".join(filter(None, pair)) for pair in zip(rows[-1]["cells"], cells)]
            continue
        rows.append({"line": number, "cells": cells})
    if not rows:
        raise Failure(f"{path}: the table '{SPEC_TITLE}' has no rows")
    patterns = []
    for row in rows:
        match = re.fullmatch(r"``([^`\s]+)``", row["cells"][0])
        if not match:
            raise Failure(f"{path} line {row['line']}: the first column '{row['cells'][0]}' is not one "
                          f"instance pattern in double back-quotes")
        reason = row["cells"][-1] if len(row["cells"]) > 1 else ""
        if not reason:
            raise Failure(f"{path} line {row['line']}: the row ``{match.group(1)}`` gives no reason")
        expression = ".*".join(re.escape(part) for part in match.group(1).split("*"))
        patterns.append((match.group(1), re.compile(expression), reason))
    return patterns


class ClockTrace:
    """Trace clock pins back through the tree's buffers to a clock gate or a clock port."""

    def __init__(self, netlist, clock_ports):
        self.netlist = netlist
        self.clock_ports = clock_ports
        self.memo = {}
        self.tree = set()

    def source(self, net, sink):
        netlist = self.netlist
        path = []
        while True:
            if net is None:
                raise Failure(f"{sink}: the clock pin is not connected" if not path else
                              f"{sink}: the input of buffer {path[-1][1]} on the clock path is not connected")
            if net in self.memo:
                result = self.memo[net]
                break
            if any(net == step for step, _ in path):
                raise Failure(f"{sink}: the clock path loops through net {net}")
            drivers = netlist.drivers.get(net, [])
            if net in netlist.aliases and not drivers:
                path.append((net, None))
                net = netlist.aliases[net]
                continue
            if net in netlist.inputs:
                if drivers:
                    raise Failure(f"{sink}: net {net} is an input port and also driven by {drivers[0][0]}")
                if net not in self.clock_ports:
                    raise Failure(f"{sink}: the clock traces to input port {net}, which is no clock port")
                path.append((net, None))
                result = ("port", net)
                break
            if not drivers:
                raise Failure(f"{sink}: the clock net {net} has no driver")
            if len(drivers) > 1:
                names = ", ".join(instance for instance, _ in drivers[:3])
                raise Failure(f"{sink}: the clock net {net} has {len(drivers)} drivers ({names})")
            instance, pin = drivers[0]
            cell = netlist.cells[instance]
            path.append((net, instance))
            if CLOCK_GATE.match(cell) and pin == "GCLK":
                result = ("gate", instance)
                break
            if CLOCK_BUFFER.match(cell) and pin == "Y":
                self.tree.add(instance)
                net = netlist.pins[instance].get("A")
                continue
            raise Failure(f"{sink}: the clock net {net} is driven by {instance} ({cell}, pin {pin}), "
                          f"which is neither a buffer, a clock gate nor a clock port")
        for step, _ in path:
            self.memo[step] = result
        return result


def unit_of(name):
    parts = name.split(".")
    if len(parts) > 2 and parts[0].startswith("g_lane[") and parts[1] == "u_lane":
        key = parts[2]
    elif len(parts) > 1:
        key = parts[0]
    else:
        key = "(top level)"
    return UNITS.get(key, key)


def rst_table(headers, rows, right=()):
    columns = list(zip(headers, *rows))
    widths = [max(len(str(value)) for value in column) for column in columns]
    border = "  ".join("=" * width for width in widths)

    def line(values):
        cells = [str(value).rjust(width) if index in right else str(value).ljust(width)
                 for index, (value, width) in enumerate(zip(values, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([border, line(headers), border, *(line(row) for row in rows), border])


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=PROJECT / "build" / "pnr" / "final.v")
    parser.add_argument("--power", type=Path, default=SIGNOFF_DIR / "power" / "instances.tsv",
                        help="sign-off's power of every instance")
    parser.add_argument("--report", type=Path, default=SIGNOFF_DIR / "report.json", help="sign-off's report")
    parser.add_argument("--limits", type=Path, default=PROJECT / "signoff" / "order_encoder.limits.toml")
    parser.add_argument("--spec", type=Path, default=PROJECT / "doc" / "specification.rst")
    parser.add_argument("--clock-port", action="append", dest="clock_ports", metavar="PORT",
                        help="a clock input port (default core_clk and mac_clk)")
    parser.add_argument("--min-share", type=float, default=80.0,
                        help="least share of flops behind a clock gate, in percent")
    parser.add_argument("--tolerance-mw", type=float, default=0.05,
                        help="largest difference allowed between the groups' total and sign-off's power_mw")
    parser.add_argument("--baseline", action="store_true",
                        help="print the tables without judging the share and the reasons")
    parser.add_argument("--out", type=Path, help="write the tables to this .rst file too")
    return parser.parse_args()


def main():
    args = parse_args()
    clock_ports = set(args.clock_ports or ["core_clk", "mac_clk"])
    started = time.monotonic()

    # Read the inputs
    macro_figures = read_macro_figures(args.limits)
    power_mw, layout = read_signoff_report(args.report)
    where = f" on the layout with DEF sha256 {layout[:8]}" if layout else ""
    progress(f"sign-off's power_mw is {power_mw:.3f} mW{where}")
    progress(f"reading the netlist {args.netlist}")
    netlist = read_netlist(args.netlist)
    physical = sum(1 for cell in netlist.cells.values() if PHYSICAL.match(cell))
    progress(f"{len(netlist.cells):,} instances, {physical:,} of them physical cells (fill, taps), "
             f"{len(netlist.drivers):,} driven nets, {time.monotonic() - started:.0f} s")
    progress(f"reading the power table {args.power}")
    negative_internal = [0]
    table = read_power_table(args.power, negative_internal)
    progress(f"{len(table):,} rows, {negative_internal[0]:,} of them with a negative internal power, "
             f"{time.monotonic() - started:.0f} s")
    patterns = None if args.baseline else read_spec_table(args.spec)
    if patterns is not None:
        progress(f"{len(patterns)} rows in the specification's table '{SPEC_TITLE}'")

    # Hold the netlist and the table to one layout. Sign-off's table lists fill and tap cells too, at 0 W,
    # so a missing one also means a table of another layout.
    missing = [name for name in netlist.cells if name not in table]
    if missing:
        raise Failure(f"netlist instances without a row in the power table: {len(missing):,}, "
                      f"such as {', '.join(missing[:3])}")
    extra = [name for name in table if name not in netlist.cells]
    if extra:
        raise Failure(f"power table rows of instances that the netlist lacks: {len(extra):,}, "
                      f"such as {', '.join(extra[:3])}, so the two are of different layouts")
    changed = [name for name, (cell, _) in table.items() if netlist.cells[name] != cell]
    if changed:
        name = changed[0]
        raise Failure(f"instances with another cell in the power table than in the netlist: {len(changed):,}, "
                      f"such as {name} ({table[name][0]} against {netlist.cells[name]})")

    # Trace the clock pins of flops, clock gates and macros
    progress("tracing the clock pins")
    macros = set(macro_figures)
    tracer = ClockTrace(netlist, clock_ports)
    flops = {}
    for name, cell in netlist.cells.items():
        if cell in macros:
            clock_pins = [pin for pin in netlist.pins[name] if MACRO_CLOCK_PIN.search(pin)]
            if not clock_pins:
                raise Failure(f"macro {name} ({cell}) has no clock pin")
            for pin in clock_pins:
                tracer.source(netlist.pins[name][pin], f"macro {name} pin {pin}")
        elif FLOP.match(cell):
            flops[name] = tracer.source(netlist.pins[name].get("CLK"), f"flop {name}")
        elif CLOCK_GATE.match(cell):
            tracer.source(netlist.pins[name].get("CLK"), f"clock gate {name}")
        elif LATCH.match(cell):
            raise Failure(f"latch {name} ({cell}): the report counts flops and clock gates only")
    tree = tracer.tree
    gated_count = sum(1 for kind, _ in flops.values() if kind == "gate")
    progress(f"{len(flops):,} flops, {gated_count:,} behind a clock gate, {len(tree):,} clock tree buffers, "
             f"{time.monotonic() - started:.0f} s")
    if not flops:
        raise Failure(f"{args.netlist} holds no flops")

    # Sum the groups
    groups = {key: [0, 0.0] for key, _ in GROUPS}
    physical_power = 0.0
    for name, cell in netlist.cells.items():
        power = table[name][1]
        if PHYSICAL.match(cell):
            physical_power += power
            continue
        if cell in macros:
            key = "macro"
            groups["stated"][0] += 1
            groups["stated"][1] += macro_figures[cell]
        elif name in flops:
            key = "gated" if flops[name][0] == "gate" else "ungated"
        elif CLOCK_GATE.match(cell):
            key = "gate"
        elif name in tree:
            key = "tree"
        else:
            key = next((group for group, pattern in NAMED_GROUPS if pattern.match(name)), "logic")
        groups[key][0] += 1
        groups[key][1] += power
    total = sum(power for _, power in groups.values()) + physical_power
    cells = sum(count for key, (count, _) in groups.items() if key != "stated")
    if groups["macro"][0] == 0:
        raise Failure(f"no instance of the macros {', '.join(sorted(macros))} in {args.netlist}")
    if abs(total - power_mw) > args.tolerance_mw:
        raise Failure(f"the groups sum to {total:.3f} mW against sign-off's power_mw of {power_mw:.3f} mW "
                      f"({total - power_mw:+.3f} mW, {args.tolerance_mw} mW allowed)")
    group_rows = [[title, f"{groups[key][0]:,}", f"{groups[key][1]:.2f}"] for key, title in GROUPS]
    group_rows.append(["total (each macro once)", f"{cells:,}", f"{total:.2f}"])
    group_text = rst_table(["Group", "Cells", "Power at TT (mW)"], group_rows, right=(1, 2))
    physical_note = (f"Physical cells (fill and taps) count as nothing and are left out of the cell counts: "
                     f"{physical:,} cells, {physical_power:.2f} mW. Sign-off's power_mw is {power_mw:.2f} mW.")

    # Count the flops of each unit
    units = {}
    for name, (kind, _) in flops.items():
        unit = units.setdefault(unit_of(name), [0, 0, 0.0])
        unit[0] += 1
        if kind == "gate":
            unit[1] += 1
        else:
            unit[2] += table[name][1]
    unit_rows = []
    by_ungated = sorted(units.items(), key=lambda item: (item[1][1] - item[1][0], item[0]))
    for unit, (count, gated, ungated_mw) in by_ungated:
        unit_rows.append([unit, f"{count:,}", f"{gated:,}", f"{count - gated:,}", f"{ungated_mw:.2f}",
                          f"{100 * gated / count:.1f}%"])
    share = 100 * gated_count / len(flops)
    ungated_mw = sum(unit[2] for unit in units.values())
    unit_rows.append(["total", f"{len(flops):,}", f"{gated_count:,}", f"{len(flops) - gated_count:,}",
                      f"{ungated_mw:.2f}", f"{share:.1f}%"])
    unit_text = rst_table(["Unit (both lanes)", "Flops", "Gated", "Ungated", "Ungated (mW)", "Gated share"],
                          unit_rows, right=(1, 2, 3, 4, 5))

    # Judge the share and the reasons for the ungated flops
    checks = []
    reason_text = None
    if patterns is not None:
        unmatched = []
        matched = {pattern: [0, 0.0] for pattern, _, _ in patterns}
        for name, (kind, _) in flops.items():
            if kind == "gate":
                continue
            row = next((pattern for pattern, expression, _ in patterns if expression.fullmatch(name)), None)
            if row is None:
                unmatched.append(name)
            else:
                matched[row][0] += 1
                matched[row][1] += table[name][1]
        reason_rows = [[f"``{pattern}``", f"{matched[pattern][0]:,}", f"{matched[pattern][1]:.2f}", reason]
                       for pattern, _, reason in patterns]
        reason_text = rst_table(["Pattern", "Ungated flops", "mW", "Reason"], reason_rows, right=(1, 2))
        verdict = "PASS" if share >= args.min_share else "FAIL"
        checks.append(f"check: share: {verdict} {share:.1f}% of {len(flops):,} flops behind a clock gate, "
                      f"at least {args.min_share:g}% asked")
        if unmatched:
            by_unit = {}
            for name in unmatched:
                by_unit[unit_of(name)] = by_unit.get(unit_of(name), 0) + 1
            listing = ", ".join(f"{unit} {count:,}" for unit, count in
                                sorted(by_unit.items(), key=lambda item: -item[1]))
            checks.append(f"check: reasons: FAIL {len(unmatched):,} of {len(flops) - gated_count:,} ungated flops "
                          f"match no row of '{SPEC_TITLE}' ({listing}), such as {unmatched[0]}")
        else:
            checks.append(f"check: reasons: PASS every ungated flop matches a row of '{SPEC_TITLE}'")
        for pattern, (count, _) in matched.items():
            if count == 0:
                progress(f"the row ``{pattern}`` matches no ungated flop")

    # Print and write the report
    print()
    print("Power by group\n")
    print(group_text)
    print(f"\n{physical_note}\n")
    print("Flops with and without a clock gate\n")
    print(unit_text)
    if reason_text:
        print(f"\nUngated flops by the rows of '{SPEC_TITLE}'\n")
        print(reason_text)
    print()
    for line in checks:
        print(line)
    if args.out:
        write_report(args, layout, group_text, physical_note, unit_text, reason_text, checks)
        progress(f"wrote {args.out}")
    failed = sum(1 for line in checks if ": FAIL" in line)
    judged = f", {len(checks) - failed} checks passed and {failed} failed" if checks else ", nothing judged"
    progress(f"done in {time.monotonic() - started:.0f} s{judged}")
    return 1 if failed else 0


def write_report(args, layout, group_text, physical_note, unit_text, reason_text, checks):
    command = " ".join(["scripts/clock_gating.py", *sys.argv[1:]])
    source = f"the layout with DEF sha256 ``{layout[:8]}``" if layout else "the layout"
    lines = [
        "Clock gating and power by group",
        "===============================",
        "",
        f"Generated by ``{command}`` from sign-off's power of every instance on {source}, at TT.",
        "",
        "Power by group",
        "--------------",
        "",
        group_text,
        "",
        physical_note,
        "",
        "Flops with and without a clock gate",
        "-----------------------------------",
        "",
        unit_text,
    ]
    if reason_text:
        title = "Ungated flops by the specification's rows"
        lines += ["", title, "-" * len(title), "", reason_text]
    if checks:
        lines += ["", "Checks", "------", "", *(f"* {line}" for line in checks)]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"clock-gating: FAIL: {error}", flush=True)
        sys.exit(1)
