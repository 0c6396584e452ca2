// Sixteen-entry asynchronous FIFO from one inbound lane into core_clk.
module lre_lane_fifo (
  input  logic        rx_clk,
  input  logic        write_valid,
  input  logic [39:0] write_data,
  input  logic        scan_en,

  input  logic        core_clk,
  input  logic        core_rst_n,    // synchronized core reset
  input  logic        rx_rst_n,      // lane reset pin, sampled as data
  output logic        fifo_valid,
  output logic [39:0] fifo_data,
  input  logic        fifo_read,
  output logic [1:0]  fifo_drops
);

  // LANE RESET SEQUENCE (core_clk)
  // A lane reset is seen through a synchronizer, reads stop, and lane_clear_q
  // then empties both sides. The clear rises two cycles after reads stop so that
  // drops counted just before the reset still reach fifo_drops.
  logic lane_run;
  logic lane_reset_seen_q;
  logic lane_clear_q;
  logic read_block;
  logic fifo_clear_n;

  lre_sync u_lane_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_rst_n),
    .q     (lane_run)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_reset_seen_q <= 1'b1;
      lane_clear_q      <= 1'b1;
    end
    else begin
      lane_reset_seen_q <= ~lane_run;
      lane_clear_q      <= lane_reset_seen_q;
    end
  end

  assign read_block = ~lane_run | lane_reset_seen_q | lane_clear_q;
  assign fifo_clear_n = core_rst_n & ~lane_clear_q;

  // POINTERS
  logic [4:0] write_pointer_q;
  logic [4:0] write_pointer_next;
  logic [4:0] write_gray_q;
  logic [4:0] write_gray_core;
  logic [4:0] read_pointer_q;
  logic [4:0] read_pointer_next;
  logic [4:0] read_gray_q;
  logic [4:0] read_gray_rx;

  // WRITE SIDE RESET (rx_clk)
  logic write_rst_n;

  lre_reset_sync u_write_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (fifo_clear_n),
    .rst_out_n (write_rst_n)
  );

  // WRITE POINTER AND DROP COUNT (rx_clk)
  // These flops clear asynchronously so that a lane reset or a core reset
  // empties the FIFO while rx_clk is stopped.
  logic       full;
  logic       write_accept;
  logic       write_drop;
  logic [1:0] drop_gray_q;
  logic [1:0] drop_count_rx;
  logic [1:0] drop_count_next;

  lre_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (rx_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_rx)
  );

  assign full = (write_gray_q == {~read_gray_rx[4:3], read_gray_rx[2:0]});
  // write_rst_n falls at any instant, so it only clears flops asynchronously
  // and is never taken as data: while it holds the pointers and the drop count
  // at 0, a write can only load entry 0, which no read reaches before the
  // pointer moves past it again.
  assign write_accept = write_valid & ~full;
  assign write_drop = write_valid & full;
  assign write_pointer_next = write_pointer_q + 5'd1;

  always_ff @(posedge rx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end
    else if (write_accept) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  assign drop_count_rx[1] = drop_gray_q[1];
  assign drop_count_rx[0] = drop_gray_q[1] ^ drop_gray_q[0];
  assign drop_count_next = drop_count_rx + 2'd1;

  always_ff @(posedge rx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      drop_gray_q <= '0;
    end
    else if (write_drop) begin
      drop_gray_q <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  // STORAGE (rx_clk, one clock gate per entry)
  logic [15:0]       entry_enable;
  logic [15:0]       entry_clk;
  logic [15:0][39:0] entry_data;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic [39:0] data_q;

    assign entry_enable[i] = write_accept & (write_pointer_q[3:0] == i);

    lre_clock_gate u_entry_gate (
      .clk     (rx_clk),
      .enable  (entry_enable[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data_q <= write_data;
    end

    assign entry_data[i] = data_q;
  end

  // READ SIDE (core_clk)
  logic read_fire;

  lre_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (fifo_clear_n),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  assign fifo_valid = ~read_block & (write_gray_core != read_gray_q);
  assign fifo_data = entry_data[read_pointer_q[3:0]];
  assign read_fire = fifo_valid & fifo_read;
  assign read_pointer_next = read_pointer_q + 5'd1;

  always_ff @(posedge core_clk) begin
    if (!fifo_clear_n) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
    end
    else if (read_fire) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // DROP REPORT (core_clk)
  // The two-bit count is exact while fewer than four drops fall between two
  // core_clk samples. A sample can come one edge late, so this holds for lane
  // periods down to half the core_clk period.
  logic [1:0] drop_gray_core;
  logic [1:0] drop_count_core;
  logic [1:0] drop_seen_q;
  logic [1:0] drops_q;

  lre_sync #(.WIDTH(2)) u_drop_sync (
    .clk   (core_clk),
    .rst_n (fifo_clear_n),
    .d     (drop_gray_q),
    .q     (drop_gray_core)
  );

  assign drop_count_core[1] = drop_gray_core[1];
  assign drop_count_core[0] = drop_gray_core[1] ^ drop_gray_core[0];

  always_ff @(posedge core_clk) begin
    if (!fifo_clear_n) begin
      drop_seen_q <= '0;
    end
    else begin
      drop_seen_q <= drop_count_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drops_q <= '0;
    end
    else begin
      drops_q <= drop_count_core - drop_seen_q;
    end
  end

  assign fifo_drops = drops_q;

endmodule
