#!/usr/bin/env python3
"""Hand-off checks on bad inputs: each broken constraints file must fail the read-back gate, as must a
read-back without the timer settings, a layout
without the keep-out's routing blockages must stop the abstract, and sign-off's parasitics of another
layout must stop the timing views."""
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

root = Path(__file__).resolve().parent.parent
layout = os.environ.get("LAYOUT")
threads = os.environ.get("THREADS", "4")
handoff = root / "build/handoff"
corner, mode = "SS", "func"
clean_sdc = handoff / f"order_encoder.{corner}.{mode}.sdc"
final_layout = root / "build/pnr/10_eco.odb"


def read_back(work, sdc, name, timer_settings=True):
    """Read one constraints file back at SS and run the gate on the log; return the gate's exit code."""
    log = work / f"check.{name}.log"
    env = dict(os.environ, HANDOFF_CORNER=corner, HANDOFF_MODE=mode, HANDOFF_SDC=str(sdc))
    if not timer_settings:
        env.pop("TIMING_HOOK", None)
    subprocess.run([layout, "-exit", "-no_splash", "-threads", threads, "-log", str(log),
                    str(root / "flow/handoff_check.tcl")], env=env, cwd=root,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    gate = subprocess.run([sys.executable, str(root / "scripts/handoff_gate.py"), "--generated-dir", str(handoff / "work"),
                           str(log)], capture_output=True, text=True)
    for line in gate.stdout.splitlines():
        if ": " in line and str(log) in line:
            print("  " + line.split(f"{log}: ", 1)[1])
    return gate.returncode


def abstract_without_keepout(work):
    """Write the abstract from a copy of the final layout without its routing blockages; return the exit code."""
    damage = work / "damage.tcl"
    damage.write_text(f"""
read_db {final_layout}
foreach obstruction [[ord::get_db_block] getObstructions] {{
  odb::dbObstruction_destroy $obstruction
}}
write_db {work}/10_eco.odb
""")
    subprocess.run([layout, "-exit", "-no_splash", "-threads", threads, str(damage)], cwd=root,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log = work / "abstract.log"
    env = dict(os.environ, PNR_DIR=str(work), HANDOFF_DIR=str(work / "abstract"))
    result = subprocess.run([layout, "-exit", "-no_splash", "-threads", threads, "-log", str(log),
                             str(root / "flow/11_handoff.tcl")], env=env, cwd=root,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    for line in log.read_text(errors="replace").splitlines() if log.exists() else []:
        if "FAIL" in line:
            print("  " + line)
    return result.returncode


def views_on_other_layout(work):
    """Write a timing view on sign-off's parasitics with a report that names another layout; return the exit code."""
    signoff = root / "build/signoff/order_encoder"
    other = work / "other_signoff"
    (other / "parasitics").mkdir(parents=True)
    (other / "parasitics" / f"{corner}.spef").symlink_to(signoff / "parasitics" / f"{corner}.spef")
    report = (signoff / "report.json").read_text()
    changed = re.sub(r'("build/pnr/final.def":\s*")([0-9a-f]+)"', lambda match: match.group(1) + "0" * 64 + '"',
                     report, count=1)
    if changed == report:
        print("  FAIL: sign-off's report names no final DEF to change")
        return 0
    (other / "report.json").write_text(changed)
    log = work / "views.log"
    env = dict(os.environ, HANDOFF_CORNER=corner, HANDOFF_SIGNOFF_DIR=str(other), HANDOFF_DIR=str(work / "views"))
    result = subprocess.run([layout, "-exit", "-no_splash", "-threads", threads, "-log", str(log),
                             str(root / "flow/handoff_views.tcl")], env=env, cwd=root,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    for line in log.read_text(errors="replace").splitlines() if log.exists() else []:
        if "another layout" in line:
            print("  " + line.strip())
    return result.returncode


def main():
    if not layout:
        print("LAYOUT names no layout tool: run this test from make")
        print("0 passed, 1 failed")
        return 1
    if not clean_sdc.exists() or not final_layout.exists():
        print(f"missing {clean_sdc} or {final_layout}: run make handoff first")
        print("0 passed, 1 failed")
        return 1
    text = clean_sdc.read_text()
    passed = failed = 0
    with tempfile.TemporaryDirectory(dir=root / "build") as work:
        work = Path(work)

        # Check that the clean file passes
        print("clean constraints:")
        if read_back(work, clean_sdc, "clean") == 0:
            print("  passed, as it should")
            passed += 1
        else:
            print("  FAIL: the clean file did not pass")
            failed += 1

        # Break the file in three ways
        cases = {
            "unknown command": text + "\nset_clock_skew_budget 10 [get_clocks core_clk]\n",
            "port that matches nothing": text.replace("[get_ports {ts_value[*]}]", "[get_ports {ts_val[*]}]", 1),
            "output delay removed": "".join(line for line in text.splitlines(True)
                                            if not re.match(r"set_output_delay .*cmd_tready", line)),
        }
        for number, (case, broken) in enumerate(cases.items()):
            print(f"{case}:")
            if broken == text:
                print("  FAIL: the change left the file as it was")
                failed += 1
                continue
            sdc = work / f"bad{number}.sdc"
            sdc.write_text(broken)
            if read_back(work, sdc, f"bad{number}") != 0:
                print("  failed, as it should")
                passed += 1
            else:
                print("  FAIL: the read-back passed")
                failed += 1

        # Read the clean file back without the timer settings that match sign-off's timer
        print("read-back without the timer settings:")
        if read_back(work, clean_sdc, "no_timer_settings", timer_settings=False) != 0:
            print("  failed, as it should")
            passed += 1
        else:
            print("  FAIL: the read-back passed")
            failed += 1

        # Take the keep-out's routing blockages off a copy of the layout
        print("abstract of a layout without the keep-out's blockages:")
        if abstract_without_keepout(work) != 0:
            print("  failed, as it should")
            passed += 1
        else:
            print("  FAIL: the abstract was written")
            failed += 1

        # Point the timing views at a sign-off report of another layout
        print("timing view on parasitics of another layout:")
        if views_on_other_layout(work) != 0:
            print("  failed, as it should")
            passed += 1
        else:
            print("  FAIL: the view was written")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
