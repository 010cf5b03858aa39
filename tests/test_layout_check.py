#!/usr/bin/env python3
"""Layout check on bad inputs"""

import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PNR_DIR = Path(os.environ.get("PNR_DIR", PROJECT / "build" / "pnr"))
PLACED_DEF = PNR_DIR / "6_place.def"
WORK = PNR_DIR / "check_test"
CHECK = PROJECT / "scripts" / "check_layout.tcl"


def run_check(def_file, settings=None):
    env = dict(os.environ, CHECK_DEF=str(def_file), PNR_DIR=str(PNR_DIR))
    if settings:
        env["FLOW_SETTINGS"] = str(settings)
        env.setdefault("KIT_DIR", str(PROJECT / "build" / "kit"))
        env.setdefault("SYNTH_NETLIST", str(PROJECT / "build" / "synth" / "order_encoder.v"))
    result = subprocess.run(["openroad", "-exit", str(CHECK)], env=env, capture_output=True, text=True)
    items = {}
    for line in result.stdout.splitlines():
        match = re.match(r"check: (\w+): (PASS|FAIL) (.*)", line)
        if match:
            items[match.group(1)] = (match.group(2), match.group(3))
    return result.returncode, items


def mutate(lines, pattern, change, section=None):
    inside = section is None
    for index, line in enumerate(lines):
        if section and line.startswith(section + " "):
            inside = True
        elif section and line.startswith("END " + section):
            inside = False
        if inside and re.search(pattern, line):
            lines[index] = change(line)
            return lines
    raise SystemExit(f"no line matches {pattern}")


def add_net(lines, text):
    """Add a net of its own, with a routed wire, at the head of the NETS section."""
    for index, line in enumerate(lines):
        match = re.match(r"NETS (\d+) ;", line)
        if match:
            lines[index] = f"NETS {int(match.group(1)) + 1} ;\n"
            lines.insert(index + 1, text + "\n")
            return lines
    raise SystemExit("no NETS section")


def write_def(name, lines):
    path = WORK / f"{name}.def"
    path.write_text("".join(lines))
    return path


def main():
    if not PLACED_DEF.exists():
        print(f"test: no placed layout at {PLACED_DEF}")
        return 1
    WORK.mkdir(parents=True, exist_ok=True)
    lines = PLACED_DEF.read_text().splitlines(keepends=True)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", "".join(lines[:200]))
    die_width = int(die.group(1))

    print("test: checking the placed layout as built")
    code, baseline = run_check(PLACED_DEF)
    for item, (verdict, detail) in baseline.items():
        print(f"test:   {item} {verdict}")

    cases = []

    # Put a cell into the keep-out
    bad = mutate(list(lines), r"^\s+- \S+ (INV|BUF|AND|OR|NAND|NOR)\w+ \+ PLACED",
                 lambda line: re.sub(r"PLACED \( \d+ \d+ \)", "PLACED ( 5022 5400 )", line), "COMPONENTS")
    cases.append(("cell in the keep-out", write_def("keepout", bad), None, "keepout_empty", "objects in"))

    # Route a signal wire on M2 into the keep-out, and one on M8
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:200])).group(1))
    bad = add_net(list(lines), f"- probe_keepout + ROUTED M2 ( {2 * units} {2 * units} ) ( {6 * units} * ) ;")
    cases.append(("routed wire in the keep-out", write_def("keepout_wire", bad), None, "keepout_empty",
                  "probe_keepout wire on M2"))
    bad = add_net(list(lines), f"- probe_high + ROUTED M8 ( {100 * units} {100 * units} ) ( {120 * units} * ) ;")
    cases.append(("routed wire on M8", write_def("high_wire", bad), None, "routing_layers", "probe_high wire on M8"))

    # Turn a lane 0 staging bank upside down
    bad = mutate(list(lines), r"lane\\\[0\\\]\S*g_bank\\\[0\\\]\.u_ram fakeram_256x64",
                 lambda line: re.sub(r"\) (N|FN|S|FS) ;", ") FS ;", line), "COMPONENTS")
    cases.append(("lane 0 macro mirrored", write_def("macro", bad), None, "macros", "wanted one of"))

    # Move a command pin to the east edge
    pin_lines = list(lines)
    # The floorplan places the pins FIXED where the pin order puts them; a placer would write PLACED
    start = next(i for i, line in enumerate(pin_lines) if line.strip().startswith("- cmd_tdata[5] "))
    moved = False
    for index in range(start, start + 6):
        if "PLACED" in pin_lines[index] or "FIXED" in pin_lines[index]:
            line = re.sub(r"(PLACED|FIXED) \( \d+ (\d+) \) \w+", rf"\1 ( {die_width - 42} \2 ) N",
                          pin_lines[index])
            moved = line != pin_lines[index]
            pin_lines[index] = line
            break
    if not moved:
        raise SystemExit("test: cmd_tdata[5] has no placement line to move")
    cases.append(("command pin on the east edge", write_def("pin", pin_lines), None, "pin_sides",
                  "cmd_tdata[5] on east"))

    # Cut a scan chain by dropping one scan input from its net
    bad = mutate(list(lines), r"\( \S+ SI \)", lambda line: re.sub(r" \( \S+ SI \)", "", line, count=1), "NETS")
    cases.append(("scan chain cut", write_def("chain", bad), None, "scan_chains", "ends at"))

    # Let signals onto M8 in the settings
    settings = (PROJECT / "flow" / "settings.tcl").read_text()
    bad_settings = WORK / "settings.tcl"
    bad_settings.write_text(settings.replace("set signal_layers M2-M7", "set signal_layers M2-M8")
                            .replace("[file dirname [file normalize [info script]]]", f"{{{PROJECT / 'flow'}}}"))
    cases.append(("signals on M8 in the settings", PLACED_DEF, bad_settings, "routing_layers", "beyond M1"))

    # Freeze the outline at a smaller die, and size it for a lower utilization than the netlist needs
    small_settings = WORK / "settings_small_die.tcl"
    small_settings.write_text(settings.replace("{305.424 218.160}", "{300.000 214.286}")
                              .replace("[file dirname [file normalize [info script]]]", f"{{{PROJECT / 'flow'}}}"))
    cases.append(("frozen die other than the layout's", PLACED_DEF, small_settings, "utilization",
                  "on the frozen die 300.000"))
    full_settings = WORK / "settings_full.tcl"
    full_settings.write_text(settings.replace("set start_utilization 0.48", "set start_utilization 0.40")
                             .replace("[file dirname [file normalize [info script]]]", f"{{{PROJECT / 'flow'}}}"))
    cases.append(("netlist over the frozen outline's utilization", PLACED_DEF, full_settings, "utilization",
                  "at most 40%"))

    misses = 0
    for title, def_file, settings_file, item, detail in cases:
        print(f"test: {title}")
        code, items = run_check(def_file, settings_file)
        verdict, text = items.get(item, ("MISSING", ""))
        caught = code != 0 and verdict == "FAIL" and detail in text
        print(f"test:   {item} {verdict}, exit {code}: {'caught' if caught else 'MISSED'}")
        if not caught:
            print(f"test:   {text}")
            misses += 1
    print(f"test: {len(cases) - misses} of {len(cases)} bad inputs caught")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
