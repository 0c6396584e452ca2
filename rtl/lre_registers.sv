// Core-side registers, event counters, indirect access and sweep control.
module lre_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase_rst_n,   // the core reset as the divider takes it

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        core_ready,
  output logic        cfg_phase,

  output logic [1:0]  lane_enable,
  output logic        engine_init,
  output logic [7:0]  init_limit,
  input  logic        bm_init_done,
  input  logic        pc_init_done,
  output logic        engine_ready,
  input  logic        desc_ready,
  input  logic        queue_empty,

  output logic        ind_valid,
  output logic        ind_write,
  output logic        ind_adjust,
  output logic [11:0] ind_addr,
  output logic [63:0] ind_wdata,
  output logic        bm_ind_sel,
  output logic        pc_ind_sel,
  output logic        rr_ind_sel,
  input  logic        bm_ind_done,
  input  logic [63:0] bm_ind_rdata,
  input  logic        pc_ind_done,
  input  logic [63:0] pc_ind_rdata,
  input  logic        rr_ind_done,
  input  logic [63:0] rr_ind_rdata,

  input  logic        ev_rx0_trim,
  input  logic        ev_rx0_trim_retx,
  input  logic        ev_rx0_landed,
  input  logic        ev_rx0_pull,
  input  logic        ev_rx0_ack,
  input  logic        ev_rx1_trim,
  input  logic        ev_rx1_trim_retx,
  input  logic        ev_rx1_landed,
  input  logic        ev_rx1_pull,
  input  logic        ev_rx1_ack,
  input  logic        ev_rx0_parity_error,
  input  logic        ev_rx1_parity_error,
  input  logic        ev_rx0_format_error,
  input  logic        ev_rx1_format_error,
  input  logic [1:0]  ev_rx0_fifo_drops,
  input  logic [1:0]  ev_rx1_fifo_drops,
  input  logic [1:0]  ev_duplicate,
  input  logic [1:0]  ev_stale_landing,
  input  logic [1:0]  ev_pull_dropped,
  input  logic        ev_pull_released,
  input  logic        ev_pull_deferred,
  input  logic        ev_descriptors_written,
  input  logic        ev_pulls_served,
  input  logic        ev_stale_pulls,
  input  logic        ev_stale_acks,
  input  logic        ev_desc_ready_low,
  input  logic        ev_set_full_waits,
  input  logic        ev_relocations,
  input  logic [1:0]  ev_merge_stall
);

  localparam int COUNTERS = 29;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4502;

  // CFG_CLK PHASE
  // phase_q is 1 in the core cycle that ends on a cfg_clk rising edge, because
  // the divider flop leaves reset at 1 and this flop at 0.
  logic phase_q;
  logic between_edges;

  always_ff @(posedge clk) begin
    if (!phase_rst_n) begin
      phase_q <= 1'b0;
    end
    else begin
      phase_q <= ~phase_q;
    end
  end

  assign cfg_phase = phase_q;

  // Every flop that the cfg_clk side samples changes only on the core_clk edge
  // between two cfg_clk edges. It is then stable across each cfg_clk edge, in
  // silicon and in a zero-delay simulation alike.
  assign between_edges = ~phase_q;

  // SWEEP CONTROL
  logic start_pending_q;
  logic engine_init_q;
  logic reinit_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending_q <= 1'b1;
      engine_init_q   <= 1'b0;
    end
    else begin
      start_pending_q <= 1'b0;
      engine_init_q   <= start_pending_q | reinit_write;
    end
  end

  assign engine_init = engine_init_q;
  assign engine_ready = bm_init_done & pc_init_done & ~engine_init_q;

  // ACCESS HANDSHAKE
  // An access is made on a core_clk edge between cfg_clk edges, and its
  // response is held until the next such edge. It never waits for the AXI side.
  logic        init_seen_q;
  logic        resp_valid_q;
  logic [31:0] resp_rdata_q;
  logic        access;
  logic        write_access;
  logic [31:0] read_data;

  assign access = between_edges & req_valid & ~resp_valid_q & init_seen_q;
  assign write_access = access & req_write;

  // The core reset acts on these flops, as on every other change, only at an
  // edge between cfg_clk edges. At a cfg_clk edge in which the reset begins,
  // the cfg_clk side still sees the response of an access already made.
  always_ff @(posedge clk) begin
    if (between_edges) begin
      if (!rst_n) begin
        init_seen_q  <= 1'b0;
        resp_valid_q <= 1'b0;
      end
      else begin
        init_seen_q  <= init_seen_q | engine_ready;
        resp_valid_q <= access;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      resp_rdata_q <= read_data;
    end
  end

  assign resp_valid = resp_valid_q;
  assign resp_rdata = resp_rdata_q;
  assign core_ready = init_seen_q;

  // WRITE DECODE
  logic [31:0] byte_mask;
  logic        write_control;
  logic        write_limit;
  logic        write_ind_addr;
  logic        write_data_lo;
  logic        write_data_hi;
  logic        write_command;

  assign byte_mask = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};
  assign write_control = write_access & (req_addr == 10'd1);
  assign write_limit = write_access & (req_addr == 10'd3);
  assign write_ind_addr = write_access & (req_addr == 10'd4);
  assign write_data_lo = write_access & (req_addr == 10'd5);
  assign write_data_hi = write_access & (req_addr == 10'd6);
  assign write_command = write_access & (req_addr == 10'd7);
  assign reinit_write = write_control & req_wstrb[0] & req_wdata[4];

  // CONTROL AND LIMIT
  logic [1:0] lane_enable_q;
  logic [7:0] limit_q;
  logic       counter_clear_q;
  logic       read_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable_q   <= 2'b11;
      limit_q         <= 8'h10;
      counter_clear_q <= 1'b0;
      read_clear_q    <= 1'b0;
    end
    else begin
      if (write_control & req_wstrb[0]) begin
        lane_enable_q <= req_wdata[1:0];
      end
      if (write_limit & req_wstrb[0]) begin
        limit_q <= req_wdata[7:0];
      end
      counter_clear_q <= write_control & req_wstrb[1] & req_wdata[8];
      if (write_control & req_wstrb[1]) begin
        read_clear_q <= req_wdata[9];
      end
    end
  end

  assign lane_enable = lane_enable_q;
  assign init_limit = limit_q;

  // INDIRECT ACCESS
  // ind_valid is a one-cycle start, and each unit takes the address and data
  // with it. Target 3 ends at once and reads 0. An adjust to the replay ring
  // is dropped like a command to target 3.
  logic [11:0] ind_addr_q;
  logic [1:0]  ind_target_q;
  logic [63:0] ind_data_q;
  logic        ind_busy_q;
  logic        ind_start_q;
  logic        ind_write_q;
  logic        ind_adjust_q;
  logic [2:0]  ind_select_q;
  logic        ind_command;
  logic        ind_none;
  logic        ind_done;
  logic [63:0] ind_rdata;
  logic [31:0] ind_addr_word;
  logic [31:0] ind_addr_written;
  logic [31:0] data_lo_written;
  logic [31:0] data_hi_written;

  assign ind_command = write_command & req_wstrb[0] & (req_wdata[0] | req_wdata[1] | req_wdata[2]) & ~ind_busy_q;
  assign ind_none = (ind_target_q == 2'd3) | (req_wdata[2] & (ind_target_q == 2'd2));
  assign ind_done = (ind_select_q[0] & bm_ind_done) | (ind_select_q[1] & pc_ind_done) | (ind_select_q[2] & rr_ind_done);
  assign ind_rdata = ({64{ind_select_q[0]}} & bm_ind_rdata) | ({64{ind_select_q[1]}} & pc_ind_rdata) | ({64{ind_select_q[2]}} & rr_ind_rdata);
  assign ind_addr_word = {14'd0, ind_target_q, 4'd0, ind_addr_q};
  assign ind_addr_written = (ind_addr_word & ~byte_mask) | (req_wdata & byte_mask);
  assign data_lo_written = (ind_data_q[31:0] & ~byte_mask) | (req_wdata & byte_mask);
  assign data_hi_written = (ind_data_q[63:32] & ~byte_mask) | (req_wdata & byte_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ind_addr_q   <= '0;
      ind_target_q <= '0;
      ind_busy_q   <= 1'b0;
      ind_start_q  <= 1'b0;
      ind_write_q  <= 1'b0;
      ind_adjust_q <= 1'b0;
      ind_select_q <= '0;
    end
    else begin
      if (write_ind_addr) begin
        ind_addr_q   <= ind_addr_written[11:0];
        ind_target_q <= ind_addr_written[17:16];
      end
      ind_start_q <= ind_command & ~ind_none;
      if (ind_command) begin
        ind_busy_q   <= ~ind_none;
        ind_write_q  <= req_wdata[1] | req_wdata[2];
        ind_adjust_q <= req_wdata[2];
        ind_select_q <= ind_none ? 3'd0 : {ind_target_q == 2'd2, ind_target_q == 2'd1, ind_target_q == 2'd0};
      end
      else if (ind_done) begin
        ind_busy_q   <= 1'b0;
        ind_select_q <= '0;
      end
    end
  end

  // A finished read loads both data words, and wins over a software write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ind_data_q <= '0;
    end
    else if (ind_done & ~ind_write_q) begin
      ind_data_q <= ind_rdata;
    end
    else if (ind_command & (ind_target_q == 2'd3) & ~req_wdata[1] & ~req_wdata[2]) begin
      ind_data_q <= '0;
    end
    else begin
      if (write_data_lo) begin
        ind_data_q[31:0] <= data_lo_written;
      end
      if (write_data_hi) begin
        ind_data_q[63:32] <= data_hi_written;
      end
    end
  end

  assign ind_valid = ind_start_q;
  assign ind_write = ind_write_q;
  assign ind_adjust = ind_adjust_q;
  assign ind_addr = ind_addr_q;
  assign ind_wdata = ind_data_q;
  assign bm_ind_sel = ind_select_q[0];
  assign pc_ind_sel = ind_select_q[1];
  assign rr_ind_sel = ind_select_q[2];

  // EVENT COUNTERS
  // Event counts are registered first so that the 32-bit adders start at a flop.
  logic [COUNTERS-1:0][1:0]  event_count;
  logic [COUNTERS-1:0][1:0]  event_q;
  logic [COUNTERS-1:0][31:0] counter_q;

  assign event_count[0]  = {1'b0, ev_rx0_trim};
  assign event_count[1]  = {1'b0, ev_rx0_trim_retx};
  assign event_count[2]  = {1'b0, ev_rx0_landed};
  assign event_count[3]  = {1'b0, ev_rx0_pull};
  assign event_count[4]  = {1'b0, ev_rx0_ack};
  assign event_count[5]  = {1'b0, ev_rx1_trim};
  assign event_count[6]  = {1'b0, ev_rx1_trim_retx};
  assign event_count[7]  = {1'b0, ev_rx1_landed};
  assign event_count[8]  = {1'b0, ev_rx1_pull};
  assign event_count[9]  = {1'b0, ev_rx1_ack};
  assign event_count[10] = {1'b0, ev_rx0_parity_error};
  assign event_count[11] = {1'b0, ev_rx1_parity_error};
  assign event_count[12] = {1'b0, ev_rx0_format_error};
  assign event_count[13] = {1'b0, ev_rx1_format_error};
  assign event_count[14] = ev_rx0_fifo_drops;
  assign event_count[15] = ev_rx1_fifo_drops;
  assign event_count[16] = ev_duplicate;
  assign event_count[17] = ev_stale_landing;
  assign event_count[18] = ev_pull_dropped;
  assign event_count[19] = {1'b0, ev_pull_released};
  assign event_count[20] = {1'b0, ev_pull_deferred};
  assign event_count[21] = {1'b0, ev_descriptors_written};
  assign event_count[22] = {1'b0, ev_pulls_served};
  assign event_count[23] = {1'b0, ev_stale_pulls};
  assign event_count[24] = {1'b0, ev_stale_acks};
  assign event_count[25] = {1'b0, ev_desc_ready_low};
  assign event_count[26] = {1'b0, ev_set_full_waits};
  assign event_count[27] = {1'b0, ev_relocations};
  assign event_count[28] = ev_merge_stall;

  // COUNTER_READ_CLEAR: a read of counter i in the access cycle returns the count before that cycle, and the counter
  // restarts from the events of that cycle, so every event is returned by exactly one read. COUNTER_CLEAR wins.
  logic                read_clear_access;
  logic [COUNTERS-1:0] read_clear;

  assign read_clear_access = access & ~req_write & read_clear_q & (req_addr[9:6] == 4'b0001);

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      read_clear[i] = read_clear_access & (req_addr[5:0] == 6'(i));
    end
  end

  // A clear drops the events that reach the counters in its cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q   <= '0;
      counter_q <= '0;
    end
    else begin
      event_q <= event_count;
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_clear_q) begin
          counter_q[i] <= '0;
        end
        else if (read_clear[i]) begin
          counter_q[i] <= {30'd0, event_q[i]};
        end
        else begin
          counter_q[i] <= counter_q[i] + {30'd0, event_q[i]};
        end
      end
    end
  end

  // READ MULTIPLEXER
  logic [31:0] register_data;
  logic [31:0] counter_data;
  logic [5:0]  counter_index;

  assign counter_index = req_addr[5:0];

  always_comb begin
    case (req_addr[2:0])
      3'd0: register_data = ID_VALUE;
      3'd1: register_data = {22'd0, read_clear_q, 7'd0, lane_enable_q};
      3'd2: register_data = {28'd0, ind_busy_q, queue_empty, desc_ready, engine_ready};
      3'd3: register_data = {24'd0, limit_q};
      3'd4: register_data = ind_addr_word;
      3'd5: register_data = ind_data_q[31:0];
      3'd6: register_data = ind_data_q[63:32];
      default: register_data = {ind_busy_q, 31'd0};
    endcase
  end

  always_comb begin
    counter_data = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_index == 6'(i)) begin
        counter_data = counter_q[i];
      end
    end
  end

  always_comb begin
    if (req_addr[9:3] == 7'd0) begin
      read_data = register_data;
    end
    else if (req_addr[9:7] == 3'd0 && req_addr[6] == 1'b1) begin
      read_data = counter_data;
    end
    else begin
      read_data = '0;
    end
  end

endmodule
