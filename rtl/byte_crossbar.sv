// Byte crossbar (L5, L6)

module byte_crossbar #(
  parameter int SLOTS = 12
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  load_first,
  input  logic                  load_second,

  input  logic [SLOTS-1:0][255:0] entries,
  input  logic [255:0]          incoming,
  input  logic [SLOTS-1:0]      incoming_select,
  input  logic                  incoming_open,
  input  logic [7:0][SLOTS-1:0] slot,
  input  logic                  missing,
  input  logic [31:0][4:0]      offset,

  output logic [31:0][7:0]      bytes_out
);

  logic                   first_clk;
  logic                   second_clk;
  logic [31:0][7:0]       source;
  logic [31:0][3:0][7:0]  candidate_q;
  logic [31:0][1:0]       select_high_q;
  logic                   missing_q;
  logic [31:0][4:0]       select;

  // Read the source beat, each copy of the one-hot slot driving one eighth of it
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 4; b++) begin
        source[4*c + b] = 8'd0;
        for (int e = 0; e < SLOTS; e++) begin
          source[4*c + b] = source[4*c + b] | (slot[c][e] ? entries[e][8*(4*c + b) +: 8] : 8'd0);
        end
        if (incoming_open && (slot[c] & incoming_select) != '0) begin
          source[4*c + b] = incoming[8*(4*c + b) +: 8];
        end
      end
    end
  end

  // Find each destination byte's source byte
  always_comb begin
    for (int d = 0; d < 32; d++) begin
      select[d] = 5'(d) + offset[d];
    end
  end

  // Select within each group of eight source bytes (L5)
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    for (int d = 0; d < 32; d++) begin
      for (int j = 0; j < 4; j++) begin
        candidate_q[d][j] <= source[8*j + 32'(select[d][2:0])];
      end
      select_high_q[d] <= select[d][4:3];
    end
    missing_q     <= missing;
  end

  // Select the group, zeroing a beat that the record did not carry (L6)
  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    for (int d = 0; d < 32; d++) begin
      bytes_out[d] <= missing_q ? 8'd0 : candidate_q[d][select_high_q[d]];
    end
  end

endmodule
