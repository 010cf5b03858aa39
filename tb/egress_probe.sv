// Egress buffer write probe

module egress_probe;

  localparam int LANES = 2;
  localparam int BANKS = 4;
  localparam int DEPTH = 128;
  localparam int HEADERS = 8;
  localparam int MESSAGES = 1024;
  localparam int ITEMS = 4096;
  localparam int HEADER_BOUND = 8;
  localparam int UNGROUPED_BOUND = 9;

  // Templates and rows as the configuration packets load them
  logic [5:0] row_block [LANES][128];
  logic [6:0] entry_first [LANES][64];
  logic [3:0] entry_rows [LANES][64];
  logic [3:0] entry_beats [LANES][64];
  logic [7:0] entry_root [LANES][64];
  logic [3:0] entry_groups [LANES][64];
  bit         entry_valid [LANES][64];

  // Messages of each lane in publication order
  int  message_count [LANES];
  int  message_start [LANES][MESSAGES];
  int  message_beats [LANES][MESSAGES];
  bit  message_grouped [LANES][MESSAGES];
  bit  message_short [LANES][MESSAGES];
  int  message_last_accept [LANES][MESSAGES];
  int  message_first_item [LANES][MESSAGES];
  int  message_items [LANES][MESSAGES];
  int  message_headers [LANES][MESSAGES];
  int  header_offset [LANES][MESSAGES][HEADERS];
  int  header_block [LANES][MESSAGES][HEADERS];
  int  header_count [LANES][MESSAGES][HEADERS];
  int  header_item [LANES][MESSAGES][HEADERS];
  int  write_base [LANES];
  int  items_parsed [LANES];

  // Edges at which each lane counts its items, in order
  int  counted [LANES];
  int  count_edge [LANES][ITEMS];

  // Last write of every byte of every buffer beat
  int         write_edge [LANES][DEPTH][32];
  logic [7:0] write_data [LANES][DEPTH][32];

  // Record being parsed
  bit         in_record;
  int         record_beat;
  int         record_lane;
  bit         record_config;
  bit         record_message;
  int         record_template;
  int         record_length;
  int         record_headers;
  int         record_items;
  int         record_instance [8];
  bit         record_open [8];

  int  evaluated [LANES];
  bit  in_egress [LANES];
  int  worst_header;
  int  worst_ungrouped;
  int  headers_checked;
  int  ungrouped_checked;
  bit  summarized;

  initial begin
    in_record = 0;
    summarized = 0;
    worst_header = -1;
    worst_ungrouped = -1;
    headers_checked = 0;
    ungrouped_checked = 0;
    for (int l = 0; l < LANES; l++) begin
      message_count[l] = 0;
      write_base[l] = 0;
      items_parsed[l] = 0;
      counted[l] = 0;
      evaluated[l] = 0;
      in_egress[l] = 0;
      for (int t = 0; t < 64; t++) begin
        entry_valid[l][t] = 0;
      end
      for (int a = 0; a < DEPTH; a++) begin
        for (int b = 0; b < 32; b++) begin
          write_edge[l][a][b] = -1;
        end
      end
    end
  end

  task automatic fail(string reason);
    order_encoder_tb.fail({"probe: ", reason});
  endtask

  // Follow the command stream
  always @(posedge order_encoder_tb.core_clk) begin : commands
    logic [255:0] data;
    logic [7:0]   code;
    int           address;
    int           group;
    int           row;

    if (order_encoder_tb.cmd_tvalid === 1'b1 && order_encoder_tb.cmd_tready === 1'b1
        && !order_encoder_tb.reset_busy_or_startup()) begin
      data = order_encoder_tb.cmd_tdata;

      // Decode the header beat
      if (!in_record) begin
        in_record = 1;
        record_beat = 0;
        record_template = int'(data[7:0]);
        record_lane = int'(data[31:23]);
        record_config = record_template == 255 && record_lane < LANES;
        record_message = record_template < 64 && record_lane < LANES;
        if (record_message) begin
          record_message = entry_valid[record_lane][record_template];
        end
        if (record_message) begin
          record_length = 8 + int'(entry_root[record_lane][record_template]);
          record_headers = 0;
          record_items = 0;
          for (int g = 0; g < 8; g++) begin
            record_open[g] = 0;
          end
        end
      end else if (record_config) begin
        code = data[7:0];
        address = int'(data[31:16]);
        if (code == 8'd1) begin
          row = address % 128;
          row_block[record_lane][row] = data[128 + 24 +: 6];
          for (int t = 0; t < 64; t++) begin
            if (row >= int'(entry_first[record_lane][t])
                && row < int'(entry_first[record_lane][t]) + int'(entry_rows[record_lane][t])
                   + int'(entry_groups[record_lane][t])) begin
              entry_valid[record_lane][t] = 0;
            end
          end
        end else if (code == 8'd2) begin
          address = address % 64;
          entry_first[record_lane][address] = data[134:128];
          entry_rows[record_lane][address] = data[139:136];
          entry_beats[record_lane][address] = data[147:144];
          entry_root[record_lane][address] = data[159:152];
          entry_groups[record_lane][address] = data[163:160];
          entry_valid[record_lane][address] = 1;
        end
      end else if (record_message && record_beat >= int'(entry_beats[record_lane][record_template])
                   && entry_groups[record_lane][record_template] != 0) begin

        // Place a group item as the specification orders them
        code = data[7:0];
        group = int'(code[2:0]);
        if (group < int'(entry_groups[record_lane][record_template])) begin
          row = int'(entry_first[record_lane][record_template]) + int'(entry_rows[record_lane][record_template]) + group;
          if (code[7:3] == 5'b10000) begin
            if (record_headers == HEADERS) begin
              fail("a record opens more instances than the probe follows");
            end else begin
              header_offset[record_lane][message_count[record_lane]][record_headers] = record_length;
              header_block[record_lane][message_count[record_lane]][record_headers] = int'(row_block[record_lane][row]);
              header_count[record_lane][message_count[record_lane]][record_headers] = 0;
              header_item[record_lane][message_count[record_lane]][record_headers] = record_items;
              record_instance[group] = record_headers;
              record_open[group] = 1;
              record_headers++;
              record_items++;
              record_length += 4;
            end
          end else if (code[7:3] == 5'b00000 && record_open[group]) begin
            header_count[record_lane][message_count[record_lane]][record_instance[group]]++;
            record_items++;
            record_length += int'(row_block[record_lane][row]);
          end
        end
      end
      record_beat++;

      // Close the record and place its message in the buffer
      if (order_encoder_tb.cmd_tlast === 1'b1) begin
        in_record = 0;
        if (record_message) begin
          if (record_length > 4096 || record_items - record_headers > 256) begin
            fail("a message over the limits, which the probe does not follow");
          end
          message_start[record_lane][message_count[record_lane]] = write_base[record_lane];
          message_beats[record_lane][message_count[record_lane]] = (record_length + 31) / 32;
          message_grouped[record_lane][message_count[record_lane]] = entry_groups[record_lane][record_template] != 0;
          message_short[record_lane][message_count[record_lane]] = record_beat < int'(entry_beats[record_lane][record_template]);
          message_last_accept[record_lane][message_count[record_lane]] = order_encoder_tb.core_cycles;
          message_first_item[record_lane][message_count[record_lane]] = items_parsed[record_lane];
          message_items[record_lane][message_count[record_lane]] = record_items;
          message_headers[record_lane][message_count[record_lane]] = record_headers;
          write_base[record_lane] = (write_base[record_lane] + (record_length + 31) / 32) % DEPTH;
          items_parsed[record_lane] += record_items;
          message_count[record_lane]++;
        end
      end
    end
  end

  // Take every count and every buffer write at the edge that makes it
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge order_encoder_tb.core_clk) begin
      if (order_encoder_tb.dut.g_lane[lane].u_lane.u_group.u_offset_allocator.open_accept === 1'b1
          || order_encoder_tb.dut.g_lane[lane].u_lane.u_group.u_offset_allocator.entry_write === 1'b1) begin
        if (counted[lane] < ITEMS) begin
          count_edge[lane][counted[lane]] = order_encoder_tb.core_cycles;
        end
        counted[lane]++;
      end
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      always @(posedge order_encoder_tb.core_clk) begin
        logic        enable;
        logic [6:0]  address;
        logic [63:0] data;
        logic [63:0] mask;
        enable = order_encoder_tb.dut.g_lane[lane].u_lane.u_egress.g_bank[bank].u_regfile.u_regfile.wen_in;
        address = order_encoder_tb.dut.g_lane[lane].u_lane.u_egress.g_bank[bank].u_regfile.u_regfile.waddr_in;
        data = order_encoder_tb.dut.g_lane[lane].u_lane.u_egress.g_bank[bank].u_regfile.u_regfile.wdata_in;
        mask = order_encoder_tb.dut.g_lane[lane].u_lane.u_egress.g_bank[bank].u_regfile.u_regfile.wmask_in;
        if (enable === 1'b1) begin
          for (int b = 0; b < 8; b++) begin
            if (mask[8 * b +: 8] !== 8'h00) begin
              write_edge[lane][address][8 * bank + b] = order_encoder_tb.core_cycles;
              write_data[lane][address][8 * bank + b] = data[8 * b +: 8];
            end
          end
        end
      end
    end
  end

  // Judge each message when its first beat reaches the egress port, before its beats can be freed
  always @(posedge order_encoder_tb.mac_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (order_encoder_tb.eg_tvalid[l] === 1'b1 && !in_egress[l] && order_encoder_tb.mac_rst_n === 1'b1) begin
        in_egress[l] = 1;
        if (evaluated[l] >= message_count[l]) begin
          fail($sformatf("lane %0d: a message at the egress port that the command stream did not carry", l));
        end else begin
          judge(l, evaluated[l]);
          evaluated[l]++;
        end
      end
      if (order_encoder_tb.eg_tvalid[l] === 1'b1 && order_encoder_tb.eg_tready[l] === 1'b1
          && order_encoder_tb.eg_tlast[l] === 1'b1) begin
        in_egress[l] = 0;
      end
    end
  end

  task automatic judge(int lane, int message);
    int last_counted;
    int written;
    int address;
    int offset;
    int latency;
    int opened;
    logic [31:0] expected;

    // Ungrouped: the last beat written against the last command beat. A record shorter than B is outside the bound.
    if (!message_grouped[lane][message]) begin
      written = -1;
      for (int beat = 0; beat < message_beats[lane][message]; beat++) begin
        address = (message_start[lane][message] + beat) % DEPTH;
        for (int b = 0; b < 32; b++) begin
          if (write_edge[lane][address][b] > written) begin
            written = write_edge[lane][address][b];
          end
        end
      end
      latency = written - message_last_accept[lane][message];
      ungrouped_checked++;
      if (latency > worst_ungrouped) begin
        worst_ungrouped = latency;
      end
      $display("bench: probe: lane %0d message %0d last beat written %0d cycles after the last command beat%s", lane,
               message, latency, message_short[lane][message] ? " (record shorter than B)" : "");
      if (latency > UNGROUPED_BOUND && !message_short[lane][message]) begin
        fail($sformatf("lane %0d message %0d: last beat written %0d cycles after the last command beat, more than %0d",
                       lane, message, latency, UNGROUPED_BOUND));
      end
      return;
    end
    if (message_items[lane][message] == 0) begin
      return;
    end

    // Grouped: every header byte's last write against the last item counted
    if (message_first_item[lane][message] + message_items[lane][message] > counted[lane]) begin
      fail($sformatf("lane %0d message %0d: published before its %0d items were counted", lane, message,
                     message_items[lane][message]));
      return;
    end
    last_counted = count_edge[lane][message_first_item[lane][message] + message_items[lane][message] - 1];
    for (int h = 0; h < message_headers[lane][message]; h++) begin
      opened = count_edge[lane][message_first_item[lane][message] + header_item[lane][message][h]];
      expected = {16'(header_count[lane][message][h]), 16'(header_block[lane][message][h])};
      latency = -1;
      for (int i = 0; i < 4; i++) begin
        offset = header_offset[lane][message][h] + i;
        address = (message_start[lane][message] + offset / 32) % DEPTH;
        written = write_edge[lane][address][offset % 32];
        if (written < opened) begin
          fail($sformatf("lane %0d message %0d header %0d byte %0d: not written after its open was counted", lane,
                         message, h, offset));
        end else if (write_data[lane][address][offset % 32] !== expected[8 * i +: 8]) begin
          fail($sformatf("lane %0d message %0d header %0d byte %0d: last written as %h, not %h", lane, message, h,
                         offset, write_data[lane][address][offset % 32], expected[8 * i +: 8]));
        end
        if (written - last_counted > latency) begin
          latency = written - last_counted;
        end
      end
      headers_checked++;
      if (latency > worst_header) begin
        worst_header = latency;
      end
      $display("bench: probe: lane %0d message %0d header %0d (bytes %0d to %0d, count %0d) written %0d cycles after the last item counted",
               lane, message, h, header_offset[lane][message][h], header_offset[lane][message][h] + 3,
               header_count[lane][message][h], latency);
      if (latency > HEADER_BOUND) begin
        fail($sformatf("lane %0d message %0d header %0d: written %0d cycles after the last item counted, more than %0d",
                       lane, message, h, latency, HEADER_BOUND));
      end
    end
  endtask

  // Report once every message has been judged, before the bench's own report
  always @(posedge order_encoder_tb.core_clk) begin
    bit done;
    done = !summarized && order_encoder_tb.commands[order_encoder_tb.pc][399:392] == 8'h00;
    for (int l = 0; l < LANES; l++) begin
      if (evaluated[l] < message_count[l] || in_egress[l]) begin
        done = 0;
      end
    end
    if (done) begin
      summarized = 1;
      $display("bench: probe: %0d group headers and %0d ungrouped messages judged at the egress buffer pins",
               headers_checked, ungrouped_checked);
      if (headers_checked > 0) begin
        $display("FIGURE group_header_write_cycles %0d", worst_header);
      end
      if (ungrouped_checked > 0) begin
        $display("FIGURE ungrouped_write_cycles %0d", worst_ungrouped);
      end
      if (headers_checked == 0 && ungrouped_checked == 0) begin
        fail("no message was judged");
      end
    end
  end

  final begin
    if (!summarized) begin
      $display("BENCH FAIL: the probe did not judge every message");
    end
  end

endmodule

bind order_encoder egress_probe u_egress_probe ();
