// Encode lane

module encode_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_clocked_rst_n,
  input  logic         mac_clk,
  input  logic         mac_rst_n,
  input  logic         scan_en,

  // beats steered to this lane
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [63:0]  beat_ts,
  output logic         lane_enable,

  // egress stream
  output logic         eg_tvalid,
  input  logic         eg_tready,
  output logic [255:0] eg_tdata,
  output logic [31:0]  eg_tkeep,
  output logic         eg_tlast
);

  // Queue
  localparam int QUEUE_SLOTS = 12;
  localparam int SLOT_BITS = $clog2(QUEUE_SLOTS);

  logic                 header_valid;
  logic                 header_pop;
  logic [7:0]           header_template;
  logic [6:0]           header_session;
  logic [63:0]          header_ts;
  logic [SLOT_BITS:0]   header_base;
  logic                 header_last;
  logic [SLOT_BITS:0]   scan_ptr;
  logic                 scan_valid;
  logic [255:0]         scan_data;
  logic                 scan_last;
  logic [SLOT_BITS:0]   write_ptr;
  logic [QUEUE_SLOTS-1:0] slot_last;
  logic [SLOT_BITS:0]   release_base;
  logic [3:0]           release_beats;
  logic [3:0]           release_root_count;
  logic [QUEUE_SLOTS-1:0][255:0] entries;
  logic                 incoming_write;
  logic [SLOT_BITS-1:0] incoming_slot;
  logic [QUEUE_SLOTS-1:0] incoming_select;
  logic                 incoming_last;
  logic                 incoming_open;
  logic                 release_valid;
  logic [3:0]           release_count;

  lane_queue #(
    .SLOTS (QUEUE_SLOTS)
  ) u_queue (
    .clk                (core_clk),
    .rst_n              (core_clocked_rst_n),
    .scan_en            (scan_en),
    .lane_enable        (lane_enable),
    .in_valid           (beat_valid),
    .in_ready           (beat_ready),
    .in_data            (beat_data),
    .in_first           (beat_first),
    .in_last            (beat_last),
    .in_ts              (beat_ts),
    .header_valid       (header_valid),
    .header_pop         (header_pop),
    .header_template    (header_template),
    .header_session     (header_session),
    .header_ts          (header_ts),
    .header_base        (header_base),
    .header_last        (header_last),
    .scan_ptr           (scan_ptr),
    .scan_valid         (scan_valid),
    .scan_data          (scan_data),
    .scan_last          (scan_last),
    .write_ptr          (write_ptr),
    .slot_last          (slot_last),
    .release_base       (release_base),
    .release_beats      (release_beats),
    .release_root_count (release_root_count),
    .entries            (entries),
    .incoming_write     (incoming_write),
    .incoming_slot      (incoming_slot),
    .incoming_select    (incoming_select),
    .incoming_last      (incoming_last),
    .incoming_open      (incoming_open),
    .release_valid      (release_valid),
    .release_count      (release_count)
  );

  // Directory
  logic [5:0]  lookup_index;
  logic        lookup_valid;
  logic [6:0]  lookup_first;
  logic [3:0]  lookup_rows;
  logic [3:0]  lookup_beats;
  logic [3:0]  lookup_groups;
  logic [5:0]  record_index;
  logic [7:0]  directory_record_bytes;
  logic [3:0]  directory_record_groups;
  logic [15:0] directory_record_version;
  logic        directory_write;
  logic [5:0]  directory_index;
  logic        directory_valid;
  logic [6:0]  directory_first;
  logic [3:0]  directory_rows;
  logic [3:0]  directory_beats;
  logic [7:0]  directory_bytes;
  logic [3:0]  directory_groups;
  logic [15:0] directory_version;
  logic        invalidate_enable;
  logic [6:0]  invalidate_row;

  template_directory u_directory (
    .clk               (core_clk),
    .rst_n             (core_clocked_rst_n),
    .scan_en           (scan_en),
    .lookup_index      (lookup_index),
    .lookup_valid      (lookup_valid),
    .lookup_first      (lookup_first),
    .lookup_rows       (lookup_rows),
    .lookup_beats      (lookup_beats),
    .lookup_groups     (lookup_groups),
    .record_index      (record_index),
    .record_bytes      (directory_record_bytes),
    .record_groups     (directory_record_groups),
    .record_version    (directory_record_version),
    .write_enable      (directory_write),
    .write_index       (directory_index),
    .write_valid       (directory_valid),
    .write_first       (directory_first),
    .write_rows        (directory_rows),
    .write_beats       (directory_beats),
    .write_bytes       (directory_bytes),
    .write_groups      (directory_groups),
    .write_version     (directory_version),
    .invalidate_enable (invalidate_enable),
    .invalidate_row    (invalidate_row)
  );

  // Configuration
  logic         command_valid;
  logic         command_ready;
  logic         config_idle;
  logic         config_ram_ce;
  logic         config_ram_we;
  logic [6:0]   config_ram_addr;
  logic [127:0] config_ram_wdata;
  logic [127:0] ram_rdata;
  logic         seed_valid;
  logic [6:0]   seed_session;
  logic [63:0]  seed_value;

  config_unit u_config (
    .clk               (core_clk),
    .rst_n             (core_clocked_rst_n),
    .scan_en           (scan_en),
    .command_valid     (command_valid),
    .command_data      (scan_data),
    .command_ready     (command_ready),
    .idle              (config_idle),
    .ram_ce            (config_ram_ce),
    .ram_we            (config_ram_we),
    .ram_addr          (config_ram_addr),
    .ram_wdata         (config_ram_wdata),
    .ram_rdata         (ram_rdata),
    .directory_write   (directory_write),
    .directory_index   (directory_index),
    .directory_valid   (directory_valid),
    .directory_first   (directory_first),
    .directory_rows    (directory_rows),
    .directory_beats   (directory_beats),
    .directory_bytes   (directory_bytes),
    .directory_groups  (directory_groups),
    .directory_version (directory_version),
    .invalidate_enable (invalidate_enable),
    .invalidate_row    (invalidate_row),
    .seed_valid        (seed_valid),
    .seed_session      (seed_session),
    .seed_value        (seed_value)
  );

  // Fetch
  logic         session_read;
  logic [6:0]   session_index;
  logic         sequence_valid;
  logic [63:0]  sequence_value;
  logic [2:0]   record_free;
  logic [63:0]  record_ts;
  logic [7:0]   record_bytes;
  logic [5:0]   record_template;
  logic [15:0]  record_version;
  logic         record_grouped;
  logic         row_valid;
  logic [127:0] row_word;
  logic [2:0]   row_kind;
  logic [SLOT_BITS:0] row_slot;
  logic         row_last_root;
  logic [3:0]   row_beats;
  logic         row_grouped;
  logic         row_last;
  logic [2:0]   row_group;
  logic         row_take;

  descriptor_fetch #(
    .SLOTS (QUEUE_SLOTS)
  ) u_fetch (
    .clk               (core_clk),
    .rst_n             (core_clocked_rst_n),
    .scan_en           (scan_en),
    .header_valid      (header_valid),
    .header_pop        (header_pop),
    .header_template   (header_template),
    .header_session    (header_session),
    .header_ts         (header_ts),
    .header_base       (header_base),
    .header_last       (header_last),
    .scan_ptr          (scan_ptr),
    .scan_valid        (scan_valid),
    .scan_code         (scan_data[7:0]),
    .scan_last         (scan_last),
    .lookup_index      (lookup_index),
    .lookup_valid      (lookup_valid),
    .lookup_first      (lookup_first),
    .lookup_rows       (lookup_rows),
    .lookup_beats      (lookup_beats),
    .lookup_groups     (lookup_groups),
    .record_index      (record_index),
    .directory_bytes   (directory_record_bytes),
    .directory_groups  (directory_record_groups),
    .directory_version (directory_record_version),
    .command_valid     (command_valid),
    .command_ready     (command_ready),
    .config_idle       (config_idle),
    .config_ram_ce     (config_ram_ce),
    .config_ram_we     (config_ram_we),
    .config_ram_addr   (config_ram_addr),
    .config_ram_wdata  (config_ram_wdata),
    .ram_rdata         (ram_rdata),
    .session_read      (session_read),
    .session_index     (session_index),
    .sequence_valid    (sequence_valid),
    .record_free       (record_free),
    .record_ts         (record_ts),
    .record_bytes      (record_bytes),
    .record_template   (record_template),
    .record_version    (record_version),
    .record_grouped    (record_grouped),
    .row_valid         (row_valid),
    .row_word          (row_word),
    .row_kind          (row_kind),
    .row_slot          (row_slot),
    .row_last_root     (row_last_root),
    .row_beats         (row_beats),
    .row_grouped       (row_grouped),
    .row_last          (row_last),
    .row_group         (row_group),
    .row_take          (row_take)
  );

  // Session table
  session_table u_sessions (
    .clk            (core_clk),
    .rst_n          (core_clocked_rst_n),
    .read_valid     (session_read),
    .read_session   (session_index),
    .seed_valid     (seed_valid),
    .seed_session   (seed_session),
    .seed_value     (seed_value),
    .sequence_valid (sequence_valid),
    .sequence_value (sequence_value)
  );

  // Select
  logic                  stall;
  logic                  pass_item;
  logic [7:0][QUEUE_SLOTS-1:0] slot_first;
  logic [7:0][QUEUE_SLOTS-1:0] slot_second;
  logic                  missing_first;
  logic                  missing_second;
  logic [31:0][4:0]      offset_first;
  logic [31:0][4:0]      offset_second;
  logic [1:0]            pass_kind;
  logic [2:0]            pass_index;
  logic                  pass_last_root;
  logic                  pass_last;
  logic [2:0]            pass_group;
  logic [5:0]            pass_block;
  logic [31:0][2:0]      pass_mode;
  logic [31:0][4:0]      pass_offset;

  select #(
    .SLOTS (QUEUE_SLOTS)
  ) u_select (
    .clk                (core_clk),
    .rst_n              (core_clocked_rst_n),
    .scan_en            (scan_en),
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
    .row_take           (row_take),
    .write_ptr          (write_ptr),
    .slot_last          (slot_last),
    .incoming_write     (incoming_write),
    .incoming_slot      (incoming_slot),
    .incoming_last      (incoming_last),
    .release_base       (release_base),
    .release_beats      (release_beats),
    .release_root_count (release_root_count),
    .release_valid      (release_valid),
    .release_count      (release_count),
    .pass_item          (pass_item),
    .slot_first         (slot_first),
    .slot_second        (slot_second),
    .missing_first      (missing_first),
    .missing_second     (missing_second),
    .offset_first       (offset_first),
    .offset_second      (offset_second),
    .item_kind          (pass_kind),
    .item_index         (pass_index),
    .item_last_root     (pass_last_root),
    .item_last          (pass_last),
    .item_group         (pass_group),
    .item_block         (pass_block),
    .byte_mode          (pass_mode),
    .byte_offset        (pass_offset)
  );

  // Crossbars, one for each source beat of the row
  logic             load_second;
  logic [31:0][7:0] first_bytes;
  logic [31:0][7:0] second_bytes;

  byte_crossbar #(
    .SLOTS (QUEUE_SLOTS)
  ) u_first (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .load_first      (pass_item),
    .load_second     (load_second),
    .entries         (entries),
    .incoming        (beat_data),
    .incoming_select (incoming_select),
    .incoming_open   (incoming_open),
    .slot            (slot_first),
    .missing         (missing_first),
    .offset          (offset_first),
    .bytes_out       (first_bytes)
  );

  byte_crossbar #(
    .SLOTS (QUEUE_SLOTS)
  ) u_second (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .load_first      (pass_item),
    .load_second     (load_second),
    .entries         (entries),
    .incoming        (beat_data),
    .incoming_select (incoming_select),
    .incoming_open   (incoming_open),
    .slot            (slot_second),
    .missing         (missing_second),
    .offset          (offset_second),
    .bytes_out       (second_bytes)
  );

  // Assembly and item output
  logic         item_valid;
  logic         item_ready;
  logic [1:0]   item_kind;
  logic [2:0]   item_index;
  logic [255:0] item_data;
  logic [2:0]   item_group;
  logic [5:0]   item_block;
  logic         item_last;
  logic         item_grouped;
  logic [8:0]   item_root_bytes;

  assembly u_assembly (
    .clk             (core_clk),
    .rst_n           (core_clocked_rst_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .pass_item       (pass_item),
    .pass_kind       (pass_kind),
    .pass_index      (pass_index),
    .pass_last_root  (pass_last_root),
    .pass_last       (pass_last),
    .pass_group      (pass_group),
    .pass_block      (pass_block),
    .pass_mode       (pass_mode),
    .pass_offset     (pass_offset),
    .load_second     (load_second),
    .first_bytes     (first_bytes),
    .second_bytes    (second_bytes),
    .record_push     (sequence_valid),
    .record_sequence (sequence_value),
    .record_ts       (record_ts),
    .record_bytes    (record_bytes),
    .record_template (record_template),
    .record_version  (record_version),
    .record_grouped  (record_grouped),
    .record_free     (record_free),
    .item_valid      (item_valid),
    .item_ready      (item_ready),
    .item_kind       (item_kind),
    .item_index      (item_index),
    .item_data       (item_data),
    .item_group      (item_group),
    .item_block      (item_block),
    .item_last       (item_last),
    .item_grouped    (item_grouped),
    .item_root_bytes (item_root_bytes)
  );

  // Group path and egress writer
  logic         wr_valid;
  logic         wr_ready;
  logic [6:0]   wr_index;
  logic         wr_split;
  logic [255:0] wr_data;
  logic [31:0]  wr_mask;
  logic         msg_valid;
  logic         msg_ready;
  logic         msg_drop;
  logic [12:0]  msg_bytes;

  group_path u_group (
    .clk             (core_clk),
    .rst_n           (core_clocked_rst_n),
    .scan_en         (scan_en),
    .item_valid      (item_valid),
    .item_ready      (item_ready),
    .item_kind       (item_kind),
    .item_index      (item_index),
    .item_data       (item_data),
    .item_group      (item_group),
    .item_block      (item_block),
    .item_last       (item_last),
    .item_grouped    (item_grouped),
    .item_root_bytes (item_root_bytes),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_index        (wr_index),
    .wr_split        (wr_split),
    .wr_data         (wr_data),
    .wr_mask         (wr_mask),
    .msg_valid       (msg_valid),
    .msg_ready       (msg_ready),
    .msg_drop        (msg_drop),
    .msg_bytes       (msg_bytes),
    .lane_enable     (lane_enable)
  );

  // Egress buffer and clock crossing
  egress_buffer u_egress (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .core_clocked_rst_n (core_clocked_rst_n),
    .mac_clk            (mac_clk),
    .mac_rst_n          (mac_rst_n),
    .scan_en            (scan_en),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_index           (wr_index),
    .wr_split           (wr_split),
    .wr_data            (wr_data),
    .wr_mask            (wr_mask),
    .msg_valid          (msg_valid),
    .msg_ready          (msg_ready),
    .msg_drop           (msg_drop),
    .msg_bytes          (msg_bytes),
    .lane_enable        (lane_enable),
    .eg_tvalid          (eg_tvalid),
    .eg_tready          (eg_tready),
    .eg_tdata           (eg_tdata),
    .eg_tkeep           (eg_tkeep),
    .eg_tlast           (eg_tlast)
  );

endmodule
