#!/usr/bin/env python3
"""Clock tree slew and latency on the final layout"""

import argparse
import csv
import os
import statistics
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SCRIPT = PROJECT / "scripts" / "clock_tree_report.tcl"
SINKS = ("register", "macro")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--def", dest="def_file", type=Path, default=PROJECT / "build" / "pnr" / "final.def")
    parser.add_argument("--spef-dir", type=Path, default=PROJECT / "build" / "signoff" / "order_encoder" / "parasitics")
    parser.add_argument("--parasitics", choices=("auto", "spef", "extract"), default="auto",
                        help="auto: sign-off's SPEF where it belongs to the DEF, else extraction")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="another SDC for a mode")
    # A macro that the tree builder balances with its registers may stand anywhere within the skew that the
    # tree is built to (clock_max_skew in the flow settings), while one clocked a stage late stands 40 ps or
    # more after them.
    parser.add_argument("--macro-late-ps", type=float, default=30.0,
                        help="most that a macro may be clocked after the mean of the registers that drive it")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--out", type=Path, default=PROJECT / "build" / "clock_tree")
    return parser.parse_args()


def count_spef_nets(path):
    """Count the *D_NET sections of a SPEF file."""
    count = 0
    tail = b""
    with open(path, "rb") as file:
        while chunk := file.read(1 << 24):
            block = tail + chunk
            count += block.count(b"\n*D_NET ")
            tail = block[-8:]
    return count


def choose_spef(args, corner):
    """Return (path, net count, note) of the corner's SPEF, or (None, None, note) where none is usable."""
    if args.parasitics == "extract":
        return None, None, "extraction asked for"
    spef = args.spef_dir / f"{corner}.spef"
    if not spef.exists():
        return None, None, f"no {spef}"
    # Sign-off extracts from the DEF, so a SPEF written before the DEF was changed last is of an older layout.
    if spef.stat().st_mtime < args.def_file.stat().st_mtime:
        return None, None, f"{spef} is older than {args.def_file}"
    return spef, count_spef_nets(spef), "sign-off's SPEF"


def run_session(args, corner, mode, spef, spef_nets):
    """Run one corner and mode in the layout tool and return (exit code, pins file, log lines)."""
    pins_file = args.out / f"{corner}_{mode}.pins"
    log_file = args.out / f"{corner}_{mode}.log"
    pins_file.unlink(missing_ok=True)
    env = dict(os.environ, CLOCK_CORNER=corner, CLOCK_MODE=mode, CLOCK_DEF=str(args.def_file.resolve()),
               CLOCK_PINS=str(pins_file.resolve()), CLOCK_SPEF=str(spef.resolve()) if spef else "",
               CLOCK_SPEF_NETS=str(spef_nets or ""))
    sdc = dict(item.split("=", 1) for item in args.sdc)
    if mode in sdc:
        env["CLOCK_SDC"] = str(Path(sdc[mode]).resolve())
    try:
        result = subprocess.run(f"{args.layout} {SCRIPT}", shell=True, env=env, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        log_file.write_text("timed out\n")
        return 1, pins_file, [f"clock_tree {corner} {mode}: timed out after {args.timeout} s"]
    log_file.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("clock_tree ")]
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    return result.returncode, pins_file, lines + errors


def read_pins(path):
    rows = []
    with open(path) as file:
        header = file.readline().split()
        for line in file:
            row = dict(zip(header, line.split()))
            for key in ("slew_rise", "slew_fall", "arrival"):
                row[key] = float(row[key]) if row[key] != "-" else None
            for key in ("limit_rise", "limit_fall"):
                row[key] = float(row[key]) if row[key] != "-" else None
            rows.append(row)
    return rows


