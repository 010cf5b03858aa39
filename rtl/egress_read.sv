// Egress buffer read side

module egress_read (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  output logic              eg_tvalid,
  input  logic              eg_tready,
  output logic [255:0]      eg_tdata,
  output logic [31:0]       eg_tkeep,
  output logic              eg_tlast,

  output logic              buffer_re,
  output logic [6:0]        buffer_raddr,
  input  logic [255:0]      buffer_rdata,

  input  logic [15:0][12:0] entry_bytes,
  input  logic [4:0]        msg_write_gray,
  output logic [7:0]        beat_read_gray,
  output logic [4:0]        msg_read_gray,

  input  logic              core_up,
  input  logic              core_ack,
  output logic              mac_up,
  output logic              mac_ack
);

  logic        core_up_seen;
  logic        core_ack_seen;
  logic [4:0]  msg_write_seen;

  logic        mac_up_q;
  logic        mac_ack_q;
  logic [7:0]  remaining_q;
  logic [4:0]  tail_q;
  logic [7:0]  beat_read_q;
  logic [4:0]  msg_read_q;
  logic        read_valid_q;
  logic        read_last_q;
  logic [31:0] read_keep_q;
  logic        output_valid_q;

  logic        start_allowed;
  logic        entry_shows;
  logic        sending;
  logic        output_load;
  logic        read_load;
  logic        start;
  logic        issue;
  logic        core_lost;
  logic        clear;
  logic [12:0] entry;
  logic [7:0]  entry_beats;
  logic        issue_last;
  logic [4:0]  issue_tail;
  logic [31:0] issue_keep;
  logic [7:0]  beat_read_next;
  logic [4:0]  msg_read_next;
  logic        data_load;
  logic        data_clk;

  // Synchronize the core side
  // The write pointer has two stages more than the core-reset indication, so a pointer that a
  // core reset clears always arrives after the indication has blocked every start. The
  // acknowledgement has one stage more than the pointer, so a pointer cleared with it is seen
  // no later than it.
  sync_cell #(.WIDTH(1), .STAGES(2)) u_core_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_up_seen)
  );

  sync_cell #(.WIDTH(1), .STAGES(5)) u_core_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (core_ack_seen)
  );

  sync_cell #(.WIDTH(5), .STAGES(4)) u_msg_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (msg_write_gray),
    .q     (msg_write_seen)
  );

  // Decide the next read
  // eg_tready enables the output and read stages directly, so a beat moves exactly once.
  assign start_allowed = mac_up_q & ~mac_ack_q & core_up_seen;
  assign entry_shows   = msg_write_seen != msg_read_gray;
  assign sending       = remaining_q != 8'd0;
  assign output_load   = ~output_valid_q | eg_tready;
  assign read_load     = ~read_valid_q | output_load;
  assign start         = read_load & ~sending & start_allowed & entry_shows;
  assign issue         = read_load & (sending | start);

  // Look up the next message
  assign entry       = entry_bytes[msg_read_q[3:0]];
  assign entry_beats = entry[12:5] + {7'b0, |entry[4:0]};
  assign issue_last  = sending ? (remaining_q == 8'd1) : (entry_beats == 8'd1);
  assign issue_tail  = sending ? tail_q : entry[4:0];

  // Form the byte qualifiers
  always_comb begin
    issue_keep = '1;
    if (issue_last && issue_tail != 5'd0) begin
      for (int i = 0; i < 32; i++) begin
        issue_keep[i] = i < int'(issue_tail);
      end
    end
  end

  // Read the buffer
  assign buffer_re    = issue;
  assign buffer_raddr = beat_read_q[6:0];

  // Detect a core side reset
  assign core_lost = ~core_up_seen & ~mac_ack_q & ~sending;
  assign clear     = core_lost;

  // Advance the pointers
  assign beat_read_next = beat_read_q + 8'd1;
  assign msg_read_next  = msg_read_q + 5'd1;

  // Gate the pointers and the read stage by their load events
  // A clear needs an idle reader, so it never meets an issue and leaves the count and tail alone.
  logic beat_clk;
  logic message_clk;
  logic issue_clk;

  clock_gate u_beat_gate (.clk(clk), .enable(clear || issue), .test_enable(scan_en), .gated_clk(beat_clk));
  clock_gate u_message_gate (.clk(clk), .enable(clear || start), .test_enable(scan_en), .gated_clk(message_clk));
  clock_gate u_issue_gate (.clk(clk), .enable(issue), .test_enable(scan_en), .gated_clk(issue_clk));

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_read_q    <= '0;
      beat_read_gray <= '0;
    end else if (clear) begin
      beat_read_q    <= '0;
      beat_read_gray <= '0;
    end else begin
      beat_read_q    <= beat_read_next;
      beat_read_gray <= beat_read_next ^ (beat_read_next >> 1);
    end
  end

  always_ff @(posedge message_clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_read_q    <= '0;
      msg_read_gray <= '0;
    end else if (clear) begin
      msg_read_q    <= '0;
      msg_read_gray <= '0;
    end else begin
      msg_read_q    <= msg_read_next;
      msg_read_gray <= msg_read_next ^ (msg_read_next >> 1);
    end
  end

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_q <= '0;
      tail_q      <= '0;
    end else if (start) begin
      remaining_q <= entry_beats - 8'd1;
      tail_q      <= entry[4:0];
    end else begin
      remaining_q <= remaining_q - 8'd1;
    end
  end

  // Hold the read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else if (read_load) begin
      read_valid_q <= issue;
    end
  end

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last_q <= 1'b0;
      read_keep_q <= '0;
    end else begin
      read_last_q <= issue_last;
      read_keep_q <= issue_keep;
    end
  end

  // Load the output registers
  assign data_load = output_load & read_valid_q;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
    end else if (output_load) begin
      output_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_tkeep <= '0;
      eg_tlast <= 1'b0;
    end else begin
      eg_tkeep <= read_keep_q;
      eg_tlast <= read_last_q;
    end
  end

  always_ff @(posedge data_clk) begin
    eg_tdata <= buffer_rdata;
  end

  assign eg_tvalid = output_valid_q;

  // Run the reset handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_up_q  <= 1'b0;
      mac_ack_q <= 1'b1;
    end else begin
      if (core_ack_seen) begin
        mac_up_q <= 1'b1;
      end
      if (clear) begin
        mac_ack_q <= 1'b1;
      end else if (mac_ack_q && core_up_seen) begin
        mac_ack_q <= 1'b0;
      end
    end
  end

  assign mac_up  = mac_up_q;
  assign mac_ack = mac_ack_q;

  // Crossing rules
  // The link flag is low from the first edge of a reset, so a check across two edges applies only
  // when the flag is high at both. A check within one edge waits for the synchronized reset instead,
  // because the first edge of a reset that is low at power-up still samples the start state.
  gray_beat_step: assert property (@(posedge clk)
    ($past(mac_up_q) && mac_up_q && !$past(clear)) !== 1'b1
    || $countones(beat_read_gray ^ $past(beat_read_gray)) <= 1);

  gray_message_step: assert property (@(posedge clk)
    ($past(mac_up_q) && mac_up_q && !$past(clear)) !== 1'b1
    || $countones(msg_read_gray ^ $past(msg_read_gray)) <= 1);

  /* verilator lint_off SYNCASYNCNET */
  start_after_core_reset: assert property (@(posedge clk)
    (rst_n && start) !== 1'b1 || (core_up_seen && mac_up_q && !mac_ack_q));
  /* verilator lint_on SYNCASYNCNET */

  // Output stream rules
  // A stalled beat holds every bit. The bytes of a last beat above its eg_tkeep may never have been written,
  // so they compare with === and an unknown byte must stay unknown.
  hold_while_stalled: assert property (@(posedge clk)
    ($past(mac_up_q) && mac_up_q && $past(eg_tvalid && !eg_tready)) !== 1'b1
    || (eg_tvalid && eg_tdata === $past(eg_tdata) && eg_tkeep === $past(eg_tkeep) && eg_tlast === $past(eg_tlast)));

  whole_message: assert property (@(posedge clk)
    ($past(mac_up_q) && mac_up_q && $past(eg_tvalid && eg_tready && !eg_tlast)) !== 1'b1 || eg_tvalid);

endmodule
