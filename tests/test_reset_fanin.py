#!/usr/bin/env python3
"""Reset fan-in check on small netlists"""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "reset_fanin.py"

LIBERTY = """library (small) {
  cell (BUFx2) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND2x2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (TIEHIx1) {
    pin (H) { direction : output; function : "1"; }
  }
  cell (DFFHQNx1) {
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (DFFASRHQNx1) {
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESETN) { direction : input; }
    pin (SETN) { direction : input; }
    ff (IQN,IQNN) {
      clear : "!SETN";
      clocked_on : "CLK";
      next_state : "!D";
      preset : "!RESETN";
    }
  }
  cell (ICGx1) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; }
  }
}
"""

MACROS = """library (macros) {
  cell(fakeregfile_128x64) {
    memory() {
      type : ram;
    }
    pin(wclk) { direction : input; }
    pin(wen_in) { direction : input; }
    bus(waddr_in) { direction : input; }
    bus(wdata_in) { direction : input; }
    bus(wmask_in) { direction : input; }
    pin(rclk) { direction : input; }
    bus(rdata_out) { direction : output; }
  }
  cell(fakeram7_128x64) {
    memory() {
      type : ram;
    }
    pin(clk) { direction : input; }
    pin(we_in) { direction : input; }
    pin(ce_in) { direction : input; }
    bus(addr_in) { direction : input; }
    bus(wd_in) { direction : input; }
    bus(rd_out) { direction : output; }
  }
}
"""


def netlist(enable_reset="tie_high", entry_set="tie_high", seed_reset="1'b1"):
    """One lane with every pin group. The named nets drive the asynchronous pins of three registers."""
    return f"""// small lane
module order_encoder(core_clk, core_rst_n, din, addr);
  input core_clk;
  input core_rst_n;
  input din;
  input [1:0] addr;
  wire tie_high;
  wire reset_n;
  wire enable_q;
  wire enable;
  wire entry_q;
  wire seed_q;
  wire [1:0] rdata;
  TIEHIx1 tie (.H(tie_high));
  DFFHQNx1 \\u_core_reset.stage_q[1]$_DFF_PN0_  (.CLK(core_clk), .D(din), .QN(reset_n));
  DFFASRHQNx1 \\g_lane[0].u_lane.u_egress.u_write.open_q$_DFF_PN0_  (.CLK(core_clk), .D(din), .QN(enable_q),
    .RESETN({enable_reset}), .SETN(tie_high));
  AND2x2 _001_ (.A(enable_q), .B(din), .Y(enable));
  DFFASRHQNx1 \\g_lane[0].u_lane.u_egress.u_write.msg_write_q[0]$_DFF_PN0_  (.CLK(core_clk), .D(din),
    .QN(entry_q), .RESETN(tie_high), .SETN({entry_set}));
  ICGx1 \\g_lane[0].u_lane.u_egress.u_write.g_entry[0].u_entry_gate.u_icg  (.CLK(core_clk), .ENA(entry_q),
    .SE(1'b0), .GCLK());
  DFFHQNx1 \\g_lane[0].u_lane.u_egress.u_write.g_entry[0].entry_q[0]$_DFF_P_  (.CLK(core_clk), .D(din), .QN());
  DFFASRHQNx1 \\g_lane[0].u_lane.u_sessions.seed_q$_DFF_PN0_  (.CLK(core_clk), .D(din), .QN(seed_q),
    .RESETN({seed_reset}), .SETN(1'b1));
  fakeregfile_128x64 \\g_lane[0].u_lane.u_egress.g_bank[0].u_regfile.u_regfile  (.wclk(core_clk), .wen_in(enable),
    .waddr_in(addr), .wdata_in({{din, din}}), .wmask_in({{tie_high, tie_high}}), .rclk(core_clk), .rdata_out(rdata));
  fakeregfile_128x64 \\g_lane[0].u_lane.u_sessions.u_table.u_regfile  (.wclk(core_clk), .wen_in(seed_q),
    .waddr_in(rdata), .wdata_in({{din, din}}), .wmask_in({{tie_high, tie_high}}), .rclk(core_clk), .rdata_out());
  fakeram7_128x64 \\g_lane[0].u_lane.u_fetch.u_store.u_low  (.clk(core_clk), .we_in(din), .ce_in(tie_high),
    .addr_in(addr), .wd_in({{din, din}}), .rd_out());
endmodule
"""


class ResetFaninTest(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="reset_fanin_"))
        (self.folder / "small.lib").write_text(LIBERTY)
        (self.folder / "macros.lib").write_text(MACROS)

    def run_check(self, text, *liberty):
        path = self.folder / "netlist.v"
        path.write_text(text)
        liberty = liberty or (str(self.folder / "*.lib"),)
        options = [item for pattern in liberty for item in ("--liberty", pattern)]
        result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(path), *options,
                                 "--out", str(self.folder / "report.txt")], capture_output=True, text=True)
        print(result.stdout, end="")
        return result.returncode, result.stdout

    def test_good_netlist_passes(self):
        status, output = self.run_check(netlist())
        self.assertEqual(status, 0, output)
        self.assertIn("reset_fanin: PASS", output)
        self.assertEqual(output.count(": PASS "), 4)

    def test_reset_behind_write_enable_fails(self):
        status, output = self.run_check(netlist(enable_reset="reset_n"))
        self.assertEqual(status, 1, output)
        self.assertIn("check: lane0_egress_buffer: FAIL", output)
        self.assertIn("g_lane[0].u_lane.u_egress.u_write.open_q", output)
        self.assertIn("check: lane0_session_table: PASS", output)
        report = (self.folder / "report.txt").read_text()
        self.assertIn("RESETN from u_core_reset.stage_q[1]$_DFF_PN0_", report)

    def test_preset_behind_gate_enable_fails(self):
        status, output = self.run_check(netlist(entry_set="core_rst_n"))
        self.assertEqual(status, 1, output)
        self.assertIn("check: lane0_message_length_entries: FAIL", output)
        self.assertIn("msg_write_q[0]", output)

    def test_reset_behind_macro_output_stops_at_the_macro(self):
        # the session table's address comes from the egress buffer's read data, which no reset reaches
        status, output = self.run_check(netlist(seed_reset="reset_n"))
        self.assertEqual(status, 1, output)
        self.assertIn("check: lane0_session_table: FAIL", output)
        self.assertIn("check: lane0_egress_buffer: PASS", output)

    def test_missing_group_cannot_pass(self):
        text = netlist().replace("u_fetch.u_store", "u_other.u_store")
        status, output = self.run_check(text)
        self.assertEqual(status, 2, output)
        self.assertIn("descriptor store", output)

    def test_unknown_cell_cannot_pass(self):
        status, output = self.run_check(netlist(), str(self.folder / "small.lib"))
        self.assertEqual(status, 2, output)
        self.assertIn("is in no Liberty file given", output)

    def test_missing_netlist_cannot_pass(self):
        result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(self.folder / "none.v"), "--liberty",
                                 str(self.folder / "*.lib")], capture_output=True, text=True)
        self.assertEqual(result.returncode, 2, result.stdout)


if __name__ == "__main__":
    unittest.main(verbosity=2)
