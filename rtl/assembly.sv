// Message assembly (L7) and item output (L8)

module assembly (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output logic              stall,

  // token passed by select
  input  logic              pass_item,
  input  logic [1:0]        pass_kind,
  input  logic [2:0]        pass_index,
  input  logic              pass_last_root,
  input  logic              pass_last,
  input  logic [2:0]        pass_group,
  input  logic [5:0]        pass_block,
  input  logic [31:0][2:0]  pass_mode,
  input  logic [31:0][4:0]  pass_offset,
  output logic              load_second,

  // crossbar outputs (L6)
  input  logic [31:0][7:0]  first_bytes,
  input  logic [31:0][7:0]  second_bytes,

  // record fields with the sequence number
  input  logic              record_push,
  input  logic [63:0]       record_sequence,
  input  logic [63:0]       record_ts,
  input  logic [7:0]        record_bytes,
  input  logic [5:0]        record_template,
  input  logic [15:0]       record_version,
  input  logic              record_grouped,
  output logic [2:0]        record_free,

  // items to the group path
  output logic              item_valid,
  input  logic              item_ready,
  output logic [1:0]        item_kind,
  output logic [2:0]        item_index,
  output logic [255:0]      item_data,
  output logic [2:0]        item_group,
  output logic [5:0]        item_block,
  output logic              item_last,
  output logic              item_grouped,
  output logic [8:0]        item_root_bytes
);

  localparam logic [1:0] ITEM_ROOT = 2'd0;

  localparam logic [2:0] MODE_FIRST     = 3'd1;
  localparam logic [2:0] MODE_SECOND    = 3'd2;
  localparam logic [2:0] MODE_SEQUENCE  = 3'd3;
  localparam logic [2:0] MODE_TIMESTAMP = 3'd4;

  localparam int RECORDS = 4;

  typedef struct packed {
    logic [1:0]       kind;
    logic [2:0]       index;
    logic             last_root;
    logic             last;
    logic [2:0]       group;
    logic [5:0]       block;
    logic [31:0][2:0] mode;
    logic [31:0][2:0] value_byte;
  } control_t;

  logic [31:0][2:0] pass_value_byte;

  // Find the byte of an inserted value from the offset
  always_comb begin
    for (int d = 0; d < 32; d++) begin
      pass_value_byte[d] = 3'(d) + pass_offset[d][2:0];
    end
  end

  logic     valid5_q;
  logic     valid6_q;
  control_t control5_q;
  control_t control6_q;
  logic     stage5_clk;
  logic     stage6_clk;
  logic     stage7_clk;
  logic     stage8_clk;

  // Carry the pass control beside the crossbar (L5, L6)
  assign load_second = valid5_q && !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid5_q <= 1'b0;
      valid6_q <= 1'b0;
    end else if (!stall) begin
      valid5_q <= pass_item;
      valid6_q <= valid5_q;
    end
  end

  clock_gate u_gate5 (
    .clk         (clk),
    .enable      (pass_item),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    control5_q <= '{kind: pass_kind, index: pass_index, last_root: pass_last_root, last: pass_last,
                    group: pass_group, block: pass_block, mode: pass_mode, value_byte: pass_value_byte};
  end

  clock_gate u_gate6 (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    control6_q <= control5_q;
  end

  // Record fields in record order
  logic [RECORDS-1:0][63:0] sequence_q;
  logic [RECORDS-1:0][63:0] ts_q;
  logic [RECORDS-1:0][7:0]  bytes_q;
  logic [RECORDS-1:0][5:0]  template_q;
  logic [RECORDS-1:0][15:0] version_q;
  logic [RECORDS-1:0]       grouped_q;
  logic [2:0]               record_count_q;
  logic                     record_pop;

  // Keep the oldest record in entry 0 so that assembly reads fixed registers
  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    logic        entry_clk;
    logic        entry_load;
    logic        take_new;
    logic [63:0] sequence_entry_q;
    logic [63:0] ts_entry_q;
    logic [7:0]  bytes_entry_q;
    logic [5:0]  template_entry_q;
    logic [15:0] version_entry_q;
    logic        grouped_entry_q;

    assign take_new   = i == RECORDS - 1 || 3'(i) == record_count_q || 3'(i + 1) == record_count_q;
    assign entry_load = (3'(i) < record_count_q && record_pop)
                        || (3'(i) == record_count_q && record_push && !record_pop);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    assign sequence_q[i] = sequence_entry_q;
    assign ts_q[i]       = ts_entry_q;
    assign bytes_q[i]    = bytes_entry_q;
    assign template_q[i] = template_entry_q;
    assign version_q[i]  = version_entry_q;
    assign grouped_q[i]  = grouped_entry_q;

    always_ff @(posedge entry_clk) begin
      if (take_new) begin
        sequence_entry_q <= record_sequence;
        ts_entry_q       <= record_ts;
        bytes_entry_q    <= record_bytes;
        template_entry_q <= record_template;
        version_entry_q  <= record_version;
        grouped_entry_q  <= record_grouped;
      end else begin
        sequence_entry_q <= sequence_q[(i + 1) % RECORDS];
        ts_entry_q       <= ts_q[(i + 1) % RECORDS];
        bytes_entry_q    <= bytes_q[(i + 1) % RECORDS];
        template_entry_q <= template_q[(i + 1) % RECORDS];
        version_entry_q  <= version_q[(i + 1) % RECORDS];
        grouped_entry_q  <= grouped_q[(i + 1) % RECORDS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count_q <= '0;
    end else begin
      record_count_q <= record_count_q + {2'b0, record_push} - {2'b0, record_pop};
    end
  end

  assign record_free = 3'(RECORDS) - record_count_q;

  // Merge into the open destination beat (L7)
  logic             valid7_q;
  logic             complete7_q;
  logic [1:0]       kind7_q;
  logic [2:0]       index7_q;
  logic [2:0]       group7_q;
  logic [5:0]       block7_q;
  logic             last7_q;
  logic             grouped7_q;
  logic [8:0]       root_bytes7_q;
  logic [31:0][7:0] data7_q;

  logic [63:0]      sequence_number;
  logic [63:0]      ts;
  logic [8:0]       root_bytes;
  logic [2:0]       last_index;
  logic             merge;
  logic             move;
  logic [31:0][7:0] merged;
  logic [7:0][7:0]  header;

  assign sequence_number   = sequence_q[0];
  assign ts         = ts_q[0];
  assign root_bytes = 9'd8 + {1'b0, bytes_q[0]};
  assign last_index = 3'((9'd7 + {1'b0, bytes_q[0]}) >> 5);

  // The drain writes the length of a grouped message
  assign header[0] = grouped_q[0] ? 8'd0 : root_bytes[7:0];
  assign header[1] = grouped_q[0] ? 8'd0 : {7'd0, root_bytes[8]};
  assign header[2] = bytes_q[0];
  assign header[3] = 8'd0;
  assign header[4] = {2'd0, template_q[0]};
  assign header[5] = 8'd0;
  assign header[6] = version_q[0][7:0];
  assign header[7] = version_q[0][15:8];

  assign merge = valid6_q && valid7_q && !complete7_q && control6_q.kind == ITEM_ROOT
                 && control6_q.index == index7_q;
  assign move  = valid7_q && (complete7_q || (valid6_q && !merge));
  assign stall = item_valid && !item_ready;

  assign record_pop = !stall && valid6_q && control6_q.last;

  always_comb begin
    for (int d = 0; d < 32; d++) begin
      merged[d] = merge ? data7_q[d] : 8'd0;
      case (control6_q.mode[d])
        MODE_FIRST:     merged[d] = first_bytes[d];
        MODE_SECOND:    merged[d] = second_bytes[d];
        MODE_SEQUENCE:  merged[d] = sequence_number[8*control6_q.value_byte[d] +: 8];
        MODE_TIMESTAMP: merged[d] = ts[8*control6_q.value_byte[d] +: 8];
        default: begin
        end
      endcase
      if (control6_q.kind == ITEM_ROOT) begin
        if (control6_q.index == 3'd0 && d < 8) begin
          merged[d] = header[d];
        end
        if (control6_q.index == last_index && root_bytes[4:0] != 5'd0 && 5'(d) >= root_bytes[4:0]) begin
          merged[d] = 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid7_q <= 1'b0;
    end else if (!stall) begin
      if (valid6_q) begin
        valid7_q <= 1'b1;
      end else if (move) begin
        valid7_q <= 1'b0;
      end
    end
  end

  clock_gate u_gate7 (
    .clk         (clk),
    .enable      (!stall && valid6_q),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    data7_q       <= merged;
    complete7_q   <= control6_q.kind != ITEM_ROOT || control6_q.last_root;
    kind7_q       <= control6_q.kind;
    index7_q      <= control6_q.index;
    group7_q      <= control6_q.group;
    block7_q      <= control6_q.block;
    last7_q       <= control6_q.last;
    grouped7_q    <= grouped_q[0];
    root_bytes7_q <= root_bytes;
  end

  // Offer the finished beat or item (L8)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (!stall) begin
      item_valid <= move;
    end
  end

  clock_gate u_gate8 (
    .clk         (clk),
    .enable      (!stall && move),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    item_kind       <= kind7_q;
    item_index      <= index7_q;
    item_data       <= data7_q;
    item_group      <= group7_q;
    item_block      <= block7_q;
    item_last       <= last7_q;
    item_grouped    <= grouped7_q;
    item_root_bytes <= root_bytes7_q;
  end

endmodule
