// Clock gates open under scan_en

`timescale 1ns/1ps

package gate_tally;
  int gates = 0;
  int closed = 0;
endpackage

// Count the clock edges that each gate passes while scan_en is high
module gate_probe (
  input logic clk,
  input logic gated_clk
);

  int edges = 0;
  int passed = 0;

  // Count against the top's scan_en, so that a gate whose test enable never rises is judged too
  always @(posedge clk) begin
    if (scan_gates_tb.scan_en === 1'b1) begin
      edges++;
    end
  end

  always @(posedge gated_clk) begin
    if (scan_gates_tb.scan_en === 1'b1) begin
      passed++;
    end
  end

  // Judge the gate when the shift ends
  always @(negedge scan_gates_tb.scan_en) begin
    gate_tally::gates++;
    if (edges == 0 || passed != edges) begin
      gate_tally::closed++;
      $display("GATE CLOSED %m: %0d of %0d edges passed", passed, edges);
    end
  end

endmodule

bind clock_gate gate_probe u_probe (.clk(clk), .gated_clk(gated_clk));

module scan_gates_tb;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [41:0] scan_in = '0;
  logic [41:0] scan_out;
  logic cmd_tready;
  logic [1:0] eg_tvalid;
  logic [511:0] eg_tdata;
  logic [63:0] eg_tkeep;
  logic [1:0] eg_tlast;

  always #0.5 core_clk = ~core_clk;
  always #0.64 mac_clk = ~mac_clk;

  order_encoder dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_tvalid (1'b0),
    .cmd_tready (cmd_tready),
    .cmd_tdata  ('0),
    .cmd_tkeep  ('0),
    .cmd_tlast  (1'b0),
    .ts_value   ('0),
    .mac_clk    (mac_clk),
    .mac_rst_n  (mac_rst_n),
    .eg_tvalid  (eg_tvalid),
    .eg_tready  (2'b00),
    .eg_tdata   (eg_tdata),
    .eg_tkeep   (eg_tkeep),
    .eg_tlast   (eg_tlast),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Reset, go idle, then shift with test_mode set and every functional enable low
  initial begin
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    $display("shifting with scan_en and test_mode high");
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (50) @(posedge core_clk);
    @(negedge core_clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    #5;
    $finish;
  end

  // Report once every gate has been judged
  initial begin
    wait (scan_en === 1'b1);
    wait (scan_en === 1'b0);
    #1;
    $display("%0d clock gates, %0d closed under scan_en", gate_tally::gates, gate_tally::closed);
    if (gate_tally::gates > 0 && gate_tally::closed == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
  end

endmodule
