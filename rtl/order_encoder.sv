// Order-entry message encoder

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

  logic core_reset_n;
  logic core_clocked_reset_n;
  logic mac_reset_n;

  // Synchronize the resets
  // The core logic clears on the clocked reset, at clock edges only, because it writes memories whose
  // contents outlive the reset. The command port and the reset handshake flags take the immediate one.
  reset_sync #(
    .CLOCKED_OUTPUT (1'b1)
  ) u_core_reset (
    .clk           (core_clk),
    .rst_in_n      (core_rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (core_reset_n),
    .rst_clocked_n (core_clocked_reset_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_mac_reset (
    .clk           (mac_clk),
    .rst_in_n      (mac_rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (mac_reset_n),
    .rst_clocked_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

  // Ingress
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] beat_valid;
  logic [LANES-1:0] beat_ready;
  logic [255:0]     beat_data;
  logic             beat_first;
  logic             beat_last;
  logic [63:0]      beat_ts;

  cmd_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .clocked_rst_n (core_clocked_reset_n),
    .scan_en       (scan_en),
    .cmd_tvalid    (cmd_tvalid),
    .cmd_tready    (cmd_tready),
    .cmd_tdata     (cmd_tdata),
    .cmd_tkeep     (cmd_tkeep),
    .cmd_tlast     (cmd_tlast),
    .ts_value      (ts_value),
    .lane_enable   (lane_enable),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_ts       (beat_ts)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    encode_lane u_lane (
      .core_clk           (core_clk),
      .core_rst_n         (core_reset_n),
      .core_clocked_rst_n (core_clocked_reset_n),
      .mac_clk            (mac_clk),
      .mac_rst_n          (mac_reset_n),
      .scan_en            (scan_en),
      .beat_valid         (beat_valid[lane]),
      .beat_ready         (beat_ready[lane]),
      .beat_data          (beat_data),
      .beat_first         (beat_first),
      .beat_last          (beat_last),
      .beat_ts            (beat_ts),
      .lane_enable        (lane_enable[lane]),
      .eg_tvalid          (eg_tvalid[lane]),
      .eg_tready          (eg_tready[lane]),
      .eg_tdata           (eg_tdata[256*lane +: 256]),
      .eg_tkeep           (eg_tkeep[32*lane +: 32]),
      .eg_tlast           (eg_tlast[lane])
    );
  end

endmodule
