#!/usr/bin/env python3
"""Clock gating report on small netlists"""

import json
import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_gating.py"

HEADER = """module order_encoder (core_clk, mac_clk, scan_en, data, result);
 input core_clk;
 input mac_clk;
 input scan_en;
 input [1:0] data;
 output result;
"""

LIMITS = """kind = "block"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.0
"""

SPEC = """Clocking
--------

Registers without a clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ROWS
"""

GOOD_ROWS = [
    ("``g_lane[*].u_lane.u_sessions.*``", "the session registers load on every clock"),
    ("``u_mac_side.*``", "output register, loaded on every clock"),
    ("``u_core_reset.*``", "reset synchronizer, clocked while the gates are held"),
]


def flop(name, clock):
    output = re.sub(r"\W", "_", name)
    return f" SDFHx1_ASAP7_75t_R \\{name}  (.CLK({clock}), .QN({output}), .D(data[0]), .SE(scan_en), .SI(data[1]));"


def design(gated=9, ungated=(("g_lane[0].u_lane.u_sessions", 1),), extra=()):
    """Return the netlist lines: a gated tree on core_clk, ungated flops on the root, a macro and logic."""
    lines = [
        " BUFx4_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk), .Y(clock_root));",
        " ICGx3_ASAP7_75t_L \\g_lane[0].u_lane.u_queue.u_gate.u_icg  (.ENA(data[0]), .GCLK(gated_clock), "
        ".SE(scan_en), .CLK(clock_root));",
        " BUFx8_ASAP7_75t_L clkbuf_1_gated (.A(gated_clock), .Y(gated_leaf));",
        " BUFx4_ASAP7_75t_L clkbuf_2_macro (.A(clock_root), .Y(macro_clock));",
        " fakeram_256x64 \\g_lane[0].u_lane.u_group.u_ram  (.rd_out({ram_out[1], ram_out[0]}), "
        ".clk(macro_clock), .addr_in({data[1], data[0]}));",
        " NAND2xp33_ASAP7_75t_R _100_ (.A(ram_out[0]), .B(ram_out[1]), .Y(logic_out));",
        " BUFx2_ASAP7_75t_R rebuffer1 (.A(logic_out), .Y(repaired));",
        " BUFx2_ASAP7_75t_R hold2 (.A(repaired), .Y(held));",
        " BUFx4_ASAP7_75t_L output3 (.A(held), .Y(result));",
        " SDFHx1_ASAP7_75t_R \\u_mac_side.q$_DFF_P_  (.CLK(mac_clk), .QN(mac_q), .D(data[0]), .SE(scan_en), "
        ".SI(data[1]));",
        " FILLER_ASAP7_75t_L FILLER_0_1 ();",
        " TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_1 ();",
    ]
    for index in range(gated):
        lines.append(flop(f"g_lane[0].u_lane.u_queue.beat_q[{index}]$_DFFE_PP_", "gated_leaf"))
    for prefix, count in ungated:
        for index in range(count):
            lines.append(flop(f"{prefix}.seq_q[{index}]$_DFF_P_", "clock_root"))
    lines.extend(extra)
    return lines


