// Egress writer

module egress_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         item_valid,
  output logic         item_ready,
  input  logic [1:0]   item_kind,
  input  logic [2:0]   item_index,
  input  logic [255:0] item_data,
  input  logic         item_last,
  input  logic         item_grouped,
  input  logic [8:0]   item_root_bytes,
  output logic         open_take,
  output logic         entry_take,
  output logic         last_take,
  output logic         grouped_offer,
  input  logic         header_load,
  input  logic [12:0]  message_bytes,
  input  logic [6:0]   last_beat,
  input  logic         message_drop,
  output logic         drain_prepare,
  output logic         drain_start,
  output logic         draining,
  output logic         collection_clear,
  input  logic         header_valid,
  input  logic [6:0]   header_index,
  input  logic         header_split,
  input  logic [255:0] header_data,
  input  logic [31:0]  header_mask,
  input  logic         header_busy,
  output logic         header_take,
  input  logic         beat_valid,
  input  logic         beat_final,
  input  logic [6:0]   beat_index,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_mask,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [6:0]   wr_index,
  output logic         wr_split,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_mask,
  output logic         msg_valid,
  input  logic         msg_ready,
  output logic         msg_drop,
  output logic [12:0]  msg_bytes,
  input  logic         lane_enable
);

  localparam logic [1:0] COLLECT = 2'd0;
  localparam logic [1:0] ALLOCATE = 2'd1;
  localparam logic [1:0] START = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  logic [1:0] phase_q;
  logic       patch_q;
  logic       collect;
  logic       starting;

  assign collect = phase_q == COLLECT;
  assign starting = phase_q == START;

  // Decide what the item needs from the egress buffer
  logic root_beat;
  logic message_end;
  logic item_take;

  assign root_beat = item_kind == 2'd0;
  assign message_end = item_last && !item_grouped;
  assign item_ready = lane_enable && collect && (!root_beat || wr_ready) && (!message_end || msg_ready);
  assign item_take = item_valid && item_ready;

  // Take group items without the egress buffer's ready, which they never wait for
  logic group_offer;

  assign group_offer = item_valid && lane_enable && collect && item_grouped;
  assign open_take = group_offer && (item_kind == 2'd1);
  assign entry_take = group_offer && (item_kind == 2'd2);
  assign last_take = group_offer && item_last && (!root_beat || wr_ready);
  assign grouped_offer = group_offer;

  // Give the write port to a waiting group header
  // Root beats come ahead of every group item of their message and the drain starts only after the
  // last header, so a header meets only the space check, which then waits, or the end of a dropped
  // message, which needs no write index.
  assign header_take = header_valid && wr_ready;

  // Start the drain only when the whole message fits
  // The last beat and a message entry are checked once, before the drain. Space only grows while
  // this writer waits, so the drain's writes and its message end need no ready afterwards.
  logic root_write;
  logic root_message;
  logic message_done;

  assign root_write = lane_enable && item_valid && root_beat && (!message_end || msg_ready);
  assign root_message = lane_enable && item_valid && message_end && (!root_beat || wr_ready);
  assign drain_prepare = starting;
  assign drain_start = starting && !header_busy && !message_drop && wr_ready && msg_ready;
  assign draining = !collect;
  assign message_done = (phase_q == DRAIN) && beat_final;
  assign collection_clear = (starting && message_drop) || message_done;

  // Step the message through collection, allocation and drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= COLLECT;
      patch_q <= 1'b0;
    end else begin
      patch_q <= drain_start;
      case (phase_q)
        COLLECT: begin
          if (last_take) begin
            phase_q <= ALLOCATE;
          end
        end
        ALLOCATE: begin
          if (header_load) begin
            phase_q <= START;
          end
        end
        START: begin
          if (drain_start) begin
            phase_q <= DRAIN;
          end else if (message_drop && msg_ready) begin
            phase_q <= COLLECT;
          end
        end
        default: begin
          if (message_done) begin
            phase_q <= COLLECT;
          end
        end
      endcase
    end
  end

  // Drive the egress write port: root beats, headers, probe, length patch, aligned beats
  logic [255:0] patch_data;

  assign patch_data = {243'd0, message_bytes};

  always_comb begin
    wr_split = 1'b0;
    if (header_valid) begin
      wr_valid = header_take;
      wr_index = header_index;
      wr_split = header_split;
      wr_data = header_data;
      wr_mask = header_mask;
      msg_valid = starting && message_drop;
      msg_drop = starting && message_drop;
      msg_bytes = message_bytes;
    end else if (collect) begin
      wr_valid = root_write;
      wr_index = {4'd0, item_index};
      wr_data = item_data;
      wr_mask = 32'hffff_ffff;
      msg_valid = root_message;
      msg_drop = 1'b0;
      msg_bytes = {4'd0, item_root_bytes};
    end else if (starting) begin
      wr_valid = 1'b0;
      wr_index = last_beat;
      wr_data = beat_data;
      wr_mask = beat_mask;
      msg_valid = message_drop;
      msg_drop = message_drop;
      msg_bytes = message_bytes;
    end else if (patch_q) begin
      wr_valid = 1'b1;
      wr_index = 7'd0;
      wr_data = patch_data;
      wr_mask = 32'h0000_0003;
      msg_valid = 1'b0;
      msg_drop = 1'b0;
      msg_bytes = message_bytes;
    end else begin
      wr_valid = beat_valid;
      wr_index = beat_index;
      wr_data = beat_data;
      wr_mask = beat_mask;
      msg_valid = beat_final;
      msg_drop = 1'b0;
      msg_bytes = message_bytes;
    end
  end

  // Check that the drain never meets a full buffer after the space check
  // Every check waits until the reset has been released for four edges. From power-up the reset's own
  // flops hold their start state for three edges, and the control flops clear only at the fourth.
  /* verilator lint_off SYNCASYNCNET */
  drain_write_ready: assert property (@(posedge clk) (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && !collect && wr_valid) !== 1'b1 || wr_ready);
  drain_message_ready: assert property (@(posedge clk) (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && (phase_q == DRAIN) && beat_final) !== 1'b1 || msg_ready);
  final_beat_at_last: assert property (@(posedge clk) (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && !collect && beat_valid && beat_final) !== 1'b1 || (beat_index == last_beat));
  header_before_drain: assert property (@(posedge clk) (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && (phase_q == DRAIN)) !== 1'b1 || !header_busy);
  header_apart_from_root: assert property (@(posedge clk) (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && collect && item_valid && root_beat) !== 1'b1 || !header_valid);
  root_last_index: assert property (@(posedge clk) (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && item_take && root_beat && message_end) !== 1'b1 || ({6'd0, item_index} == ((item_root_bytes - 9'd1) >> 5)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
