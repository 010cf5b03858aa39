// Offset allocator

module offset_allocator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open_take,
  input  logic             entry_take,
  input  logic             last_take,
  input  logic             grouped_offer,
  input  logic [2:0]       item_group,
  input  logic [5:0]       item_block,
  input  logic [8:0]       item_root_bytes,
  input  logic             clear,
  output logic             entry_write,
  output logic [7:0]       entry_index,
  output logic [7:0]       header_change,
  output logic [3:0]       instance_total,
  output logic [8:0]       entry_total,
  output logic [7:0][8:0]  instance_position,
  output logic [7:0][8:0]  instance_count,
  output logic [7:0][5:0]  instance_block,
  output logic [7:0][5:0]  type_block,
  output logic             header_load,
  output logic [8:0]       root_bytes,
  output logic [7:0][13:0] header_offset,
  output logic [12:0]      message_bytes,
  output logic [6:0]       last_beat,
  output logic             message_drop
);

  logic [7:0]       current_q;
  logic [7:0][2:0]  instance_type_q;
  logic [7:0][5:0]  type_block_q;
  logic [3:0]       instance_total_q;
  logic [8:0]       entry_total_q;
  logic [7:0][8:0]  count_q;
  logic [7:0][5:0]  block_q;
  logic [7:0][8:0]  position_q;
  logic             over_count_q;
  logic [8:0]       root_bytes_q;

  logic [7:0]       entry_match;
  logic [7:0]       same_type;
  logic             entry_open;
  logic             open_accept;
  logic [2:0]       open_instance;
  logic             over_count;

  // Find the current instance of the item's type
  // Each type's current instance is held one-hot over the instances, so that an entry finds its
  // counter by a compare of the type instead of a lookup.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      same_type[k] = instance_type_q[k] == item_group;
      entry_match[k] = current_q[k] && same_type[k];
    end
  end

  assign entry_open = entry_match != 8'd0;
  assign entry_write = entry_take && entry_open && !entry_total_q[8];
  assign entry_index = entry_total_q[7:0];
  assign open_accept = open_take && !instance_total_q[3];
  assign open_instance = instance_total_q[2:0];
  assign over_count = (open_take && instance_total_q[3]) || (entry_take && entry_open && entry_total_q[8]);

  // Flag the instance whose header changes at this edge
  assign header_change = (open_accept ? 8'd1 << open_instance : 8'd0) | (entry_write ? entry_match : 8'd0);

  // Gate the collection registers by their load events
  // Every group that the clear resets has the clear in its enable.
  logic open_clk;
  logic entry_clk;
  logic type_clk;
  logic root_clk;

  clock_gate u_open_gate (.clk(clk), .enable(clear || open_accept || !rst_n), .test_enable(scan_en), .gated_clk(open_clk));
  clock_gate u_entry_gate (.clk(clk), .enable(clear || entry_write || !rst_n), .test_enable(scan_en), .gated_clk(entry_clk));
  clock_gate u_type_gate (.clk(clk), .enable(open_accept), .test_enable(scan_en), .gated_clk(type_clk));
  clock_gate u_root_gate (.clk(clk), .enable(grouped_offer), .test_enable(scan_en), .gated_clk(root_clk));

  // Open an instance
  always_ff @(posedge open_clk) begin
    if (!rst_n) begin
      current_q <= '0;
      instance_type_q <= '0;
      instance_total_q <= '0;
      block_q <= '0;
    end else if (clear) begin
      current_q <= '0;
      instance_type_q <= '0;
      instance_total_q <= '0;
      block_q <= '0;
    end else begin
      current_q <= (current_q & ~same_type) | (8'd1 << open_instance);
      instance_type_q[open_instance] <= item_group;
      block_q[open_instance] <= item_block;
      instance_total_q <= instance_total_q + 4'd1;
    end
  end

  always_ff @(posedge type_clk) begin
    type_block_q[item_group] <= item_block;
  end

  // Count entries
  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      entry_total_q <= '0;
      count_q <= '0;
    end else if (clear) begin
      entry_total_q <= '0;
      count_q <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (entry_match[k]) begin
          count_q[k] <= count_q[k] + 9'd1;
        end
      end
      entry_total_q <= entry_total_q + 9'd1;
    end
  end

  // Note a count over a limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      over_count_q <= 1'b0;
    end else if (clear) begin
      over_count_q <= 1'b0;
    end else if (over_count) begin
      over_count_q <= 1'b1;
    end
  end

  // Record where each instance opens
  // Each instance has its own gate, so that the position and offset take no hold term.
  logic [13:0]      running_q;
  logic [7:0][13:0] open_offset_q;

  for (genvar k = 0; k < 8; k++) begin : g_instance
    logic        position_clk;
    logic [8:0]  position_entry_q;
    logic [13:0] offset_entry_q;

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (open_accept && open_instance == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      position_entry_q <= entry_total_q;
      offset_entry_q <= {5'd0, item_root_bytes} + running_q;
    end

    assign position_q[k] = position_entry_q;
    assign open_offset_q[k] = offset_entry_q;
  end

  always_ff @(posedge root_clk) begin
    root_bytes_q <= item_root_bytes;
  end

  assign instance_total = instance_total_q;
  assign entry_total = entry_total_q;
  assign instance_position = position_q;
  assign instance_count = count_q;
  assign instance_block = block_q;
  assign type_block = type_block_q;
  assign root_bytes = root_bytes_q;

  // Step one stage a cycle after the last count
  logic [4:0] stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[3:0], last_take};
    end
  end

  assign header_load = stage_q[4];

  // Gate each stage's registers
  logic product_clk;
  logic size_clk;
  logic pair_clk;
  logic quad_clk;
  logic header_clk;

  clock_gate u_product_gate (.clk(clk), .enable(stage_q[0]), .test_enable(scan_en), .gated_clk(product_clk));
  clock_gate u_size_gate (.clk(clk), .enable(stage_q[1]), .test_enable(scan_en), .gated_clk(size_clk));
  clock_gate u_pair_gate (.clk(clk), .enable(stage_q[2]), .test_enable(scan_en), .gated_clk(pair_clk));
  clock_gate u_quad_gate (.clk(clk), .enable(stage_q[3]), .test_enable(scan_en), .gated_clk(quad_clk));
  clock_gate u_header_gate (.clk(clk), .enable(stage_q[4]), .test_enable(scan_en), .gated_clk(header_clk));

  // Multiply count by block length in two halves of the block length
  logic [7:0][11:0] product_low_q;
  logic [7:0][11:0] product_high_q;

  always_ff @(posedge product_clk) begin
    for (int k = 0; k < 8; k++) begin
      product_low_q[k] <= {3'b000, count_q[k]} * {9'd0, block_q[k][2:0]};
      product_high_q[k] <= {3'b000, count_q[k]} * {9'd0, block_q[k][5:3]};
    end
  end

  // Add the halves and the instance header
  logic [7:0][13:0] size_q;

  always_ff @(posedge size_clk) begin
    for (int k = 0; k < 8; k++) begin
      size_q[k] <= {2'b00, product_low_q[k]}
                 + {product_high_q[k][10:0], 3'b000}
                 + {11'd0, (instance_total_q > 4'(k)), 2'b00};
    end
  end

  // Sum pairs
  logic [3:0][13:0] pair_q;

  always_ff @(posedge pair_clk) begin
    for (int j = 0; j < 4; j++) begin
      pair_q[j] <= size_q[2 * j] + size_q[2 * j + 1];
    end
  end

  // Sum halves, the lower one with the root
  logic [13:0] lower_sum_q;
  logic [13:0] upper_sum_q;

  always_ff @(posedge quad_clk) begin
    lower_sum_q <= {5'd0, root_bytes_q} + pair_q[0] + pair_q[1];
    upper_sum_q <= pair_q[2] + pair_q[3];
  end

  // Load the header registers
  logic [13:0] message_total;
  logic [6:0]  message_last_beat;
  logic        over_bytes;
  logic [12:0] total_q;
  logic [6:0]  last_beat_q;
  logic        drop_q;

  assign message_total = lower_sum_q + upper_sum_q;
  assign message_last_beat = 7'((lower_sum_q + upper_sum_q - 14'd1) >> 5);
  assign over_bytes = message_total[13] || (message_total[12] && (message_total[11:0] != 12'd0));

  always_ff @(posedge header_clk) begin
    total_q <= message_total[12:0];
    last_beat_q <= message_last_beat;
    drop_q <= over_count_q || over_bytes;
  end

  assign message_bytes = total_q;
  assign last_beat = last_beat_q;
  assign message_drop = drop_q;

  // Keep the running byte count in record order, which places each header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= '0;
    end else if (clear) begin
      running_q <= '0;
    end else if (open_accept) begin
      running_q <= running_q + 14'd4;
    end else if (entry_write) begin
      running_q <= running_q + {8'd0, item_block};
    end
  end

  assign header_offset = open_offset_q;

  // Check the collected state once out of reset
  /* verilator lint_off SYNCASYNCNET */
  block_in_range: assert property (@(posedge clk) (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && open_take) !== 1'b1 || (item_block <= 6'd32));
  block_matches_type: assert property (@(posedge clk) (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && entry_write) !== 1'b1 || (item_block == type_block_q[item_group]));
  single_item_a_cycle: assert property (@(posedge clk) (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && open_take && entry_take) !== 1'b1);
  /* verilator lint_on SYNCASYNCNET */

endmodule
