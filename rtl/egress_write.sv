// Egress buffer write side

module egress_write (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clocked_rst_n,
  input  logic              scan_en,

  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [6:0]        wr_index,
  output logic              buffer_we,
  output logic [6:0]        buffer_waddr,

  input  logic              msg_valid,
  output logic              msg_ready,
  input  logic              msg_drop,
  input  logic [12:0]       msg_bytes,
  output logic              lane_enable,

  output logic [15:0][12:0] entry_bytes,
  output logic [4:0]        msg_write_gray,
  input  logic [7:0]        beat_read_gray,
  input  logic [4:0]        msg_read_gray,

  output logic              core_up,
  output logic              core_ack,
  input  logic              mac_up,
  input  logic              mac_ack
);

  logic        mac_up_seen;
  logic        mac_ack_seen;
  logic [7:0]  beat_read_seen;
  logic [4:0]  msg_read_seen;
  logic [7:0]  beat_read_q;
  logic [7:0]  beat_read_binary;

  logic [7:0]  base_q;
  logic [7:0]  free_q;
  logic [4:0]  msg_write_q;
  logic [4:0]  msg_write_next;
  logic        open_q;
  logic        discard_q;
  logic        write_up_q;
  logic        write_ack_q;
  logic        up_next;
  logic        ack_next;
  logic        core_up_q;
  logic        core_ack_q;

  logic        accepting;
  logic        beat_free;
  logic        entry_free;
  logic        msg_full;
  logic        wr_fire;
  logic        msg_fire;
  logic        publish;
  logic        open_next;
  logic        mac_lost;
  logic        clear;
  logic [7:0]  msg_beats;
  logic [7:0]  space_keep;
  logic [7:0]  space_publish;
  logic [7:0]  free_keep;
  logic [7:0]  free_publish;
  logic [7:0]  free_next;

  // Synchronize the mac side
  // The synchronizers clear at clock edges only, since the message FIFO check reaches the buffer's write
  // enable. The acknowledgement goes through one stage more than the beat read pointer's path (two
  // stages and the binary register), so a pointer cleared with it is seen no later than it.
  sync_cell #(.WIDTH(1), .STAGES(2), .SYNC_CLEAR(1'b1)) u_mac_up_sync (
    .clk   (clk),
    .rst_n (clocked_rst_n),
    .d     (mac_up),
    .q     (mac_up_seen)
  );

  sync_cell #(.WIDTH(1), .STAGES(4), .SYNC_CLEAR(1'b1)) u_mac_ack_sync (
    .clk   (clk),
    .rst_n (clocked_rst_n),
    .d     (mac_ack),
    .q     (mac_ack_seen)
  );

  sync_cell #(.WIDTH(8), .STAGES(2), .SYNC_CLEAR(1'b1)) u_beat_read_sync (
    .clk   (clk),
    .rst_n (clocked_rst_n),
    .d     (beat_read_gray),
    .q     (beat_read_seen)
  );

  sync_cell #(.WIDTH(5), .STAGES(2), .SYNC_CLEAR(1'b1)) u_msg_read_sync (
    .clk   (clk),
    .rst_n (clocked_rst_n),
    .d     (msg_read_gray),
    .q     (msg_read_seen)
  );

  // Convert the beat read pointer
  for (genvar i = 0; i < 8; i++) begin : g_binary
    assign beat_read_binary[i] = ^beat_read_seen[7:i];
  end

  always_ff @(posedge clk) begin
    if (!clocked_rst_n) begin
      beat_read_q <= '0;
    end else begin
      beat_read_q <= beat_read_binary;
    end
  end

  // Check beats and entries
  // Neither ready depends on the other port's valid, because the writer already raises a
  // beat and the end of its message together only when both are ready. A drop needs no entry.
  assign accepting  = write_up_q & ~write_ack_q;
  assign msg_full   = msg_write_gray == {~msg_read_seen[4:3], msg_read_seen[2:0]};
  assign beat_free  = discard_q | ({1'b0, wr_index} < free_q);
  assign entry_free = discard_q | msg_drop | ~msg_full;
  assign wr_ready   = accepting & beat_free;
  assign msg_ready  = accepting & entry_free;
  assign wr_fire    = wr_valid & wr_ready;
  assign msg_fire   = msg_valid & msg_ready;
  assign publish    = msg_fire & ~msg_drop & ~discard_q;

  // Write the beat
  assign buffer_we    = wr_fire & ~discard_q;
  assign buffer_waddr = base_q[6:0] + wr_index;

  // Compute the free beats for the next cycle
  // Both outcomes are formed ahead of the publish decision to keep it off the adders. A stale
  // read pointer only understates the space. A value above 128 can only come from a read
  // pointer caught while the mac side resets, and counts as no space.
  assign msg_beats     = msg_bytes[12:5] + {7'b0, |msg_bytes[4:0]};
  assign space_keep    = beat_read_q + 8'd128 - base_q;
  assign space_publish = space_keep - msg_beats;
  assign free_keep     = space_keep > 8'd128 ? 8'd0 : space_keep;
  assign free_publish  = space_publish > 8'd128 ? 8'd0 : space_publish;
  assign free_next     = publish ? free_publish : free_keep;

  // Detect a mac side reset
  assign mac_lost  = ~mac_up_seen & ~write_ack_q & ~discard_q;
  assign open_next = (open_q | wr_fire) & ~msg_fire;
  assign clear     = (mac_lost & ~open_next) | (discard_q & msg_fire);

  // Advance the pointers
  assign msg_write_next = msg_write_q + 5'd1;

  always_ff @(posedge clk) begin
    if (!clocked_rst_n) begin
      free_q <= 8'd0;
    end else begin
      free_q <= free_next;
    end
  end

  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (clear || publish || !clocked_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!clocked_rst_n || clear) begin
      base_q         <= '0;
      msg_write_q    <= '0;
      msg_write_gray <= '0;
    end else begin
      base_q         <= base_q + msg_beats;
      msg_write_q    <= msg_write_next;
      msg_write_gray <= msg_write_next ^ (msg_write_next >> 1);
    end
  end

  // Store the message length, one gate an entry
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic        entry_clk;
    logic [12:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (publish && msg_write_q[3:0] == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= msg_bytes;
    end

    assign entry_bytes[k] = entry_q;
  end

  // Track the message in progress
  always_ff @(posedge clk) begin
    if (!clocked_rst_n) begin
      open_q    <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      open_q <= open_next & ~clear;
      if (clear) begin
        discard_q <= 1'b0;
      end else if (mac_lost) begin
        discard_q <= 1'b1;
      end
    end
  end

  // Run the reset handshake
  assign up_next  = write_up_q | mac_ack_seen;
  assign ack_next = clear | (write_ack_q & ~mac_up_seen);

  always_ff @(posedge clk) begin
    if (!clocked_rst_n) begin
      write_up_q  <= 1'b0;
      write_ack_q <= 1'b1;
    end else begin
      write_up_q  <= up_next;
      write_ack_q <= ack_next;
    end
  end

  // Copy the flags for the mac side, cleared at once
  // A core reset must reach the mac side before anything that the write side still publishes in the
  // cycles before its own clear, so the mac side starts none of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up_q  <= 1'b0;
      core_ack_q <= 1'b1;
    end else begin
      core_up_q  <= up_next;
      core_ack_q <= ack_next;
    end
  end

  assign core_up     = core_up_q;
  assign core_ack    = core_ack_q;
  assign lane_enable = accepting;

  // Crossing rules
  // The link flag is low from the first edge of a reset, so a check across two edges applies only
  // when the flag is high at both. A check within one edge waits for the synchronized reset instead,
  // because the first edge of a reset that is low at power-up still samples the start state.
  gray_write_step: assert property (@(posedge clk)
    ($past(write_up_q) && write_up_q && !$past(clear)) !== 1'b1
    || $countones(msg_write_gray ^ $past(msg_write_gray)) <= 1);

  /* verilator lint_off SYNCASYNCNET */
  beat_within_space: assert property (@(posedge clk)
    (clocked_rst_n && buffer_we && mac_up_seen) !== 1'b1 || 8'(base_q + {1'b0, wr_index} - beat_read_q) < 8'd128);
  /* verilator lint_on SYNCASYNCNET */

endmodule
