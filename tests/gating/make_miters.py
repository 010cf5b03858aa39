#!/usr/bin/env python3
"""Write a miter testbench for each unit that the clock gating change touched.

Each bench runs the gated unit beside its copy at a reference commit (release 1.0 unless --base names
another) on the same random inputs, resets included, and compares every output after every clock edge.
"""
import argparse
import re
import subprocess
from pathlib import Path

BASE_COMMIT = "594fc2a"
RELEASES = {"594fc2a": "release 1.0", "7594ef2": "release 1.1"}
UNITS = ["template_directory", "config_unit", "descriptor_fetch", "byte_aligner",
         "group_drain", "offset_allocator", "egress_read", "egress_write"]

# Stimulus adjustments, applied after the random draw of every input
STIMULUS = {
    "config_unit": """
      command_valid = ($urandom_range(0, 3) != 0);
      command_data[7:0] = 8'($urandom_range(0, 3));
      command_data[22:16] = 7'($urandom_range(0, 3));
      command_data[135:128] = 8'($urandom_range(0, 8));
      command_data[143:136] = 8'($urandom_range(1, 4));
      command_data[151:144] = 8'($urandom_range(1, 8));
      command_data[159:152] = 8'($urandom_range(0, 24));
      command_data[167:160] = 8'($urandom_range(0, 3));
      // a row that every rule accepts, one copy slot of 8 bytes into beat 0 with a block of 8
      if ($urandom_range(0, 3) != 0) ram_rdata = 128'h0800_0800;
""",
    "template_directory": """
      write_enable = ($urandom_range(0, 3) == 0);
      invalidate_enable = ($urandom_range(0, 3) == 0);
      write_index = 6'($urandom_range(0, 3));
      lookup_index = 6'($urandom_range(0, 3));
      record_index = 6'($urandom_range(0, 3));
      write_first = 7'($urandom_range(0, 6));
      invalidate_row = 7'($urandom_range(0, 8));
""",
    "offset_allocator": """
      clear = ($urandom_range(0, 15) == 0);
      open_take = ($urandom_range(0, 3) == 0);
      entry_take = !open_take && ($urandom_range(0, 1) == 0);
      last_take = ($urandom_range(0, 15) == 0);
      item_block = 6'($urandom_range(0, 32));
""",
    "group_drain": """
      prepare = ($urandom_range(0, 31) == 0);
      instance_total = 4'($urandom_range(0, 8));
      entry_total = 9'($urandom_range(0, 20));
""",
    "byte_aligner": """
      prepare = ($urandom_range(0, 15) == 0);
""",
    "egress_read": """
      core_up = ($urandom_range(0, 15) != 0);
      core_ack = ($urandom_range(0, 15) == 0);
""",
    "egress_write": """
      mac_up = ($urandom_range(0, 15) != 0);
      mac_ack = ($urandom_range(0, 15) == 0);
""",
}

# Events counted in the gated copy, to show that the bench reached them
COVERS = {
    "template_directory": {
        "write_meets_clear": "new_unit.write_enable && new_unit.invalidate_q && new_unit.covers_q[new_unit.write_index]",
        "write_during_row_write": "new_unit.write_enable && new_unit.invalidate_enable && new_unit.covers[new_unit.write_index]",
        "lookup_of_written_entry": "new_unit.write_enable && new_unit.write_index == new_unit.lookup_index",
        "lookup_of_cleared_entry": "new_unit.invalidate_q && new_unit.covers_q[new_unit.lookup_index]",
        "record_of_written_entry": "new_unit.write_enable && new_unit.write_index == new_unit.record_index",
    },
    "config_unit": {
        "check_done_pass": "new_unit.check_done && !new_unit.failed_q",
        "check_done_fail": "new_unit.check_done && new_unit.failed_q",
        "row_write": "new_unit.invalidate_enable",
    },
    "descriptor_fetch": {"start_message": "new_unit.start_message", "config_record": "new_unit.start_config"},
    "byte_aligner": {"advance": "new_unit.advance", "produce": "new_unit.produce"},
    "group_drain": {"take_header": "new_unit.take_header", "take_entry": "new_unit.take_entry"},
    "offset_allocator": {"open_accept": "new_unit.open_accept", "entry_write": "new_unit.entry_write",
                         "header_load": "new_unit.header_load"},
    "egress_read": {"start": "new_unit.start", "issue": "new_unit.issue", "clear": "new_unit.clear"},
    "egress_write": {"publish": "new_unit.publish", "clear": "new_unit.clear"},
}

# Events counted in the gated copy when the reset is asserted, after the inputs of the cycle are drawn
RESET_COVERS = {
    "template_directory": {
        "reset_during_write": "new_unit.write_enable",
        "reset_during_clear": "new_unit.invalidate_q && new_unit.covers_q != '0",
        "reset_during_write_and_clear": "new_unit.write_enable && new_unit.invalidate_q && new_unit.covers_q != '0",
    },
}

PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]+\])*)\s*(\w+)\s*,?\s*$")


def width(dims):
    total = 1
    for high, low in re.findall(r"\[(\d+):(\d+)\]", dims):
        total *= int(high) - int(low) + 1
    return total


