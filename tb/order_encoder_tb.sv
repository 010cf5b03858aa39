// Order encoder testbench

module order_encoder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 2;
  localparam int SCAN_CHAINS = 42;
  localparam int COMMAND_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 16384;
  localparam int MEASURED = 1024;
  localparam int WINDOWS = 8;

  // Command file operations, as the generator writes them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_DRAIN = 8'h03;
  localparam logic [7:0] OP_READY = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_WINDOW = 8'h06;
  localparam logic [7:0] OP_SYNC = 8'h07;
  localparam logic [7:0] OP_NOTE = 8'h08;
  localparam logic [7:0] OP_CUT = 8'h09;

  localparam int BEAT_LAST = 0;
  localparam int BEAT_FIRST = 1;
  localparam int BEAT_UNGROUPED_LATENCY = 2;
  localparam int BEAT_GROUP_LATENCY = 3;

  // A measured latency is exact unless this bit of its expected value makes it a bound
  localparam int LATENCY_AT_MOST = 8;

  // A record shorter than its root part is illegal input, checked at its stated edge but left out of the figure
  localparam int LATENCY_ILLEGAL = 9;

  localparam int EXPECT_LAST = 0;
  localparam int EXPECT_FIRST = 1;
  localparam int EXPECT_OPTIONAL = 2;
  localparam int EXPECT_CUT = 3;
  localparam int EXPECT_FOLLOW = 4;
  localparam int EXPECT_END = 7;

  localparam logic [3:0] READY_LOW = 4'd0;
  localparam logic [3:0] READY_HIGH = 4'd1;
  localparam logic [3:0] READY_RANDOM = 4'd2;
  localparam logic [3:0] READY_MOSTLY = 4'd3;
  localparam logic [3:0] READY_UNTIL = 4'd4;

  // Ports
  logic                     core_clk;
  logic                     core_rst_n;
  logic                     mac_clk;
  logic                     mac_rst_n;
  logic                     cmd_tvalid;
  logic                     cmd_tready;
  logic [255:0]             cmd_tdata;
  logic [31:0]              cmd_tkeep;
  logic                     cmd_tlast;
  logic [63:0]              ts_value;
  logic [LANES-1:0]         eg_tvalid;
  logic [LANES-1:0]         eg_tready;
  logic [256*LANES-1:0]     eg_tdata;
  logic [32*LANES-1:0]      eg_tkeep;
  logic [LANES-1:0]         eg_tlast;
  logic                     scan_en;
  logic                     test_mode;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test;
  real   core_period;
  real   mac_period;
  real   mac_phase;
  bit    mac_follows_core;
  real   core_reset_ns;
  real   mac_reset_ns;
  real   crossing_cycles;
  real   group_take_cycles;
  int    stall_limit;
  int    max_errors;
  int    errors;

  // Case data
  logic [399:0] commands [COMMAND_DEPTH];
  logic [311:0] expected_lane0 [EXPECT_DEPTH];
  logic [311:0] expected_lane1 [EXPECT_DEPTH];

  // Run state
  int     core_cycles;
  int     mac_cycles;
  int     pc;
  bit     op_started;
  int     op_count;
  bit     finished;
  bit     failed;
  int     last_progress;
  bit     reset_busy;
  bit     reset_core;
  bit     reset_mac;
  real    reset_core_length;
  real    reset_mac_length;
  real    reset_mac_delay;
  event   reset_request;
  logic [31:0] noise;
  int     core_release_edges;

  int     received [LANES];
  int     expect_index [LANES];
  int     beat_in_message [LANES];
  bit     in_message [LANES];
  bit     held [LANES];
  bit     last_taken [LANES];
  logic [255:0] held_data [LANES];
  logic [31:0]  held_keep [LANES];
  logic         held_last [LANES];
  int     accepted_beats [LANES];
  logic [3:0] ready_mode [LANES];
  int     ready_until [LANES];
  logic [3:0] pending_mode [LANES];
  int     pending_until [LANES];
  int     pending_at;
  logic [31:0] ready_noise [LANES];
  int     cut_messages [LANES];
  int     skipped_messages [LANES];

  // Latency and throughput records
  real    accept_time [LANES][MEASURED];
  int     accept_items [LANES][MEASURED];
  int     accept_expected [LANES][MEASURED];
  logic [1:0] accept_kind [LANES][MEASURED];
  real    worst_ungrouped;
  real    worst_short;
  int     ungrouped_count;
  int     ungrouped_bound;
  int     window_count;
  int     window_first [WINDOWS];
  int     window_last [WINDOWS];
  int     window_lane [WINDOWS];
  int     window_limit [WINDOWS];
  real    window_start [WINDOWS][LANES];
  real    window_end [WINDOWS][LANES];

  function automatic logic [311:0] expected_word(int lane, int index);
    return lane == 0 ? expected_lane0[index] : expected_lane1[index];
  endfunction

  function automatic string text_of(logic [255:0] data);
    string text;
    text = "";
    for (int i = 0; i < 32; i++) begin
      if (data[8*i +: 8] != 8'h00) begin
        text = {text, string'(data[8*i +: 8])};
      end
    end
    return text;
  endfunction

  // Stop at the first failure unless +max_errors asks for more
  task automatic fail(string reason);
    errors++;
    failed = 1;
    if (errors <= max_errors) begin
      $display("BENCH FAIL [%0t] core cycle %0d: %s", $realtime, core_cycles, reason);
    end
    if (errors >= max_errors) begin
      $error("bench stopped after %0d errors", errors);
      $finish(0);
    end
  endtask

  // Read settings and cases
  initial begin
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    core_clk = 1'b0;
    mac_clk = 1'b0;
    cmd_tvalid = 1'b0;
    cmd_tdata = '0;
    cmd_tkeep = '0;
    cmd_tlast = 1'b0;
    ts_value = '0;
    eg_tready = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_cycles = 0;
    mac_cycles = 0;
    pc = 0;
    op_started = 0;
    op_count = 0;
    finished = 0;
    failed = 0;
    last_progress = 0;
    reset_busy = 1;
    reset_core = 0;
    reset_mac = 0;
    reset_core_length = 0.0;
    reset_mac_length = 0.0;
    reset_mac_delay = 0.0;
    noise = 32'h1234_5678;
    core_release_edges = 0;
    pending_at = -1;
    worst_ungrouped = -1.0;
    worst_short = -1.0;
    ungrouped_count = 0;
    window_count = 0;
    for (int l = 0; l < LANES; l++) begin
      received[l] = 0;
      expect_index[l] = 0;
      beat_in_message[l] = 0;
      in_message[l] = 0;
      held[l] = 0;
      last_taken[l] = 0;
      held_data[l] = '0;
      held_keep[l] = '0;
      held_last[l] = 1'b0;
      accepted_beats[l] = 0;
      ready_mode[l] = READY_HIGH;
      ready_until[l] = 0;
      pending_mode[l] = READY_HIGH;
      pending_until[l] = 0;
      ready_noise[l] = 32'h9E37_79B9 ^ l;
      cut_messages[l] = 0;
      skipped_messages[l] = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        window_start[w][l] = 0.0;
        window_end[w][l] = 0.0;
      end
      for (int m = 0; m < MEASURED; m++) begin
        accept_time[l][m] = 0.0;
        accept_items[l][m] = 0;
        accept_expected[l][m] = 0;
        accept_kind[l][m] = 2'b00;
      end
    end

    errors = 0;
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    if (!$value$plusargs("mac_ns=%f", mac_period)) begin
      mac_period = 1.28;
    end
    if (!$value$plusargs("mac_phase_ns=%f", mac_phase)) begin
      mac_phase = 0.37;
    end

    // An extra bound on every measured ungrouped message, 0 for none
    if (!$value$plusargs("ungrouped_bound=%d", ungrouped_bound)) begin
      ungrouped_bound = 0;
    end
    stall_limit = 20000;
    mac_follows_core = test == "latency" || test == "short_records" || test == "group_headers";
    if (mac_follows_core) begin
      mac_period = core_period;
      mac_phase = 0.0;
    end

    // Hold each reset for four cycles of the slower clock, the minimum length
    core_reset_ns = 4.0 * (mac_period > core_period ? mac_period : core_period);
    mac_reset_ns = core_reset_ns;

    // Publication to eg_tvalid with the clocks in phase, and group beat acceptance to its take from L8
    crossing_cycles = 6.0;
    group_take_cycles = 8.0;


    $readmemh({"tests/cases/", test, ".commands.hex"}, commands);
    $readmemh({"tests/cases/", test, ".lane0.hex"}, expected_lane0);
    $readmemh({"tests/cases/", test, ".lane1.hex"}, expected_lane1);
    $display("bench: test %s, core_clk %0.3f ns, mac_clk %0.3f ns%s", test, core_period, mac_period,
             mac_follows_core ? " in phase with core_clk" : "");
  end

  // Generate the clocks
  initial begin
    #0.001;
    if (mac_follows_core) begin
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
        mac_clk = core_clk;
      end
    end else begin
      fork
        forever #(core_period / 2.0) core_clk = ~core_clk;
        begin
          #(mac_phase);
          forever #(mac_period / 2.0) mac_clk = ~mac_clk;
        end
      join
    end
  end

  // Apply the power-on reset, then requested resets
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    #(core_reset_ns > mac_reset_ns ? core_reset_ns : mac_reset_ns);
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    reset_busy = 0;
    forever begin
      @(reset_request);
      #0.2;
      $display("bench: [%0t] reset, core %0d mac %0d", $realtime, reset_core, reset_mac);
      fork
        begin
          if (reset_core) begin
            core_rst_n = 1'b0;
            #(reset_core_length);
            core_rst_n = 1'b1;
          end
        end
        begin
          if (reset_mac) begin
            #(reset_mac_delay);
            mac_rst_n = 1'b0;
            #(reset_mac_length);
            mac_rst_n = 1'b1;
          end
        end
      join
      reset_busy = 0;
    end
  end

  // Stop a run that hangs
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (core_cycles - last_progress > stall_limit) begin
      max_errors = errors + 1;
      fail($sformatf("watchdog: no progress for %0d cycles at command %0d, lane messages %0d %0d", stall_limit,
                     pc, received[0], received[1]));
    end
  end

  // Drive the command stream
  always @(posedge core_clk) begin : drive
    logic [399:0] word;
    logic [7:0]   op;
    logic [7:0]   flags;
    logic [31:0]  tag;
    logic [31:0]  arg;
    bit           present;
    bit           stepping;
    int           lane;
    int           message;

    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    present = 0;

    // Take the beat accepted at this edge
    if (cmd_tvalid && cmd_tready && !reset_busy_or_startup()) begin
      word = commands[pc];
      flags = word[391:384];
      tag = word[383:352];
      if (flags[BEAT_UNGROUPED_LATENCY] || flags[BEAT_GROUP_LATENCY]) begin
        lane = int'(tag[31]);
        message = int'(tag[15:0]);
        accept_time[lane][message % MEASURED] = $realtime;
        accept_items[lane][message % MEASURED] = int'(tag[30:16]);
        accept_expected[lane][message % MEASURED] = int'(word[351:320]);
        accept_kind[lane][message % MEASURED] = {flags[BEAT_GROUP_LATENCY], flags[BEAT_UNGROUPED_LATENCY]};
      end
      pc++;
      last_progress = core_cycles;
    end
    if (!startup() && !core_rst_n && cmd_tready !== 1'b0) begin
      fail("cmd_tready high while the core reset is applied");
    end

    // The core logic leaves reset at the second edge after the port rises
    core_release_edges = core_rst_n ? core_release_edges + 1 : 0;
    if (!startup() && core_release_edges <= 2 && cmd_tready !== 1'b0) begin
      fail($sformatf("cmd_tready high at edge %0d after the core reset", core_release_edges));
    end

    // Step through commands until one holds the stream
    stepping = !startup();
    while (stepping) begin
      word = commands[pc];
      op = word[399:392];
      flags = word[391:384];
      tag = word[383:352];
      arg = word[351:320];
      case (op)
        OP_BEAT: begin
          present = 1;
          stepping = 0;
        end
        OP_IDLE: begin
          if (!op_started) begin
            op_started = 1;
            op_count = int'(arg);
          end
          if (op_count == 0) begin
            op_started = 0;
            pc++;
          end else begin
            op_count--;
            stepping = 0;
          end
        end
        OP_DRAIN: begin
          if (!op_started) begin
            if (received[0] >= int'(arg[15:0]) && received[1] >= int'(arg[31:16])) begin
              op_started = 1;
              op_count = int'(tag);
              last_progress = core_cycles;
            end else begin
              stepping = 0;
            end
          end
          if (op_started) begin
            if (op_count == 0) begin
              op_started = 0;
              pc++;
            end else begin
              op_count--;
              stepping = 0;
            end
          end
        end
        OP_READY: begin
          for (int l = 0; l < LANES; l++) begin
            if (flags[0]) begin
              pending_mode[l] = arg[4*l +: 4];
              pending_until[l] = int'(tag[16*l +: 16]);
            end else begin
              ready_mode[l] = arg[4*l +: 4];
              ready_until[l] = int'(tag[16*l +: 16]);
            end
          end
          if (flags[0]) begin
            pending_at = core_cycles + int'(word[287:256]);
          end
          pc++;
        end
        OP_RESET: begin
          reset_core = flags[0];
          reset_mac = flags[1];
          reset_core_length = tag == 0 ? core_reset_ns : real'(tag) / 1000.0;
          reset_mac_length = arg == 0 ? mac_reset_ns : real'(arg) / 1000.0;
          reset_mac_delay = real'(word[287:256]) / 1000.0;
          reset_busy = 1;
          -> reset_request;
          pc++;
        end
        OP_SYNC: begin
          if (reset_busy) begin
            stepping = 0;
          end else begin
            pc++;
          end
        end
        OP_WINDOW: begin
          if (window_count < WINDOWS) begin
            window_first[window_count] = int'(arg[15:0]);
            window_last[window_count] = int'(arg[31:16]);
            window_limit[window_count] = int'(tag[15:0]);
            window_lane[window_count] = int'(tag[31:16]) - 1;
            window_count++;
          end else begin
            fail("more throughput windows than the bench holds");
          end
          pc++;
        end
        OP_NOTE: begin
          $display("bench: [%0t] command %0d: %s (lane messages %0d %0d)", $realtime, pc,
                   text_of(word[255:0]), received[0], received[1]);
          pc++;
        end
        OP_CUT: begin
          pc++;
        end
        default: begin
          finished = 1;
          stepping = 0;
        end
      endcase
    end

    if (present) begin
      cmd_tvalid <= 1'b1;
      cmd_tdata <= word[255:0];
      cmd_tkeep <= arg;
      cmd_tlast <= flags[BEAT_LAST];
      ts_value <= flags[BEAT_FIRST] ? word[319:256] : {noise, ~noise};
    end else begin
      cmd_tvalid <= 1'b0;
      cmd_tdata <= {8{noise}};
      cmd_tkeep <= noise;
      cmd_tlast <= noise[3];
      ts_value <= {~noise, noise};
    end
  end

  function automatic bit startup();
    return core_cycles < 2 || ($realtime < (core_reset_ns > mac_reset_ns ? core_reset_ns : mac_reset_ns) + 0.2);
  endfunction

  function automatic bit reset_busy_or_startup();
    return startup() || !core_rst_n;
  endfunction

  // Drive eg_tready
  always @(posedge mac_clk) begin
    mac_cycles <= mac_cycles + 1;
    if (pending_at >= 0 && core_cycles >= pending_at) begin
      for (int l = 0; l < LANES; l++) begin
        ready_mode[l] = pending_mode[l];
        ready_until[l] = pending_until[l];
      end
      pending_at = -1;
    end
    for (int l = 0; l < LANES; l++) begin
      ready_noise[l] = {ready_noise[l][30:0],
                        ready_noise[l][31] ^ ready_noise[l][21] ^ ready_noise[l][1] ^ ready_noise[l][0]};
    end
  end

  // Check and score the egress streams
  always @(posedge mac_clk) begin : score
    logic [311:0] want;
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [255:0] mask;
    bit           take;
    logic [LANES-1:0] next_ready;

    for (int l = 0; l < LANES; l++) begin
      data = eg_tdata[256*l +: 256];
      keep = eg_tkeep[32*l +: 32];
      last = eg_tlast[l];

      // Choose eg_tready for the next cycle
      case (ready_mode[l])
        READY_LOW: next_ready[l] = 1'b0;
        READY_RANDOM: next_ready[l] = ready_noise[l][5];
        READY_MOSTLY: next_ready[l] = ready_noise[l][7:5] != 3'b000;
        READY_UNTIL: next_ready[l] = accepted_beats[l] + (eg_tvalid[l] === 1'b1 && eg_tready[l] === 1'b1) < ready_until[l];
        default: next_ready[l] = 1'b1;
      endcase

      // No beat leaves while mac logic is in reset
      if (!mac_rst_n && !startup()) begin
        if (eg_tvalid[l] !== 1'b0 || eg_tlast[l] !== 1'b0 || keep !== '0) begin
          fail($sformatf("lane %0d: eg_tvalid, eg_tlast or eg_tkeep not low while the mac reset is applied", l));
        end
        held[l] = 0;
        last_taken[l] = 0;
        if (in_message[l]) begin
          want = expected_word(l, expect_index[l]);
          if (!want[304 + EXPECT_CUT] && !want[304 + EXPECT_OPTIONAL]) begin
            fail($sformatf("lane %0d: message %0d cut by the mac reset after %0d beats", l, int'(want[303:288]),
                           beat_in_message[l]));
          end
          in_message[l] = 0;
          beat_in_message[l] = 0;
          cut_messages[l]++;
          while (!expected_word(l, expect_index[l])[304 + EXPECT_LAST]) begin
            expect_index[l]++;
          end
          expect_index[l]++;
          received[l]++;
          $display("bench: [%0t] lane %0d message cut by the mac reset", $realtime, l);
        end
        continue;
      end
      if (startup()) begin
        continue;
      end

      // Hold each offered beat until it is taken
      if (held[l]) begin
        if (eg_tvalid[l] !== 1'b1) begin
          fail($sformatf("lane %0d: eg_tvalid fell before its beat was taken", l));
        end else if (data !== held_data[l] || keep !== held_keep[l] || last !== held_last[l]) begin
          fail($sformatf("lane %0d: beat changed while eg_tready was low", l));
        end
      end
      if (in_message[l] && eg_tvalid[l] !== 1'b1) begin
        fail($sformatf("lane %0d: eg_tvalid fell inside message %0d", l, received[l]));
      end

      // Time the first beat of a measured message
      if (eg_tvalid[l] === 1'b1 && !in_message[l] && !held[l]) begin
        note_first_beat(l);
      end

      take = eg_tvalid[l] === 1'b1 && eg_tready[l] === 1'b1;
      held[l] = eg_tvalid[l] === 1'b1 && !take;
      held_data[l] = data;
      held_keep[l] = keep;
      held_last[l] = last;
      if (take) begin
        last_progress = core_cycles;
        accepted_beats[l]++;
        want = expected_word(l, expect_index[l]);

        // Skip optional messages that did not survive
        if (!in_message[l]) begin
          while (want[304 + EXPECT_OPTIONAL] && want[304 + EXPECT_FIRST] && !beat_matches(want, data, keep, last)) begin
            while (!expected_word(l, expect_index[l])[304 + EXPECT_LAST]) begin
              expect_index[l]++;
            end
            expect_index[l]++;
            received[l]++;
            skipped_messages[l]++;
            want = expected_word(l, expect_index[l]);
          end
        end

        if (!in_message[l] && want[304 + EXPECT_FOLLOW] && !last_taken[l]) begin
          fail($sformatf("lane %0d: idle cycle before message %0d, which was waiting", l, int'(want[303:288])));
        end
        if (want[304 + EXPECT_END]) begin
          fail($sformatf("lane %0d: extra beat after the last expected message: data %h keep %h last %b", l, data,
                         keep, last));
        end else if (!beat_matches(want, data, keep, last)) begin
          mask = '0;
          for (int i = 0; i < 32; i++) begin
            mask[8*i +: 8] = {8{want[256 + i]}};
          end
          fail($sformatf("lane %0d message %0d beat %0d mismatch\n  expected data %h keep %h last %b\n  actual   data %h keep %h last %b\n  differing bytes %h",
                         l, int'(want[303:288]), beat_in_message[l], want[255:0] & mask, want[287:256],
                         want[304 + EXPECT_LAST], data & mask, keep, last, (want[255:0] ^ data) & mask));
        end
        if (last && want[304 + EXPECT_CUT]) begin
          fail($sformatf("lane %0d: message %0d left whole but the mac reset must cut it", l, int'(want[303:288])));
        end
        expect_index[l]++;
        if (last) begin
          in_message[l] = 0;
          beat_in_message[l] = 0;
          for (int w = 0; w < window_count; w++) begin
            if (received[l] == window_first[w]) begin
              window_start[w][l] = $realtime;
            end
            if (received[l] == window_last[w]) begin
              window_end[w][l] = $realtime;
            end
          end
          received[l]++;
        end else begin
          in_message[l] = 1;
          beat_in_message[l]++;
        end
      end
      last_taken[l] = take && last;
    end
    eg_tready <= next_ready;
  end

  function automatic bit beat_matches(logic [311:0] want, logic [255:0] data, logic [31:0] keep, logic last);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[8*i +: 8] = {8{want[256 + i]}};
    end
    return ((want[255:0] ^ data) & mask) == '0 && keep == want[287:256] && last == want[304 + EXPECT_LAST];
  endfunction

  // Compare a measured latency with its edge. The times are sums of real clock periods, so a whole number of
  // cycles can come out a few femtoseconds off, and only a difference of more than 1% of a cycle counts.
  function automatic bit same_edge(real cycles, int expected);
    return cycles > real'(expected) - 0.01 && cycles < real'(expected) + 0.01;
  endfunction

  // Record the latency of a measured message at its first eg_tvalid
  task automatic note_first_beat(int lane);
    logic [311:0] want;
    int           message;
    real          cycles;
    int           expected;
    want = expected_word(lane, expect_index[lane]);
    message = int'(want[303:288]);
    if (want[304 + EXPECT_END] || accept_kind[lane][message % MEASURED] == 2'b00) begin
      return;
    end
    // eg_tvalid was loaded at the edge before this one
    cycles = ($realtime - accept_time[lane][message % MEASURED]) / core_period - 1.0;
    if (accept_kind[lane][message % MEASURED][0]) begin
      cycles = cycles - crossing_cycles;
      if (!accept_expected[lane][message % MEASURED][LATENCY_ILLEGAL]) begin
        ungrouped_count++;
        if (cycles > worst_ungrouped) begin
          worst_ungrouped = cycles;
        end
        if (accept_items[lane][message % MEASURED] <= 4 && cycles > worst_short) begin
          worst_short = cycles;
        end
      end

      $display("bench: lane %0d message %0d ungrouped latency %0.2f cycles (%0d beats)", lane, message, cycles,
               accept_items[lane][message % MEASURED]);
      expected = accept_expected[lane][message % MEASURED][7:0];
      if (accept_expected[lane][message % MEASURED][LATENCY_AT_MOST]) begin
        if (cycles > real'(expected) + 0.01) begin
          fail($sformatf("lane %0d message %0d: ungrouped latency %0.2f cycles, more than the bound of %0d", lane,
                         message, cycles, expected));
        end
      end else if (!same_edge(cycles, expected)) begin
        fail($sformatf("lane %0d message %0d: ungrouped latency %0.2f cycles, the specification gives %0d", lane,
                       message, cycles, expected));
      end
      if (ungrouped_bound > 0 && cycles > real'(ungrouped_bound) + 0.01) begin
        fail($sformatf("lane %0d message %0d: ungrouped latency %0.2f cycles over %0d beats, more than %0d", lane,
                       message, cycles, accept_items[lane][message % MEASURED], ungrouped_bound));
      end
    end else begin
      // Publication of a grouped message at t + 10 + I + N, given as the edge of the drain's register load
      // counted from t (t + 5 in the specification). The header writes are not visible at the ports, so the
      // bench prints no figure for the group header bound.
      cycles = cycles - crossing_cycles - group_take_cycles - real'(10 + accept_items[lane][message % MEASURED]) + 5.0;
      $display("bench: lane %0d message %0d published with its drain registers loaded at t + %0.2f (%0d items)", lane,
               message, cycles, accept_items[lane][message % MEASURED]);
      if (!same_edge(cycles, accept_expected[lane][message % MEASURED])) begin
        fail($sformatf("lane %0d message %0d: published with its drain registers loaded at t + %0.2f, the specification gives t + %0d",
                       lane, message, cycles, accept_expected[lane][message % MEASURED]));
      end
    end
    accept_kind[lane][message % MEASURED] = 2'b00;
  endtask

  // Finish when every command has run and every message has left
  always @(posedge core_clk) begin : finish
    bit done;
    done = finished;
    for (int l = 0; l < LANES; l++) begin
      if (!expected_word(l, expect_index[l])[304 + EXPECT_END] || in_message[l]) begin
        done = 0;
      end
    end
    if (done) begin
      finished = 0;
      report();
    end
  end

  task automatic report();
    real worst_rate;
    real rate;
    real allowed;
    bit  all_lanes;
    string over [$];
    // Watch for extra messages before passing
    repeat (400) @(posedge core_clk);
    for (int l = 0; l < LANES; l++) begin
      $display("bench: lane %0d: %0d messages, %0d beats, %0d cut by reset, %0d optional not sent", l, received[l],
               accepted_beats[l], cut_messages[l], skipped_messages[l]);
    end
    worst_rate = 0.0;
    all_lanes = 0;
    for (int w = 0; w < window_count; w++) begin
      for (int l = 0; l < LANES; l++) begin
        if (window_lane[w] >= 0 && window_lane[w] != l) begin
          continue;
        end
        if (window_end[w][l] <= window_start[w][l]) begin
          fail($sformatf("window %0d lane %0d: messages %0d to %0d were not all seen", w, l, window_first[w],
                         window_last[w]));
          continue;
        end
        rate = (window_end[w][l] - window_start[w][l]) / real'(window_last[w] - window_first[w]) / core_period;
        $display("bench: lane %0d: %0.3f cycles per message over messages %0d to %0d", l, rate, window_first[w],
                 window_last[w]);
        if (window_lane[w] < 0) begin
          all_lanes = 1;
          if (rate > worst_rate) begin
            worst_rate = rate;
          end
        end

        // Each end of the window is seen at the first mac_clk edge after it, so allow one mac_clk period
        allowed = real'(window_limit[w]) / 100.0 * real'(window_last[w] - window_first[w]) * core_period
                  + mac_period;
        if (window_limit[w] > 0 && window_end[w][l] - window_start[w][l] > allowed) begin
          over.push_back($sformatf("lane %0d: %0.3f cycles per message over messages %0d to %0d, more than %0.2f", l,
                                   rate, window_first[w], window_last[w], real'(window_limit[w]) / 100.0));
        end
      end
    end
    foreach (over[i]) begin
      fail(over[i]);
    end
    if (all_lanes) begin
      $display("FIGURE lane_cycles_per_message %0.2f", worst_rate);
      $display("FIGURE cycles %0d", core_cycles);
    end
    if (ungrouped_count > 0) begin
      $display("bench: worst ungrouped latency for records of at most 4 beats %0d cycles", int'(worst_short));
      $display("FIGURE ungrouped_latency_cycles %0d", int'(worst_ungrouped));
    end
    if (failed) begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

  // Hard limit on simulated time
  initial begin
    #2000000;
    max_errors = errors + 1;
    fail("watchdog: time limit");
  end

endmodule
