// Inbound lane: capture flops behind the pins and the lane FIFO.
module lre_rx_lane (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_valid,
  input  logic [39:0] rx_data,
  input  logic        scan_en,

  input  logic        core_clk,
  input  logic        core_rst_n,    // synchronized core reset
  input  logic        lane_enable,
  output logic        fifo_valid,
  output logic [39:0] fifo_data,
  input  logic        fifo_read,
  output logic [1:0]  fifo_drops
);

  // CAPTURE (rx_clk)
  // The capture flops take the pins with no logic in front of them.
  logic        capture_rst_n;
  logic        enable_rx;
  logic        capture_valid_q;
  logic [39:0] capture_data_q;
  logic        write_valid;

  lre_reset_sync u_capture_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .rst_out_n (capture_rst_n)
  );

  lre_sync u_enable_sync (
    .clk   (rx_clk),
    .rst_n (capture_rst_n),
    .d     (lane_enable),
    .q     (enable_rx)
  );

  always_ff @(posedge rx_clk) begin
    capture_valid_q <= rx_valid;
    capture_data_q  <= rx_data;
  end

  // A disabled lane or one in reset discards what arrives
  assign write_valid = capture_valid_q & capture_rst_n & enable_rx;

  // FIFO
  lre_lane_fifo u_fifo (
    .rx_clk      (rx_clk),
    .write_valid (write_valid),
    .write_data  (capture_data_q),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_rst_n    (rx_rst_n),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_read   (fifo_read),
    .fifo_drops  (fifo_drops)
  );

endmodule
