// Descriptor fetch

module descriptor_fetch #(
  parameter int SLOTS = 12,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // headers in stream order
  input  logic         header_valid,
  output logic         header_pop,
  input  logic [7:0]   header_template,
  input  logic [6:0]   header_session,
  input  logic [63:0]  header_ts,
  input  logic [SLOT_BITS:0] header_base,
  input  logic         header_last,

  // beat at the scan pointer
  output logic [SLOT_BITS:0] scan_ptr,
  input  logic         scan_valid,
  input  logic [7:0]   scan_code,
  input  logic         scan_last,

  // template directory
  output logic [5:0]   lookup_index,
  input  logic         lookup_valid,
  input  logic [6:0]   lookup_first,
  input  logic [3:0]   lookup_rows,
  input  logic [3:0]   lookup_beats,
  input  logic [3:0]   lookup_groups,
  output logic [5:0]   record_index,
  input  logic [7:0]   directory_bytes,
  input  logic [3:0]   directory_groups,
  input  logic [15:0]  directory_version,

  // configuration commands and their use of the descriptor store
  output logic         command_valid,
  input  logic         command_ready,
  input  logic         config_idle,
  input  logic         config_ram_ce,
  input  logic         config_ram_we,
  input  logic [6:0]   config_ram_addr,
  input  logic [127:0] config_ram_wdata,
  output logic [127:0] ram_rdata,

  // session read of a started record
  output logic         session_read,
  output logic [6:0]   session_index,
  input  logic         sequence_valid,

  // record fields for assembly, taken with the sequence number
  input  logic [2:0]   record_free,
  output logic [63:0]  record_ts,
  output logic [7:0]   record_bytes,
  output logic [5:0]   record_template,
  output logic [15:0]  record_version,
  output logic         record_grouped,

  // rows and beat tokens to select
  output logic         row_valid,
  output logic [127:0] row_word,
  output logic [2:0]   row_kind,
  output logic [SLOT_BITS:0] row_slot,
  output logic         row_last_root,
  output logic [3:0]   row_beats,
  output logic         row_grouped,
  output logic         row_last,
  output logic [2:0]   row_group,
  input  logic         row_take
);

  localparam logic [2:0] KIND_ROOT  = 3'd0;
  localparam logic [2:0] KIND_OPEN  = 3'd1;
  localparam logic [2:0] KIND_ENTRY = 3'd2;
  localparam logic [2:0] KIND_END   = 3'd3;
  localparam logic [2:0] KIND_DROP  = 3'd4;

  localparam int ROWS_HELD = 4;

  // Step a queue pointer, a slot index and a wrap bit, on to the next slot
  function automatic logic [SLOT_BITS:0] next_slot(input logic [SLOT_BITS:0] pointer);
    if (pointer[SLOT_BITS-1:0] == SLOT_BITS'(SLOTS - 1)) begin
      return {~pointer[SLOT_BITS], SLOT_BITS'(0)};
    end
    return pointer + (SLOT_BITS + 1)'(1);
  endfunction

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RECORD,
    STATE_DISCARD,
    STATE_CONFIG
  } state_t;

  typedef struct packed {
    logic [2:0] kind;
    logic [SLOT_BITS:0] slot;
    logic       last_root;
    logic [3:0] beats;
    logic       grouped;
    logic       last;
    logic [2:0] group;
  } token_t;

  state_t      state_q;
  logic [SLOT_BITS:0] base_q;
  logic [3:0]  rows_q;
  logic [3:0]  beats_q;
  logic [3:0]  groups_q;
  // the last root row read
  logic [6:0]  row_addr_q;
  logic [3:0]  rows_issued_q;
  logic [SLOT_BITS:0] scan_ptr_q;
  logic [3:0]  scan_index_q;
  logic        root_ended_q;
  logic [1:0]  pending_q;
  logic        started_q;

  logic        can_issue;
  logic        start;
  logic        start_message;
  logic        start_config;
  logic        issue;
  logic        read;
  logic [6:0]  read_addr;
  token_t      token;
  logic        scan_step;
  logic        rows_left;
  logic        in_root;
  logic        record_over;

  logic        token2_valid_q;
  logic        token3_valid_q;
  token_t      token2_q;
  token_t      token3_q;
  logic [127:0] table_rdata;

  logic [ROWS_HELD-1:0][127:0] held_word_q;
  token_t [ROWS_HELD-1:0]      held_token_q;
  logic [2:0]  held_count_q;
  logic [7:0]  held_any_q;
  logic        held_push;
  logic        held_pop;
  token_t      candidate;

  // Decode the group beat at the scan pointer
  logic [2:0]  code_group;
  logic        code_known;
  logic        code_open;

  assign code_group = scan_code[2:0];
  assign code_known = (scan_code[7:3] == 5'b10000 || scan_code[7:3] == 5'b00000)
                      && {1'b0, code_group} < groups_q;
  assign code_open  = scan_code[7];

  // Start a record when every earlier one has been fetched
  assign can_issue     = {1'b0, held_count_q} + {3'b0, token2_valid_q} + {3'b0, token3_valid_q} < 4'(ROWS_HELD);
  assign lookup_index  = header_template[5:0];
  assign start         = state_q == STATE_IDLE && header_valid && can_issue && config_idle
                         && record_free > {1'b0, pending_q};
  assign start_config  = start && header_template == 8'hFF;
  assign start_message = start && header_template[7:6] == 2'b00 && lookup_valid;
  assign header_pop    = start;
  assign session_read  = start_message;
  assign session_index = header_session;

  // Choose this cycle's token and row read
  assign rows_left = rows_issued_q != rows_q;
  assign in_root   = scan_index_q < beats_q;
  assign scan_ptr     = scan_ptr_q;
  assign record_index = record_template;

  always_comb begin
    issue         = 1'b0;
    read          = 1'b0;
    read_addr     = row_addr_q;
    scan_step     = 1'b0;
    record_over   = 1'b0;
    command_valid = 1'b0;
    token         = '{kind: KIND_DROP, slot: scan_ptr_q, last_root: 1'b0, beats: beats_q,
                      grouped: groups_q != 4'd0, last: scan_last, group: code_group};
    case (state_q)
      STATE_IDLE: begin
        // the address and token do not wait for the start decision, which arrives late
        issue           = start_message;
        read            = start_message;
        read_addr       = lookup_first;
        token.kind      = KIND_ROOT;
        token.slot      = header_base;
        token.last_root = lookup_rows == 4'd1;
        token.beats     = lookup_beats;
        token.grouped   = lookup_groups != 4'd0;
      end
      STATE_RECORD: begin
        read_addr = row_addr_q + 7'd1 + (rows_left ? 7'd0 : {4'b0, code_group});
        if (rows_left && can_issue) begin
          // root rows go first
          issue           = 1'b1;
          read            = 1'b1;
          token.kind      = KIND_ROOT;
          token.slot      = base_q;
          token.last_root = rows_issued_q + 4'd1 == rows_q;
        end
        if (!root_ended_q && scan_valid && in_root) begin
          // note where the root part ends
          scan_step = 1'b1;
        end else if (!root_ended_q && scan_valid && !rows_left && can_issue) begin
          // then one token for each beat after the root part
          issue       = 1'b1;
          scan_step   = 1'b1;
          record_over = scan_last;
          if (groups_q != 4'd0 && code_known) begin
            read       = 1'b1;
            token.kind = code_open ? KIND_OPEN : KIND_ENTRY;
          end else if (groups_q != 4'd0 && scan_last) begin
            token.kind = KIND_END;
          end
        end
        // end the record in the cycle that takes its last root beat and row, so that the next can start
        if ((root_ended_q || (scan_valid && in_root && scan_last))
            && (!rows_left || (can_issue && rows_issued_q + 4'd1 == rows_q))) begin
          record_over = 1'b1;
        end
      end
      STATE_DISCARD: begin
        if (scan_valid && can_issue) begin
          issue       = 1'b1;
          scan_step   = 1'b1;
          record_over = scan_last;
        end
      end
      STATE_CONFIG: begin
        if (scan_valid && can_issue && (scan_index_q == 4'd0 || command_ready)) begin
          issue         = 1'b1;
          scan_step     = 1'b1;
          record_over   = scan_last;
          command_valid = scan_index_q != 4'd0;
        end
      end
      default: begin
      end
    endcase
  end

  // Step through the record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= STATE_IDLE;
      rows_issued_q <= '0;
      scan_ptr_q    <= '0;
      scan_index_q  <= '0;
      root_ended_q  <= 1'b0;
      pending_q     <= '0;
      started_q     <= 1'b0;
    end else begin
      pending_q <= pending_q + {1'b0, start_message} - {1'b0, sequence_valid};
      started_q <= start_message;
      if (start) begin
        // a message scans its header beat at once
        scan_ptr_q    <= start_message ? next_slot(header_base) : header_base;
        scan_index_q  <= {3'b0, start_message};
        root_ended_q  <= start_message && header_last;
        rows_issued_q <= 4'd1;
        if (start_config) begin
          state_q <= STATE_CONFIG;
        end else if (start_message) begin
          state_q <= STATE_RECORD;
        end else begin
          state_q <= STATE_DISCARD;
        end
      end else begin
        if (scan_step) begin
          scan_ptr_q <= next_slot(scan_ptr_q);
          if (scan_index_q != 4'hF) begin
            scan_index_q <= scan_index_q + 4'd1;
          end
        end
        if (state_q == STATE_RECORD && scan_step && in_root) begin
          root_ended_q <= scan_last;
        end
        if (state_q == STATE_RECORD && issue && rows_left) begin
          rows_issued_q <= rows_issued_q + 4'd1;
        end
        if (record_over) begin
          state_q <= STATE_IDLE;
        end
      end
    end
  end

  // Hold the record's fields. They load in every idle cycle, since they are read only after the start,
  // and so the late start decision does not reach them.
  logic idle_clk;
  logic started_clk;

  clock_gate u_idle_gate (.clk(clk), .enable(state_q == STATE_IDLE), .test_enable(scan_en), .gated_clk(idle_clk));
  clock_gate u_started_gate (.clk(clk), .enable(started_q), .test_enable(scan_en), .gated_clk(started_clk));

  always_ff @(posedge idle_clk) begin
    base_q          <= header_base;
    rows_q          <= lookup_rows;
    beats_q         <= lookup_beats;
    groups_q        <= lookup_groups;
    record_ts       <= header_ts;
    record_template <= header_template[5:0];
  end

  // take the fields for assembly from the second lookup, a cycle after the start
  always_ff @(posedge started_clk) begin
    record_bytes   <= directory_bytes;
    record_version <= directory_version;
    record_grouped <= directory_groups != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE) begin
      row_addr_q <= lookup_first;
    end else if (state_q == STATE_RECORD && issue && rows_left) begin
      row_addr_q <= row_addr_q + 7'd1;
    end
  end

  // Read the descriptor store, giving configuration its turn
  desc_ram u_store (
    .clk   (clk),
    .ce    (config_ram_ce || read),
    .we    (config_ram_we),
    .addr  (config_ram_ce ? config_ram_addr : read_addr),
    .wdata (config_ram_wdata),
    .rdata (table_rdata)
  );

  assign ram_rdata = table_rdata;

  // Carry each token beside its read (L2, L3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token2_valid_q <= 1'b0;
      token3_valid_q <= 1'b0;
    end else begin
      token2_valid_q <= issue;
      token3_valid_q <= token2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    token2_q <= token;
    token3_q <= token2_q;
  end

  // Hold rows that select cannot take yet, oldest in entry 0 so that select reads a fixed register.
  // Each entry has its own clock gate for the late take decision, and its data choice depends only on
  // the registered count: the two entries at the end of the queue always load the new row.
  assign held_pop  = row_take && held_any_q[0];
  assign held_push = token3_valid_q && !(row_take && !held_any_q[0]);

  for (genvar i = 0; i < ROWS_HELD; i++) begin : g_held
    logic         entry_clk;
    logic         entry_load;
    logic         take_new;
    logic [127:0] held_word_entry_q;
    token_t       held_token_entry_q;

    assign take_new   = i == ROWS_HELD - 1 || 3'(i) == held_count_q || 3'(i + 1) == held_count_q;
    assign entry_load = (3'(i) < held_count_q && held_pop) || (3'(i) == held_count_q && held_push && !held_pop);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    assign held_word_q[i]  = held_word_entry_q;
    assign held_token_q[i] = held_token_entry_q;

    always_ff @(posedge entry_clk) begin
      if (take_new) begin
        held_word_entry_q  <= table_rdata;
        held_token_entry_q <= token3_q;
      end else begin
        held_word_entry_q  <= held_word_q[(i + 1) % ROWS_HELD];
        held_token_entry_q <= held_token_q[(i + 1) % ROWS_HELD];
      end
    end
  end

  // Copy the occupied flag, each copy driving part of the row choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count_q <= '0;
      held_any_q   <= '0;
    end else begin
      held_count_q <= held_count_q + {2'b0, held_push} - {2'b0, held_pop};
      held_any_q   <= {8{held_count_q > 3'd1 || (held_count_q == 3'd1 && (held_push || !held_pop))
                         || (held_count_q == 3'd0 && held_push)}};
    end
  end

  // Offer the oldest row
  assign row_valid = held_any_q[0] || token3_valid_q;
  assign candidate = held_any_q[0] ? held_token_q[0] : token3_q;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      row_word[16*c +: 16] = held_any_q[c] ? held_word_q[0][16*c +: 16] : table_rdata[16*c +: 16];
    end
  end

  assign row_kind      = candidate.kind;
  assign row_slot      = candidate.slot;
  assign row_last_root = candidate.last_root;
  assign row_beats     = candidate.beats;
  assign row_grouped   = candidate.grouped;
  assign row_last      = candidate.last;
  assign row_group     = candidate.group;

endmodule
