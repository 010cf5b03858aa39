// Reset synchronizer

module reset_sync #(
  parameter bit CLOCKED_OUTPUT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_clocked_n
);

  logic sample_q;
  logic second_q;

  // Sample the port
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    sample_q <= rst_in_n;
  end

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      second_q <= 1'b0;
    end else begin
      second_q <= sample_q;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // Hold the reset released in test mode so that scan shift cannot reset the design
  assign rst_out_n = second_q | test_mode;

  // Assert and release at clock edges only
  // The clocked reset takes the same sample as the immediate one, so both are released at the same edge.
  if (CLOCKED_OUTPUT) begin : g_clocked
    logic clocked_q;

    always_ff @(posedge clk) begin
      clocked_q <= sample_q;
    end

    assign rst_clocked_n = clocked_q | test_mode;
  end else begin : g_no_clocked
    assign rst_clocked_n = 1'b1;
  end

endmodule