def ports(text):
    header = text.split(");", 1)[0]
    found = []
    for line in header.splitlines():
        match = PORT.match(line.split("//")[0])
        if match:
            found.append((match.group(1), width(match.group(2)), match.group(3)))
    return found


def bench(unit, unit_ports, base_ports, base_name):
    lines = [f"// Miter of the gated {unit} against {base_name}", "", "`timescale 1ns/1ps", "",
             f"module {unit}_miter;", "",
             "  localparam int CYCLES = 200000;", "",
             "  logic clk = 1'b0;", "  logic rst_n = 1'b0;", "  logic scan_en = 1'b0;"]
    for direction, bits, name in unit_ports:
        if name in ("clk", "rst_n", "scan_en"):
            continue
        if direction == "input":
            lines.append(f"  logic [{bits - 1}:0] {name};")
        else:
            lines.append(f"  logic [{bits - 1}:0] {name}_new;")
            lines.append(f"  logic [{bits - 1}:0] {name}_base;")
    lines += ["", "  always #0.5 clk = ~clk;", ""]
    for copy in ("new", "base"):
        module = unit if copy == "new" else f"{unit}_base"
        connections = []
        for direction, _, name in unit_ports:
            if copy == "base" and name not in base_ports:
                continue
            signal = name if direction == "input" or name in ("clk", "rst_n", "scan_en") else f"{name}_{copy}"
            connections.append(f"    .{name}({signal})")
        lines.append(f"  {module} {copy}_unit (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines += ["  function automatic logic [1023:0] draw();",
              "    for (int i = 0; i < 32; i++) draw[32 * i +: 32] = $urandom;",
              "  endfunction", ""]
    lines += ["  task automatic randomize_inputs();"]
    for direction, bits, name in unit_ports:
        if direction != "input" or name in ("clk", "rst_n", "scan_en"):
            continue
        if bits <= 7:
            lines.append(f"    {name} = ($urandom_range(0, 1) == 0) ? {bits}'($urandom_range(0, 3)) : {bits}'(draw());")
        else:
            lines.append(f"    {name} = {bits}'(draw());")
    lines.append(STIMULUS.get(unit, ""))
    lines += ["  endtask", ""]
    covers = COVERS.get(unit, {})
    reset_covers = RESET_COVERS.get(unit, {})
    for label in [*covers, *reset_covers]:
        lines.append(f"  int cover_{label} = 0;")
    lines += ["  int mismatches = 0;", "  int resets = 0;", ""]
    lines += ["  // Compare every output just before the next edge",
              "  task automatic compare(int cycle);"]
    for direction, _, name in unit_ports:
        if direction == "output":
            lines.append(f"    if ({name}_new !== {name}_base) begin")
            lines.append("      mismatches++;")
            lines.append(f"      if (mismatches <= 10) $display(\"MISMATCH cycle %0d {name} gated %h release %h\", "
                         f"cycle, {name}_new, {name}_base);")
            lines.append("    end")
    lines += ["  endtask", ""]
    lines += ["  initial begin",
              "    randomize_inputs();",
              "    repeat (3) @(posedge clk);",
              "    #0.2 rst_n = 1'b1;",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      @(negedge clk);",
              "      if (rst_n) compare(cycle);",
              "      randomize_inputs();",
              "      // assert the reset in a random cycle, 0.3 ns after the falling edge, and release it after a few edges",
              "      if (rst_n && $urandom_range(0, 999) == 0) begin",
              "        resets++;",
              "        #0.3 rst_n = 1'b0;",
              *[f"        if ({expression}) cover_{label}++;" for label, expression in reset_covers.items()],
              "        repeat ($urandom_range(1, 3)) @(posedge clk);",
              "        #0.2 rst_n = 1'b1;",
              "      end",
              "      @(posedge clk);"]
    for label, expression in covers.items():
        lines.append(f"      if (rst_n && ({expression})) cover_{label}++;")
    lines += ["    end"]
    for label in [*covers, *reset_covers]:
        lines.append(f"    $display(\"cover {label} %0d\", cover_{label});")
    lines += [f"    $display(\"{unit}: %0d cycles, %0d resets, %0d mismatches\", CYCLES, resets, mismatches);",
              "    if (mismatches == 0) $display(\"MITER PASS\"); else $display(\"MITER FAIL\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the benches and the reference copies")
    parser.add_argument("--base", default=BASE_COMMIT, help=f"reference commit (default {BASE_COMMIT})")
    args = parser.parse_args()
    base_name = RELEASES.get(args.base, f"commit {args.base}")
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"reference: {base_name} ({args.base})")
    for unit in UNITS:
        new_text = Path(f"rtl/{unit}.sv").read_text()
        base_text = subprocess.run(["git", "show", f"{args.base}:rtl/{unit}.sv"], check=True,
                                   capture_output=True, text=True).stdout
        base_ports = {name for _, _, name in ports(base_text)}
        base_text = re.sub(rf"\bmodule\s+{unit}\b", f"module {unit}_base", base_text, count=1)
        (args.out / f"{unit}_base.sv").write_text(base_text)
        (args.out / f"{unit}_miter.sv").write_text(bench(unit, ports(new_text), base_ports, base_name))
        print(f"wrote {unit}_miter.sv")


if __name__ == "__main__":
    main()
