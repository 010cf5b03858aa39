// Group drain

module group_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             prepare,
  input  logic             start,
  input  logic [3:0]       instance_total,
  input  logic [8:0]       entry_total,
  input  logic [7:0][8:0]  instance_position,
  input  logic [7:0][5:0]  type_block,
  input  logic [8:0]       root_bytes,
  input  logic [7:0][13:0] header_offset,
  input  logic [12:0]      message_bytes,
  input  logic [2:0]       read_type,
  output logic             read_enable,
  output logic [7:0]       read_index,
  output logic             place_valid,
  output logic             place_flush,
  output logic             place_header,
  output logic [4:0]       place_offset,
  output logic             place_fresh,
  output logic             place_cross,
  output logic             place_nonempty
);

  // Pick the next item in record order
  // Whether a header is due and whether entries are left are decided a cycle ahead, so that the
  // choice and the staging read come straight from registers. A due index of 511 means that no
  // header is left.
  logic       run_q;
  logic [3:0] header_q;
  logic [8:0] entry_q;
  logic [8:0] due_q;
  logic       header_due_q;
  logic       entry_left_q;
  logic [3:0] header_next;
  logic [8:0] entry_next;
  logic [8:0] due_next;
  logic       take_header;
  logic       take_entry;

  assign header_next = header_q + 4'd1;
  assign entry_next = entry_q + 9'd1;
  assign due_next = (header_next < instance_total) ? instance_position[header_next[2:0]] : 9'h1ff;
  assign take_header = run_q && header_due_q;
  assign take_entry = run_q && !header_due_q && entry_left_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      header_due_q <= 1'b0;
    end else if (prepare) begin
      run_q <= start;
      header_due_q <= (instance_total != 4'd0) && (instance_position[0] == 9'd0);
    end else if (take_header) begin
      header_due_q <= due_next == entry_q;
    end else if (take_entry) begin
      header_due_q <= due_q == entry_next;
    end else if (run_q) begin
      run_q <= 1'b0;
    end
  end

  // Step the header and entry indices under their own gates
  logic header_clk;
  logic entry_clk;

  clock_gate u_header_gate (.clk(clk), .enable(prepare || take_header || !rst_n), .test_enable(scan_en), .gated_clk(header_clk));
  clock_gate u_entry_gate (.clk(clk), .enable(prepare || take_entry || !rst_n), .test_enable(scan_en), .gated_clk(entry_clk));

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      header_q <= '0;
      due_q <= 9'h1ff;
    end else if (prepare) begin
      header_q <= '0;
      due_q <= (instance_total != 4'd0) ? instance_position[0] : 9'h1ff;
    end else begin
      header_q <= header_next;
      due_q <= due_next;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      entry_q <= '0;
      entry_left_q <= 1'b0;
    end else if (prepare) begin
      entry_q <= '0;
      entry_left_q <= entry_total != 9'd0;
    end else begin
      entry_q <= entry_next;
      entry_left_q <= entry_next != entry_total;
    end
  end

  assign read_enable = take_entry;
  assign read_index = entry_q[7:0];

  // Hold the item while its staging word is read
  logic       fetch_valid_q;
  logic       fetch_header_q;
  logic       fetch_flush_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_header_q <= 1'b0;
      fetch_flush_q <= 1'b0;
    end else begin
      fetch_valid_q <= run_q;
      fetch_header_q <= take_header;
      fetch_flush_q <= run_q && !header_due_q && !entry_left_q;
    end
  end

  // Place every item behind the one before it
  logic [13:0] byte_q;
  logic        nonempty_q;
  logic [5:0]  length;
  logic [6:0]  reach;
  logic        fresh;
  logic        crossing;

  always_comb begin
    if (fetch_header_q) begin
      length = 6'd4;
    end else if (fetch_flush_q) begin
      length = 6'd0;
    end else begin
      length = type_block[read_type];
    end
  end

  assign reach = {2'b00, byte_q[4:0]} + {1'b0, length};
  assign fresh = (byte_q[4:0] == 5'd0) && nonempty_q;
  assign crossing = (length != 6'd0) && (fresh || (reach > 7'd32));

  logic byte_clk;

  clock_gate u_byte_gate (.clk(clk), .enable(prepare || fetch_valid_q), .test_enable(scan_en), .gated_clk(byte_clk));

  always_ff @(posedge byte_clk) begin
    if (prepare) begin
      byte_q <= {5'd0, root_bytes};
      nonempty_q <= 1'b0;
    end else begin
      byte_q <= byte_q + {8'd0, length};
      nonempty_q <= nonempty_q || (length != 6'd0);
    end
  end

  // Place stage registers
  logic        place_valid_q;
  logic        place_flush_q;
  logic        place_header_q;
  logic [4:0]  place_offset_q;
  logic        place_fresh_q;
  logic        place_cross_q;
  logic        place_nonempty_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid_q <= 1'b0;
      place_flush_q <= 1'b0;
      place_header_q <= 1'b0;
    end else begin
      place_valid_q <= fetch_valid_q;
      place_flush_q <= fetch_valid_q && fetch_flush_q;
      place_header_q <= fetch_valid_q && fetch_header_q;
    end
  end

  always_ff @(posedge clk) begin
    place_offset_q <= byte_q[4:0];
    place_fresh_q <= fresh;
    place_cross_q <= crossing;
    place_nonempty_q <= nonempty_q;
  end

  assign place_valid = place_valid_q;
  assign place_flush = place_flush_q;
  assign place_header = place_header_q;
  assign place_offset = place_offset_q;
  assign place_fresh = place_fresh_q;
  assign place_cross = place_cross_q;
  assign place_nonempty = place_nonempty_q;

  // Check the running byte count against the allocator: headers against the offsets seen at
  // collection, the end against the sum of count times block length, once out of reset
  /* verilator lint_off SYNCASYNCNET */
  header_at_offset: assert property (@(posedge clk) (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && fetch_valid_q && fetch_header_q) !== 1'b1 || (byte_q == header_offset[3'(header_q - 4'd1)]));
  flush_at_total: assert property (@(posedge clk) (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && fetch_valid_q && fetch_flush_q) !== 1'b1 || (byte_q == {1'b0, message_bytes}));
  length_in_range: assert property (@(posedge clk) (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && fetch_valid_q) !== 1'b1 || (length <= 6'd32));
  /* verilator lint_on SYNCASYNCNET */

endmodule
