// Lane beat queue

module lane_queue #(
  parameter int SLOTS = 12,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            lane_enable,

  // beats from the ingress
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [255:0]    in_data,
  input  logic            in_first,
  input  logic            in_last,
  input  logic [63:0]     in_ts,

  // oldest header not yet started
  output logic            header_valid,
  input  logic            header_pop,
  output logic [7:0]      header_template,
  output logic [6:0]      header_session,
  output logic [63:0]     header_ts,
  output logic [SLOT_BITS:0] header_base,
  output logic            header_last,

  // beat at the fetch scan pointer
  input  logic [SLOT_BITS:0] scan_ptr,
  output logic            scan_valid,
  output logic [255:0]    scan_data,
  output logic            scan_last,

  // slots written, and the root part of a record whose last row has passed
  output logic [SLOT_BITS:0] write_ptr,
  output logic [SLOTS-1:0] slot_last,
  input  logic [SLOT_BITS:0] release_base,
  input  logic [3:0]      release_beats,
  output logic [3:0]      release_root_count,

  // entries for the crossbar reads, and the beat being written
  output logic [SLOTS-1:0][255:0] entries,
  output logic            incoming_write,
  output logic [SLOT_BITS-1:0] incoming_slot,
  output logic [SLOTS-1:0] incoming_select,
  output logic            incoming_last,
  output logic            incoming_open,

  input  logic            release_valid,
  input  logic [3:0]      release_count
);

  localparam int HEADERS = 4;

  // Pointers are a slot index and a wrap bit
  function automatic logic [SLOT_BITS:0] advance(input logic [SLOT_BITS:0] pointer, input logic [3:0] count);
    logic [SLOT_BITS+1:0] sum;
    sum = (SLOT_BITS + 2)'(pointer[SLOT_BITS-1:0]) + (SLOT_BITS + 2)'(count);
    if (sum >= (SLOT_BITS + 2)'(SLOTS)) begin
      return {~pointer[SLOT_BITS], SLOT_BITS'(sum - (SLOT_BITS + 2)'(SLOTS))};
    end
    return {pointer[SLOT_BITS], SLOT_BITS'(sum)};
  endfunction

  function automatic logic [SLOT_BITS:0] distance(input logic [SLOT_BITS:0] later, input logic [SLOT_BITS:0] earlier);
    distance = {1'b0, later[SLOT_BITS-1:0]} - {1'b0, earlier[SLOT_BITS-1:0]};
    if (later[SLOT_BITS] != earlier[SLOT_BITS]) begin
      distance = distance + (SLOT_BITS + 1)'(SLOTS);
    end
  endfunction

  logic [SLOT_BITS:0] write_ptr_q;
  logic [SLOT_BITS:0] head_ptr_q;
  logic [SLOTS-1:0]   last_q;
  logic [SLOT_BITS:0] occupancy;
  logic               write;

  logic [HEADERS-1:0][7:0]  header_template_q;
  logic [HEADERS-1:0][6:0]  header_session_q;
  logic [HEADERS-1:0][63:0] header_ts_q;
  logic [HEADERS-1:0][SLOT_BITS:0] header_base_q;
  logic [HEADERS-1:0]       header_last_q;
  logic [2:0]               header_count_q;
  logic [1:0]               header_any_q;
  logic                     header_push;
  logic                     header_store;
  logic                     header_remove;

  // Accept a beat while a slot is free and, for a header, a header entry. A slot that select released at
  // the last edge is free again, because L5 read it for the last time at that edge.
  logic               full_q;
  logic               open;
  logic [SLOTS-1:0]   write_select_q;
  logic               headers_full_q;
  logic [SLOT_BITS:0] write_ptr_next;
  logic [SLOT_BITS:0] head_ptr_next;

  assign occupancy = distance(write_ptr_q, head_ptr_q);
  assign open      = !full_q || release_valid;
  assign in_ready  = lane_enable && open && (!in_first || !headers_full_q);
  assign write     = in_valid && in_ready;

  // Store beats
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    logic         entry_clk;
    logic         entry_write;
    logic [255:0] data_q;

    assign entry_write = write && write_ptr_q[SLOT_BITS-1:0] == SLOT_BITS'(slot);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data;
    end

    assign entries[slot] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_q[slot] <= 1'b0;
      end else if (entry_write) begin
        last_q[slot] <= in_last;
      end
    end
  end

  // Advance the pointers
  assign write_ptr_next = advance(write_ptr_q, {3'b0, write});
  assign head_ptr_next  = advance(head_ptr_q, release_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q    <= '0;
      head_ptr_q     <= '0;
      full_q         <= 1'b0;
      write_select_q <= SLOTS'(1);
    end else begin
      if (write) begin
        write_select_q <= {write_select_q[SLOTS-2:0], write_select_q[SLOTS-1]};
      end
      write_ptr_q <= write_ptr_next;
      head_ptr_q  <= head_ptr_next;
      full_q      <= (release_count == 4'd0 && (occupancy == (SLOT_BITS + 1)'(SLOTS)
                                                || (occupancy == (SLOT_BITS + 1)'(SLOTS - 1) && write)))
                     || (release_count == 4'd1 && occupancy == (SLOT_BITS + 1)'(SLOTS) && write);
    end
  end

  // Header queue, passed through when empty, oldest in entry 0 so that the lookup starts from a register
  assign header_push   = write && in_first;
  assign header_valid  = header_any_q[0] || header_push;
  assign header_store  = header_push && !(!header_any_q[0] && header_pop);
  assign header_remove = header_pop && header_any_q[0];

  // The timestamp has its own copy of the choice, away from the lookup's
  always_comb begin
    if (!header_any_q[0]) begin
      header_template = in_data[7:0];
      header_session  = in_data[22:16];
      header_base     = write_ptr_q;
      header_last     = in_last;
    end else begin
      header_template = header_template_q[0];
      header_session  = header_session_q[0];
      header_base     = header_base_q[0];
      header_last     = header_last_q[0];
    end
    header_ts = header_any_q[1] ? header_ts_q[0] : in_ts;
  end

  for (genvar i = 0; i < HEADERS; i++) begin : g_header
    logic        entry_clk;
    logic        entry_load;
    logic        take_new;
    logic [7:0]  header_template_entry_q;
    logic [6:0]  header_session_entry_q;
    logic [63:0] header_ts_entry_q;
    logic [SLOT_BITS:0] header_base_entry_q;
    logic        header_last_entry_q;

    assign take_new   = i == HEADERS - 1 || 3'(i) == header_count_q || 3'(i + 1) == header_count_q;
    assign entry_load = (3'(i) < header_count_q && header_remove)
                        || (3'(i) == header_count_q && header_store && !header_remove);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    assign header_template_q[i] = header_template_entry_q;
    assign header_session_q[i]  = header_session_entry_q;
    assign header_ts_q[i]       = header_ts_entry_q;
    assign header_base_q[i]     = header_base_entry_q;
    assign header_last_q[i]     = header_last_entry_q;

    always_ff @(posedge entry_clk) begin
      if (take_new) begin
        header_template_entry_q <= in_data[7:0];
        header_session_entry_q  <= in_data[22:16];
        header_ts_entry_q       <= in_ts;
        header_base_entry_q     <= write_ptr_q;
        header_last_entry_q     <= in_last;
      end else begin
        header_template_entry_q <= header_template_q[(i + 1) % HEADERS];
        header_session_entry_q  <= header_session_q[(i + 1) % HEADERS];
        header_ts_entry_q       <= header_ts_q[(i + 1) % HEADERS];
        header_base_entry_q     <= header_base_q[(i + 1) % HEADERS];
        header_last_entry_q     <= header_last_q[(i + 1) % HEADERS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count_q <= '0;
      header_any_q   <= '0;
      headers_full_q <= 1'b0;
    end else begin
      header_count_q <= header_count_q + {2'b0, header_store} - {2'b0, header_remove};
      header_any_q   <= {2{header_count_q + {2'b0, header_store} - {2'b0, header_remove} != 3'd0}};
      headers_full_q <= header_count_q + {2'b0, header_store} - {2'b0, header_remove} == HEADERS[2:0];
    end
  end

  // Read at the scan pointer, or the incoming beat when the scan has caught up. The slot choice is
  // spelled out, since an index past the last slot would read as unknown.
  always_comb begin
    if (scan_ptr != write_ptr_q) begin
      scan_valid = 1'b1;
      scan_data  = '0;
      scan_last  = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (scan_ptr[SLOT_BITS-1:0] == SLOT_BITS'(slot)) begin
          scan_data = entries[slot];
          scan_last = last_q[slot];
        end
      end
    end else begin
      scan_valid = write;
      scan_data  = in_data;
      scan_last  = in_last;
    end
  end

  assign write_ptr = write_ptr_q;
  assign slot_last = last_q;

  // Count the root beats that a record's last row releases, a cycle after it passes, when every root
  // beat that the record carries is in the queue
  logic [SLOT_BITS:0]   written;
  logic [2*SLOTS-1:0]   last_twice;
  logic [SLOTS-1:0]     last_from_base;

  assign written        = distance(write_ptr_q, release_base);
  assign last_twice     = {last_q, last_q};
  assign last_from_base = SLOTS'(last_twice >> release_base[SLOT_BITS-1:0]);

  always_comb begin
    release_root_count = release_beats;
    for (int t = 7; t >= 0; t--) begin
      if (last_from_base[t] && (SLOT_BITS + 1)'(t) < written && 4'(t) < release_beats) begin
        release_root_count = 4'(t + 1);
      end
    end
  end

  // A read of the slot being written takes the incoming beat
  assign incoming_write = write;
  assign incoming_slot   = write_ptr_q[SLOT_BITS-1:0];
  assign incoming_select = write_select_q;
  assign incoming_last   = in_last;
  assign incoming_open   = open;

endmodule
