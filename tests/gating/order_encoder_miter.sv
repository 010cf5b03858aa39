// Gated and release 1.0 designs side by side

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
      if (mismatches <= 10) $display("MITER MISMATCH [%0t] cmd_tready gated %b release %b", $realtime, cmd_tready, base_cmd_tready);
    end
  end

  // Compare the egress streams before each edge
  always @(negedge mac_clk) begin
    if ({eg_tvalid, eg_tlast, eg_tkeep, eg_tdata} !== {base_eg_tvalid, base_eg_tlast, base_eg_tkeep, base_eg_tdata}) begin
      mismatches++;
      if (mismatches <= 10) $display("MITER MISMATCH [%0t] egress gated %b %b release %b %b", $realtime, eg_tvalid,
                                     eg_tlast, base_eg_tvalid, base_eg_tlast);
    end
  end

  final begin
    $display("MITER %0d mismatches", mismatches);
  end

endmodule
