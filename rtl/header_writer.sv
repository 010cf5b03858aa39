// Group header writer

module header_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [7:0]       header_change,
  input  logic [7:0][13:0] header_offset,
  input  logic [7:0][8:0]  instance_count,
  input  logic [7:0][5:0]  instance_block,
  input  logic             write_take,
  output logic             write_valid,
  output logic [6:0]       write_index,
  output logic             write_split,
  output logic [255:0]     write_data,
  output logic [31:0]      write_mask,
  output logic             busy
);

  // Mark each instance whose header the buffer does not hold yet
  // At most one item is counted a cycle and one header is taken a cycle, so without a wait at the
  // egress buffer no more than one instance is ever marked.
  logic [7:0] dirty_q;
  logic [7:0] chosen;
  logic       load;
  logic       pending_q;

  always_comb begin
    chosen = 8'd0;
    for (int k = 7; k >= 0; k--) begin
      if (dirty_q[k]) begin
        chosen = 8'd1 << k;
      end
    end
  end

  assign load = (dirty_q != 8'd0) && (!pending_q || write_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_q <= '0;
    end else if (clear) begin
      dirty_q <= '0;
    end else begin
      dirty_q <= header_change | (dirty_q & ~(load ? chosen : 8'd0));
    end
  end

  // Find the headers that cross a beat, and those past the egress buffer, whose message is dropped
  logic [7:0] crossing;
  logic [7:0] beyond;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      crossing[k] = header_offset[k][4:0] > 5'd28;
      beyond[k] = header_offset[k] > 14'd4092;
    end
  end

  // Pick the chosen header's fields
  logic [13:0] offset;
  logic [8:0]  count;
  logic [5:0]  block;
  logic        in_range;
  logic        split;

  always_comb begin
    offset = '0;
    count = '0;
    block = '0;
    in_range = 1'b0;
    split = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (chosen[k]) begin
        offset = header_offset[k];
        count = instance_count[k];
        block = instance_block[k];
        in_range = !beyond[k];
        split = crossing[k];
      end
    end
  end

  // Hold the header until the egress buffer takes it
  logic [8:0]  count_q;
  logic [5:0]  block_q;
  logic [4:0]  offset_q;
  logic [6:0]  index_q;
  logic        split_q;
  logic        write_clk;


  clock_gate u_write_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(write_clk));

  always_ff @(posedge write_clk) begin
    count_q <= count;
    block_q <= block;
    offset_q <= offset[4:0];
    index_q <= offset[11:5] + {6'd0, split};
    split_q <= split;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (clear) begin
      pending_q <= 1'b0;
    end else if (load) begin
      pending_q <= in_range;
    end else if (write_take) begin
      pending_q <= 1'b0;
    end
  end

  // Place the four header bytes, the last ones at the start of the next beat when they cross
  // The word is turned by the offset's low two bits and copied into every 4-byte lane, which puts
  // each header byte in place, so that only the mask depends on the whole offset.
  logic [63:0] word_shift;
  logic [63:0] mask_shift;

  assign word_shift = {32'd0, 7'd0, count_q, 10'd0, block_q} << {offset_q[1:0], 3'd0};
  assign mask_shift = {32'd0, 32'h0000_000f} << offset_q;

  assign write_valid = pending_q;
  assign write_index = index_q;
  assign write_split = split_q;
  assign write_data = {8{word_shift[31:0] | word_shift[63:32]}};
  assign write_mask = mask_shift[31:0] | mask_shift[63:32];
  assign busy = pending_q || (dirty_q != 8'd0);

  // Check that a header is only taken when it waits
  /* verilator lint_off SYNCASYNCNET */
  take_when_pending: assert property (@(posedge clk) (rst_n && write_take) !== 1'b1 || pending_q);
  /* verilator lint_on SYNCASYNCNET */

endmodule
