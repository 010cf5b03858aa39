// Egress write side against a mutated copy

module egress_write_equivalence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clocked_rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [6:0]  wr_index,
  input  logic        msg_valid,
  input  logic        msg_drop,
  input  logic [12:0] msg_bytes,
  input  logic [7:0]  beat_read_gray,
  input  logic [4:0]  msg_read_gray,
  input  logic        mac_up,
  input  logic        mac_ack
);

  logic              wr_ready_a;
  logic              buffer_we_a;
  logic [6:0]        buffer_waddr_a;
  logic              msg_ready_a;
  logic              lane_enable_a;
  logic [15:0][12:0] entry_bytes_a;
  logic [4:0]        msg_write_gray_a;
  logic              core_up_a;
  logic              core_ack_a;
  logic              wr_ready_b;
  logic              buffer_we_b;
  logic [6:0]        buffer_waddr_b;
  logic              msg_ready_b;
  logic              lane_enable_b;
  logic [15:0][12:0] entry_bytes_b;
  logic [4:0]        msg_write_gray_b;
  logic              core_up_b;
  logic              core_ack_b;

  egress_write u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .clocked_rst_n  (clocked_rst_n),
    .scan_en        (scan_en),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready_a),
    .wr_index       (wr_index),
    .buffer_we      (buffer_we_a),
    .buffer_waddr   (buffer_waddr_a),
    .msg_valid      (msg_valid),
    .msg_ready      (msg_ready_a),
    .msg_drop       (msg_drop),
    .msg_bytes      (msg_bytes),
    .lane_enable    (lane_enable_a),
    .entry_bytes    (entry_bytes_a),
    .msg_write_gray (msg_write_gray_a),
    .beat_read_gray (beat_read_gray),
    .msg_read_gray  (msg_read_gray),
    .core_up        (core_up_a),
    .core_ack       (core_ack_a),
    .mac_up         (mac_up),
    .mac_ack        (mac_ack)
  );

  `MUTANT u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .clocked_rst_n  (clocked_rst_n),
    .scan_en        (scan_en),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready_b),
    .wr_index       (wr_index),
    .buffer_we      (buffer_we_b),
    .buffer_waddr   (buffer_waddr_b),
    .msg_valid      (msg_valid),
    .msg_ready      (msg_ready_b),
    .msg_drop       (msg_drop),
    .msg_bytes      (msg_bytes),
    .lane_enable    (lane_enable_b),
    .entry_bytes    (entry_bytes_b),
    .msg_write_gray (msg_write_gray_b),
    .beat_read_gray (beat_read_gray),
    .msg_read_gray  (msg_read_gray),
    .core_up        (core_up_b),
    .core_ack       (core_ack_b),
    .mac_up         (mac_up),
    .mac_ack        (mac_ack)
  );

  // Name the state of both copies
  logic [1:0]  mac_up_stages_a;
  logic [3:0]  mac_ack_stages_a;
  logic [15:0] beat_stages_a;
  logic [9:0]  message_stages_a;
  logic [1:0]  mac_up_stages_b;
  logic [3:0]  mac_ack_stages_b;
  logic [15:0] beat_stages_b;
  logic [9:0]  message_stages_b;

  assign mac_up_stages_a  = {u_original.u_mac_up_sync.stage_q[1], u_original.u_mac_up_sync.stage_q[0]};
  assign mac_ack_stages_a = {u_original.u_mac_ack_sync.stage_q[3], u_original.u_mac_ack_sync.stage_q[2],
                             u_original.u_mac_ack_sync.stage_q[1], u_original.u_mac_ack_sync.stage_q[0]};
  assign beat_stages_a    = {u_original.u_beat_read_sync.stage_q[1], u_original.u_beat_read_sync.stage_q[0]};
  assign message_stages_a = {u_original.u_msg_read_sync.stage_q[1], u_original.u_msg_read_sync.stage_q[0]};
  assign mac_up_stages_b  = {u_mutant.u_mac_up_sync.stage_q[1], u_mutant.u_mac_up_sync.stage_q[0]};
  assign mac_ack_stages_b = {u_mutant.u_mac_ack_sync.stage_q[3], u_mutant.u_mac_ack_sync.stage_q[2],
                             u_mutant.u_mac_ack_sync.stage_q[1], u_mutant.u_mac_ack_sync.stage_q[0]};
  assign beat_stages_b    = {u_mutant.u_beat_read_sync.stage_q[1], u_mutant.u_beat_read_sync.stage_q[0]};
  assign message_stages_b = {u_mutant.u_msg_read_sync.stage_q[1], u_mutant.u_msg_read_sync.stage_q[0]};

  logic control_same;
  logic entries_same;

  assign control_same = mac_up_stages_a == mac_up_stages_b
                        && mac_ack_stages_a == mac_ack_stages_b
                        && message_stages_a == message_stages_b
                        && u_original.base_q == u_mutant.base_q
                        && u_original.msg_write_q == u_mutant.msg_write_q
                        && u_original.msg_write_gray == u_mutant.msg_write_gray
                        && u_original.open_q == u_mutant.open_q
                        && u_original.discard_q == u_mutant.discard_q
                        && u_original.write_up_q == u_mutant.write_up_q
                        && u_original.write_ack_q == u_mutant.write_ack_q
                        && u_original.core_up_q == u_mutant.core_up_q
                        && u_original.core_ack_q == u_mutant.core_ack_q
                        && u_original.u_pointer_gate.u_icg.enable_latched
                           == u_mutant.u_pointer_gate.u_icg.enable_latched;

  logic [15:0] entry_same;

  for (genvar k = 0; k < 16; k++) begin : g_entry
    assign entry_same[k] = entry_bytes_a[k] == entry_bytes_b[k]
                           && u_original.g_entry[k].u_entry_gate.u_icg.enable_latched
                              == u_mutant.g_entry[k].u_entry_gate.u_icg.enable_latched;
  end

  assign entries_same = &entry_same;

  // Start both copies from one state
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (control_same);
      assume (entries_same);
      assume (beat_stages_a == beat_stages_b);
      assume (u_original.beat_read_q == u_mutant.beat_read_q);
      assume (u_original.free_q == u_mutant.free_q);
    end
  end

  // Compare every output in every cycle
  always_comb begin
    assert (wr_ready_a == wr_ready_b);
    assert (buffer_we_a == buffer_we_b);
    assert (buffer_waddr_a == buffer_waddr_b);
    assert (msg_ready_a == msg_ready_b);
    assert (lane_enable_a == lane_enable_b);
    assert (entries_same);
    assert (msg_write_gray_a == msg_write_gray_b);
    assert (core_up_a == core_up_b);
    assert (core_ack_a == core_ack_b);
  end

  // Hold the copies together where the pointer path differs
  // A difference in the beat read path is flushed one register a cycle, and each register holds it only
  // while the acknowledgement that would open the write side is still that many stages behind.
  always_comb begin
    assert (control_same);
    if (beat_stages_a[7:0] != beat_stages_b[7:0]) begin
      assert (mac_ack_stages_a == 4'b0000 && !u_original.write_up_q);
    end
    if (beat_stages_a[15:8] != beat_stages_b[15:8]) begin
      assert (mac_ack_stages_a[3:1] == 3'b000 && !u_original.write_up_q);
    end
    if (u_original.beat_read_q != u_mutant.beat_read_q) begin
      assert (mac_ack_stages_a[3:2] == 2'b00 && !u_original.write_up_q);
    end
    if (u_original.free_q != u_mutant.free_q) begin
      assert (!mac_ack_stages_a[3] && !u_original.write_up_q);
    end
  end

  // Show that the copies do differ inside
  always_comb begin
    cover (u_original.free_q != u_mutant.free_q);
  end

endmodule