def read_macros(path):
    rows = []
    with open(path) as file:
        header = file.readline().split()
        if header != ["corner", "mode", "clock", "pin", "arrival", "registers", "register_mean"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            words = line.split()
            if len(words) != len(header):
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            row = dict(zip(header, words))
            row["arrival"] = float(row["arrival"])
            row["registers"] = int(row["registers"])
            row["register_mean"] = float(row["register_mean"]) if row["register_mean"] != "-" else None
            rows.append(row)
    return rows


def judge(rows):
    """Worst slew and the pins over their limit, each as (slew, row, edge, limit), and the clocks without one."""
    worst = None
    over = []
    unlimited = set()
    for row in rows:
        pin_worst = None
        for edge in ("rise", "fall"):
            limit = row[f"limit_{edge}"]
            if limit is None:
                unlimited.add(row["clock"])
                continue
            slew = row[f"slew_{edge}"]
            if pin_worst is None or slew - limit > pin_worst[0] - pin_worst[3]:
                pin_worst = (slew, row, edge, limit)
        if pin_worst is None:
            continue
        if worst is None or pin_worst[0] - pin_worst[3] > worst[0] - worst[3]:
            worst = pin_worst
        if pin_worst[0] > pin_worst[3]:
            over.append(pin_worst)
    over.sort(key=lambda item: item[3] - item[0])
    return worst, over, unlimited


def latency(rows, roles):
    times = [row["arrival"] for row in rows if row["role"] in roles and row["arrival"] is not None]
    if not times:
        return None
    return min(times), statistics.fmean(times), max(times)


def main():
    args = parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    if not args.def_file.exists():
        print(f"clock-check: no layout {args.def_file}")
        return 1

    items = []
    summary = []
    lines = []
    macro_records = []
    for corner in args.corners:
        spef, spef_nets, note = choose_spef(args, corner)
        if spef is None and args.parasitics == "spef":
            print(f"clock-check: {corner}: {note}")
            for mode in args.modes:
                items.append((f"slew_{corner}_{mode}", False, f"no usable SPEF ({note})"))
            continue
        print(f"clock-check: {corner}: {note if spef else note + ', so the layout is extracted'}")
        for mode in args.modes:
            print(f"clock-check: {corner} {mode}: timing the clock tree")
            session_start = time.monotonic()
            code, pins_file, log = run_session(args, corner, mode, spef, spef_nets)
            foreign = any("belongs to another layout" in line for line in log)
            if code != 0 and foreign and args.parasitics == "auto":
                print(f"clock-check: {corner} {mode}: the SPEF is of another layout, so the layout is extracted")
                code, pins_file, log = run_session(args, corner, mode, None, None)
            for line in log:
                print(f"  {line}")
            name = f"slew_{corner}_{mode}"
            if code != 0 or not pins_file.exists():
                reason = log[-1].split(": ", 1)[-1] if log else "no output"
                items.append((name, False, f"the session failed (exit {code}): {reason}"))
                continue
            source = next((line.split("parasitics ", 1)[1] for line in log if ": parasitics " in line), "unknown")
            rows = read_pins(pins_file)
            print(f"clock-check: {corner} {mode}: {len(rows)} pins read in {time.monotonic() - session_start:.0f} s")
            worst, over, unlimited = judge(rows)
            sinks = [row for row in rows if row["role"] in SINKS]
            if not rows or not sinks or worst is None:
                items.append((name, False, f"nothing measured ({len(rows)} pins, {len(sinks)} clock sinks)"))
                continue
            if unlimited:
                items.append((name, False, f"no clock-path limit for {' '.join(sorted(unlimited))}"))
                continue
            slew, row, edge, limit = worst
            detail = (f"{len(rows)} pins, worst {slew:.1f} ps ({edge}) at {row['pin']} ({row['role']}), "
                      f"{len(over)} over the limit, parasitics {source}")
            items.append((name, not over, detail))
            lines.append(f"{corner} {mode}: {detail}")
            for slew, row, edge, limit in over[:50]:
                lines.append(f"  over {limit:g} ps: {slew:.1f} ps ({edge}) {row['pin']} ({row['role']}, {row['clock']})")
            for role in sorted({row["role"] for row in rows}):
                role_worst = judge([row for row in rows if row["role"] == role])[0]
                if role_worst:
                    lines.append(f"  worst {role}: {role_worst[0]:.1f} ps ({role_worst[2]}) {role_worst[1]['pin']}")

            # Hold each macro's clock to the registers that drive its inputs
            macros_file = pins_file.with_suffix(".macros")
            try:
                macros = read_macros(macros_file)
            except (OSError, ValueError) as error:
                items.append((f"macro_arrival_{corner}_{mode}", False, f"no macro arrivals: {error}"))
                macros = None
            if macros is not None:
                late = [row for row in macros
                        if row["register_mean"] is None or row["arrival"] - row["register_mean"] > args.macro_late_ps]
                lines.append(f"  macro clock pins against the mean of their input registers ({len(macros)} pins):")
                for row in macros:
                    mean = row["register_mean"]
                    offset = f"{row['arrival'] - mean:+.1f}" if mean is not None else "no register"
                    lines.append(f"    {row['pin']} ({row['clock']}): {row['arrival']:.1f} ps against "
                                 f"{mean if mean is None else round(mean, 1)} ps over {row['registers']} registers, "
                                 f"{offset}")
                detail = (f"{len(macros)} macro clock pins, {len(late)} later than {args.macro_late_ps:g} ps "
                          f"after their input registers or without one")
                items.append((f"macro_arrival_{corner}_{mode}", bool(macros) and not late, detail))
                macro_records.extend(macros)

            # Sum up each clock
            for clock in sorted({row["clock"] for row in rows}):
                mine = [row for row in rows if row["clock"] == clock]
                clock_worst, clock_over, _ = judge(mine)
                all_sinks = latency(mine, SINKS)
                registers = latency(mine, ("register",))
                record = {
                    "corner": corner, "mode": mode, "clock": clock,
                    "limit_ps": f"{clock_worst[3]:g}",
                    "tree_pins": len(mine),
                    "worst_slew_ps": f"{clock_worst[0]:.1f}",
                    "worst_pin": clock_worst[1]["pin"],
                    "worst_role": clock_worst[1]["role"],
                    "over_limit": len(clock_over),
                    "registers": sum(row["role"] == "register" for row in mine),
                    "macros": sum(row["role"] == "macro" for row in mine),
                    "latency_min_ps": "", "latency_mean_ps": "", "latency_max_ps": "",
                    "skew_ps": "", "register_skew_ps": "",
                    "parasitics": "spef" if source.startswith("spef") else source,
                }
                if all_sinks:
                    record.update(latency_min_ps=f"{all_sinks[0]:.1f}", latency_mean_ps=f"{all_sinks[1]:.1f}",
                                  latency_max_ps=f"{all_sinks[2]:.1f}", skew_ps=f"{all_sinks[2] - all_sinks[0]:.1f}")
                if registers:
                    record["register_skew_ps"] = f"{registers[2] - registers[0]:.1f}"
                summary.append(record)

    # Write the report and the table
    elapsed = time.monotonic() - started
    with open(args.out / "clock_tree.csv", "w", newline="") as file:
        fields = list(summary[0]) if summary else ["corner", "mode", "clock"]
        writer = csv.DictWriter(file, fieldnames=fields)
        writer.writeheader()
        writer.writerows(summary)
    with open(args.out / "macro_clocks.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=["corner", "mode", "clock", "pin", "arrival", "registers",
                                                  "register_mean"])
        writer.writeheader()
        writer.writerows(macro_records)
    report = ["Clock tree slew, insertion delay and skew", f"layout {args.def_file}", ""]
    report += lines + [""]
    report.append(f"{'corner':6} {'mode':5} {'clock':9} {'pins':>6} {'worst':>6} {'over':>4} {'sinks':>6} "
                  f"{'min':>6} {'mean':>6} {'max':>6} {'skew':>6} {'flops':>6}")
    for record in summary:
        report.append(f"{record['corner']:6} {record['mode']:5} {record['clock']:9} {record['tree_pins']:>6} "
                      f"{record['worst_slew_ps']:>6} {record['over_limit']:>4} "
                      f"{record['registers'] + record['macros']:>6} {record['latency_min_ps']:>6} "
                      f"{record['latency_mean_ps']:>6} {record['latency_max_ps']:>6} {record['skew_ps']:>6} "
                      f"{record['register_skew_ps']:>6}")
    report += ["", "Times in ps. Latency is the clock's rising edge at register and macro clock pins, midway",
               "between early and late arrival. skew is over all those pins, flops over registers only.",
               f"Run time {elapsed:.0f} s."]
    (args.out / "clock_tree.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    for name, passed, detail in items:
        print(f"check: {name}: {'PASS' if passed else 'FAIL'} {detail}")
    if not items:
        print("clock-check: nothing was run")
        return 1
    failed = sum(not passed for _, passed, _ in items)
    print(f"clock-check: {len(items) - failed} passed, {failed} failed, report in {args.out / 'clock_tree.rpt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
