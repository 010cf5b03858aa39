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

  logic first_q;
  logic second_q;

  // Assert at once, release after two edges
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_q  <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q  <= 1'b1;
      second_q <= first_q;
    end
  end

  // Hold the resets released in test mode so that scan shift cannot reset the design
  if (CLOCKED_OUTPUT) begin : g_clocked
    logic sample_q;
    logic middle_q;
    logic clocked_q;

    // Assert and release at clock edges only
    always_ff @(posedge clk) begin
      sample_q  <= rst_in_n;
      middle_q  <= sample_q;
      clocked_q <= middle_q;
    end

    // Release both resets at the third chain's edge, which never comes before the second flop's.
    // The second flop's output may be late to settle only while the third chain still holds the reset.
    assign rst_out_n     = (second_q & clocked_q) | test_mode;
    assign rst_clocked_n = clocked_q | test_mode;
  end else begin : g_immediate
    assign rst_out_n     = second_q | test_mode;
    assign rst_clocked_n = 1'b1;
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
