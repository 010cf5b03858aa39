// Configuration commands and template check

module config_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // command beats
  input  logic         command_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] command_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         command_ready,
  output logic         idle,

  // descriptor store
  output logic         ram_ce,
  output logic         ram_we,
  output logic [6:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,

  // template directory
  output logic         directory_write,
  output logic [5:0]   directory_index,
  output logic         directory_valid,
  output logic [6:0]   directory_first,
  output logic [3:0]   directory_rows,
  output logic [3:0]   directory_beats,
  output logic [7:0]   directory_bytes,
  output logic [3:0]   directory_groups,
  output logic [15:0]  directory_version,
  output logic         invalidate_enable,
  output logic [6:0]   invalidate_row,

  // session seed
  output logic         seed_valid,
  output logic [6:0]   seed_session,
  output logic [63:0]  seed_value
);

  localparam logic [7:0] COMMAND_ROW       = 8'd1;
  localparam logic [7:0] COMMAND_DIRECTORY = 8'd2;
  localparam logic [7:0] COMMAND_SEED      = 8'd3;

  logic         command_q;
  logic [7:0]   opcode_q;
  logic [6:0]   address_q;
  logic [63:0]  seed_q;
  logic [127:0] row_word_q;
  logic [7:0]   field_first_q;
  logic [7:0]   field_rows_q;
  logic [7:0]   field_beats_q;
  logic [7:0]   field_bytes_q;
  logic [7:0]   field_groups_q;
  logic [15:0]  field_version_q;

  logic         pending_q;
  logic         invalidate_q;
  logic         refuse_q;
  logic         write_q;
  logic         write_valid_q;
  logic [127:0] check_word_q;
  logic         checking_q;
  logic [4:0]   issued_q;
  logic [4:0]   checked_q;
  logic [4:0]   row_total_q;
  logic [4:0]   returning_q;
  logic         order_root_q;
  logic         order_first_q;
  logic         order_last_q;
  logic         order_bad_q;
  logic [2:0]   order_beat_q;
  logic         order_break;
  logic [4:0]   return_index_q;
  logic [4:0]   return_index2_q;
  logic [4:0]   return_index3_q;
  logic [4:0]   beat_margin_q;
  logic [2:0]   source_limit_q;
  logic         failed_q;
  logic [2:0]   previous_beat_q;

  logic         fields_legal;
  logic [4:0]   row_total;
  logic         check_start;
  logic         check_issue;
  logic         check_done;
  logic         row_bad;
  logic [2:0]   row_beat;

  // Take a command beat; a directory write holds off the next one until its entry is written
  assign command_ready = !(command_q && opcode_q == COMMAND_DIRECTORY) && !pending_q && !refuse_q
                         && !checking_q && !write_q;
  assign idle          = command_ready && !command_q && !invalidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_q <= 1'b0;
    end else begin
      invalidate_q <= invalidate_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q <= 1'b0;
    end else begin
      command_q <= command_valid && command_ready;
    end
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_valid && command_ready),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    opcode_q        <= command_data[7:0];
    address_q       <= command_data[22:16];
    seed_q          <= command_data[127:64];
    row_word_q      <= command_data[255:128];
    field_first_q   <= command_data[135:128];
    field_rows_q    <= command_data[143:136];
    field_beats_q   <= command_data[151:144];
    field_bytes_q   <= command_data[159:152];
    field_groups_q  <= command_data[167:160];
    field_version_q <= command_data[191:176];
  end

  // Write a row and invalidate the templates that use it
  assign invalidate_enable = command_q && opcode_q == COMMAND_ROW;
  assign invalidate_row    = address_q;

  // Seed a session
  assign seed_valid   = command_q && opcode_q == COMMAND_SEED;
  assign seed_session = address_q;
  assign seed_value   = seed_q;

  // Check the directory fields (rule 1)
  assign fields_legal = field_rows_q >= 8'd1 && field_rows_q <= field_beats_q && field_beats_q <= 8'd8
                        && field_groups_q <= 8'd8 && field_bytes_q <= 8'd248
                        && {1'b0, field_first_q} + {1'b0, field_rows_q} + {1'b0, field_groups_q} <= 9'd128;
  assign row_total    = field_rows_q[4:0] + field_groups_q[4:0];
  assign check_start  = pending_q && fields_legal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      refuse_q  <= 1'b0;
    end else begin
      pending_q <= command_q && opcode_q == COMMAND_DIRECTORY;
      refuse_q  <= pending_q && !fields_legal;
    end
  end

  // Read the named rows one a cycle
  assign check_issue = checking_q && issued_q != row_total_q;

  always_comb begin
    ram_ce    = invalidate_enable || check_issue;
    ram_we    = invalidate_enable;
    ram_addr  = invalidate_enable ? address_q : field_first_q[6:0] + {2'b0, issued_q};
    ram_wdata = row_word_q;
  end

  // Clock the check pipeline only from the directory command to the end of its check
  logic check_clk;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (pending_q || checking_q),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  // Check each row as it returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning_q <= '0;
    end else begin
      returning_q <= {returning_q[3:0], check_issue};
    end
  end

  // Find the highest source beat of each root row (rules 2 and 6)
  logic [4:0] source_reach;

  assign source_reach = return_index2_q + beat_margin_q;

  always_ff @(posedge check_clk) begin
    return_index_q  <= issued_q;
    return_index2_q <= return_index_q;
    return_index3_q <= return_index2_q;
    check_word_q    <= ram_rdata;
    source_limit_q  <= source_reach < {1'b0, field_beats_q[3:0]} ? source_reach[2:0] : field_beats_q[2:0] - 3'd1;
  end

  // Apply the rules of each slot (rules 2, 4, 5 and 6)
  logic       check_root;
  logic       check_last_root;
  logic [2:0] last_beat;

  assign check_root      = return_index3_q < field_rows_q[4:0];
  assign check_last_root = return_index3_q + 5'd1 == field_rows_q[4:0];
  assign last_beat       = 3'((9'd7 + {1'b0, field_bytes_q}) >> 5);

  logic [3:0]      slot_bad;
  logic [3:0]      slot_used;
  logic [3:0]      slot_copy;
  logic [3:0][2:0] slot_dst_beat;
  logic [3:0][2:0] slot_src_beat;

  always_comb begin
    logic [7:0] src;
    logic [5:0] len;
    logic [7:0] dst;
    logic [1:0] kind;
    logic [5:0] block;
    logic [6:0] src_end;
    logic [6:0] dst_end;

    block = check_word_q[29:24];
    for (int k = 0; k < 4; k++) begin
      src     = check_word_q[32*k +: 8];
      len     = check_word_q[32*k + 8 +: 6];
      dst     = check_word_q[32*k + 14 +: 8];
      kind    = check_word_q[32*k + 22 +: 2];
      src_end = {2'b0, src[4:0]} + {1'b0, len};
      dst_end = {2'b0, dst[4:0]} + {1'b0, len};

      slot_used[k]     = len != 6'd0;
      slot_copy[k]     = slot_used[k] && kind == 2'd0;
      slot_dst_beat[k] = dst[7:5];
      slot_src_beat[k] = src[7:5];
      if (check_root) begin
        slot_bad[k] = slot_used[k] && (kind == 2'd3 || (kind != 2'd0 && len != 6'd8) || dst_end > 7'd32
                                       || (kind == 2'd0 && (src_end > 7'd32 || src[7:5] > source_limit_q)));
      end else begin
        slot_bad[k] = block > 6'd32 || (slot_used[k] && (kind != 2'd0 || src[7:5] != 3'd0 || dst[7:5] != 3'd0
                                                         || src_end > 7'd32 || dst_end > {1'b0, block}));
      end
    end
  end

  // Combine the slots of a row a cycle later (rule 2)
  logic            row_root_q;
  logic            row_first_q;
  logic            row_last_q;
  logic [3:0]      slot_bad_q;
  logic [3:0]      slot_used_q;
  logic [3:0]      slot_copy_q;
  logic [3:0][2:0] slot_dst_beat_q;
  logic [3:0][2:0] slot_src_beat_q;

  always_ff @(posedge check_clk) begin
    row_root_q      <= check_root;
    row_first_q     <= return_index3_q == 5'd0;
    row_last_q      <= check_last_root;
    slot_bad_q      <= slot_bad;
    slot_used_q     <= slot_used;
    slot_copy_q     <= slot_copy;
    slot_dst_beat_q <= slot_dst_beat;
    slot_src_beat_q <= slot_src_beat;
  end

  always_comb begin
    logic [7:0] sources;
    logic [7:0] beyond_two;

    sources  = 8'd0;
    row_beat = 3'd0;
    for (int k = 3; k >= 0; k--) begin
      if (slot_used_q[k]) begin
        row_beat = slot_dst_beat_q[k];
      end
      if (slot_copy_q[k]) begin
        sources[slot_src_beat_q[k]] = 1'b1;
      end
    end

    // clearing the two lowest source beats must leave none
    beyond_two = sources & (sources - 8'd1);
    beyond_two = beyond_two & (beyond_two - 8'd1);

    row_bad = slot_bad_q != 4'd0;
    if (row_root_q) begin
      if (slot_used_q == 4'd0 || beyond_two != 8'd0) begin
        row_bad = 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (slot_used_q[k] && slot_dst_beat_q[k] != row_beat) begin
          row_bad = 1'b1;
        end
      end
    end
  end

  // Check the destination order a cycle later (rule 3)
  always_ff @(posedge check_clk) begin
    order_root_q  <= row_root_q;
    order_first_q <= row_first_q;
    order_last_q  <= row_last_q;
    order_bad_q   <= row_bad;
    order_beat_q  <= row_beat;
  end

  always_comb begin
    order_break = 1'b0;
    if (order_root_q) begin
      if (order_first_q ? order_beat_q != 3'd0
                        : order_beat_q != previous_beat_q && order_beat_q != previous_beat_q + 3'd1) begin
        order_break = 1'b1;
      end
      if (!order_first_q && previous_beat_q == 3'd7 && order_beat_q == 3'd0) begin
        order_break = 1'b1;
      end
      if (order_last_q && order_beat_q != last_beat) begin
        order_break = 1'b1;
      end
    end
  end

  assign check_done = checking_q && checked_q == row_total_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking_q <= 1'b0;
    end else if (check_start) begin
      checking_q <= 1'b1;
    end else if (check_done) begin
      checking_q <= 1'b0;
    end
  end

  always_ff @(posedge check_clk) begin
    if (pending_q) begin
      issued_q        <= '0;
      checked_q       <= '0;
      row_total_q     <= row_total;
      failed_q        <= 1'b0;
      previous_beat_q <= '0;
      beat_margin_q   <= 5'd4 + field_beats_q[4:0] - field_rows_q[4:0];
    end else begin
      if (check_issue) begin
        issued_q <= issued_q + 5'd1;
      end
      if (returning_q[4]) begin
        checked_q <= checked_q + 5'd1;
        failed_q  <= failed_q || order_bad_q || order_break;
        if (order_root_q) begin
          previous_beat_q <= order_beat_q;
        end
      end
    end
  end

  // Write the entry, valid only when every rule holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q       <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      write_q       <= refuse_q || check_done;
      write_valid_q <= check_done && !failed_q;
    end
  end

  assign directory_write   = write_q;
  assign directory_index   = address_q[5:0];
  assign directory_valid   = write_valid_q;
  assign directory_first   = field_first_q[6:0];
  assign directory_rows    = field_rows_q[3:0];
  assign directory_beats   = field_beats_q[3:0];
  assign directory_bytes   = field_bytes_q;
  assign directory_groups  = field_groups_q[3:0];
  assign directory_version = field_version_q;

endmodule
