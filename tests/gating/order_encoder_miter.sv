// Gated and reference designs side by side

module order_encoder #(
  parameter int LANES       = 2,
  parameter int SCAN_CHAINS = 42
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   cmd_tvalid,
  output logic                   cmd_tready,
  input  logic [255:0]           cmd_tdata,
  input  logic [31:0]            cmd_tkeep,
  input  logic                   cmd_tlast,
  input  logic [63:0]            ts_value,
  input  logic                   mac_clk,
  input  logic                   mac_rst_n,
  output logic [LANES-1:0]       eg_tvalid,
  input  logic [LANES-1:0]       eg_tready,
  output logic [256*LANES-1:0]   eg_tdata,
  output logic [32*LANES-1:0]    eg_tkeep,
  output logic [LANES-1:0]       eg_tlast,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                 base_cmd_tready;
  logic [LANES-1:0]     base_eg_tvalid;
  logic [256*LANES-1:0] base_eg_tdata;
  logic [32*LANES-1:0]  base_eg_tkeep;
  logic [LANES-1:0]     base_eg_tlast;
  logic [SCAN_CHAINS-1:0] base_scan_out;

  order_encoder_gated #(.LANES(LANES), .SCAN_CHAINS(SCAN_CHAINS)) u_gated (.*);

  order_encoder_base #(.LANES(LANES), .SCAN_CHAINS(SCAN_CHAINS)) u_base (
    .core_clk, .core_rst_n, .cmd_tvalid, .cmd_tready(base_cmd_tready), .cmd_tdata, .cmd_tkeep, .cmd_tlast,
    .ts_value, .mac_clk, .mac_rst_n, .eg_tvalid(base_eg_tvalid), .eg_tready, .eg_tdata(base_eg_tdata),
    .eg_tkeep(base_eg_tkeep), .eg_tlast(base_eg_tlast), .scan_en, .test_mode, .scan_in,
    .scan_out(base_scan_out)
  );

  int mismatches = 0;

  // Compare the core side before each edge
  always @(negedge core_clk) begin
    if (cmd_tready !== base_cmd_tready) begin
      mismatches++;
      if (mismatches <= 10) $display("MITER MISMATCH [%0t] cmd_tready gated %b reference %b", $realtime, cmd_tready, base_cmd_tready);
    end
  end

  // Compare the egress streams before each edge
  always @(negedge mac_clk) begin
    if ({eg_tvalid, eg_tlast, eg_tkeep, eg_tdata} !== {base_eg_tvalid, base_eg_tlast, base_eg_tkeep, base_eg_tdata}) begin
      mismatches++;
      if (mismatches <= 10) $display("MITER MISMATCH [%0t] egress gated %b %b reference %b %b", $realtime, eg_tvalid,
                                     eg_tlast, base_eg_tvalid, base_eg_tlast);
    end
  end

  // Watch the gated design's directory writes, clears, row writes and lookups
  logic [LANES-1:0] directory_write;
  logic [LANES-1:0] directory_clear;
  logic [LANES-1:0] directory_row;
  logic [LANES-1:0] directory_lookup;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_directory
    assign directory_write[lane] = u_gated.g_lane[lane].u_lane.u_directory.write_enable;
    assign directory_clear[lane] = u_gated.g_lane[lane].u_lane.u_directory.invalidate_q;
    assign directory_row[lane] = u_gated.g_lane[lane].u_lane.u_directory.invalidate_enable;
    assign directory_lookup[lane] = u_gated.g_lane[lane].u_lane.u_fetch.start
                                    || u_gated.g_lane[lane].u_lane.u_fetch.started_q;
  end

  // Count the directory writes, and those that meet a row write, a clear or a lookup in their lane
  int directory_writes = 0;
  int writes_meeting_row = 0;
  int writes_meeting_lookup = 0;

  always @(posedge core_clk) begin
    directory_writes += $countones(directory_write);
    writes_meeting_row += $countones(directory_write & (directory_row | directory_clear));
    writes_meeting_lookup += $countones(directory_write & directory_lookup);
  end

  // Count the resets after power-on, and the core resets that meet a directory write or clear
  int core_resets = 0;
  int mac_resets = 0;
  int core_resets_in_write = 0;
  int core_resets_in_clear = 0;
  bit powered = 1'b0;

  always @(negedge core_rst_n) begin
    if (powered) begin
      core_resets++;
      if (directory_write != '0) core_resets_in_write++;
      if (directory_clear != '0) core_resets_in_clear++;
    end
  end

  always @(negedge mac_rst_n) begin
    if (powered) mac_resets++;
  end

  // The bench holds both resets high at time 0, so power-on ends at the second rise of both
  int releases = 0;

  always @(posedge core_rst_n or posedge mac_rst_n) begin
    if (core_rst_n === 1'b1 && mac_rst_n === 1'b1) begin
      releases++;
      if (releases == 2) powered = 1'b1;
    end
  end

  final begin
    $display("MITER resets after power-on: core %0d (%0d in a directory write, %0d in a directory clear), mac %0d",
             core_resets, core_resets_in_write, core_resets_in_clear, mac_resets);
    $display("MITER directory writes %0d, %0d meeting a row write or clear, %0d meeting a lookup",
             directory_writes, writes_meeting_row, writes_meeting_lookup);
    $display("MITER %0d mismatches", mismatches);
  end

endmodule
