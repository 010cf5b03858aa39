// Command ingress

module cmd_ingress #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clocked_rst_n,
  input  logic             scan_en,

  // command stream
  input  logic             cmd_tvalid,
  output logic             cmd_tready,
  input  logic [255:0]     cmd_tdata,
  input  logic [31:0]      cmd_tkeep,
  input  logic             cmd_tlast,
  input  logic [63:0]      ts_value,

  input  logic [LANES-1:0] lane_enable,

  // beats steered to the lanes
  output logic [LANES-1:0] beat_valid,
  input  logic [LANES-1:0] beat_ready,
  output logic [255:0]     beat_data,
  output logic             beat_first,
  output logic             beat_last,
  output logic [63:0]      beat_ts
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  typedef struct packed {
    logic [255:0]         data;
    logic                 first;
    logic                 last;
    logic [LANE_BITS-1:0] lane;
    logic [63:0]          ts;
  } beat_t;

  logic         tvalid_q;
  logic [255:0] tdata_q;
  logic         tlast_q;
  logic [63:0]  ts_q;
  logic         ready_seen_q;
  logic         tready_q;

  // Register the ports
  // The valid register has no reset, since a reset must not put logic between the port and its flop.
  // Its beat counts only with ready_seen_q.
  always_ff @(posedge clk) begin
    tvalid_q <= cmd_tvalid;
    tdata_q  <= cmd_tdata;
    tlast_q  <= cmd_tlast;
    ts_q     <= ts_value;
  end

  // The byte qualifiers are registered with the beat but never change the result
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] tkeep_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    tkeep_q <= cmd_tkeep;
  end

  // Decode the header of each record
  logic                 port_valid;
  logic                 expect_first_q;
  logic [LANE_BITS-1:0] record_lane_q;
  logic                 record_discard_q;
  logic [8:0]           header_lane;
  logic                 header_discard;
  logic [LANE_BITS-1:0] port_lane;
  logic                 port_discard;

  assign port_valid     = tvalid_q && ready_seen_q;
  assign header_lane    = tdata_q[31:23];
  assign header_discard = (tdata_q[7:6] != 2'b00 && tdata_q[7:0] != 8'hFF) || header_lane >= 9'(LANES);
  assign port_lane      = expect_first_q ? header_lane[LANE_BITS-1:0] : record_lane_q;
  assign port_discard   = expect_first_q ? header_discard : record_discard_q;

  always_ff @(posedge clk) begin
    if (!clocked_rst_n) begin
      expect_first_q   <= 1'b1;
      record_lane_q    <= '0;
      record_discard_q <= 1'b0;
    end else if (port_valid) begin
      expect_first_q <= tlast_q;
      if (expect_first_q) begin
        record_lane_q    <= header_lane[LANE_BITS-1:0];
        record_discard_q <= header_discard;
      end
    end
  end

  // Hold beats that their lane cannot take yet, the oldest in the head entry. Copies of the occupied
  // flag each choose one part of the beat, since that choice sits in front of the lanes' lookups.
  beat_t      skid_head_q;
  beat_t      skid_tail_q;
  logic [1:0] skid_count_q;
  logic [1:0] skid_count_next;
  logic [9:0] skid_any_q;
  beat_t      port_beat;
  beat_t      candidate;
  logic       candidate_valid;
  logic       taken;
  logic       skid_push;
  logic       skid_pop;
  logic       head_clk;
  logic       tail_clk;
  logic       head_load;
  logic       tail_load;

  assign port_beat = '{data: tdata_q, first: expect_first_q, last: tlast_q, lane: port_lane, ts: ts_q};

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      candidate.data[32*c +: 32] = skid_any_q[c] ? skid_head_q.data[32*c +: 32] : tdata_q[32*c +: 32];
    end
    candidate.ts    = skid_any_q[8] ? skid_head_q.ts : ts_q;
    candidate.first = skid_any_q[9] ? skid_head_q.first : expect_first_q;
    candidate.last  = skid_any_q[9] ? skid_head_q.last : tlast_q;
    candidate.lane  = skid_any_q[9] ? skid_head_q.lane : port_lane;
  end

  assign candidate_valid = skid_any_q[9] || (port_valid && !port_discard);
  assign taken           = candidate_valid && beat_ready[candidate.lane];
  assign skid_pop        = skid_any_q[9] && taken;
  assign skid_push       = port_valid && !port_discard && (skid_any_q[9] || !taken);
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  // Load the head from the port when it empties or moves on, else from the tail
  assign head_load = (skid_count_q == 2'd0 && skid_push) || (skid_count_q != 2'd0 && skid_pop);
  assign tail_load = skid_push && (skid_count_q == 2'd2 || (skid_count_q == 2'd1 && !skid_pop));

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    skid_head_q <= skid_count_q == 2'd2 ? skid_tail_q : port_beat;
  end

  always_ff @(posedge tail_clk) begin
    skid_tail_q <= port_beat;
  end

  always_ff @(posedge clk) begin
    if (!clocked_rst_n) begin
      skid_count_q <= '0;
      skid_any_q   <= '0;
    end else begin
      skid_count_q <= skid_count_next;
      skid_any_q   <= {10{skid_count_next != 2'd0}};
    end
  end

  // Steer the oldest beat
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      beat_valid[l] = candidate_valid && candidate.lane == LANE_BITS'(l);
    end
  end

  assign beat_data  = candidate.data;
  assign beat_first = candidate.first;
  assign beat_last  = candidate.last;
  assign beat_ts    = candidate.ts;

  // Ready for a beat only if the skid can hold it and the one that may already be on its way
  // The ready output falls at once in a reset, while the flag that qualifies the port beat clears at a
  // clock edge with the lanes that it reaches.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= &lane_enable && {1'b0, skid_count_next} + {2'b0, tready_q} <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!clocked_rst_n) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= tready_q;
    end
  end

  assign cmd_tready = tready_q;

endmodule
