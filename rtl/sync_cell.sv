// Synchronizer

module sync_cell #(
  parameter int WIDTH      = 1,
  parameter int STAGES     = 2,
  parameter bit SYNC_CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_q [STAGES];

  // Shift through the flop chain
  if (SYNC_CLEAR) begin : g_sync_clear
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int i = 0; i < STAGES; i++) begin
          stage_q[i] <= '0;
        end
      end else begin
        stage_q[0] <= d;
        for (int i = 1; i < STAGES; i++) begin
          stage_q[i] <= stage_q[i-1];
        end
      end
    end
  end else begin : g_async_clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < STAGES; i++) begin
          stage_q[i] <= '0;
        end
      end else begin
        stage_q[0] <= d;
        for (int i = 1; i < STAGES; i++) begin
          stage_q[i] <= stage_q[i-1];
        end
      end
    end
  end

  assign q = stage_q[STAGES-1];

endmodule
