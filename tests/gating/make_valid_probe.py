#!/usr/bin/env python3
"""Write a probe that counts unknown template directory valid bits in a four-state run of the testbench.

The probe watches every valid bit of the design under order_encoder_tb.dut, in the RTL or in a netlist,
from the end of the power-on reset, and prints its count when the run ends. It also counts the clears
whose covered entries hold an unknown bit, the case that could make a valid bit unknown.
"""
import argparse
import re
from pathlib import Path

LANES = 2
ENTRIES = 64
TOP = "order_encoder_tb.dut"


def netlist_flops(text, register):
    # Map (lane, index) to the flop's inverted output, or (lane, None) for a single flop
    pattern = re.compile(r"^\s*\w+\s+\\(g_lane\[(\d)\]\.u_lane\.u_directory\." + register
                         + r"(?:\[(\d+)\])?\$\S*)\s*\(", re.M)
    flops = {}
    for match in pattern.finditer(text):
        index = int(match.group(3)) if match.group(3) is not None else None
        flops[(int(match.group(2)), index)] = f"{TOP}.\\{match.group(1)} .QN"
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--netlist", help="gate netlist, else the RTL")
    args = parser.parse_args()
    valid = {}
    covers = {}
    clear = {}
    if args.netlist:
        text = Path(args.netlist).read_text()
        valid = netlist_flops(text, r"valid_q")
        covers = netlist_flops(text, r"covers_q")
        clear = {lane: f"!{name}" for (lane, _), name in netlist_flops(text, r"invalidate_q").items()}
    else:
        for lane in range(LANES):
            directory = f"{TOP}.g_lane[{lane}].u_lane.u_directory"
            clear[lane] = f"{directory}.invalidate_q"
            for entry in range(ENTRIES):
                valid[(lane, entry)] = f"{directory}.valid_q[{entry}]"
                covers[(lane, entry)] = f"{directory}.covers_q[{entry}]"
    for label, found, want in (("valid bits", valid, LANES * ENTRIES), ("covered entry bits", covers, LANES * ENTRIES),
                               ("clear flops", clear, LANES)):
        if len(found) != want:
            raise SystemExit(f"make_valid_probe: found {len(found)} {label}, expected {want}")

    bits = [valid[key] for key in sorted(valid)]
    lines = ["// Unknown directory valid bits", "", "module valid_probe;", "",
             f"  logic [{len(bits) - 1}:0] valid;",
             f"  logic [{LANES - 1}:0] clear;",
             f"  logic [{ENTRIES - 1}:0] covers [{LANES}];",
             "  int samples = 0;", "  int unknown = 0;", "  int unknown_clears = 0;",
             "  realtime first = 0.0;", "  bit watching = 1'b0;", ""]
    lines += [f"  assign valid[{index}] = {bit};" for index, bit in enumerate(bits)]
    for lane in range(LANES):
        lines.append(f"  assign clear[{lane}] = {clear[lane]};")
        lines += [f"  assign covers[{lane}][{entry}] = {covers[(lane, entry)]};" for entry in range(ENTRIES)]
    lines += ["",
              "  // Watch from the third edge after the power-on reset",
              "  initial begin",
              "    @(posedge order_encoder_tb.core_rst_n);",
              "    repeat (3) @(posedge order_encoder_tb.core_clk);",
              "    watching = 1'b1;",
              "  end", "",
              "  always @(negedge order_encoder_tb.core_clk) begin",
              "    if (watching) begin",
              "      samples++;",
              "      if ($isunknown(valid)) begin",
              "        if (unknown == 0) first = $realtime;",
              "        unknown++;",
              "      end",
              f"      for (int lane = 0; lane < {LANES}; lane++) begin",
              "        if (clear[lane] === 1'b1 && $isunknown(covers[lane])) unknown_clears++;",
              "      end",
              "    end",
              "  end", "",
              "  final begin",
              f"    $display(\"valid probe: {len(bits)} bits, %0d samples, %0d with an unknown bit, first at %0.3f ns, "
              "%0d clears of unknown covered entries\",",
              "             samples, unknown, first, unknown_clears);",
              "  end", "", "endmodule", ""]
    args.out.write_text("\n".join(lines))
    print(f"make_valid_probe: {len(bits)} valid bits into {args.out}")


if __name__ == "__main__":
    main()
