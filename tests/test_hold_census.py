#!/usr/bin/env python3
"""Hold buffer census on small dumps"""

import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hold_census.py"
MODES = ("func", "shift", "lifted")

MASTERS = {
    "BUFx4_ASAP7_75t_L": "CORE", "BUFx2_ASAP7_75t_R": "CORE", "INVx2_ASAP7_75t_L": "CORE",
    "ICGx3_ASAP7_75t_L": "CORE", "SDFHx1_ASAP7_75t_R": "CORE", "DFFASRHQNx1_ASAP7_75t_R": "CORE",
    "AO22x1_ASAP7_75t_R": "CORE", "AND2x2_ASAP7_75t_L": "CORE", "NAND2xp33_ASAP7_75t_R": "CORE",
    "TIEHIx1_ASAP7_75t_L": "CORE_TIEHIGH", "HB1xp67_ASAP7_75t_R": "CORE", "fakeram_256x64": "BLOCK",
    "FILLER_ASAP7_75t_L": "CORE_SPACER", "TAPCELL_ASAP7_75t_L": "CORE_WELLTAP",
}

# Cells as (name, master, {pin: net}); outputs are Y, QN, GCLK, H and rd_out
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "rd_out[0]"}
CELLS = [
    ("clkbuf_0_core_clk", "BUFx4_ASAP7_75t_L", {"A": "core_clk", "Y": "clock_root"}),
    ("u_gate.u_icg", "ICGx3_ASAP7_75t_L", {"CLK": "clock_root", "ENA": "enable", "SE": "scan_en_0",
                                           "GCLK": "gated_clock"}),
    ("clkbuf_leaf_1", "BUFx4_ASAP7_75t_L", {"A": "gated_clock", "Y": "leaf_a"}),
    ("clkbuf_leaf_2", "BUFx4_ASAP7_75t_L", {"A": "clock_root", "Y": "leaf_b"}),
    ("clkbuf_leaf_3", "BUFx4_ASAP7_75t_L", {"A": "gated_clock", "Y": "leaf_c"}),
    ("clkbuf_macro_0", "BUFx4_ASAP7_75t_L", {"A": "clock_root", "Y": "macro_clock"}),
    ("clkbuf_0_mac_clk", "BUFx4_ASAP7_75t_L", {"A": "mac_clk", "Y": "mac_leaf"}),
    ("input1", "BUFx4_ASAP7_75t_L", {"A": "scan_in[0]", "Y": "chain_in"}),
    ("input2", "BUFx4_ASAP7_75t_L", {"A": "din", "Y": "din_buffered"}),
    ("scan_en_buf_0_0", "BUFx4_ASAP7_75t_L", {"A": "scan_en", "Y": "scan_en_0"}),
    ("scan_en_inv_0_0", "INVx2_ASAP7_75t_L", {"A": "scan_en_0", "Y": "scan_en_n_0"}),
    ("u_x.q\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", {"CLK": "leaf_a", "D": "din_buffered", "SE": "scan_en_0",
                                                    "SI": "chain_in", "QN": "q1"}),
    ("u_x.q\\[1\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", {"CLK": "leaf_c", "D": "q1", "SE": "scan_en_0", "SI": "q1",
                                                    "QN": "q2"}),
    ("hold1", "BUFx2_ASAP7_75t_R", {"A": "q2", "Y": "held_1"}),
    ("u_x.q\\[2\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", {"CLK": "leaf_b", "D": "q2", "SE": "scan_en_0",
                                                    "SI": "held_1", "QN": "q3"}),
    ("u_x.r$_DFF_PP0__scan_mux", "AO22x1_ASAP7_75t_R", {"A1": "scan_en_0", "A2": "q3", "B1": "scan_en_n_0",
                                                        "B2": "logic_out", "Y": "mux_out"}),
    ("hold2", "BUFx2_ASAP7_75t_R", {"A": "mux_out", "Y": "held_2"}),
    ("u_x.r$_DFF_PP0_", "DFFASRHQNx1_ASAP7_75t_R", {"CLK": "leaf_b", "D": "held_2", "QN": "q4",
                                                    "RESETN": "core_rst_n", "SETN": "tie_high"}),
    ("u_x.r$_DFF_PP0__1", "TIEHIx1_ASAP7_75t_L", {"H": "tie_high"}),
    ("scan_out_gate_0", "AND2x2_ASAP7_75t_L", {"A": "q4", "B": "scan_en_0", "Y": "chain_out"}),
    ("output3", "BUFx4_ASAP7_75t_L", {"A": "chain_out", "Y": "scan_out[0]"}),
    ("hold3", "BUFx2_ASAP7_75t_R", {"A": "q1", "Y": "held_3"}),
    ("hold4", "BUFx2_ASAP7_75t_R", {"A": "held_3", "Y": "held_4"}),
    ("u_ram", "fakeram_256x64", {"clk": "macro_clock", "wd_in[0]": "held_4", "rd_out[0]": "ram_out"}),
    ("_100_", "NAND2xp33_ASAP7_75t_R", {"A": "ram_out", "B": "q1", "Y": "logic_out"}),
    ("hold5", "BUFx2_ASAP7_75t_R", {"A": "q3", "Y": "held_5"}),
    ("u_sync.stage_q\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", {"CLK": "mac_leaf", "D": "held_5", "SE": "scan_en_0",
                                                             "SI": "tie_high", "QN": "sync_q"}),
]
PORTS = [("core_clk", "input"), ("mac_clk", "input"), ("scan_en", "input"), ("test_mode", "input"),
         ("scan_in[0]", "input"), ("din", "input"), ("core_rst_n", "input"), ("scan_out[0]", "output"),
         ("enable", "input")]
