// Group path of one lane

module group_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         item_valid,
  output logic         item_ready,
  input  logic [1:0]   item_kind,
  input  logic [2:0]   item_index,
  input  logic [255:0] item_data,
  input  logic [2:0]   item_group,
  input  logic [5:0]   item_block,
  input  logic         item_last,
  input  logic         item_grouped,
  input  logic [8:0]   item_root_bytes,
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

  logic             open_take;
  logic             entry_take;
  logic             last_take;
  logic             grouped_offer;
  logic             collection_clear;
  logic             drain_prepare;
  logic             drain_start;
  logic             draining;
  logic             entry_write;
  logic [7:0]       entry_index;
  logic [7:0]       header_change;
  logic             header_valid;
  logic [6:0]       header_index;
  logic             header_split;
  logic [255:0]     header_data;
  logic [31:0]      header_mask;
  logic             header_busy;
  logic             header_take;
  logic [3:0]       instance_total;
  logic [8:0]       entry_total;
  logic [7:0][8:0]  instance_position;
  logic [7:0][8:0]  instance_count;
  logic [7:0][5:0]  instance_block;
  logic [7:0][5:0]  type_block;
  logic             header_load;
  logic [8:0]       root_bytes;
  logic [7:0][13:0] header_offset;
  logic [12:0]      message_bytes;
  logic [6:0]       last_beat;
  logic             message_drop;
  logic             read_enable;
  logic [7:0]       read_index;
  logic [255:0]     read_data;
  logic [2:0]       read_type;
  logic             place_valid;
  logic             place_flush;
  logic             place_header;
  logic [4:0]       place_offset;
  logic             place_fresh;
  logic             place_cross;
  logic             place_nonempty;
  logic             beat_valid;
  logic             beat_final;
  logic [6:0]       beat_index;
  logic [255:0]     beat_data;
  logic [31:0]      beat_mask;

  egress_writer u_egress_writer (
    .clk(clk),
    .rst_n(rst_n),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_kind(item_kind),
    .item_index(item_index),
    .item_data(item_data),
    .item_last(item_last),
    .item_grouped(item_grouped),
    .item_root_bytes(item_root_bytes),
    .open_take(open_take),
    .entry_take(entry_take),
    .last_take(last_take),
    .grouped_offer(grouped_offer),
    .header_load(header_load),
    .message_bytes(message_bytes),
    .last_beat(last_beat),
    .message_drop(message_drop),
    .drain_prepare(drain_prepare),
    .drain_start(drain_start),
    .draining(draining),
    .collection_clear(collection_clear),
    .header_valid(header_valid),
    .header_index(header_index),
    .header_split(header_split),
    .header_data(header_data),
    .header_mask(header_mask),
    .header_busy(header_busy),
    .header_take(header_take),
    .beat_valid(beat_valid),
    .beat_final(beat_final),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .beat_mask(beat_mask),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_index(wr_index),
    .wr_split(wr_split),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .msg_drop(msg_drop),
    .msg_bytes(msg_bytes),
    .lane_enable(lane_enable)
  );

  offset_allocator u_offset_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .open_take(open_take),
    .entry_take(entry_take),
    .last_take(last_take),
    .grouped_offer(grouped_offer),
    .item_group(item_group),
    .item_block(item_block),
    .item_root_bytes(item_root_bytes),
    .clear(collection_clear),
    .entry_write(entry_write),
    .entry_index(entry_index),
    .header_change(header_change),
    .instance_total(instance_total),
    .entry_total(entry_total),
    .instance_position(instance_position),
    .instance_count(instance_count),
    .instance_block(instance_block),
    .type_block(type_block),
    .header_load(header_load),
    .root_bytes(root_bytes),
    .header_offset(header_offset),
    .message_bytes(message_bytes),
    .last_beat(last_beat),
    .message_drop(message_drop)
  );

  header_writer u_header_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(collection_clear),
    .header_change(header_change),
    .header_offset(header_offset),
    .instance_count(instance_count),
    .instance_block(instance_block),
    .write_take(header_take),
    .write_valid(header_valid),
    .write_index(header_index),
    .write_split(header_split),
    .write_data(header_data),
    .write_mask(header_mask),
    .busy(header_busy)
  );

  staging_control u_staging_control (
    .clk(clk),
    .scan_en(scan_en),
    .read_select(draining),
    .write_enable(entry_write),
    .write_index(entry_index),
    .write_data(item_data),
    .write_block(item_block),
    .write_type(item_group),
    .read_enable(read_enable),
    .read_index(read_index),
    .read_data(read_data),
    .read_type(read_type)
  );

  group_drain u_group_drain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .prepare(drain_prepare),
    .start(drain_start),
    .instance_total(instance_total),
    .entry_total(entry_total),
    .instance_position(instance_position),
    .type_block(type_block),
    .root_bytes(root_bytes),
    .header_offset(header_offset),
    .message_bytes(message_bytes),
    .read_type(read_type),
    .read_enable(read_enable),
    .read_index(read_index),
    .place_valid(place_valid),
    .place_flush(place_flush),
    .place_header(place_header),
    .place_offset(place_offset),
    .place_fresh(place_fresh),
    .place_cross(place_cross),
    .place_nonempty(place_nonempty)
  );

  byte_aligner u_byte_aligner (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .prepare(drain_prepare),
    .root_bytes(root_bytes),
    .place_valid(place_valid),
    .place_flush(place_flush),
    .place_header(place_header),
    .staging_data(read_data),
    .place_offset(place_offset),
    .place_fresh(place_fresh),
    .place_cross(place_cross),
    .place_nonempty(place_nonempty),
    .beat_valid(beat_valid),
    .beat_final(beat_final),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .beat_mask(beat_mask)
  );

endmodule
