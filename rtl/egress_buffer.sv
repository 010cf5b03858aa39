// Egress buffer of one lane

module egress_buffer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_clocked_rst_n,
  input  logic         mac_clk,
  input  logic         mac_rst_n,
  input  logic         scan_en,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [6:0]   wr_index,
  input  logic         wr_split,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_mask,
  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic         msg_drop,
  input  logic [12:0]  msg_bytes,
  output logic         lane_enable,

  output logic         eg_tvalid,
  input  logic         eg_tready,
  output logic [255:0] eg_tdata,
  output logic [31:0]  eg_tkeep,
  output logic         eg_tlast
);

  logic              buffer_we;
  logic [6:0]        buffer_waddr;
  logic [6:0]        buffer_waddr_before;
  logic              buffer_re;
  logic [6:0]        buffer_raddr;
  logic [255:0]      buffer_rdata;
  logic [255:0]      buffer_wmask;
  logic [15:0][12:0] entry_bytes;
  logic [4:0]        msg_write_gray;
  logic [7:0]        beat_read_gray;
  logic [4:0]        msg_read_gray;
  logic              core_up;
  logic              core_ack;
  logic              mac_up;
  logic              mac_ack;

  // Write side on core_clk
  egress_write u_write (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clocked_rst_n  (core_clocked_rst_n),
    .scan_en        (scan_en),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_index       (wr_index),
    .buffer_we      (buffer_we),
    .buffer_waddr   (buffer_waddr),
    .msg_valid      (msg_valid),
    .msg_ready      (msg_ready),
    .msg_drop       (msg_drop),
    .msg_bytes      (msg_bytes),
    .lane_enable    (lane_enable),
    .entry_bytes    (entry_bytes),
    .msg_write_gray (msg_write_gray),
    .beat_read_gray (beat_read_gray),
    .msg_read_gray  (msg_read_gray),
    .core_up        (core_up),
    .core_ack       (core_ack),
    .mac_up         (mac_up),
    .mac_ack        (mac_ack)
  );

  // Expand byte enables to bit enables
  for (genvar i = 0; i < 256; i++) begin : g_mask
    assign buffer_wmask[i] = wr_mask[i/8];
  end

  // Write banks 1 to 3 one beat lower for a split write
  // A group header that crosses a beat boundary ends in bytes 0 to 2 of the later beat, which bank 0
  // holds, so the write index names that beat and the banks above it take the one before.
  assign buffer_waddr_before = buffer_waddr - {6'd0, wr_split};

  // Beat store, 64 bits a macro
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    regfile_128x64 u_regfile (
      .wclk  (core_clk),
      .we    (buffer_we),
      .waddr (bank == 0 ? buffer_waddr : buffer_waddr_before),
      .wdata (wr_data[64*bank +: 64]),
      .wmask (buffer_wmask[64*bank +: 64]),
      .rclk  (mac_clk),
      .re    (buffer_re),
      .raddr (buffer_raddr),
      .rdata (buffer_rdata[64*bank +: 64])
    );
  end

  // Read side on mac_clk
  egress_read u_read (
    .clk            (mac_clk),
    .rst_n          (mac_rst_n),
    .scan_en        (scan_en),
    .eg_tvalid      (eg_tvalid),
    .eg_tready      (eg_tready),
    .eg_tdata       (eg_tdata),
    .eg_tkeep       (eg_tkeep),
    .eg_tlast       (eg_tlast),
    .buffer_re      (buffer_re),
    .buffer_raddr   (buffer_raddr),
    .buffer_rdata   (buffer_rdata),
    .entry_bytes    (entry_bytes),
    .msg_write_gray (msg_write_gray),
    .beat_read_gray (beat_read_gray),
    .msg_read_gray  (msg_read_gray),
    .core_up        (core_up),
    .core_ack       (core_ack),
    .mac_up         (mac_up),
    .mac_ack        (mac_ack)
  );

endmodule