SCAN_TREE = {"scan_en", "scan_en_0", "scan_en_n_0"}
LISTING = """chain 0 core_clk 4 scan_in[0] scan_out[0]
  u_x.q\\[0\\]$_DFF_P_
  u_x.q\\[1\\]$_DFF_P_
  u_x.q\\[2\\]$_DFF_P_
  u_x.r$_DFF_PP0_
"""


def plain(name):
    return name.replace("\\", "")


def write_dumps(folder, cells=CELLS, slew_ps=None, tree_live=True):
    """Write the four dumps of each mode for these cells, every pin at 20 ps unless slew_ps names it."""
    slew_ps = slew_ps or {}
    rows = [f"master\t{master}\t{kind}\t0.100000" for master, kind in MASTERS.items()]
    for name, master, pins in cells:
        rows.append(f"cell\t{name}\t{master}\t1.000\t2.000")
        for pin, net in pins.items():
            direction = "output" if pin in OUTPUT_PINS else "input"
            rows.append(f"pin\t{name}\t{pin}\t{direction}\t{net}")
    rows += ["physical\tFILLER_ASAP7_75t_L\t10", "physical\tTAPCELL_ASAP7_75t_L\t2"]
    rows += [f"port\t{name}\t{direction}\t{name}" for name, direction in PORTS]
    (folder / "netlist.tsv").write_text("\n".join(rows + [f"end\t{len(rows)}"]) + "\n")

    tree_pins = {f"{plain(name)}/{pin}" for name, _, pins in cells for pin, net in pins.items() if net in SCAN_TREE}
    for mode in MODES:
        rows = []
        for name, _, pins in cells:
            for pin in pins:
                full = f"{plain(name)}/{pin}"
                value = slew_ps.get(full, 20.0)
                if full in tree_pins:
                    value = 40.0 if mode == "lifted" and tree_live else 0.0
                rows.append(f"pin\t{full}\t{value:.6f}\t{value:.6f}")
        rows += [f"port\t{name}\t10.000000\t10.000000" for name, _ in PORTS]
        (folder / f"slew_{mode}.tsv").write_text("\n".join(rows + [f"end\t{len(rows)}"]) + "\n")

        report = ["max capacitance", "", "Pin                                     Limit      Cap    Slack",
                  "---------------------------------------------------------------"]
        for name, master, pins in cells:
            for pin in pins:
                if pin in OUTPUT_PINS:
                    load = 6.0 if master.startswith("HB") else 1.5
                    report += [f"{plain(name)}/{pin}   23.040    {load:.3f}   {23.04 - load:.3f} (MET)", ""]
        (folder / f"capacitance_{mode}.rpt").write_text("\n".join(report) + "\n")

        notes = ["layout\t/layout/final.def", f"mode\t{mode}", "constraints\tfunc.sdc", "parasitics\tspef SS.spef",
                 "routed_nets\t40", "end\t5"]
        (folder / f"session_{mode}.tsv").write_text("\n".join(notes) + "\n")
    (folder / "scan_chains.txt").write_text(LISTING)


