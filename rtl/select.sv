// Byte select (L4)

module select #(
  parameter int SLOTS = 12,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    stall,

  // row or beat token from the fetch
  input  logic                    row_valid,
  input  logic [127:0]            row_word,
  input  logic [2:0]              row_kind,
  input  logic [SLOT_BITS:0]      row_slot,
  input  logic                    row_last_root,
  input  logic [3:0]              row_beats,
  input  logic                    row_grouped,
  input  logic                    row_last,
  input  logic [2:0]              row_group,
  output logic                    row_take,

  // queue slots, and the beat being written
  input  logic [SLOT_BITS:0]      write_ptr,
  input  logic [SLOTS-1:0]        slot_last,
  input  logic                    incoming_write,
  input  logic [SLOT_BITS-1:0]    incoming_slot,
  input  logic                    incoming_last,
  output logic [SLOT_BITS:0]      release_base,
  output logic [3:0]              release_beats,
  input  logic [3:0]              release_root_count,
  output logic                    release_valid,
  output logic [3:0]              release_count,

  // pass to L5
  output logic                    pass_item,
  output logic [7:0][SLOTS-1:0]   slot_first,
  output logic [7:0][SLOTS-1:0]   slot_second,
  output logic                    missing_first,
  output logic                    missing_second,
  output logic [31:0][4:0]        offset_first,
  output logic [31:0][4:0]        offset_second,
  output logic [1:0]              item_kind,
  output logic [2:0]              item_index,
  output logic                    item_last_root,
  output logic                    item_last,
  output logic [2:0]              item_group,
  output logic [5:0]              item_block,
  output logic [31:0][2:0]        byte_mode,
  output logic [31:0][4:0]        byte_offset
);

  localparam logic [2:0] KIND_ROOT  = 3'd0;
  localparam logic [2:0] KIND_ENTRY = 3'd2;
  localparam logic [2:0] KIND_DROP  = 3'd4;

  localparam logic [2:0] MODE_NONE      = 3'd0;
  localparam logic [2:0] MODE_FIRST     = 3'd1;
  localparam logic [2:0] MODE_SECOND    = 3'd2;
  localparam logic [2:0] MODE_SEQUENCE  = 3'd3;
  localparam logic [2:0] MODE_TIMESTAMP = 3'd4;

  // Count the slots from a record's base slot to a slot, in queue order
  function automatic logic [SLOT_BITS-1:0] slots_from(input logic [SLOT_BITS-1:0] base,
                                                      input logic [SLOT_BITS-1:0] slot);
    logic [SLOT_BITS:0] steps;
    steps = {1'b0, slot} - {1'b0, base};
    if (slot < base) begin
      steps = steps + (SLOT_BITS + 1)'(SLOTS);
    end
    return SLOT_BITS'(steps);
  endfunction

  // Turn a mask over the record's beats into one over queue slots
  function automatic logic [SLOTS-1:0] to_slots(input logic [7:0] beats, input logic [SLOT_BITS-1:0] base);
    logic [SLOT_BITS-1:0] beat;
    for (int slot = 0; slot < SLOTS; slot++) begin
      beat = slots_from(base, SLOT_BITS'(slot));
      to_slots[slot] = {1'b0, beat} < (SLOT_BITS + 1)'(8) && beats[3'(beat)];
    end
  endfunction

  logic        held_q;
  logic [2:0]  kind_q;
  logic [SLOT_BITS:0] slot_q;
  logic [SLOT_BITS:0] base_q;
  logic        release_root_q;
  logic        release_one_q;
  logic [SLOT_BITS:0] release_base_q;
  logic [3:0]  release_beats_q;
  logic        last_root_q;
  logic [3:0]  beats_q;
  logic        grouped_q;
  logic        last_q;
  logic        copies_q;
  logic [SLOTS-1:0] need_q;
  logic [SLOTS-1:0] before_high_q;
  logic [SLOTS-1:0] before_low_q;
  logic [SLOTS-1:0] root_q;
  logic [SLOTS-1:0] root_last_q;
  logic [SLOTS-1:0] root_before_q;
  logic        load;
  logic        pass;
  logic        beats_in;
  logic        stage_clk;

  logic [31:0][2:0] mode;
  logic [31:0][4:0] offset;
  logic [2:0]       index;
  logic             copies;
  logic [7:0]       lowest;
  logic [7:0]       highest;
  logic [7:0]       below_low;
  logic [7:0]       below_high;

  // Work out each destination byte's source from the four descriptors. Only the winning slot's
  // offset (source byte less destination byte) is registered, and L5 adds the destination byte to it,
  // which keeps an adder out of this stage.
  always_comb begin
    logic [3:0]      used;
    logic [3:0]      copy;
    logic [3:0]      second;
    logic [3:0][7:0] src;
    logic [3:0][5:0] len;
    logic [3:0][7:0] dst;
    logic [3:0][1:0] kind;
    logic [3:0][4:0] delta;
    logic [3:0][6:0] stop;
    logic [7:0]      sources;
    logic            data_row;
    logic [3:0][2:0] slot_mode;
    logic [3:0]      hit;
    logic [3:0]      win;

    data_row = row_kind == KIND_ROOT || row_kind == KIND_ENTRY;
    sources  = 8'd0;
    for (int k = 0; k < 4; k++) begin
      src[k]   = row_word[32*k +: 8];
      len[k]   = row_word[32*k + 8 +: 6];
      dst[k]   = row_word[32*k + 14 +: 8];
      kind[k]  = row_word[32*k + 22 +: 2];
      used[k]  = data_row && len[k] != 6'd0;
      copy[k]  = used[k] && kind[k] == 2'd0 && row_kind == KIND_ROOT;
      delta[k] = kind[k] == 2'd0 ? src[k][4:0] - dst[k][4:0] : 5'd0 - dst[k][4:0];
      stop[k]  = {2'b0, dst[k][4:0]} + {1'b0, len[k]};
      if (copy[k]) begin
        sources[src[k][7:5]] = 1'b1;
      end
    end

    // find the pair of source beats as masks
    copies = sources != 8'd0;
    for (int t = 0; t < 8; t++) begin
      lowest[t]     = sources[t] && (sources & 8'((1 << t) - 1)) == 8'd0;
      highest[t]    = sources[t] && (sources & ~8'((2 << t) - 1)) == 8'd0;
      below_low[t]  = (sources & 8'((2 << t) - 1)) == 8'd0;
      below_high[t] = (sources & ~8'((2 << t) - 1)) != 8'd0;
    end
    for (int k = 0; k < 4; k++) begin
      second[k] = !lowest[src[k][7:5]];
    end

    // the later slot wins where fields overlap
    index = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (used[k]) begin
        index = dst[k][7:5];
      end
    end
    for (int k = 0; k < 4; k++) begin
      case (kind[k])
        2'd0:    slot_mode[k] = row_kind == KIND_ROOT && second[k] ? MODE_SECOND : MODE_FIRST;
        2'd1:    slot_mode[k] = MODE_SEQUENCE;
        2'd2:    slot_mode[k] = MODE_TIMESTAMP;
        default: slot_mode[k] = MODE_NONE;
      endcase
    end
    for (int d = 0; d < 32; d++) begin
      for (int k = 0; k < 4; k++) begin
        hit[k] = used[k] && 5'(d) >= dst[k][4:0] && 7'(d) < stop[k];
      end
      for (int k = 0; k < 4; k++) begin
        win[k] = hit[k] && (hit & ~4'((2 << k) - 1)) == 4'd0;
      end
      mode[d]   = MODE_NONE;
      offset[d] = 5'd0;
      for (int k = 0; k < 4; k++) begin
        mode[d]   = mode[d] | (win[k] ? slot_mode[k] : MODE_NONE);
        offset[d] = offset[d] | (win[k] ? delta[k] : 5'd0);
      end
    end
  end

  // Pass when the row's source beats are in the queue or known to be missing. The registered slot
  // masks keep this to a few gates after the queue's flags, and the beat being written is counted by
  // a last choice, since the write decision comes late.
  typedef struct packed {
    logic ready;
    logic missing_low;
    logic missing_high;
    logic root_known;
    logic root_ended;
  } arrival_t;

  function automatic arrival_t arrival(input logic [SLOTS-1:0] valid, input logic [SLOTS-1:0] last);
    logic [SLOTS-1:0] ended;
    ended                     = valid & last;
    arrival.missing_low       = (ended & before_low_q) != '0;
    arrival.missing_high      = (ended & before_high_q) != '0;
    arrival.ready             = !copies_q || (valid & need_q) != '0 || arrival.missing_high;
    arrival.root_known        = (valid & root_last_q) != '0 || (ended & root_before_q) != '0;
    arrival.root_ended        = (ended & root_q) != '0;
  endfunction

  // Mark the slots written since the record's first beat, from a copy of the base kept for this. A slot
  // lies between the base and the write pointer, on either side of the wrap, so each test compares
  // a pointer with a constant.
  logic [SLOTS-1:0]   slot_valid;
  logic [SLOTS-1:0]   incoming;
  arrival_t           arrival_without;
  arrival_t           arrival_with;
  arrival_t           status;

  always_comb begin
    logic from_base;
    logic below_write;
    for (int slot = 0; slot < SLOTS; slot++) begin
      from_base   = SLOT_BITS'(slot) >= base_q[SLOT_BITS-1:0];
      below_write = SLOT_BITS'(slot) < write_ptr[SLOT_BITS-1:0];
      if (write_ptr[SLOT_BITS] == base_q[SLOT_BITS]) begin
        slot_valid[slot] = from_base && below_write;
      end else begin
        slot_valid[slot] = from_base || below_write;
      end
    end
  end

  assign incoming        = SLOTS'(1) << incoming_slot;
  // Evaluate in always_comb, which also wakes on the registers that the function reads
  always_comb begin
    arrival_without = arrival(slot_valid, slot_last);
    arrival_with    = arrival(slot_valid | incoming, incoming_last ? slot_last | incoming : slot_last & ~incoming);
  end
  assign status          = incoming_write ? arrival_with : arrival_without;
  assign beats_in     = kind_q != KIND_ROOT || (status.ready && (!last_root_q || status.root_known));
  assign pass         = held_q && !stall && beats_in;
  assign pass_item    = pass && kind_q != KIND_DROP;
  assign load         = row_valid && (!held_q || pass);
  assign row_take     = load;

  // Release beats a cycle after their token passes, which keeps the head pointer off the pass decision.
  // The pass decision counts slots from the record's own base, so it never reads the late head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_root_q <= 1'b0;
      release_one_q  <= 1'b0;
    end else begin
      release_root_q <= pass && kind_q == KIND_ROOT && last_root_q;
      release_one_q  <= pass && kind_q != KIND_ROOT;
    end
  end

  always_ff @(posedge clk) begin
    release_base_q  <= slot_q;
    release_beats_q <= beats_q;
  end

  assign release_base  = release_base_q;
  assign release_beats = release_beats_q;
  assign release_valid = release_root_q || release_one_q;
  assign release_count = release_root_q ? release_root_count : {3'b0, release_one_q};

  assign missing_first  = kind_q == KIND_ROOT && status.missing_low;
  assign missing_second = kind_q == KIND_ROOT && status.missing_high;
  assign item_last      = kind_q == KIND_ROOT ? last_root_q && (!grouped_q || status.root_ended) : last_q;

  // Register the token (L4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else if (load) begin
      held_q <= 1'b1;
    end else if (pass) begin
      held_q <= 1'b0;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  logic [7:0]       root_beats;
  logic [SLOTS-1:0] first_slot;
  logic [SLOTS-1:0] second_slot;

  assign root_beats  = 8'((1 << row_beats) - 1);
  assign first_slot  = row_kind == KIND_ROOT ? to_slots(lowest, row_slot[SLOT_BITS-1:0])
                                             : SLOTS'(1) << row_slot[SLOT_BITS-1:0];
  assign second_slot = to_slots(highest, row_slot[SLOT_BITS-1:0]);

  always_ff @(posedge stage_clk) begin
    kind_q         <= row_kind;
    slot_q         <= row_slot;
    base_q         <= row_slot;
    last_root_q    <= row_last_root;
    beats_q        <= row_beats;
    grouped_q      <= row_grouped;
    last_q         <= row_last;
    copies_q       <= copies;
    need_q         <= second_slot;
    before_high_q  <= to_slots(below_high, row_slot[SLOT_BITS-1:0]);
    before_low_q   <= to_slots(below_low, row_slot[SLOT_BITS-1:0]);
    root_q         <= to_slots(root_beats, row_slot[SLOT_BITS-1:0]);
    root_last_q    <= to_slots(root_beats & ~(root_beats >> 1), row_slot[SLOT_BITS-1:0]);
    root_before_q  <= to_slots(root_beats >> 1, row_slot[SLOT_BITS-1:0]);
    item_kind      <= row_kind[1:0];
    item_index     <= index;
    item_last_root <= row_last_root;
    item_group     <= row_group;
    item_block     <= row_word[29:24];
    byte_mode      <= mode;
    byte_offset    <= offset;
    offset_first   <= offset;
    offset_second  <= offset;
    for (int c = 0; c < 8; c++) begin
      slot_first[c]  <= first_slot;
      slot_second[c] <= second_slot;
    end
  end

endmodule
