#!/usr/bin/env python3
"""Clock tree check on bad inputs"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CHECK = PROJECT / "scripts" / "clock_tree_check.py"
FUNC_SDC = PROJECT / "constraints" / "order_encoder_func.sdc"
LIMIT_LINE = re.compile(r"^\s*set_max_transition\b.*$", re.M)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, default=PROJECT / "build" / "pnr" / "final.def")
    parser.add_argument("--spef-dir", type=Path, default=PROJECT / "build" / "signoff" / "order_encoder" / "parasitics")
    parser.add_argument("--out", type=Path, default=PROJECT / "build" / "clock_tree_test")
    return parser.parse_args()


def write_sdc(work, name, limit_line):
    """Write the functional SDC with its slew limits taken out and limit_line, if any, put in."""
    text = LIMIT_LINE.sub("", FUNC_SDC.read_text())
    if limit_line:
        text += f"\n{limit_line}\n"
    path = work / f"{name}.sdc"
    path.write_text(text)
    return path


def write_spef(work, name, age=None):
    """Write a SPEF with one net of its own, which no layout of the design has."""
    path = work / name / "SS.spef"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join([
        '*SPEF "ieee 1481-1999"', '*DESIGN "order_encoder"', '*DATE "unknown"', '*VENDOR "test"',
        '*PROGRAM "test"', '*VERSION "0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /", "*DELIMITER :",
        "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
        "*D_NET probe_net 0.001", "*CONN", "*END", ""]))
    if age is not None:
        stamp = os.stat(age).st_mtime - 3600
        os.utime(path, (stamp, stamp))
    return path.parent


def run_check(args, name, extra):
    out = args.out / name
    command = [sys.executable, str(CHECK), "--layout", args.layout, "--def", str(args.def_file),
               "--corners", "SS", "--modes", "func", "--out", str(out)] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    (args.out / f"{name}.log").write_text(result.stdout + result.stderr)
    items = dict(re.findall(r"^check: (\w+): ((?:PASS|FAIL).*)$", result.stdout, re.M))
    return result.returncode, items, result.stdout


def main():
    args = parse_args()
    if not args.def_file.exists():
        print(f"test: no final layout at {args.def_file}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    spef = ["--spef-dir", str(args.spef_dir)]

    # Each case: title, its options, whether the check must pass, and a text its item or output must hold
    cases = [
        ("generous limit of 200 ps", ["--sdc", f"func={write_sdc(args.out, 'loose', 'set_max_transition -clock_path 200 [all_clocks]')}"] + spef,
         True, "0 over the limit"),
        ("clock-path limit of 20 ps", ["--sdc", f"func={write_sdc(args.out, 'tight', 'set_max_transition -clock_path 20 [all_clocks]')}"] + spef,
         False, "over the limit"),
        ("no slew limit in the SDC", ["--sdc", f"func={write_sdc(args.out, 'none', '')}"] + spef,
         False, "sets no clock-path slew limit"),
        ("data-path limit only", ["--sdc", f"func={write_sdc(args.out, 'data', 'set_max_transition -data_path 20 [all_clocks]')}"] + spef,
         False, "sets no clock-path slew limit"),
        ("SPEF of another layout", ["--sdc", f"func={write_sdc(args.out, 'loose', 'set_max_transition -clock_path 200 [all_clocks]')}",
                                    "--parasitics", "spef", "--spef-dir", str(write_spef(args.out, "foreign_spef"))],
         False, "belongs to another layout"),
        ("SPEF older than the layout", ["--sdc", f"func={write_sdc(args.out, 'loose', 'set_max_transition -clock_path 200 [all_clocks]')}",
                                        "--parasitics", "spef", "--spef-dir",
                                        str(write_spef(args.out, "old_spef", args.def_file))],
         False, "is older than"),
        ("macro arrival bound of -100 ps", ["--sdc", f"func={write_sdc(args.out, 'loose', 'set_max_transition -clock_path 200 [all_clocks]')}",
                                            "--macro-late-ps", "-100"] + spef,
         False, "later than -100 ps"),
    ]

    misses = 0
    for title, extra, should_pass, text in cases:
        print(f"test: {title}")
        code, items, output = run_check(args, re.sub(r"\W+", "_", title), extra)
        item = items.get("slew_SS_func", "MISSING")
        passed = code == 0 and item.startswith("PASS")
        right = passed == should_pass and text in output
        print(f"test:   exit {code}, slew_SS_func {item[:110]}")
        print(f"test:   {'as expected' if right else 'WRONG'}")
        misses += not right

    # Ask for a corner that the kit copy does not have
    print("test: unknown corner")
    result = subprocess.run([sys.executable, str(CHECK), "--layout", args.layout, "--def", str(args.def_file),
                             "--corners", "SSG", "--modes", "func", "--out", str(args.out / "corner")],
                            capture_output=True, text=True)
    right = result.returncode != 0 and "check: slew_SSG_func: FAIL" in result.stdout
    print(f"test:   exit {result.returncode}: {'as expected' if right else 'WRONG'}")
    misses += not right

    total = len(cases) + 1
    print(f"test: {total - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
