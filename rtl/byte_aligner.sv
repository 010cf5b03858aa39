// Byte aligner

module byte_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         prepare,
  input  logic [8:0]   root_bytes,
  input  logic         place_valid,
  input  logic         place_flush,
  input  logic         place_header,
  input  logic [255:0] staging_data,
  input  logic [4:0]   place_offset,
  input  logic         place_fresh,
  input  logic         place_cross,
  input  logic         place_nonempty,
  output logic         beat_valid,
  output logic         beat_final,
  output logic [6:0]   beat_index,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_mask
);

  function automatic logic [255:0] expand_bytes(input logic [31:0] byte_mask);
    for (int b = 0; b < 32; b++) begin
      expand_bytes[8 * b +: 8] = {8{byte_mask[b]}};
    end
  endfunction

  logic [255:0] acc_q;
  logic [6:0]   beat_q;
  logic [4:0]   low_q;
  logic         advance;

  // Rotate the item to its byte offset
  logic [5:0][255:0] rotation;
  logic [255:0]      rotated;

  assign rotation[0] = place_header ? 256'd0 : staging_data;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    localparam int SHIFT = 8 << level;
    assign rotation[level + 1] = place_offset[level] ? {rotation[level][255 - SHIFT:0], rotation[level][255:256 - SHIFT]} : rotation[level];
  end

  assign rotated = rotation[5];

  // Split the item between the open beat and the next one
  logic [31:0]  upper_bytes;
  logic [255:0] upper_bits;
  logic [255:0] merged;

  assign upper_bytes = place_fresh ? 32'd0 : (32'hffff_ffff << place_offset);
  assign upper_bits = expand_bytes(upper_bytes);
  assign merged = acc_q | (rotated & upper_bits);

  // Mark the header bytes, which the header writer has written, to keep them out of the write
  logic [63:0] header_shift;
  logic [31:0] header_bytes;
  logic [31:0] held_q;

  assign header_shift = {32'd0, 32'h0000_000f} << place_offset;
  assign header_bytes = place_header ? (header_shift[31:0] | header_shift[63:32]) : 32'd0;

  // Hold the open beat
  logic acc_clk;
  logic beat_clk;

  assign advance = place_valid && !place_flush && place_cross;

  clock_gate u_acc_gate (.clk(clk), .enable(prepare || (place_valid && !place_flush)), .test_enable(scan_en), .gated_clk(acc_clk));
  clock_gate u_beat_gate (.clk(clk), .enable(prepare || advance), .test_enable(scan_en), .gated_clk(beat_clk));

  always_ff @(posedge acc_clk) begin
    if (prepare) begin
      acc_q <= '0;
      held_q <= '0;
    end else if (advance) begin
      acc_q <= rotated & ~upper_bits;
      held_q <= header_bytes & ~upper_bytes;
    end else begin
      acc_q <= acc_q | rotated;
      held_q <= held_q | header_bytes;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (prepare) begin
      beat_q <= {3'd0, root_bytes[8:5]};
      low_q <= root_bytes[4:0];
    end else begin
      beat_q <= beat_q + 7'd1;
      low_q <= 5'd0;
    end
  end

  // Write out a completed beat, or the last one at the flush
  logic         produce;
  logic [31:0]  low_bytes;
  logic [31:0]  end_bytes;
  logic         out_valid_q;
  logic         out_final_q;
  logic [6:0]   out_index_q;
  logic [255:0] out_data_q;
  logic [31:0]  out_mask_q;

  assign produce = place_valid && (place_flush || place_cross);
  assign low_bytes = 32'hffff_ffff << low_q;
  assign end_bytes = (place_offset == 5'd0) ? 32'hffff_ffff : ~(32'hffff_ffff << place_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_final_q <= 1'b0;
    end else begin
      out_valid_q <= produce && (!place_flush || place_nonempty);
      out_final_q <= produce && place_flush;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (.clk(clk), .enable(produce), .test_enable(scan_en), .gated_clk(out_clk));

  always_ff @(posedge out_clk) begin
    out_index_q <= beat_q;
    out_data_q <= place_flush ? acc_q : merged;
    out_mask_q <= place_flush ? (low_bytes & end_bytes & ~held_q) : (low_bytes & ~held_q & ~(header_bytes & upper_bytes));
  end

  assign beat_valid = out_valid_q;
  assign beat_final = out_final_q;
  assign beat_index = out_index_q;
  assign beat_data = out_data_q;
  assign beat_mask = out_mask_q;

endmodule
