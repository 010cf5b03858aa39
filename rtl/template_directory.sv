// Template directory

module template_directory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lookup
  input  logic [5:0]  lookup_index,
  output logic        lookup_valid,
  output logic [6:0]  lookup_first,
  output logic [3:0]  lookup_rows,
  output logic [3:0]  lookup_beats,
  output logic [3:0]  lookup_groups,

  // second lookup, for the fields that are needed a cycle later
  input  logic [5:0]  record_index,
  output logic [7:0]  record_bytes,
  output logic [3:0]  record_groups,
  output logic [15:0] record_version,

  // checked entry
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic        write_valid,
  input  logic [6:0]  write_first,
  input  logic [3:0]  write_rows,
  input  logic [3:0]  write_beats,
  input  logic [7:0]  write_bytes,
  input  logic [3:0]  write_groups,
  input  logic [15:0] write_version,

  // descriptor row written
  input  logic        invalidate_enable,
  input  logic [6:0]  invalidate_row
);

  logic [63:0]       valid_q;
  logic [63:0][6:0]  first_q;
  logic [63:0][3:0]  rows_q;
  logic [63:0][3:0]  beats_q;
  logic [63:0][7:0]  bytes_q;
  logic [63:0][3:0]  groups_q;
  logic [63:0][15:0] version_q;
  logic [63:0]       covers;
  logic [63:0]       covers_q;
  logic              invalidate_q;

  // Look up the entry
  assign lookup_valid   = valid_q[lookup_index];
  assign lookup_first   = first_q[lookup_index];
  assign lookup_rows    = rows_q[lookup_index];
  assign lookup_beats   = beats_q[lookup_index];
  assign lookup_groups  = groups_q[lookup_index];

  assign record_bytes   = bytes_q[record_index];
  assign record_groups  = groups_q[record_index];
  assign record_version = version_q[record_index];

  // Find the entries whose rows include the written row
  always_comb begin
    for (int t = 0; t < 64; t++) begin
      logic [6:0] offset;
      offset    = invalidate_row - first_q[t];
      covers[t] = {1'b0, offset} < {4'b0, rows_q[t]} + {4'b0, groups_q[t]};
    end
  end

  // Register the entries to clear, which are cleared at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_q <= 1'b0;
    end else begin
      invalidate_q <= invalidate_enable;
    end
  end

  logic covers_clk;

  clock_gate u_covers_gate (.clk(clk), .enable(invalidate_enable), .test_enable(scan_en), .gated_clk(covers_clk));

  always_ff @(posedge covers_clk) begin
    covers_q <= covers;
  end

  // Clock the valid bits through one shared gate
  // The valid bits keep their own load terms under a gate that any write or clear opens. A gate of their
  // own for each entry would add 64 gate clock pins, which toggle on every cycle.
  logic valid_clk;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (write_enable || invalidate_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // Write each entry's fields under a gate of its own
  for (genvar t = 0; t < 64; t++) begin : g_entry
    logic write_hit;
    logic clear_hit;
    logic entry_clk;

    assign write_hit = write_enable && write_index == 6'(t);
    assign clear_hit = invalidate_q && covers_q[t];

    clock_gate u_gate (.clk(clk), .enable(write_hit), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      first_q[t]   <= write_first;
      rows_q[t]    <= write_rows;
      beats_q[t]   <= write_beats;
      bytes_q[t]   <= write_bytes;
      groups_q[t]  <= write_groups;
      version_q[t] <= write_version;
    end

    // a write takes precedence over a clear in the same cycle
    always_ff @(posedge valid_clk) begin
      if (!rst_n) begin
        valid_q[t] <= 1'b0;
      end else if (write_hit) begin
        valid_q[t] <= write_valid;
      end else if (clear_hit) begin
        valid_q[t] <= 1'b0;
      end
    end
  end

endmodule
