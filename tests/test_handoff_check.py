#!/usr/bin/env python3
"""Hand-off checks on bad inputs: each broken constraints file must fail the read-back gate, as must a
read-back without the timer settings, a layout without the keep-out's routing blockages or with a block
shape in the keep-out must stop the abstract, and sign-off's parasitics of another layout must stop the
timing views. The abstract itself must leave the keep-out open on M1 to M4 and out of its footprint, keep
its signal layers obstructed for a reader without the OVERLAP layer, and let cells be placed and wired in
the keep-out in a small die around it."""
import argparse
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
abstract = handoff / "order_encoder.lef"
kit_lef = root / "build/kit/lef"
openroad = os.environ.get("OPENROAD", "openroad")

# The keep-out of the requirements, the layers it leaves to the chip, and the ring along the edges inside
# which the abstract closes every signal layer
KEEPOUT_UM = 25.0
OPEN_LAYERS = ("M1", "M2", "M3", "M4")
CLOSED_LAYERS = ("M5", "M6", "M7")
EDGE_RING_UM = 1.0
GROUPS = ("constraints", "abstract", "views")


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


def abstract_of_changed_layout(work, name, change):
    """Write the abstract from a copy of the final layout changed by the Tcl lines `change`; return the exit code."""
    copy = work / name
    copy.mkdir()
    script = work / f"{name}.tcl"
    script.write_text(f"read_db {final_layout}\n{change}\nwrite_db {copy}/10_eco.odb\n")
    subprocess.run([layout, "-exit", "-no_splash", "-threads", threads, str(script)], cwd=root,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log = work / f"{name}.log"
    env = dict(os.environ, PNR_DIR=str(copy), HANDOFF_DIR=str(copy / "abstract"))
    result = subprocess.run([layout, "-exit", "-no_splash", "-threads", threads, "-log", str(log),
                             str(root / "flow/11_handoff.tcl")], env=env, cwd=root,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    for line in log.read_text(errors="replace").splitlines() if log.exists() else []:
        if "FAIL" in line:
            print("  " + line)
    return result.returncode


def read_abstract(path):
    """Die size and {layer: [(x0, y0, x1, y1)]} of the obstructions and of the pins of a block's LEF."""
    size = None
    obstructions, pins = {}, {}
    shapes = pins
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            shapes = obstructions
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
        elif words[0] == "POLYGON":
            raise ValueError(f"polygon on {layer}, which this test does not read")
    return size, obstructions, pins


def overlap(a, b):
    """Whether two rectangles share area."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(rects, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


def open_keepout_faults():
    """Faults of the hand-off abstract against the keep-out: shapes in it on M1 to M4, a footprint that holds
    it or leaves out more, and signal layers left open elsewhere inside the ring."""
    try:
        size, obstructions, pins = read_abstract(abstract)
    except ValueError as error:
        return [str(error)]
    if size is None:
        return ["no SIZE in the abstract"]
    width, height = size
    keepout = (0.0, 0.0, KEEPOUT_UM, KEEPOUT_UM)
    faults = []

    # Look for block shapes in the keep-out on its layers
    for kind, shapes in (("obstruction", obstructions), ("pin", pins)):
        for layer in OPEN_LAYERS:
            inside = [rect for rect in shapes.get(layer, []) if overlap(rect, keepout)]
            if inside:
                faults.append(f"{len(inside)} {kind} shapes on {layer} in the keep-out, first {inside[0]}")

    # Check that the footprint is the die without the keep-out
    footprint = obstructions.get("OVERLAP", [])
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in footprint)
    expected = width * height - KEEPOUT_UM * KEEPOUT_UM
    crossed = any(overlap(a, b) for number, a in enumerate(footprint) for b in footprint[number + 1:])
    outside = [rect for rect in footprint if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height]
    if not footprint:
        faults.append("no OVERLAP footprint: the chip sees the full rectangle")
    elif any(overlap(rect, keepout) for rect in footprint) or crossed or outside or abs(area - expected) > 0.01:
        faults.append(f"footprint of {area:.3f} um2 in {len(footprint)} shapes, against {expected:.3f} um2 outside "
                      f"the keep-out")

    # Sample every signal layer inside the ring: M1 to M4 closed but for the keep-out, M5 to M7 closed
    step = 0.5
    points = [(EDGE_RING_UM + step * (i + 0.5), EDGE_RING_UM + step * (j + 0.5))
              for i in range(int((width - 2 * EDGE_RING_UM) / step))
              for j in range(int((height - 2 * EDGE_RING_UM) / step))]
    for layer in OPEN_LAYERS + CLOSED_LAYERS:
        rects = sorted(obstructions.get(layer, []), key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]),
                       reverse=True)
        needed = [point for point in points
                  if layer in CLOSED_LAYERS or point[0] > KEEPOUT_UM or point[1] > KEEPOUT_UM]
        open_points = [point for point in needed if not covered(rects, *point)]
        if open_points:
            faults.append(f"{layer} open at {len(open_points)} of {len(needed)} points inside the ring, "
                          f"first {open_points[0]}")
    return faults


def stock_reader_faults(work):
    """Read the hand-off abstract with the kit's own technology LEF, which has no OVERLAP layer; return the
    signal layers whose obstructions the reader lost."""
    techs = sorted(kit_lef.glob("asap7_tech_*.lef"))
    if not techs:
        return [f"no technology LEF in {kit_lef}"]
    script = work / "stock.tcl"
    script.write_text(f"""
read_lef {techs[0]}
read_lef {abstract}
set counts {{}}
foreach box [[[ord::get_db] findMaster order_encoder] getObstructions] {{
  dict incr counts [[$box getTechLayer] getName]
}}
puts "stock: obstructions $counts"
""")
    log = work / "stock.log"
    result = subprocess.run([openroad, "-exit", "-no_splash", "-threads", threads, "-log", str(log), str(script)],
                            cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    found = [line.split()[2:] for line in lines if line.startswith("stock: obstructions")]
    if result.returncode != 0 or not found:
        return [f"the read-back ended with exit code {result.returncode} and no obstruction count ({log})"]
    counts = dict(zip(found[0][::2], found[0][1::2]))
    lost = [layer for layer in OPEN_LAYERS + CLOSED_LAYERS if layer not in counts]
    return [f"no obstruction left on {', '.join(lost)}"] if lost else []


def readback_script(work, tech):
    """Tcl that places the abstract in a small die, puts monitor cells into its keep-out and wires them."""
    netlist = work / "die.v"
    netlist.write_text("""module test_die ();
  wire link;
  order_encoder block ();
  INVx2_ASAP7_75t_L monitor_a (.A(), .Y(link));
  INVx2_ASAP7_75t_L monitor_b (.A(link), .Y());
  INVx2_ASAP7_75t_L stray (.A(), .Y());
endmodule
""")
    cells = sorted(kit_lef.glob("asap7sc7p5t_28_L_1x_*.lef"))
    script = work / "die.tcl"
    script.write_text(f"""
read_lef {tech}
read_lef {cells[0] if cells else kit_lef / "missing_cell.lef"}
read_lef {abstract}
read_verilog {netlist}
link_design test_die
initialize_floorplan -die_area {{0 0 360 260}} -core_area {{2.16 2.16 357.84 257.04}} -site asap7sc7p5t
source {kit_lef.parent / "openRoad/make_tracks.tcl"}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Place the block as a fixed instance
set origin {{20.0 20.0}}
lassign $origin origin_x origin_y
set inst [$block findInst block]
$inst setOrigin [expr {{round($origin_x * $units)}}] [expr {{round($origin_y * $units)}}]
$inst setPlacementStatus FIRM

# Put two cells into the keep-out and one into the block's footprint, then legalize
foreach {{name dx dy}} {{monitor_a 6 8 monitor_b 14 16 stray 60 12}} {{
  set cell [$block findInst $name]
  $cell setLocation [expr {{round(($origin_x + $dx) * $units)}}] [expr {{round(($origin_y + $dy) * $units)}}]
  $cell setPlacementStatus PLACED
}}
detailed_placement
check_placement -verbose
puts "die: block $origin_x $origin_y"
foreach name {{monitor_a monitor_b stray}} {{
  set box [[$block findInst $name] getBBox]
  puts "die: cell $name [expr {{[$box xMin] / double($units)}}] [expr {{[$box yMin] / double($units)}}]\\
    [expr {{[$box xMax] / double($units)}}] [expr {{[$box yMax] / double($units)}}]"
}}

# Wire the two cells on M2 to M4 and print every wire shape
set_routing_layers -signal M2-M4
global_route
detailed_route
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
$walker begin [[$block findNet link] getWire]
while {{[$walker getNextPath $path]}} {{
  while {{[$walker getNextShape $path_shape]}} {{
    set shape [odb::dbWirePathShape_shape_get $path_shape]
    if {{[$shape isVia]}} {{
      continue
    }}
    puts "die: wire [[$shape getTechLayer] getName] [expr {{[$shape xMin] / double($units)}}]\\
      [expr {{[$shape yMin] / double($units)}}] [expr {{[$shape xMax] / double($units)}}]\\
      [expr {{[$shape yMax] / double($units)}}]"
  }}
}}
""")
    return script


def readback_faults(work):
    """Place the hand-off abstract in a small die, legalize cells in its keep-out and wire them; return the faults."""
    techs = sorted(kit_lef.glob("asap7_tech_*.lef"))
    if not techs:
        return [f"no technology LEF in {kit_lef}"]
    try:
        size, _, _ = read_abstract(abstract)
    except ValueError as error:
        return [str(error)]
    if size is None:
        return ["no SIZE in the abstract"]

    # Give a copy of the technology an OVERLAP layer, which the kit leaves commented out
    text = techs[0].read_text()
    if not re.search(r"^LAYER OVERLAP\b", text, re.M):
        first = re.search(r"^LAYER ", text, re.M)
        text = text[:first.start()] + "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n" + text[first.start():]
    tech = work / "tech_overlap.lef"
    tech.write_text(text)

    log = work / "die.log"
    result = subprocess.run([openroad, "-exit", "-no_splash", "-threads", threads, "-log", str(log),
                             str(readback_script(work, tech))], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    faults = [line.strip() for line in lines if "ERROR" in line][:3]
    if result.returncode != 0:
        return faults + [f"the read-back ended with exit code {result.returncode} ({log})"]

    # Judge where the cells and the wire ended up
    block = next((tuple(map(float, line.split()[2:4])) for line in lines if line.startswith("die: block")), None)
    cells = {line.split()[2]: tuple(map(float, line.split()[3:7])) for line in lines if line.startswith("die: cell")}
    wires = [(line.split()[2], tuple(map(float, line.split()[3:7]))) for line in lines if line.startswith("die: wire")]
    violations = [int(match) for match in re.findall(r"Number of violations = (\d+)", "\n".join(lines))]
    if block is None or len(cells) != 3:
        return [f"the read-back printed no block or cell places ({log})"]
    x, y = block
    keepout = (x, y, x + KEEPOUT_UM, y + KEEPOUT_UM)
    footprint = [(x + KEEPOUT_UM, y, x + size[0], y + KEEPOUT_UM), (x, y + KEEPOUT_UM, x + size[0], y + size[1])]
    for name in ("monitor_a", "monitor_b"):
        box = cells[name]
        if not (keepout[0] <= box[0] and keepout[1] <= box[1] and box[2] <= keepout[2] and box[3] <= keepout[3]):
            faults.append(f"{name} left the keep-out for {box}")
    if any(overlap(cells["stray"], rect) for rect in footprint):
        faults.append(f"a cell stayed in the block's footprint at {cells['stray']}")
    if not wires:
        faults.append("the two cells in the keep-out were not wired")
    for layer, box in wires:
        if layer not in OPEN_LAYERS or not overlap(box, keepout) or any(overlap(box, rect) for rect in footprint):
            faults.append(f"wire on {layer} at {box} outside the keep-out")
    if not violations or violations[-1] != 0:
        faults.append(f"the router left {violations[-1] if violations else 'an unknown number of'} violations")
    return faults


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
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default=",".join(GROUPS),
                        help=f"comma-separated groups of cases to run, of {', '.join(GROUPS)} (default: all)")
    groups = parser.parse_args().only.split(",")
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        print(f"unknown groups {', '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1
    needs = {"constraints": [clean_sdc], "abstract": [final_layout, abstract],
             "views": [root / "build/signoff/order_encoder/report.json"]}
    passed = failed = 0

    def judge(good, note):
        nonlocal passed, failed
        if good:
            print(f"  {note}")
            passed += 1
        else:
            print(f"  FAIL: {note}")
            failed += 1

    with tempfile.TemporaryDirectory(dir=root / "build") as work:
        work = Path(work)
        for group in groups:
            missing = [str(path) for path in needs[group] if not path.exists()]
            if not layout or missing:
                print(f"{group}: cannot run, " + (f"missing {', '.join(missing)}: run make handoff first" if missing
                                                   else "LAYOUT names no layout tool: run this test from make"))
                failed += 1
                continue

            if group == "constraints":
                text = clean_sdc.read_text()

                # Check that the clean file passes
                print("clean constraints:")
                clean = read_back(work, clean_sdc, "clean") == 0
                judge(clean, "passed, as it should" if clean else "the clean file did not pass")

                # Break the file in three ways
                cases = {
                    "unknown command": text + "\nset_clock_skew_budget 10 [get_clocks core_clk]\n",
                    "port that matches nothing": text.replace("[get_ports {ts_value[*]}]", "[get_ports {ts_val[*]}]",
                                                              1),
                    "output delay removed": "".join(line for line in text.splitlines(True)
                                                    if not re.match(r"set_output_delay .*cmd_tready", line)),
                }
                for number, (case, broken) in enumerate(cases.items()):
                    print(f"{case}:")
                    if broken == text:
                        judge(False, "the change left the file as it was")
                        continue
                    sdc = work / f"bad{number}.sdc"
                    sdc.write_text(broken)
                    stopped = read_back(work, sdc, f"bad{number}") != 0
                    judge(stopped, "failed, as it should" if stopped else "the read-back passed")

                # Read the clean file back without the timer settings that match sign-off's timer
                print("read-back without the timer settings:")
                stopped = read_back(work, clean_sdc, "no_timer_settings", timer_settings=False) != 0
                judge(stopped, "failed, as it should" if stopped else "the read-back passed")

            if group == "abstract":
                # Take the keep-out's routing blockages off a copy of the layout
                print("abstract of a layout without the keep-out's blockages:")
                stopped = abstract_of_changed_layout(work, "no_blockages", """
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}""") != 0
                judge(stopped, "failed, as it should" if stopped else "the abstract was written")

                # Run a supply wire on M3 through the keep-out of a copy of the layout
                print("abstract of a layout with a block wire in the keep-out:")
                stopped = abstract_of_changed_layout(work, "wire_in_keepout", """
set block [ord::get_db_block]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M3] 5000 5000 5072 20000 STRIPE""") != 0
                judge(stopped, "failed, as it should" if stopped else "the abstract was written")

                # Read the hand-off abstract against the keep-out
                print("hand-off abstract leaves the keep-out open on M1 to M4 and out of its footprint:")
                faults = open_keepout_faults()
                for fault in faults:
                    print(f"  {fault}")
                judge(not faults, "open, as it should be" if not faults else "the keep-out is not open")

                # Read the abstract with a technology that lacks the OVERLAP layer
                print("hand-off abstract read with the kit's technology LEF, which has no OVERLAP layer:")
                faults = stock_reader_faults(work)
                for fault in faults:
                    print(f"  {fault}")
                judge(not faults, "every signal layer still obstructed, as it should be" if not faults
                      else "the reader lost obstructions")

                # Place and wire cells in the keep-out of the abstract in a small die
                print("hand-off abstract in a small die, cells placed and wired in its keep-out:")
                faults = readback_faults(work)
                for fault in faults:
                    print(f"  {fault}")
                judge(not faults, "placed and wired, as they should be" if not faults else "the keep-out is not usable")

            if group == "views":
                # Point the timing views at a sign-off report of another layout
                print("timing view on parasitics of another layout:")
                stopped = views_on_other_layout(work) != 0
                judge(stopped, "failed, as it should" if stopped else "the view was written")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
