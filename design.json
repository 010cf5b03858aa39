{
  "top": "order_encoder",
  "files": [
    "rtl/assembly.sv",
    "rtl/byte_aligner.sv",
    "rtl/byte_crossbar.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_ingress.sv",
    "rtl/config_unit.sv",
    "rtl/desc_ram.sv",
    "rtl/descriptor_fetch.sv",
    "rtl/egress_buffer.sv",
    "rtl/egress_read.sv",
    "rtl/egress_write.sv",
    "rtl/egress_writer.sv",
    "rtl/encode_lane.sv",
    "rtl/group_drain.sv",
    "rtl/group_path.sv",
    "rtl/header_writer.sv",
    "rtl/lane_queue.sv",
    "rtl/offset_allocator.sv",
    "rtl/order_encoder.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/select.sv",
    "rtl/session_table.sv",
    "rtl/staging_control.sv",
    "rtl/staging_ram.sv",
    "rtl/sync_cell.sv",
    "rtl/template_directory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mac_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "order_encoder_tb",
    "files": [
      "tb/order_encoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=templates",
      "+test=groups",
      "+test=sessions",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_sweep",
      "+test=random",
      "+test=short_records",
      "+test=lane_throughput"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/order_encoder.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/order_encoder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_message",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}