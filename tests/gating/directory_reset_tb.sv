// Resets in the middle of directory writes and clears

`timescale 1ns/1ps

module directory_reset_tb;

  localparam int LANES = 2;
  localparam int DEPTH = 32768;
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam int BEAT_LAST = 0;
  localparam int BEAT_FIRST = 1;

  // Events that a reset can meet, and the resets that meet them
  localparam int WRITE = 0;
  localparam int CLEAR = 1;
  localparam int ROW = 2;
  localparam int CHECK = 3;
  localparam int CORE = 0;
  localparam int MAC = 1;
  localparam int BOTH = 2;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic mac_rst_n = 1'b1;
  logic cmd_tvalid = 1'b0;
  logic cmd_tready;
  logic [255:0] cmd_tdata = '0;
  logic [31:0] cmd_tkeep = '0;
  logic cmd_tlast = 1'b0;
  logic [63:0] ts_value = '0;
  logic [LANES-1:0] eg_tvalid;
  logic [LANES-1:0] eg_tready = '1;
  logic [256*LANES-1:0] eg_tdata;
  logic [32*LANES-1:0] eg_tkeep;
  logic [LANES-1:0] eg_tlast;
  logic [41:0] scan_out;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #0.64 mac_clk = ~mac_clk;
  end

  // The gated and the reference design side by side
  order_encoder dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_tvalid (cmd_tvalid),
    .cmd_tready (cmd_tready),
    .cmd_tdata  (cmd_tdata),
    .cmd_tkeep  (cmd_tkeep),
    .cmd_tlast  (cmd_tlast),
    .ts_value   (ts_value),
    .mac_clk    (mac_clk),
    .mac_rst_n  (mac_rst_n),
    .eg_tvalid  (eg_tvalid),
    .eg_tready  (eg_tready),
    .eg_tdata   (eg_tdata),
    .eg_tkeep   (eg_tkeep),
    .eg_tlast   (eg_tlast),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Read the beats of a test's command file
  logic [399:0] words [DEPTH];
  logic [399:0] beats [$];
  bit starts [$];
  string test;
  int loops;
  int rate;

  initial begin
    bit after_last;
    if (!$value$plusargs("test=%s", test)) test = "templates";
    if (!$value$plusargs("loops=%d", loops)) loops = 4;
    if (!$value$plusargs("rate=%d", rate)) rate = 8;
    for (int i = 0; i < DEPTH; i++) words[i] = '0;
    $readmemh({"tests/cases/", test, ".commands.hex"}, words);
    after_last = 1'b1;
    for (int i = 0; i < DEPTH && words[i][399:392] != OP_END; i++) begin
      if (words[i][399:392] == OP_BEAT) begin
        beats.push_back(words[i]);
        starts.push_back(after_last);
        after_last = words[i][384 + BEAT_LAST];
      end
    end
    $display("directory resets: test %s, %0d beats, %0d loops, one row write or check cycle in %0d meets a reset",
             test, beats.size(),
             loops, rate);
  end

  // Watch the gated design's directories
  logic [LANES-1:0] write_event;
  logic [LANES-1:0] clear_event;
  logic [LANES-1:0] row_event;
  logic [LANES-1:0] check_event;
  int state_mismatches = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_watch
    assign write_event[lane] = dut.u_gated.g_lane[lane].u_lane.u_directory.write_enable;
    assign clear_event[lane] = dut.u_gated.g_lane[lane].u_lane.u_directory.invalidate_q
                               && dut.u_gated.g_lane[lane].u_lane.u_directory.covers_q != '0;
    assign row_event[lane] = dut.u_gated.g_lane[lane].u_lane.u_directory.invalidate_enable;
    assign check_event[lane] = dut.u_gated.g_lane[lane].u_lane.u_config.checking_q;

    // Compare every directory register of the two designs before each edge, resets included
    always @(negedge core_clk) begin
      if ({dut.u_gated.g_lane[lane].u_lane.u_directory.valid_q,
           dut.u_gated.g_lane[lane].u_lane.u_directory.first_q,
           dut.u_gated.g_lane[lane].u_lane.u_directory.rows_q,
           dut.u_gated.g_lane[lane].u_lane.u_directory.beats_q,
           dut.u_gated.g_lane[lane].u_lane.u_directory.bytes_q,
           dut.u_gated.g_lane[lane].u_lane.u_directory.groups_q,
           dut.u_gated.g_lane[lane].u_lane.u_directory.version_q,
           dut.u_gated.g_lane[lane].u_lane.u_directory.covers_q,
           dut.u_gated.g_lane[lane].u_lane.u_directory.invalidate_q}
          !== {dut.u_base.g_lane[lane].u_lane.u_directory.valid_q,
               dut.u_base.g_lane[lane].u_lane.u_directory.first_q,
               dut.u_base.g_lane[lane].u_lane.u_directory.rows_q,
               dut.u_base.g_lane[lane].u_lane.u_directory.beats_q,
               dut.u_base.g_lane[lane].u_lane.u_directory.bytes_q,
               dut.u_base.g_lane[lane].u_lane.u_directory.groups_q,
               dut.u_base.g_lane[lane].u_lane.u_directory.version_q,
               dut.u_base.g_lane[lane].u_lane.u_directory.covers_q,
               dut.u_base.g_lane[lane].u_lane.u_directory.invalidate_q}) begin
        state_mismatches++;
        if (state_mismatches <= 10) begin
          $display("STATE MISMATCH [%0t] lane %0d directory valid gated %h reference %h", $realtime, lane,
                   dut.u_gated.g_lane[lane].u_lane.u_directory.valid_q,
                   dut.u_base.g_lane[lane].u_lane.u_directory.valid_q);
        end
      end
    end
  end

  // Power-on reset, both domains for 8 ns
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    #8.0;
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
  end

  // Inject a reset when the gated design has a directory event in either lane
  int met [3][4];
  int injected [3];
  int phase_high [3];
  bit busy = 1'b1;
  bit resync = 1'b0;
  int quiet = 0;
  int kind_next = 0;

  task automatic pulse(input bit core, input real delay, input real length);
    #(delay);
    if (core) begin
      core_rst_n = 1'b0;
      resync = 1'b1;
    end else begin
      mac_rst_n = 1'b0;
    end
    #(length);
    if (core) core_rst_n = 1'b1;
    else mac_rst_n = 1'b1;
  endtask

  always @(posedge core_clk) begin
    int kind;
    real offset;
    real second;
    bit high;
    #0.05;
    quiet = (core_rst_n && mac_rst_n && !busy) ? quiet + 1 : 0;
    // Take every write and clear, and one row write or check cycle in rate
    if (quiet > 40 && ((write_event | clear_event) != '0
                       || ((row_event | check_event) != '0 && $urandom_range(0, rate - 1) == 0))) begin
      busy = 1'b1;
      kind = kind_next;
      kind_next = (kind_next + 1) % 3;
      high = $urandom_range(0, 1);
      offset = high ? 0.01 * $urandom_range(0, 40) : 0.5 + 0.01 * $urandom_range(0, 40);
      injected[kind]++;
      if (high) phase_high[kind]++;
      if (write_event != '0) met[kind][WRITE]++;
      if (clear_event != '0) met[kind][CLEAR]++;
      if (row_event != '0) met[kind][ROW]++;
      if (check_event != '0) met[kind][CHECK]++;
      // Hold each reset for at least four mac_clk cycles, the minimum length
      second = 0.01 * $urandom_range(0, 300);
      fork
        begin
          fork
            if (kind != MAC) pulse(1'b1, offset, 5.12 + 0.01 * $urandom_range(0, 700));
            if (kind != CORE) pulse(1'b0, offset + (kind == BOTH ? second : 0.0), 5.12 + 0.01 * $urandom_range(0, 700));
          join
          busy = 1'b0;
        end
      join_none
    end
  end

  // Replay the beats, and after a core reset go on from the next record
  int index = 0;
  int loop = 0;
  int accepted = 0;
  int idle_cycles = 0;
  bit done = 1'b0;

  always @(posedge core_clk) begin
    if (cmd_tvalid && cmd_tready && core_rst_n) begin
      index++;
      accepted++;
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (resync && core_rst_n) begin
      while (index < beats.size() && !starts[index]) index++;
      resync = 1'b0;
    end
    if (index >= beats.size()) begin
      index = 0;
      loop++;
      if (loop == loops) done = 1'b1;
    end
    if (!done && core_rst_n && !resync) begin
      cmd_tvalid <= 1'b1;
      cmd_tdata <= beats[index][255:0];
      cmd_tkeep <= beats[index][351:320];
      cmd_tlast <= beats[index][384 + BEAT_LAST];
      ts_value <= beats[index][319:256];
    end else begin
      cmd_tvalid <= 1'b0;
    end
  end

  // Count the messages that leave the gated design
  int messages [LANES];

  always @(posedge mac_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (eg_tvalid[lane] && eg_tready[lane] && eg_tlast[lane]) messages[lane]++;
    end
  end

  // Report when the replay ends, or stop when it hangs
  initial begin
    bit covered;
    @(negedge core_rst_n);
    @(posedge core_rst_n);
    busy = 1'b0;
    wait (done || idle_cycles > 20000);
    busy = 1'b1;
    repeat (2000) @(posedge core_clk);
    for (int kind = 0; kind < 3; kind++) begin
      $display("directory resets: %0s %0d (%0d in the high phase): in a write %0d, a clear %0d, a row write %0d, a check %0d",
               kind == CORE ? "core alone" : kind == MAC ? "mac alone" : "both", injected[kind], phase_high[kind],
               met[kind][WRITE], met[kind][CLEAR], met[kind][ROW], met[kind][CHECK]);
    end
    $display("directory resets: %0d beats taken, messages %0d %0d, %0d output mismatches, %0d state mismatches",
             accepted, messages[0], messages[1], dut.mismatches, state_mismatches);
    covered = 1'b1;
    for (int kind = 0; kind < 3; kind++) covered &= met[kind][WRITE] > 0;
    if (!done) $display("directory resets: the replay stopped at beat %0d of loop %0d", index, loop);
    if (!covered) $display("directory resets: a reset kind never met a directory write");
    if (done && covered && dut.mismatches == 0 && state_mismatches == 0) begin
      $display("DIRECTORY RESETS PASS");
    end else begin
      $display("DIRECTORY RESETS FAIL");
    end
    $finish;
  end

endmodule