class ClockGating(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.work = Path(tempfile.mkdtemp(prefix="clock_gating_"))

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.work)

    def build(self, name, lines=None, rows=GOOD_ROWS, spec=None, power_offset_mw=0.0, edit_table=None):
        """Write a netlist, a power table, a sign-off report, a limits file and a specification."""
        folder = self.work / name
        folder.mkdir()
        lines = design() if lines is None else lines
        (folder / "final.v").write_text(HEADER + "\n".join(lines) + "\nendmodule\n")

        # Give every cell a power, and fill and taps none
        table = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
        total_w = 0.0
        stated_mw = 0.0
        for line in lines:
            if line.split()[0] == "assign":
                continue
            cell, instance = line.split()[:2]
            instance = instance.lstrip("\\")
            power = 0.0 if cell.startswith(("FILLER", "TAPCELL")) else 1e-5 if cell.startswith("fake") else 1e-6
            stated_mw += 3.0 if cell == "fakeram_256x64" else 0.0
            total_w += power
            table.append(f"{instance}\t{cell}\t{power * 0.6}\t{power * 0.3}\t{power * 0.1}\t{power}")
        if edit_table:
            table = edit_table(table)
        (folder / "instances.tsv").write_text("\n".join(table) + "\n")
        report = {"figures": {"power_mw": total_w * 1e3 + stated_mw + power_offset_mw},
                  "inputs": {"build/pnr/final.def": "0123456789abcdef"}}
        (folder / "report.json").write_text(json.dumps(report))
        (folder / "limits.toml").write_text(LIMITS)
        if spec is None:
            width = max(len(pattern) for pattern, _ in rows)
            border = f"{'=' * width}  {'=' * 50}"
            body = [border, f"{'Registers'.ljust(width)}  Reason", border]
            body += [f"{pattern.ljust(width)}  {reason}".rstrip() for pattern, reason in rows]
            spec = SPEC.replace("ROWS", "\n".join(body + [border]))
        (folder / "specification.rst").write_text(spec)
        return folder

    def run_script(self, folder, *options):
        command = [sys.executable, str(SCRIPT), "--netlist", str(folder / "final.v"),
                   "--power", str(folder / "instances.tsv"), "--report", str(folder / "report.json"),
                   "--limits", str(folder / "limits.toml"), "--spec", str(folder / "specification.rst"),
                   "--out", str(folder / "report.rst"), *options]
        run = subprocess.run(command, capture_output=True, text=True)
        lines = run.stdout.strip().splitlines() or [""]
        last = next((line for line in lines if ": FAIL" in line), lines[-1])
        print(f"  {folder.name}: exit {run.returncode}, {last}", flush=True)
        return run

    def assert_fails(self, run, message):
        self.assertEqual(run.returncode, 1, run.stdout + run.stderr)
        self.assertIn(message, run.stdout)

    def test_good_input_passes(self):
        folder = self.build("good")
        run = self.run_script(folder)
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertIn("check: share: PASS 81.8% of 11 flops", run.stdout)
        self.assertIn("check: reasons: PASS", run.stdout)
        self.assertIn("the row ``u_core_reset.*`` matches no ungated flop", run.stdout)
        report = (folder / "report.rst").read_text()
        self.assertIn("Generated by ``scripts/clock_gating.py", report)
        self.assertRegex(report, r"flops behind a clock gate\s+9\s+0\.01")
        self.assertRegex(report, r"clock tree buffers\s+3\s")
        self.assertRegex(report, r"macros, the stated figures that sign-off adds\s+1\s+3\.00")
        self.assertRegex(report, r"repair buffers \(rebuffer\*\)\s+1\s")
        self.assertRegex(report, r"hold buffers \(hold\*\)\s+1\s")
        self.assertRegex(report, r"clock gates\s+1\s")
        self.assertRegex(report, r"total\s+11\s+9\s+2\s+0\.00\s+81\.8%")

    def test_clock_through_assign(self):
        extra = [" assign alias_clock = clock_root;", flop("g_lane[0].u_lane.u_sessions.seed_q$_DFF_P_", "alias_clock")]
        run = self.run_script(self.build("assign", lines=design(gated=20, extra=extra)))
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertIn("check: share: PASS 87.0% of 23 flops", run.stdout)

    def test_baseline_needs_no_table(self):
        folder = self.build("baseline", spec="Clocking\n--------\n\nNo table here.\n")
        run = self.run_script(folder, "--baseline")
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertNotIn("check:", run.stdout)

    def test_missing_power_table_fails(self):
        folder = self.build("no_table")
        (folder / "instances.tsv").unlink()
        self.assert_fails(self.run_script(folder), "cannot read the power table")

    def test_short_power_line_fails(self):
        folder = self.build("short_line", edit_table=lambda table: table[:3] + [table[3].rsplit("\t", 1)[0]]
                            + table[4:])
        self.assert_fails(self.run_script(folder), "line 4: 5 columns, 6 expected")

    def test_power_not_a_number_fails(self):
        def edit(table):
            fields = table[5].split("\t")
            fields[3] = "0.1mW"
            return table[:5] + ["\t".join(fields)] + table[6:]

        folder = self.build("not_a_number", edit_table=edit)
        self.assert_fails(self.run_script(folder), "line 6: a power that is not a number")

    def test_negative_internal_power_counts(self):
        # Liberty internal power may be below zero; the row stays, and the total is the sum
        def edit(table):
            fields = table[5].split("\t")
            internal, switching, leakage = -1e-9, float(fields[3]), float(fields[4])
            fields[2], fields[5] = repr(internal), repr(internal + switching + leakage)
            return table[:5] + ["\t".join(fields)] + table[6:]

        run = self.run_script(self.build("negative_internal", power_offset_mw=-1e-6, edit_table=edit))
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertIn("1 of them with a negative internal power", run.stdout + run.stderr)

    def test_negative_leakage_fails(self):
        def edit(table):
            fields = table[5].split("\t")
            fields[4] = "-1e-07"
            fields[5] = repr(float(fields[2]) + float(fields[3]) - 1e-07)
            return table[:5] + ["\t".join(fields)] + table[6:]

        folder = self.build("negative_leakage", edit_table=edit)
        self.assert_fails(self.run_script(folder), "line 6: a negative switching or leakage power")

    def test_total_not_the_sum_fails(self):
        def edit(table):
            fields = table[5].split("\t")
            fields[5] = repr(float(fields[5]) * 1.01)
            return table[:5] + ["\t".join(fields)] + table[6:]

        folder = self.build("total_not_sum", edit_table=edit)
        self.assert_fails(self.run_script(folder), "line 6: the total is not the sum of its parts")

    def test_low_share_fails(self):
        folder = self.build("low_share", lines=design(gated=4, ungated=(("g_lane[0].u_lane.u_sessions", 5),)))
        run = self.run_script(folder)
        self.assert_fails(run, "check: share: FAIL 40.0% of 10 flops behind a clock gate, at least 80% asked")
        self.assertIn("check: reasons: PASS", run.stdout)

    def test_ungated_flop_without_reason_fails(self):
        lines = design(gated=20, ungated=(("g_lane[0].u_lane.u_sessions", 1), ("g_lane[1].u_lane.u_config", 2)))
        run = self.run_script(self.build("no_reason", lines=lines))
        self.assert_fails(run, "check: reasons: FAIL 2 of 4 ungated flops match no row")
        self.assertIn("configuration 2", run.stdout)
        self.assertIn("check: share: PASS", run.stdout)

    def test_unmatched_mac_flop_fails(self):
        rows = [row for row in GOOD_ROWS if "u_mac_side" not in row[0]]
        run = self.run_script(self.build("mac_flop", rows=rows + [("``u_mac_side.q``", "the name without $_DFF_P_")]))
        self.assert_fails(run, "check: reasons: FAIL 1 of 2 ungated flops match no row")
        self.assertIn("such as u_mac_side.q$_DFF_P_", run.stdout)

    def test_empty_reason_fails(self):
        rows = GOOD_ROWS + [("``g_lane[*].u_lane.u_config.*``", "")]
        self.assert_fails(self.run_script(self.build("empty_reason", rows=rows)),
                          "the row ``g_lane[*].u_lane.u_config.*`` gives no reason")

    def test_row_without_pattern_fails(self):
        rows = GOOD_ROWS + [("u_config", "a name without back-quotes")]
        self.assert_fails(self.run_script(self.build("bare_row", rows=rows)),
                          "is not one instance pattern in double back-quotes")

    def test_missing_spec_table_fails(self):
        folder = self.build("no_spec_table", spec="Clocking\n--------\n\nEvery register is gated.\n")
        self.assert_fails(self.run_script(folder), "has no table 'Registers without a clock gate'")

    def test_total_mismatch_fails(self):
        folder = self.build("total", power_offset_mw=0.2)
        self.assert_fails(self.run_script(folder), "against sign-off's power_mw")

    def test_unexpected_clock_driver_fails(self):
        extra = [" NAND2xp33_ASAP7_75t_R _200_ (.A(data[0]), .B(data[1]), .Y(logic_clock));",
                 flop("g_lane[0].u_lane.u_queue.odd_q$_DFF_P_", "logic_clock")]
        folder = self.build("logic_driver", lines=design(extra=extra))
        self.assert_fails(self.run_script(folder), "is driven by _200_ (NAND2xp33_ASAP7_75t_R, pin Y)")

    def test_clock_from_data_port_fails(self):
        extra = [flop("g_lane[0].u_lane.u_queue.odd_q$_DFF_P_", "scan_en")]
        folder = self.build("data_port", lines=design(extra=extra))
        self.assert_fails(self.run_script(folder), "traces to input port scan_en, which is no clock port")

    def test_undriven_clock_fails(self):
        extra = [flop("g_lane[0].u_lane.u_queue.odd_q$_DFF_P_", "floating")]
        folder = self.build("undriven", lines=design(extra=extra))
        self.assert_fails(self.run_script(folder), "the clock net floating has no driver")

    def test_clock_loop_fails(self):
        extra = [" BUFx4_ASAP7_75t_L clkbuf_3_a (.A(loop_b), .Y(loop_a));",
                 " BUFx4_ASAP7_75t_L clkbuf_3_b (.A(loop_a), .Y(loop_b));",
                 flop("g_lane[0].u_lane.u_queue.odd_q$_DFF_P_", "loop_a")]
        folder = self.build("loop", lines=design(extra=extra))
        self.assert_fails(self.run_script(folder), "the clock path loops through net loop_a")

    def test_instance_missing_from_table_fails(self):
        folder = self.build("missing_row", edit_table=lambda table: [row for row in table if "hold2" not in row])
        self.assert_fails(self.run_script(folder), "without a row in the power table: 1, such as hold2")

    def test_missing_filler_row_fails(self):
        folder = self.build("missing_filler", edit_table=lambda table: [row for row in table
                                                                        if "FILLER_0_1" not in row])
        self.assert_fails(self.run_script(folder), "without a row in the power table: 1, such as FILLER_0_1")


if __name__ == "__main__":
    unittest.main(verbosity=2)
