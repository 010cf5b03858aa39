// Byte aligner against a mutated copy

module aligner_equivalence #(
  parameter bit WHOLE_MASK = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         prepare,
  input  logic [8:0]   root_bytes,
  input  logic         place_valid,
  input  logic         place_flush,
  input  logic         place_header,
  input  logic [255:0] staging_data,
  input  logic [4:0]   place_offset,
  input  logic         place_fresh,
  input  logic         place_cross,
  input  logic         place_nonempty
);

  logic         valid_a;
  logic         final_a;
  logic [6:0]   index_a;
  logic [255:0] data_a;
  logic [31:0]  mask_a;
  logic         valid_b;
  logic         final_b;
  logic [6:0]   index_b;
  logic [255:0] data_b;
  logic [31:0]  mask_b;

  byte_aligner u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .prepare        (prepare),
    .root_bytes     (root_bytes),
    .place_valid    (place_valid),
    .place_flush    (place_flush),
    .place_header   (place_header),
    .staging_data   (staging_data),
    .place_offset   (place_offset),
    .place_fresh    (place_fresh),
    .place_cross    (place_cross),
    .place_nonempty (place_nonempty),
    .beat_valid     (valid_a),
    .beat_final     (final_a),
    .beat_index     (index_a),
    .beat_data      (data_a),
    .beat_mask      (mask_a)
  );

  `MUTANT u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .prepare        (prepare),
    .root_bytes     (root_bytes),
    .place_valid    (place_valid),
    .place_flush    (place_flush),
    .place_header   (place_header),
    .staging_data   (staging_data),
    .place_offset   (place_offset),
    .place_fresh    (place_fresh),
    .place_cross    (place_cross),
    .place_nonempty (place_nonempty),
    .beat_valid     (valid_b),
    .beat_final     (final_b),
    .beat_index     (index_b),
    .beat_data      (data_b),
    .beat_mask      (mask_b)
  );

  // Start both copies from one state
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (u_original.acc_q == u_mutant.acc_q);
      assume (u_original.held_q == u_mutant.held_q);
      assume (u_original.beat_q == u_mutant.beat_q);
      assume (u_original.low_q == u_mutant.low_q);
      assume (u_original.out_valid_q == u_mutant.out_valid_q);
      assume (u_original.out_final_q == u_mutant.out_final_q);
      assume (u_original.out_index_q == u_mutant.out_index_q);
      assume (u_original.out_data_q == u_mutant.out_data_q);
      assume (u_original.out_mask_q == u_mutant.out_mask_q);
    end
  end

  // Note the message end at its flush. The drain flushes at the message length (group_drain's
  // flush_at_total), and eg_tkeep of the last beat covers the bytes below that length modulo 32.
  logic [4:0]  end_q;
  logic [31:0] keep;

  always_ff @(posedge clk) begin
    if (place_valid && place_flush) begin
      end_q <= place_offset;
    end
  end

  assign keep = end_q == 5'd0 ? 32'hffff_ffff : ~(32'hffff_ffff << end_q);

  // Compare what the egress writer takes: every output while beat_valid is high
  always_comb begin
    assert (u_original.acc_q == u_mutant.acc_q);
    assert (u_original.held_q == u_mutant.held_q);
    assert (u_original.beat_q == u_mutant.beat_q);
    assert (u_original.low_q == u_mutant.low_q);
    assert (valid_a == valid_b);
    assert (final_a == final_b);
    if (valid_a) begin
      assert (index_a == index_b);
      assert (data_a == data_b);
      if (WHOLE_MASK || !final_a) begin
        assert (mask_a == mask_b);
      end else begin
        assert (((mask_a ^ mask_b) & keep) == 32'd0);
      end
    end
  end

  // Show that the copies do differ where nothing takes their outputs
  always_comb begin
    if (WHOLE_MASK) begin
      cover (!valid_a && (index_a != index_b || data_a != data_b || mask_a != mask_b));
    end else begin
      cover (valid_a && final_a && mask_a != mask_b);
    end
  end

endmodule
