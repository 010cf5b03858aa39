// Session sequence table

module session_table (
  input  logic        clk,
  input  logic        rst_n,

  // record read, or seed write from configuration
  input  logic        read_valid,
  input  logic [6:0]  read_session,
  input  logic        seed_valid,
  input  logic [6:0]  seed_session,
  input  logic [63:0] seed_value,

  // sequence number of the record, one cycle after its read
  output logic        sequence_valid,
  output logic [63:0] sequence_value
);

  localparam int PENDING = 5;

  logic        read_q;
  logic        seed_q;
  logic [6:0]  session_q;
  logic [63:0] seed_value_q;
  logic [63:0] table_rdata;

  logic        stage3_valid_q;
  logic        stage3_increment_q;
  logic [6:0]  stage3_session_q;
  logic [63:0] stage3_value_q;
  logic [63:0] stage3_write;

  logic [PENDING-2:0]       stage_valid_q;
  logic [PENDING-2:0][6:0]  stage_session_q;
  logic [PENDING-2:0][63:0] stage_write_q;

  logic [63:0] current;

  // Register the operation with the read address (L2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      seed_q <= 1'b0;
    end else begin
      read_q <= read_valid;
      seed_q <= seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    session_q    <= seed_valid ? seed_session : read_session;
    seed_value_q <= seed_value;
  end

  regfile_128x64 u_table (
    .wclk  (clk),
    .we    (stage_valid_q[PENDING-3]),
    .waddr (stage_session_q[PENDING-3]),
    .wdata (stage_write_q[PENDING-3]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .re    (read_valid),
    .raddr (read_session),
    .rdata (table_rdata)
  );

  // Take the youngest pending write to the same session, else the table. The fetch spends at least
  // two cycles on a record, so two record reads are never one cycle apart and the operation in L3 that
  // a read can meet is a seed, whose value is forwarded without the increment. This keeps the 64-bit
  // increment out of the forwarding loop.
  always_comb begin
    current = table_rdata;
    for (int k = PENDING - 2; k >= 0; k--) begin
      if (stage_valid_q[k] && stage_session_q[k] == session_q) begin
        current = stage_write_q[k];
      end
    end
    if (stage3_valid_q && stage3_session_q == session_q) begin
      current = stage3_value_q;
    end
  end

  // Increment through a prefix of ANDs in six levels, so that no carry runs along the width
  function automatic logic [63:0] increment(input logic [63:0] value, input logic carry_in);
    logic [63:0] ones;
    ones = value;
    for (int level = 1; level < 64; level = level * 2) begin
      for (int i = 63; i >= level; i--) begin
        ones[i] = ones[i] & ones[i - level];
      end
    end
    increment[0] = value[0] ^ carry_in;
    for (int i = 1; i < 64; i++) begin
      increment[i] = value[i] ^ (carry_in & ones[i - 1]);
    end
  endfunction

  // Resolve the value (L3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
    end else begin
      stage3_valid_q <= read_q || seed_q;
    end
  end

  always_ff @(posedge clk) begin
    stage3_increment_q <= read_q;
    stage3_session_q   <= session_q;
    stage3_value_q     <= seed_q ? seed_value_q : current;
  end

  assign stage3_write   = increment(stage3_value_q, stage3_increment_q);
  assign sequence_valid = stage3_valid_q && stage3_increment_q;
  assign sequence_value = stage3_value_q;

  // Hold pending writes through L4 to L7, writing the table on entry to L7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[PENDING-3:0], stage3_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    stage_session_q <= {stage_session_q[PENDING-3:0], stage3_session_q};
    stage_write_q   <= {stage_write_q[PENDING-3:0], stage3_write};
  end

endmodule
