// Value byte offset of destination byte 30

module value_byte_offset #(
  parameter bit LEGAL = 1,
  parameter bit ASSERT_ALWAYS = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         row_valid,
  input  logic [127:0] row_word,
  input  logic [2:0]   row_kind,
  input  logic [3:0]   row_slot,
  input  logic         row_last_root,
  input  logic [3:0]   row_beats,
  input  logic         row_grouped,
  input  logic         row_last,
  input  logic [2:0]   row_group,
  input  logic [3:0]   write_ptr,
  input  logic [7:0]   slot_last,
  input  logic         incoming_write,
  input  logic [2:0]   incoming_slot,
  input  logic         incoming_last,
  input  logic [3:0]   release_root_count
);

  localparam logic [2:0] MODE_SEQUENCE  = 3'd3;
  localparam logic [2:0] MODE_TIMESTAMP = 3'd4;

  logic [31:0][2:0] byte_mode;
  logic [31:0][4:0] byte_offset;

  // Hold the test enable high so that the stage registers load every cycle, a superset of the loads
  // that the pipeline makes.
  select u_select (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b1),
    .stall              (stall),
    .row_valid          (row_valid),
    .row_word           (row_word),
    .row_kind           (row_kind),
    .row_slot           (row_slot),
    .row_last_root      (row_last_root),
    .row_beats          (row_beats),
    .row_grouped        (row_grouped),
    .row_last           (row_last),
    .row_group          (row_group),
    .row_take           (),
    .write_ptr          (write_ptr),
    .slot_last          (slot_last),
    .incoming_write     (incoming_write),
    .incoming_slot      (incoming_slot),
    .incoming_last      (incoming_last),
    .release_base       (),
    .release_beats      (),
    .release_root_count (release_root_count),
    .release_count      (),
    .pass_item          (),
    .slot_first         (),
    .slot_second        (),
    .missing_first      (),
    .missing_second     (),
    .offset_first       (),
    .offset_second      (),
    .item_kind          (),
    .item_index         (),
    .item_last_root     (),
    .item_last          (),
    .item_group         (),
    .item_block         (),
    .byte_mode          (byte_mode),
    .byte_offset        (byte_offset)
  );

  // Keep every used slot to the template check's slot rules
  logic [3:0] slot_legal;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [5:0] length;
      logic [7:0] destination;
      logic [1:0] kind;
      length         = row_word[32*k + 8 +: 6];
      destination    = row_word[32*k + 14 +: 8];
      kind           = row_word[32*k + 22 +: 2];
      slot_legal[k]  = length == 6'd0
                       || (kind != 2'd3 && (kind == 2'd0 || length == 6'd8)
                           && {2'b0, destination[4:0]} + {1'b0, length} <= 7'd32);
    end
  end

  always_comb begin
    if (LEGAL) begin
      assume (slot_legal == 4'hf);
    end
  end

  // Judge the registers once they hold a row
  logic loaded_q = 1'b0;

  always_ff @(posedge clk) begin
    loaded_q <= 1'b1;
  end

  logic inserted;

  assign inserted = byte_mode[30] == MODE_SEQUENCE || byte_mode[30] == MODE_TIMESTAMP;

  always_comb begin
    if (loaded_q && (LEGAL || ASSERT_ALWAYS)) begin
      assert (!inserted || !byte_offset[30][2]);
    end
    if (loaded_q && LEGAL) begin
      cover (byte_mode[30] == MODE_SEQUENCE);
      cover (byte_mode[30] == MODE_TIMESTAMP);
    end
    if (loaded_q && !LEGAL) begin
      cover (inserted && byte_offset[30][2]);
    end
  end

endmodule