def run(folder, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--dir", str(folder), "--scan-listing",
                             str(folder / "scan_chains.txt"), *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def table_row(output, title):
    match = re.search(rf"^{re.escape(title)}\s+(\d+)\s+(\d+)", output, re.M)
    return (int(match.group(1)), int(match.group(2))) if match else None


class HoldCensus(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="hold_census_"))

    def tearDown(self):
        shutil.rmtree(self.folder)

    def test_good_dumps(self):
        print("census of a good design, bounds applied", flush=True)
        write_dumps(self.folder)
        code, output = run(self.folder, "--bounds")
        self.assertEqual(code, 0, output)
        self.assertEqual(table_row(output, "scan input only"), (1, 1), output)
        self.assertEqual(table_row(output, "D net shared by functional and shift paths"), (1, 1), output)
        self.assertEqual(table_row(output, "macro input"), (1, 2), output)
        self.assertEqual(table_row(output, "synchronizer or crossing"), (1, 1), output)
        self.assertRegex(output, r"synchronizer first stage\s+1\s+1")
        self.assertRegex(output, r"same leaf\s+1\s+0\s+0")
        self.assertRegex(output, r"same gate\s+1\s+0\s+0")
        self.assertRegex(output, r"other subtree\s+1\s+1\s+1")
        self.assertRegex(output, r"flops behind a clock gate\s+2")
        self.assertRegex(output, r"flops with no clock gate above them\s+3")
        self.assertRegex(output, r"clock tree buffers\s+6")
        self.assertIn("check: scan_listing: PASS", output)
        self.assertIn("check: delay_cells: PASS", output)
        self.assertIn("check: slew: PASS worst slew 0.040 ns", output)

    def test_delay_cell_as_repeater(self):
        print("a delay cell used as a repeater must fail", flush=True)
        cells = [cell for cell in CELLS if cell[0] != "input2"]
        cells.append(("rebuffer9", "HB1xp67_ASAP7_75t_R", {"A": "din", "Y": "din_buffered"}))
        write_dumps(self.folder, cells)
        code, output = run(self.folder)
        self.assertEqual(code, 1, output)
        self.assertIn("check: delay_cells: FAIL 1 delay cells that are no hold buffers: rebuffer9", output)

    def test_delay_cell_before_macro_warns(self):
        print("a delay cell as the hold buffer before a macro pin is a warning", flush=True)
        cells = [(name, "HB1xp67_ASAP7_75t_R" if name == "hold4" else master, pins) for name, master, pins in CELLS]
        write_dumps(self.folder, cells)
        code, output = run(self.folder)
        self.assertEqual(code, 0, output)
        self.assertIn("WARNING delay cell hold4 (HB1xp67_ASAP7_75t_R) drives 6.00 fF", output)
        self.assertIn("WARNING delay cell hold4 (HB1xp67_ASAP7_75t_R) drives a macro pin", output)

    def test_bounds_exceeded(self):
        print("each bound exceeded must fail", flush=True)
        write_dumps(self.folder, slew_ps={"hold5/Y": 260.0})
        code, output = run(self.folder, "--bounds", "--max-hold-buffers", "4", "--max-cells", "20")
        self.assertEqual(code, 1, output)
        self.assertIn("check: hold_buffers: FAIL 5 hold buffers, at most 4", output)
        self.assertIn("check: cells: FAIL 26 final cells, at most 20", output)
        self.assertIn("check: slew: FAIL worst slew 0.260 ns at hold5/Y, at most 0.25 ns", output)
        code, output = run(self.folder)
        self.assertEqual(code, 0, output)
        self.assertIn("bounds not applied", output)

    def test_unparsed_line(self):
        print("an unparsed line in each kind of dump must fail", flush=True)
        for name in ("netlist.tsv", "slew_shift.tsv", "capacitance_lifted.rpt", "session_func.tsv"):
            write_dumps(self.folder)
            path = self.folder / name
            lines = path.read_text().splitlines()
            lines.insert(2, "Warning: something the dump does not hold")
            path.write_text("\n".join(lines) + "\n")
            code, output = run(self.folder)
            self.assertEqual(code, 1, output)
            self.assertIn("cannot read 'Warning: something", output)
            self.assertNotIn("check:", output)

    def test_missing_and_cut_dumps(self):
        print("a missing dump, a cut-off dump and a stale listing must fail", flush=True)
        write_dumps(self.folder)
        (self.folder / "slew_shift.tsv").unlink()
        code, output = run(self.folder)
        self.assertEqual(code, 1, output)
        self.assertIn("cannot read", output)

        write_dumps(self.folder)
        path = self.folder / "netlist.tsv"
        path.write_text("\n".join(path.read_text().splitlines()[:-1]) + "\n")
        code, output = run(self.folder)
        self.assertEqual(code, 1, output)
        self.assertIn("has no end row", output)

        write_dumps(self.folder)
        (self.folder / "capacitance_func.rpt").write_text("max capacitance\n\n")
        code, output = run(self.folder)
        self.assertEqual(code, 1, output)
        self.assertIn("holds no capacitance rows", output)

        write_dumps(self.folder)
        listing = self.folder / "scan_chains.txt"
        lines = listing.read_text().splitlines()
        lines[2], lines[3] = lines[3], lines[2]
        listing.write_text("\n".join(lines) + "\n")
        code, output = run(self.folder)
        self.assertEqual(code, 1, output)
        self.assertIn("check: scan_listing: FAIL 1 of 1 chains differ", output)

    def test_case_analysis_kept(self):
        print("a lifted session that leaves the scan enable tree without slew must fail", flush=True)
        write_dumps(self.folder, tree_live=False)
        code, output = run(self.folder)
        self.assertEqual(code, 1, output)
        self.assertIn("case analysis was not lifted", output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
