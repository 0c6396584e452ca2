`timescale 1ns/1ps

module lre_tb;

  // A record captured at an rx_fclkN edge can be popped by the decoder at the
  // third or fourth core_clk edge after it, depending on phase. The lower bound
  // is subtracted so that the trim-to-pull figure is never understated.
  localparam int FIFO_CROSSING_CYCLES = 3;

  // The latest core_clk edge after the capture edge at which the decoder pops
  // a record, at the specified periods and with an idle lane
  localparam int FIFO_POP_LATEST_CYCLES = 5;

  // cfg_phase first rises at this core_clk edge after rst_core_n rises
  localparam int CFG_PHASE_FIRST_EDGE = 3;

  // cfg_phase as sampled on a core edge that is a cfg_clk rising edge. It is
  // 1 in the cycle that ends with a cfg_clk edge.
  localparam logic CFG_EDGE_PHASE = 1'b1;

  localparam real DRIVE_NS = 0.1;
  localparam int AXI_TIMEOUT_CYCLES = 4000;
  localparam int QUIET_TIMEOUT_CYCLES = 40000;
  localparam int ERROR_LIMIT = 40;

  // The case files were generated for release 1.1 and carry its ID, which the
  // bench replaces with this release's
  localparam logic [31:0] ID_VALUE = 32'h4C52_4502;
  localparam logic [31:0] ID_EARLIER = 32'h4C52_4501;
  localparam int COUNTERS = 29;

  typedef struct {
    logic [39:0] record;
    int gap;
    bit timed;
  } lane_item_t;

  typedef struct {
    logic [127:0] data;
    int gap;
  } desc_item_t;

  // CLOCKS
  int core_ps = 889;
  int rx_ps [2] = '{1000, 1000};
  int rx_phase_ps [2] = '{130, 610};
  bit rx_running [2] = '{1'b1, 1'b1};
  bit clocks_on = 1'b0;

  logic core_clk = 1'b0;
  logic rx_fclk0 = 1'b0;
  logic rx_fclk1 = 1'b0;
  longint core_cycle = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #((core_ps / 2) * 1ps);
      core_clk = 1'b1;
      #((core_ps - core_ps / 2) * 1ps);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  initial begin
    wait (clocks_on);
    #(rx_phase_ps[0] * 1ps);
    forever begin
      #((rx_ps[0] / 2) * 1ps);
      rx_fclk0 = rx_running[0] ? 1'b1 : 1'b0;
      #((rx_ps[0] - rx_ps[0] / 2) * 1ps);
      rx_fclk0 = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(rx_phase_ps[1] * 1ps);
    forever begin
      #((rx_ps[1] / 2) * 1ps);
      rx_fclk1 = rx_running[1] ? 1'b1 : 1'b0;
      #((rx_ps[1] - rx_ps[1] / 2) * 1ps);
      rx_fclk1 = 1'b0;
    end
  end

  // DESIGN
  // The resets start high and fall before the clocks start, because a two-state
  // simulator sees no asserting edge on a reset that starts low, and the
  // asynchronous clears would then keep their power-up state.
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_rx0_n = 1'b1;
  logic rst_rx1_n = 1'b1;
  logic rx0_valid = 1'b0;
  logic [39:0] rx0_data = '0;
  logic rx1_valid = 1'b0;
  logic [39:0] rx1_data = '0;
  logic tx_fclk0;
  logic [71:0] tx0_data;
  logic tx_fclk1;
  logic [71:0] tx1_data;
  logic desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic desc_ready;
  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awready;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rready = 1'b0;
  logic cfg_phase;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  lre dut (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_rx0_n(rst_rx0_n),
    .rst_rx1_n(rst_rx1_n),
    .rx_fclk0(rx_fclk0),
    .rx0_valid(rx0_valid),
    .rx0_data(rx0_data),
    .rx_fclk1(rx_fclk1),
    .rx1_valid(rx1_valid),
    .rx1_data(rx1_data),
    .tx_fclk0(tx_fclk0),
    .tx0_data(tx0_data),
    .tx_fclk1(tx_fclk1),
    .tx1_data(tx1_data),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awready(s_axi_awready),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bready(s_axi_bready),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rready(s_axi_rready),
    .cfg_phase(cfg_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // EXPECTED OUTBOUND ITEMS
  // Pulls and descriptors are kept as multisets, because the lane arbiter,
  // the order between the inbound lanes and the pull queue's rotation leave
  // their order and their lane free. Optional items may appear or not; those
  // that appear are counted and their pulls kept for landing.
  int expected_mandatory [logic [129:0]];
  int expected_optional [logic [129:0]];
  int tracked_count = 0;
  logic [63:0] tracked_pulls [$];

  function automatic logic [129:0] item_key(input int kind, input logic [127:0] value);
    return {kind[1:0], value};
  endfunction

  task automatic expect_item(input int kind, input logic [127:0] value, input bit optional);
    logic [129:0] key = item_key(kind, value);
    if (optional) begin
      if (expected_optional.exists(key)) expected_optional[key]++;
      else expected_optional[key] = 1;
    end else begin
      if (expected_mandatory.exists(key)) expected_mandatory[key]++;
      else expected_mandatory[key] = 1;
    end
  endtask

  // LATENCY SAMPLES
  bit latency_active = 1'b0;
  bit latency_seen = 1'b0;
  logic [63:0] latency_payload;
  longint latency_capture_cycle;
  longint latency_launch_cycle;
  int latency_max = -1;
  int latency_samples = 0;

  task automatic observe(input int lane, input int kind, input logic [127:0] value);
    logic [129:0] key = item_key(kind, value);
    if (expected_mandatory.exists(key)) begin
      expected_mandatory[key]--;
      if (expected_mandatory[key] == 0) expected_mandatory.delete(key);
    end else if (expected_optional.exists(key)) begin
      expected_optional[key]--;
      if (expected_optional[key] == 0) expected_optional.delete(key);
      tracked_count++;
      if (kind == 0) tracked_pulls.push_back(value[63:0]);
    end else if (kind == 0) begin
      fail($sformatf("lane %0d: unexpected pull, connection %0d PSN %06x retrim %0d",
                     lane, value[63:55], value[54:31], value[30]));
    end else begin
      fail($sformatf("lane %0d: unexpected descriptor %032x", lane, value));
    end
    if (kind == 0 && latency_active && !latency_seen && value[63:0] == latency_payload) begin
      latency_seen = 1'b1;
      latency_launch_cycle = core_cycle;
    end
  endtask

  // OUTBOUND LANE MONITORS
  // Beats are sampled on the falling edge of the forwarded clock, where the
  // receiver captures them.
  bit tx_check = 1'b0;
  int tx_sequence [2] = '{0, 0};
  bit tx_first_pending [2] = '{1'b0, 1'b0};
  logic [63:0] tx_first_half [2];
  longint last_beat_cycle = 0;
  longint beats_seen = 0;

  task automatic check_beat(input int lane, input logic [71:0] beat);
    logic [1:0] kind = beat[66:65];
    logic [3:0] sequence_number = beat[70:67];
    if (!tx_check) return;
    if (^beat !== 1'b0) fail($sformatf("lane %0d: parity error in beat %018x", lane, beat));
    if (!beat[64]) begin
      if (beat !== '0) fail($sformatf("lane %0d: idle beat not all zero: %018x", lane, beat));
      if (tx_first_pending[lane]) begin
        fail($sformatf("lane %0d: first descriptor beat without the second in the next cycle", lane));
        tx_first_pending[lane] = 1'b0;
      end
      return;
    end
    last_beat_cycle = core_cycle;
    beats_seen++;
    if (sequence_number != tx_sequence[lane][3:0])
      fail($sformatf("lane %0d: sequence number %0d, expected %0d", lane, sequence_number, tx_sequence[lane]));
    tx_sequence[lane] = (sequence_number + 1) % 16;
    case (kind)
      2'd0: begin
        if (tx_first_pending[lane]) begin
          fail($sformatf("lane %0d: pull between the two beats of a descriptor", lane));
          tx_first_pending[lane] = 1'b0;
        end
        if (beat[29:0] != '0) fail($sformatf("lane %0d: pull payload bits 29 to 0 not zero: %016x", lane, beat[63:0]));
        observe(lane, 0, {64'b0, beat[63:0]});
        note_pull(beat[63:55], beat[54:31]);
      end
      2'd1: begin
        if (tx_first_pending[lane]) fail($sformatf("lane %0d: two first descriptor beats in a row", lane));
        tx_first_pending[lane] = 1'b1;
        tx_first_half[lane] = beat[63:0];
      end
      2'd2: begin
        if (!tx_first_pending[lane]) begin
          fail($sformatf("lane %0d: second descriptor beat without a first", lane));
        end else begin
          observe(lane, 1, {tx_first_half[lane], beat[63:0]});
        end
        tx_first_pending[lane] = 1'b0;
      end
      default: fail($sformatf("lane %0d: beat of kind 3", lane));
    endcase
  endtask

  initial forever begin
    @(negedge tx_fclk0);
    check_beat(0, tx0_data);
  end

  initial forever begin
    @(negedge tx_fclk1);
    check_beat(1, tx1_data);
  end

  // LANE CLOCK AND DATA EDGES
  // The constraints compare each lane's data with its lane clock on one core_clk edge (multicycle 0 for setup, -1
  // for hold), which holds only while the lane clock is core_clk passed through buffers. From the first core_clk
  // edge on, a quarter period after every edge, each lane clock must equal core_clk and have changed exactly once,
  // at that edge, and lane data may have changed only at that edge, a rising one.
  realtime core_edge_time;
  realtime fclk_change_time [2];
  realtime data_first_time [2];
  realtime data_last_time [2];
  int fclk_changes [2] = '{0, 0};
  int data_changes [2] = '{0, 0};
  longint lane_edges_checked = 0;
  longint lane_data_edges [2] = '{0, 0};

  task automatic note_fclk_change(input int lane);
    fclk_changes[lane]++;
    fclk_change_time[lane] = $realtime;
  endtask

  task automatic note_data_change(input int lane);
    if (data_changes[lane] == 0) data_first_time[lane] = $realtime;
    data_changes[lane]++;
    data_last_time[lane] = $realtime;
  endtask

  always @(tx_fclk0) note_fclk_change(0);
  always @(tx_fclk1) note_fclk_change(1);
  always @(tx0_data) note_data_change(0);
  always @(tx1_data) note_data_change(1);

  task automatic check_lane_edge(input int lane, input logic fclk);
    if (fclk !== core_clk)
      fail($sformatf("lane %0d: tx_fclk%0d is %b a quarter period after a core_clk edge, core_clk %b",
                     lane, lane, fclk, core_clk));
    else if (fclk_changes[lane] != 1 || fclk_change_time[lane] != core_edge_time)
      fail($sformatf("lane %0d: tx_fclk%0d changed %0d times since the last check, last at %0.3f ns, core_clk at %0.3f ns",
                     lane, lane, fclk_changes[lane], fclk_change_time[lane], core_edge_time));
    if (data_changes[lane] != 0) begin
      lane_data_edges[lane]++;
      if (core_clk !== 1'b1 || data_first_time[lane] != core_edge_time || data_last_time[lane] != core_edge_time)
        fail($sformatf("lane %0d: tx%0d_data changed from %0.3f to %0.3f ns, core_clk %s edge at %0.3f ns",
                       lane, lane, data_first_time[lane], data_last_time[lane], core_clk ? "rising" : "falling",
                       core_edge_time));
    end
    fclk_changes[lane] = 0;
    data_changes[lane] = 0;
  endtask

  initial begin
    wait (clocks_on);
    fclk_changes = '{0, 0};
    data_changes = '{0, 0};
    forever begin
      @(core_clk);
      core_edge_time = $realtime;
      #(core_ps * 1ps / 4);
      check_lane_edge(0, tx_fclk0);
      check_lane_edge(1, tx_fclk1);
      lane_edges_checked++;
    end
  end

  // INBOUND LANE DRIVERS
  // Records are driven on the falling edge of the lane clock, centred on the
  // rising edge that captures them.
  lane_item_t lane_queue [2][$];
  bit lane_busy [2] = '{1'b0, 1'b0};
  bit lane_flush [2] = '{1'b0, 1'b0};
  bit lane_hold [2] = '{1'b0, 1'b0};
  longint lane_sent [2] = '{0, 0};

  task automatic drive_lane(input int lane);
    lane_item_t item;
    int idle_left = 0;
    bit holding = 1'b0;
    forever begin
      if (lane == 0) @(negedge rx_fclk0);
      else @(negedge rx_fclk1);
      if (lane_flush[lane]) begin
        lane_flush[lane] = 1'b0;
        holding = 1'b0;
        lane_busy[lane] = 1'b0;
      end
      if (!lane_busy[lane] && !holding && !lane_hold[lane] && lane_queue[lane].size() > 0) begin
        item = lane_queue[lane].pop_front();
        idle_left = item.gap;
        holding = 1'b1;
        lane_busy[lane] = 1'b1;
      end
      if (holding && idle_left == 0) begin
        if (lane == 0) begin
          rx0_valid = 1'b1;
          rx0_data = item.record;
        end else begin
          rx1_valid = 1'b1;
          rx1_data = item.record;
        end
        holding = 1'b0;
        lane_sent[lane]++;
        note_answer(item.record);
        if (item.timed) begin
          if (lane == 0) @(posedge rx_fclk0);
          else @(posedge rx_fclk1);
          latency_capture_cycle = core_cycle;
        end
        if (lane_queue[lane].size() > 0 && !lane_hold[lane]) begin
          item = lane_queue[lane].pop_front();
          idle_left = item.gap;
          holding = 1'b1;
        end else begin
          lane_busy[lane] = 1'b0;
        end
      end else begin
        if (holding) idle_left--;
        if (lane == 0) begin
          rx0_valid = 1'b0;
          rx0_data = {$urandom, $urandom};
        end else begin
          rx1_valid = 1'b0;
          rx1_data = {$urandom, $urandom};
        end
      end
    end
  endtask

  initial drive_lane(0);
  initial drive_lane(1);

  function automatic bit lanes_idle();
    return lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !lane_busy[0] && !lane_busy[1];
  endfunction

  // PULL ACCOUNTING
  // Pulls of one watched connection seen at the pins against the answers
  // (LANDED or TRIM_RETX) driven for it. An answer counts from the cycle the
  // bench drives it, ahead of the engine, so the unanswered count can only be
  // understated.
  bit watch_on = 1'b0;
  logic [8:0] watch_conn;
  int watch_limit = 0;
  int watch_pulls = 0;
  int watch_answers = 0;
  int watch_peak = 0;

  // Pulls of one connection are answered by a LANDED after a fixed delay
  bit answer_on = 1'b0;
  logic [8:0] answer_conn;
  int answer_delay = 0;
  int answer_lane = 0;
  longint answer_due [$];
  logic [39:0] answer_record [$];

  task automatic note_pull(input logic [8:0] conn, input logic [23:0] psn);
    int unanswered;
    if (watch_on && conn == watch_conn) begin
      watch_pulls++;
      unanswered = watch_pulls - watch_answers;
      if (unanswered > watch_peak) watch_peak = unanswered;
      if (unanswered > watch_limit)
        fail($sformatf("connection %0d: pull for PSN %06x leaves %0d pulls unanswered, limit %0d",
                       conn, psn, unanswered, watch_limit));
    end
    if (answer_on && conn == answer_conn) begin
      answer_due.push_back(core_cycle + answer_delay);
      answer_record.push_back(make_record(conn, psn, 3'd3));
    end
  endtask

  task automatic note_answer(input logic [39:0] record);
    if (watch_on && record[39:31] == watch_conn && (record[6:4] == 3'd2 || record[6:4] == 3'd3))
      watch_answers++;
  endtask

  always @(posedge core_clk) begin
    while (answer_due.size() > 0 && answer_due[0] <= core_cycle) begin
      lane_item_t item;
      void'(answer_due.pop_front());
      item.record = answer_record.pop_front();
      item.gap = 0;
      item.timed = 1'b0;
      lane_queue[answer_lane].push_back(item);
    end
  end

  // DESCRIPTOR DRIVER
  desc_item_t desc_queue [$];
  desc_item_t desc_urgent [$];
  bit desc_holding = 1'b0;
  desc_item_t desc_next;
  int desc_wait = 0;
  longint desc_transfers = 0;

  initial forever begin
    bit accepted;
    @(posedge core_clk);
    accepted = desc_valid && desc_ready;
    #(DRIVE_NS);
    if (accepted) begin
      desc_valid = 1'b0;
      desc_transfers++;
    end
    if (!desc_valid) begin
      if (!desc_holding && desc_urgent.size() > 0) begin
        desc_next = desc_urgent.pop_front();
        desc_next.gap = 0;
        desc_wait = 0;
        desc_holding = 1'b1;
      end else if (!desc_holding && desc_queue.size() > 0) begin
        desc_next = desc_queue.pop_front();
        desc_wait = desc_next.gap;
        desc_holding = 1'b1;
      end
      if (desc_holding) begin
        if (desc_wait == 0) begin
          desc_valid = 1'b1;
          desc_data = desc_next.data;
          desc_holding = 1'b0;
        end else begin
          desc_wait--;
        end
      end
      if (!desc_valid) desc_data = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  function automatic bit desc_idle();
    return desc_queue.size() == 0 && desc_urgent.size() == 0 && !desc_holding && !desc_valid;
  endfunction

  // RESET AND PORT MONITORS
  int core_reset_cycles = 0;
  int cfg_reset_cycles = 0;
  int core_run_cycles = 0;
  int cfg_run_cycles = 0;

  always @(posedge core_clk) begin
    core_reset_cycles <= rst_core_n ? 0 : core_reset_cycles + 1;
    cfg_reset_cycles <= rst_cfg_n ? 0 : cfg_reset_cycles + 1;
    core_run_cycles <= rst_core_n ? core_run_cycles + 1 : 0;
    cfg_run_cycles <= rst_cfg_n ? cfg_run_cycles + 1 : 0;
    // Ports are judged in every reset, the power-up one included, once it has acted
    if (core_reset_cycles >= 4 && desc_ready === 1'b1)
      fail("desc_ready high while the core is in reset");
    if (core_reset_cycles >= 4 && cfg_phase === 1'b1)
      fail("cfg_phase high while the core is in reset");
    if ((core_reset_cycles >= 4 || cfg_reset_cycles >= 8) &&
        (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
      fail("AXI ready high while the core or the AXI side is in reset");
    if (cfg_reset_cycles >= 1 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      fail("AXI bvalid or rvalid high while the AXI side is in reset");
  end

  // AXI outputs come from cfg_clk flops, so they change only on cfg_clk edges
  initial forever begin
    logic phase_before;
    logic [36:0] outputs_before;
    logic [36:0] outputs_after;
    @(posedge core_clk);
    phase_before = cfg_phase;
    outputs_before = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                      s_axi_rvalid ? s_axi_rdata : 32'h0};
    #(core_ps * 1ps / 3);
    outputs_after = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                     s_axi_rvalid ? s_axi_rdata : 32'h0};
    if (core_run_cycles > 8) begin
      if (cfg_phase === phase_before)
        fail($sformatf("cfg_phase held %0b for two core cycles", cfg_phase));
      if (cfg_run_cycles > 8 && phase_before !== CFG_EDGE_PHASE && outputs_after !== outputs_before)
        fail("AXI outputs changed on a core edge that cfg_phase marks as no cfg_clk edge");
    end
  end

  // cfg_phase stays 0 after a core reset until its first rise at a fixed edge
  int core_edges_run = 0;

  initial forever begin
    @(posedge core_clk);
    core_edges_run = rst_core_n ? core_edges_run + 1 : 0;
    #(DRIVE_NS);
    if (core_edges_run >= 1 && core_edges_run <= CFG_PHASE_FIRST_EDGE &&
        cfg_phase !== (core_edges_run == CFG_PHASE_FIRST_EDGE))
      fail($sformatf("cfg_phase %b after core_clk edge %0d of the core reset release, expected its first rise at edge %0d",
                     cfg_phase, core_edges_run, CFG_PHASE_FIRST_EDGE));
  end

  // AXI4-LITE RULES
  // Sampled on cfg_clk edges. The slave takes one write address and one write
  // data beat and then nothing more on either channel until the response has
  // been taken, and reads work alike. A response waits for its requests, and a
  // raised bvalid or rvalid holds with its payload until its handshake.
  bit axi_aw_open = 1'b0;
  bit axi_w_open = 1'b0;
  bit axi_ar_open = 1'b0;
  bit axi_b_pending = 1'b0;
  bit axi_r_pending = 1'b0;
  logic [1:0] axi_b_resp;
  logic [33:0] axi_r_payload;

  always @(posedge core_clk) begin
    if (!rst_cfg_n) begin
      axi_aw_open <= 1'b0;
      axi_w_open <= 1'b0;
      axi_ar_open <= 1'b0;
      axi_b_pending <= 1'b0;
      axi_r_pending <= 1'b0;
    end else if (rst_core_n && cfg_phase === CFG_EDGE_PHASE) begin
      if (s_axi_awvalid && s_axi_awready && axi_aw_open)
        fail("AXI write address accepted before the previous write's response was taken");
      if (s_axi_wvalid && s_axi_wready && axi_w_open)
        fail("AXI write data accepted before the previous write's response was taken");
      if (s_axi_arvalid && s_axi_arready && axi_ar_open)
        fail("AXI read address accepted before the previous read's data was taken");
      if (s_axi_bvalid && !(axi_aw_open && axi_w_open))
        fail("AXI bvalid without an accepted write address and data beat");
      if (s_axi_rvalid && !axi_ar_open)
        fail("AXI rvalid without an accepted read address");
      if (axi_b_pending && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_b_resp))
        fail("AXI write response dropped or changed before its handshake");
      if (axi_r_pending && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== axi_r_payload))
        fail("AXI read data dropped or changed before its handshake");
      axi_b_pending <= s_axi_bvalid && !s_axi_bready;
      axi_b_resp <= s_axi_bresp;
      axi_r_pending <= s_axi_rvalid && !s_axi_rready;
      axi_r_payload <= {s_axi_rresp, s_axi_rdata};
      if (s_axi_bvalid && s_axi_bready) begin
        axi_aw_open <= 1'b0;
        axi_w_open <= 1'b0;
      end else begin
        if (s_axi_awvalid && s_axi_awready) axi_aw_open <= 1'b1;
        if (s_axi_wvalid && s_axi_wready) axi_w_open <= 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) axi_ar_open <= 1'b0;
      else if (s_axi_arvalid && s_axi_arready) axi_ar_open <= 1'b1;
    end
  end

  // Port trace for diagnosis, +trace_from=CYCLE +trace_cycles=N
  longint trace_from = -1;
  longint trace_cycles = 0;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_cycles=%d", trace_cycles));
  end

  always @(posedge core_clk) begin
    if (trace_from >= 0 && core_cycle >= trace_from && core_cycle < trace_from + trace_cycles)
      $display("trace %0d: phase %b aw %b/%b w %b/%b b %b/%b ar %b/%b r %b/%b %08x desc %b/%b tx %018x %018x",
               core_cycle, cfg_phase, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
               s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready,
               s_axi_rdata, desc_valid, desc_ready, tx0_data, tx1_data);
  end

  // READ-CLEAR SUMS
  // In the read_clear run every counter read adds its value to the counter's
  // sum, and the read returns the sum, so the case file's checks see the
  // totals of the reference model. CONTROL writes keep COUNTER_READ_CLEAR set,
  // and CONTROL reads must show it.
  bit read_clear_sums = 1'b0;
  logic [31:0] counter_sum [COUNTERS];
  logic [31:0] last_raw;

  function automatic bit is_counter(input logic [11:0] addr);
    return addr[11:2] >= 10'h040 && addr[11:2] < 10'h040 + 10'(COUNTERS);
  endfunction

  task automatic clear_sums();
    for (int i = 0; i < COUNTERS; i++) counter_sum[i] = '0;
  endtask

  // Several processes share the master in the read_clear run
  bit axi_shared = 1'b0;
  bit axi_taken = 1'b0;

  task automatic axi_claim();
    if (axi_shared) begin
      while (axi_taken) @(posedge core_clk);
      axi_taken = 1'b1;
    end
  endtask

  // AXI MASTER
  // The master runs on core_clk and launches and captures only on core edges
  // that cfg_phase marks as cfg_clk edges.
  bit axi_abort = 1'b0;
  longint axi_cycle;

  task automatic cfg_edge();
    int guard = 0;
    do begin
      @(posedge core_clk);
      guard++;
    end while (cfg_phase !== CFG_EDGE_PHASE && guard < 4);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input bit abortable);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int cycles = 0;
    axi_claim();
    if (read_clear_sums && addr[11:2] == 10'd1 && strb[1]) data[9] = 1'b1;
    cfg_edge();
    #(DRIVE_NS);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_bready = 1'b1;
    while (1) begin
      cfg_edge();
      if (abortable && axi_abort) break;
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      if (address_done && data_done && s_axi_bvalid) begin
        if (s_axi_bresp != 2'b00) fail($sformatf("write to %03x: response %0d", addr, s_axi_bresp));
        if (read_clear_sums && addr[11:2] == 10'd1 && strb[1] && data[8]) clear_sums();
        break;
      end
      if (s_axi_bvalid && !(address_done && data_done)) fail($sformatf("write to %03x: response before the transfer", addr));
      #(DRIVE_NS);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      cycles++;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("write to %03x timed out", addr));
        break;
      end
    end
    #(DRIVE_NS);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_taken = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input bit abortable);
    bit address_done = 1'b0;
    int cycles = 0;
    data = '0;
    axi_claim();
    cfg_edge();
    #(DRIVE_NS);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_rready = 1'b1;
    while (1) begin
      cfg_edge();
      if (abortable && axi_abort) break;
      if (s_axi_arvalid && s_axi_arready) address_done = 1'b1;
      if (s_axi_rvalid) begin
        if (!address_done) fail($sformatf("read of %03x: data before the address", addr));
        if (s_axi_rresp != 2'b00) fail($sformatf("read of %03x: response %0d", addr, s_axi_rresp));
        data = s_axi_rdata;
        axi_cycle = core_cycle;
        last_raw = data;
        if (read_clear_sums && is_counter(addr)) begin
          counter_sum[addr[7:2]] += data;
          data = counter_sum[addr[7:2]];
        end
        if (read_clear_sums && addr[11:2] == 10'd1) begin
          if (!data[9]) fail($sformatf("CONTROL read %08x with COUNTER_READ_CLEAR written 1", data));
          data[9] = 1'b0;
        end
        break;
      end
      #(DRIVE_NS);
      if (address_done) s_axi_arvalid = 1'b0;
      cycles++;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("read of %03x timed out", addr));
        break;
      end
    end
    #(DRIVE_NS);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_taken = 1'b0;
  endtask

  // PIPELINED AXI MASTER
  // Each channel moves on to the next access as soon as its own handshake is
  // done, so the next write's data beat or read address is offered before the
  // response of the current one, and data may come before its address.
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0] strb;
    int address_delay;
    int data_delay;
    int response_delay;
  } axi_access_t;

  axi_access_t axi_writes [$];
  axi_access_t axi_reads [$];

  task automatic axi_write_stream();
    int address_index = 0;
    int data_index = 0;
    int response_index = 0;
    int address_wait;
    int data_wait;
    int response_wait;
    int cycles = 0;
    int count = axi_writes.size();
    bit address_done;
    bit data_done;
    bit response_done;
    if (count == 0) return;
    address_wait = axi_writes[0].address_delay;
    data_wait = axi_writes[0].data_delay;
    response_wait = axi_writes[0].response_delay;
    cfg_edge();
    #(DRIVE_NS);
    while (response_index < count) begin
      if (!s_axi_awvalid && address_index < count) begin
        if (address_wait == 0) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = axi_writes[address_index].addr;
        end else begin
          address_wait--;
        end
      end
      if (!s_axi_wvalid && data_index < count) begin
        if (data_wait == 0) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = axi_writes[data_index].data;
          s_axi_wstrb = axi_writes[data_index].strb;
        end else begin
          data_wait--;
        end
      end
      s_axi_bready = (response_wait == 0);

      cfg_edge();
      address_done = s_axi_awvalid && s_axi_awready;
      data_done = s_axi_wvalid && s_axi_wready;
      response_done = s_axi_bvalid && s_axi_bready;
      if (response_done) begin
        if (s_axi_bresp != 2'b00) fail($sformatf("write to %03x: response %0d", axi_writes[response_index].addr, s_axi_bresp));
        if (response_index >= address_index || response_index >= data_index)
          fail($sformatf("write to %03x: response before its address and data", axi_writes[response_index].addr));
        response_index++;
        if (response_index < count) response_wait = axi_writes[response_index].response_delay;
      end else if (s_axi_bvalid && response_wait > 0) begin
        response_wait--;
      end
      if (address_done) begin
        address_index++;
        if (address_index < count) address_wait = axi_writes[address_index].address_delay;
      end
      if (data_done) begin
        data_index++;
        if (data_index < count) data_wait = axi_writes[data_index].data_delay;
      end
      #(DRIVE_NS);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      cycles++;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("write stream stopped after %0d of %0d responses", response_index, count));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_writes.delete();
  endtask

  task automatic axi_read_stream();
    int address_index = 0;
    int response_index = 0;
    int address_wait;
    int response_wait;
    int cycles = 0;
    int count = axi_reads.size();
    bit address_done;
    if (count == 0) return;
    address_wait = axi_reads[0].address_delay;
    response_wait = axi_reads[0].response_delay;
    cfg_edge();
    #(DRIVE_NS);
    while (response_index < count) begin
      if (!s_axi_arvalid && address_index < count) begin
        if (address_wait == 0) begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = axi_reads[address_index].addr;
        end else begin
          address_wait--;
        end
      end
      s_axi_rready = (response_wait == 0);

      cfg_edge();
      address_done = s_axi_arvalid && s_axi_arready;
      if (s_axi_rvalid && s_axi_rready) begin
        if (s_axi_rresp != 2'b00) fail($sformatf("read of %03x: response %0d", axi_reads[response_index].addr, s_axi_rresp));
        if (response_index >= address_index)
          fail($sformatf("read of %03x: data before its address", axi_reads[response_index].addr));
        if (((s_axi_rdata ^ axi_reads[response_index].data) & axi_reads[response_index].mask) != 0)
          fail($sformatf("register %03x read %08x, expected %08x under mask %08x", axi_reads[response_index].addr,
                         s_axi_rdata, axi_reads[response_index].data, axi_reads[response_index].mask));
        response_index++;
        if (response_index < count) response_wait = axi_reads[response_index].response_delay;
      end else if (s_axi_rvalid && response_wait > 0) begin
        response_wait--;
      end
      if (address_done) begin
        address_index++;
        if (address_index < count) address_wait = axi_reads[address_index].address_delay;
      end
      #(DRIVE_NS);
      if (address_done) s_axi_arvalid = 1'b0;
      cycles++;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("read stream stopped after %0d of %0d responses", response_index, count));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_reads.delete();
  endtask

  // RESETS
  task automatic flush_core_state();
    lane_queue[0].delete();
    lane_queue[1].delete();
    lane_flush[0] = 1'b1;
    lane_flush[1] = 1'b1;
    desc_queue.delete();
    desc_urgent.delete();
    desc_holding = 1'b0;
    expected_mandatory.delete();
    expected_optional.delete();
    tracked_pulls.delete();
    tracked_count = 0;
    latency_active = 1'b0;
  endtask

  task automatic apply_reset(input int which, input int cycles);
    @(posedge core_clk);
    #(core_ps * 1ps / 3);
    case (which)
      0: begin
        rst_core_n = 1'b0;
        tx_check = 1'b0;
        flush_core_state();
        @(negedge core_clk);
        desc_valid = 1'b0;
      end
      1: begin
        rst_cfg_n = 1'b0;
        axi_abort = 1'b1;
      end
      2: rst_rx0_n = 1'b0;
      default: rst_rx1_n = 1'b0;
    endcase
    repeat (cycles) @(posedge core_clk);
    #(core_ps * 1ps / 3);
    case (which)
      0: begin
        rst_core_n = 1'b1;
        tx_sequence[0] = 0;
        tx_sequence[1] = 0;
        tx_first_pending[0] = 1'b0;
        tx_first_pending[1] = 1'b0;
        tx_check = 1'b1;
      end
      1: begin
        rst_cfg_n = 1'b1;
        axi_abort = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end
      2: rst_rx0_n = 1'b1;
      default: rst_rx1_n = 1'b1;
    endcase
  endtask

  // REPLAY ENTRY TAG
  // The tag read from a replay entry stands for a descriptor whose place the
  // bench learns only at run time. Such descriptors carry a payload made from
  // their PSN, so that their resends can be expected.
  logic [8:0] tag_conn;
  logic [23:0] tag_psn;

  function automatic logic [127:0] tag_descriptor(input int delta, input logic [94:0] salt);
    logic [23:0] psn = tag_psn + 24'(delta);
    logic [94:0] rest = {psn[22:0], psn, psn, psn} ^ salt;
    return {tag_conn, psn, rest};
  endfunction

  function automatic logic [39:0] make_record(input logic [8:0] conn, input logic [23:0] psn, input logic [2:0] kind);
    logic [39:0] record = {conn, psn, kind, 3'b000, 1'b0};
    record[0] = ^record;
    return record;
  endfunction

  // A lane reset during which the held records of one lane are sent. Every
  // one of them must be driven while the reset is low.
  task automatic reset_send(input int which, input int cycles, input int lane);
    int waited = 0;
    @(posedge core_clk);
    #(core_ps * 1ps / 3);
    if (which == 2) rst_rx0_n = 1'b0;
    else rst_rx1_n = 1'b0;
    wait_cycles(4);
    lane_hold[lane] = 1'b0;
    while (!(lane_queue[lane].size() == 0 && !lane_busy[lane]) && waited < cycles) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(4);
    if (lane_queue[lane].size() != 0 || lane_busy[lane])
      fail($sformatf("lane %0d records still waiting at the end of the lane reset", lane));
    while (waited < cycles) begin
      @(posedge core_clk);
      waited++;
    end
    #(core_ps * 1ps / 3);
    if (which == 2) rst_rx0_n = 1'b1;
    else rst_rx1_n = 1'b1;
  endtask

  // A lane reset that falls between the capture edge of a record and the next
  // lane edge, so the capture flops hold that record as the reset asserts
  task automatic reset_after_record(input int which, input int cycles, input int lane, input logic [39:0] record);
    lane_item_t item;
    longint sent;
    while (lane_queue[lane].size() != 0 || lane_busy[lane]) @(posedge core_clk);
    sent = lane_sent[lane];
    item.record = record;
    item.gap = 0;
    item.timed = 1'b0;
    lane_queue[lane].push_back(item);
    wait (lane_sent[lane] != sent);
    if (lane == 0) @(posedge rx_fclk0);
    else @(posedge rx_fclk1);
    #((rx_ps[lane] / 4) * 1ps);
    if (which == 2) rst_rx0_n = 1'b0;
    else rst_rx1_n = 1'b0;
    wait_cycles(cycles);
    #(core_ps * 1ps / 3);
    if (which == 2) rst_rx0_n = 1'b1;
    else rst_rx1_n = 1'b1;
  endtask

  // COMMAND INTERPRETER
  logic [31:0] snap_value [8];
  longint snap_cycle [8];
  int watchdog_us = 30;

  // A directed section extends the deadline by its own budget
  real watchdog_end_ns = 0.0;
  bit watchdog_armed = 1'b0;
  string watchdog_where;

  task automatic arm_watchdog(input int us, input string where);
    watchdog_end_ns = (watchdog_armed ? watchdog_end_ns : $realtime) + us * 1000.0;
    watchdog_where = where;
    if (!watchdog_armed) begin
      watchdog_armed = 1'b1;
      fork
        begin
          while ($realtime < watchdog_end_ns) #((watchdog_end_ns - $realtime) * 1ns);
          $display("BENCH ERROR watchdog: %0.1f us passed at %s", watchdog_end_ns / 1000.0, watchdog_where);
          $display("BENCH FAIL");
          $finish;
        end
      join_none
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_quiet(input int cycles);
    int guard = 0;
    longint idle_since;
    while (!(lanes_idle() && desc_idle()) && guard < QUIET_TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      guard++;
    end
    idle_since = core_cycle;
    while ((core_cycle - last_beat_cycle < cycles || core_cycle - idle_since < cycles) &&
           guard < QUIET_TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= QUIET_TIMEOUT_CYCLES) fail("traffic did not come to rest");
  endtask

  task automatic check_expected();
    int shown = 0;
    foreach (expected_mandatory[key]) begin
      if (shown < 8) begin
        if (key[129:128] == 2'd0)
          fail($sformatf("missing pull, connection %0d PSN %06x retrim %0d (x%0d)",
                         key[63:55], key[54:31], key[30], expected_mandatory[key]));
        else
          fail($sformatf("missing descriptor %032x (x%0d)", key[127:0], expected_mandatory[key]));
      end
      shown++;
    end
    if (shown > 8) fail($sformatf("%0d more expected items missing", shown - 8));
    expected_mandatory.delete();
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    axi_read(addr, data, 1'b0);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("register %03x read %08x, expected %08x under mask %08x", addr, data, expected, mask));
  endtask

  task automatic start_engine();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rx0_n = 1'b0;
    rst_rx1_n = 1'b0;
    #(DRIVE_NS);
    clocks_on = 1'b1;
    wait_cycles(16);
    #(core_ps * 1ps / 3);
    rst_rx0_n = 1'b1;
    rst_rx1_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    wait_cycles(2);
    tx_check = 1'b1;
  endtask

  // A case or section that follows another in one run starts from a reset of
  // every domain, as start_engine gives, with the clocks left running
  task automatic engine_start();
    if (!clocks_on) begin
      start_engine();
      return;
    end
    fork
      apply_reset(0, 16);
      apply_reset(1, 16);
      apply_reset(2, 16);
      apply_reset(3, 16);
    join
    wait_cycles(2);
  endtask

  // COUNTER READER
  // Reads the counters in turn at random intervals while reader_on is 1
  bit reader_on = 1'b0;
  bit reader_busy = 1'b0;
  int reader_reads = 0;
  int reader_hits = 0;

  initial forever begin
    logic [31:0] ignored;
    wait (reader_on);
    for (int i = 0; reader_on; i = (i + 1) % COUNTERS) begin
      wait_cycles($urandom_range(0, 24));
      if (!reader_on) break;
      reader_busy = 1'b1;
      axi_read(12'h100 + 12'(4 * i), ignored, 1'b0);
      reader_busy = 1'b0;
      reader_reads++;
      if (last_raw != 0) reader_hits++;
    end
  end

  task automatic reader_stop();
    reader_on = 1'b0;
    wait (!reader_busy);
  endtask

  task automatic run_case(input string path);
    int file;
    string line;
    string op;
    int count;
    int lane;
    int gap;
    int value_a;
    int value_b;
    int value_c;
    int value_d;
    logic [127:0] wide;
    logic [39:0] record;
    logic [31:0] addr;
    logic [31:0] addr_b;
    logic [31:0] data;
    logic [31:0] data_b;
    logic [31:0] mask;
    int line_number = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%s", op);
      if (count < 1) continue;
      case (op)
        "clock": begin
          void'($sscanf(line, "%s %d %d %d %d", op, rx_ps[0], rx_ps[1], rx_phase_ps[0], rx_phase_ps[1]));
        end
        "watchdog": begin
          void'($sscanf(line, "%s %d", op, watchdog_us));
          arm_watchdog(watchdog_us, $sformatf("line %0d of %s", line_number, path));
        end
        "start": begin
          engine_start();
          if (read_clear_sums) begin
            axi_write(12'h004, 32'h0000_0203, 4'hF, 1'b0);
            clear_sums();
            reader_on = 1'b1;
          end
        end
        "note": $display("note: %s", line.substr(5, line.len() - 2));
        "rec": begin
          lane_item_t item;
          void'($sscanf(line, "%s %d %h %d", op, lane, record, gap));
          item.record = record;
          item.gap = gap;
          item.timed = 1'b0;
          lane_queue[lane].push_back(item);
        end
        "desc": begin
          desc_item_t item;
          void'($sscanf(line, "%s %h %d", op, wide, gap));
          item.data = wide;
          item.gap = gap;
          desc_queue.push_back(item);
        end
        "exp": begin
          void'($sscanf(line, "%s %d %h %d", op, value_a, wide, value_b));
          expect_item(value_a, wide, value_b != 0);
        end
        "wr": begin
          void'($sscanf(line, "%s %h %h %h", op, addr, data, value_a));
          axi_write(addr[11:0], data, value_a[3:0], 1'b0);
        end
        "rd": begin
          void'($sscanf(line, "%s %h %h %h %d", op, addr, data, mask, value_a));
          if (addr[11:2] == 10'd0 && data == ID_EARLIER) data = ID_VALUE;
          if (value_a == 1) data = data + tracked_count;
          if (value_a == 2) data = data - tracked_count;
          check_read(addr[11:0], data, mask);
        end
        "rdsum": begin
          logic [31:0] first;
          logic [31:0] second;
          void'($sscanf(line, "%s %h %h %h", op, addr, addr_b, data));
          axi_read(addr[11:0], first, 1'b0);
          axi_read(addr_b[11:0], second, 1'b0);
          if (first + second != data)
            fail($sformatf("registers %03x and %03x read %0d and %0d, expected a sum of %0d",
                           addr, addr_b, first, second, data));
        end
        "rdmin": begin
          logic [31:0] first;
          void'($sscanf(line, "%s %h %h", op, addr, data));
          axi_read(addr[11:0], first, 1'b0);
          if (first < data) fail($sformatf("register %03x read %0d, expected at least %0d", addr, first, data));
        end
        "show": begin
          logic [31:0] first;
          string name;
          void'($sscanf(line, "%s %h %s", op, addr, name));
          axi_read(addr[11:0], first, 1'b0);
          $display("note: %s = %0d", name, first);
        end
        "poll": begin
          logic [31:0] first;
          int tries = 0;
          void'($sscanf(line, "%s %h %h %h %d", op, addr, mask, data, value_a));
          do begin
            axi_read(addr[11:0], first, 1'b0);
            tries++;
          end while (((first & mask) != data) && tries < value_a);
          if ((first & mask) != data)
            fail($sformatf("register %03x still %08x after %0d reads, waiting for %08x under %08x",
                           addr, first, tries, data, mask));
        end
        "snap": begin
          void'($sscanf(line, "%s %d %h", op, value_a, addr));
          axi_read(addr[11:0], snap_value[value_a], 1'b0);
          snap_cycle[value_a] = axi_cycle;
        end
        "figure_rate": begin
          string name;
          real rate;
          void'($sscanf(line, "%s %s %d %d %d %d", op, name, value_a, value_b, value_c, value_d));
          if (snap_cycle[value_c] <= snap_cycle[value_a] || snap_cycle[value_d] <= snap_cycle[value_b]) begin
            fail($sformatf("%s: snapshots out of order", name));
          end else begin
            rate = real'(snap_value[value_c] - snap_value[value_a]) / real'(snap_cycle[value_c] - snap_cycle[value_a]);
            rate += real'(snap_value[value_d] - snap_value[value_b]) / real'(snap_cycle[value_d] - snap_cycle[value_b]);
            $display("note: %s from lane 0 %0d records in %0d cycles, lane 1 %0d in %0d", name,
                     snap_value[value_c] - snap_value[value_a], snap_cycle[value_c] - snap_cycle[value_a],
                     snap_value[value_d] - snap_value[value_b], snap_cycle[value_d] - snap_cycle[value_b]);
            // Interleaved counter reads slow the snapshots of the read_clear run
            if (read_clear_sums) $display("note: %s %0.3f", name, rate);
            else $display("FIGURE %s %0.3f", name, rate);
          end
        end
        "lat": begin
          lane_item_t item;
          int guard = 0;
          int cycles;
          void'($sscanf(line, "%s %d %h", op, lane, record));
          while (!lanes_idle()) @(posedge core_clk);
          latency_payload = {record[39:31], record[30:7], 31'b0};
          latency_seen = 1'b0;
          latency_active = 1'b1;
          item.record = record;
          item.gap = 0;
          item.timed = 1'b1;
          lane_queue[lane].push_back(item);
          while (!latency_seen && guard < 400) begin
            @(posedge core_clk);
            guard++;
          end
          latency_active = 1'b0;
          if (!latency_seen) begin
            fail($sformatf("no pull within 400 cycles of the record %010x", record));
          end else begin
            cycles = int'(latency_launch_cycle - latency_capture_cycle);
            latency_samples++;
            if (cycles - FIFO_CROSSING_CYCLES > latency_max) latency_max = cycles - FIFO_CROSSING_CYCLES;
            $display("note: lane %0d record to pull beat %0d core cycles at the pins", lane, cycles);
          end
        end
        "figure_lat": begin
          if (latency_samples == 0) fail("no latency sample");
          else $display("FIGURE trim_to_pull_cycles %0d", latency_max);
        end
        "quiet": begin
          void'($sscanf(line, "%s %d", op, value_a));
          wait_quiet(value_a);
        end
        "wait": begin
          void'($sscanf(line, "%s %d", op, value_a));
          wait_cycles(value_a);
        end
        "check": check_expected();
        "optclr": expected_optional.delete();
        "trkclr": begin
          tracked_count = 0;
          tracked_pulls.delete();
        end
        "land": begin
          void'($sscanf(line, "%s %d %d", op, lane, gap));
          while (tracked_pulls.size() > 0) begin
            lane_item_t item;
            logic [63:0] pull = tracked_pulls.pop_front();
            item.record = {pull[63:55], pull[54:31], 3'd3, 3'd0, 1'b0};
            item.record[0] = ^item.record;
            item.gap = gap;
            item.timed = 1'b0;
            lane_queue[lane].push_back(item);
          end
        end
        "descwait": begin
          int guard = 0;
          while (!desc_idle() && guard < QUIET_TIMEOUT_CYCLES) begin
            @(posedge core_clk);
            guard++;
          end
          if (!desc_idle()) fail("descriptors not taken");
        end
        "desc_first": begin
          desc_item_t item;
          void'($sscanf(line, "%s %h", op, wide));
          item.data = wide;
          item.gap = 0;
          desc_urgent.push_back(item);
        end
        "reset": begin
          void'($sscanf(line, "%s %d %d", op, value_a, value_b));
          apply_reset(value_a, value_b);
        end
        "resetax": begin
          void'($sscanf(line, "%s %d %d %d %d %h %h", op, value_a, value_b, value_c, value_d, addr, data));
          fork
            begin
              logic [31:0] ignored;
              if (value_d == 1) axi_write(addr[11:0], data, 4'hF, 1'b1);
              else axi_read(addr[11:0], ignored, 1'b1);
            end
            begin
              wait_cycles(value_c);
              apply_reset(value_a, value_b);
            end
          join
        end
        "clkstop": begin
          void'($sscanf(line, "%s %d", op, lane));
          rx_running[lane] = 1'b0;
        end
        "clkrun": begin
          void'($sscanf(line, "%s %d", op, lane));
          rx_running[lane] = 1'b1;
        end
        "aw": begin
          axi_access_t access;
          void'($sscanf(line, "%s %h %h %h %d %d %d", op, addr, data, value_a, value_b, value_c, value_d));
          access.addr = addr[11:0];
          access.data = data;
          access.mask = '1;
          access.strb = value_a[3:0];
          access.address_delay = value_b;
          access.data_delay = value_c;
          access.response_delay = value_d;
          axi_writes.push_back(access);
        end
        "awgo": axi_write_stream();
        "ar": begin
          axi_access_t access;
          void'($sscanf(line, "%s %h %h %h %d %d", op, addr, data, mask, value_b, value_d));
          if (addr[11:2] == 10'd0 && data == ID_EARLIER) data = ID_VALUE;
          access.addr = addr[11:0];
          access.data = data;
          access.mask = mask;
          access.strb = 4'h0;
          access.address_delay = value_b;
          access.data_delay = 0;
          access.response_delay = value_d;
          axi_reads.push_back(access);
        end
        "argo": axi_read_stream();
        "rdlin": begin
          // A signed sum of up to four registers equals a constant
          logic [31:0] term [4];
          logic [31:0] sum = '0;
          int sign [4];
          logic [31:0] place [4];
          string text = "";
          void'($sscanf(line, "%s %h %h %d %h %d %h %d %h %d", op, data, place[0], sign[0], place[1], sign[1],
                        place[2], sign[2], place[3], sign[3]));
          for (int i = 0; i < 4; i++) begin
            if (sign[i] != 0) begin
              axi_read(place[i][11:0], term[i], 1'b0);
              sum = sign[i] > 0 ? sum + term[i] : sum - term[i];
              text = {text, $sformatf(" %s%03x=%0d", sign[i] > 0 ? "+" : "-", place[i][11:0], term[i])};
            end
          end
          if (sum != data) fail($sformatf("register sum%s is %0d, expected %0d", text, sum, data));
        end
        "tagrd": begin
          logic [31:0] low;
          logic [31:0] high;
          void'($sscanf(line, "%s %d %d %h %d", op, value_a, value_b, data, value_c));
          axi_read(12'h014, low, 1'b0);
          axi_read(12'h018, high, 1'b0);
          if (high[31] !== value_a[0]) begin
            fail($sformatf("replay entry occupied %0b, expected %0b (tag %03x %06x)", high[31], value_a[0],
                           {high[0], low[31:24]}, low[23:0]));
          end else if (value_a == 1) begin
            tag_conn = {high[0], low[31:24]};
            tag_psn = low[23:0];
            if (tag_conn != value_b[8:0] || int'(24'(tag_psn - data[23:0])) >= value_c || high[30:1] != '0)
              fail($sformatf("replay entry holds connection %0d PSN %06x, expected connection %0d PSN %06x to %06x",
                             tag_conn, tag_psn, value_b, data[23:0], data[23:0] + value_c - 1));
            else
              $display("note: replay entry holds PSN %06x", tag_psn);
          end
        end
        "tagdata": begin
          // The tag read last, with its PSN moved by the given amount, as the data of a free
          logic [63:0] word;
          void'($sscanf(line, "%s %d", op, value_a));
          word = {1'b1, 30'd0, tag_conn, tag_psn + 24'(value_a)};
          for (int half = 0; half < 2; half++) axi_write(12'h014 + 12'(4 * half), word[32 * half +: 32], 4'hF, 1'b0);
        end
        "tagrec": begin
          lane_item_t item;
          void'($sscanf(line, "%s %d %d %d %d", op, lane, value_a, value_b, gap));
          item.record = make_record(tag_conn, tag_psn + 24'(value_b), value_a[2:0]);
          item.gap = gap;
          item.timed = 1'b0;
          lane_queue[lane].push_back(item);
        end
        "tagdesc": begin
          desc_item_t item;
          void'($sscanf(line, "%s %d %h", op, value_a, wide));
          item.data = tag_descriptor(value_a, wide[94:0]);
          item.gap = 0;
          desc_queue.push_back(item);
        end
        "tagexp": begin
          void'($sscanf(line, "%s %d %h", op, value_a, wide));
          expect_item(1, tag_descriptor(value_a, wide[94:0]), 1'b0);
        end
        "ackrace": begin
          // An indirect read of a replay entry races an ACK of its descriptor.
          // desc_ready falls as the read closes the send-side queues. An ACK
          // that was popped and queued two cycles before that is applied
          // first, one captured after it waits, and between them either order
          // is allowed.
          lane_item_t item;
          logic [31:0] high;
          logic [31:0] status;
          longint start;
          longint closed;
          longint queued_by;
          int tries;
          void'($sscanf(line, "%s %d %h %d %d", op, lane, record, value_a, value_b));
          start = core_cycle;
          closed = -1;
          latency_capture_cycle = -1;
          fork
            begin
              wait_cycles(value_a);
              item.record = record;
              item.gap = 0;
              item.timed = 1'b1;
              lane_queue[lane].push_back(item);
            end
            begin
              wait_cycles(value_b);
              axi_write(12'h01C, 32'h1, 4'hF, 1'b0);
            end
            begin
              while (closed < 0 && core_cycle < start + 400) begin
                @(posedge core_clk);
                if (desc_ready === 1'b0) closed = core_cycle;
              end
            end
          join
          tries = 0;
          do begin
            axi_read(12'h01C, status, 1'b0);
            tries++;
          end while (status[31] && tries < 200);
          axi_read(12'h018, high, 1'b0);
          while (!lanes_idle()) @(posedge core_clk);
          queued_by = latency_capture_cycle + FIFO_POP_LATEST_CYCLES + 1;
          $display("note: ACK captured at cycle %0d, send-side queues closed at %0d, entry occupied %0b",
                   latency_capture_cycle - start, closed - start, high[31]);
          if (closed < 0 || status[31] || latency_capture_cycle < 0)
            fail("indirect read of the replay ring did not close the queues or finish, or the ACK was not sent");
          else if (closed >= queued_by + 2 && high[31] !== 1'b0)
            fail("indirect read found the entry occupied after an ACK queued ahead of it");
          else if (closed <= latency_capture_cycle && high[31] !== 1'b1)
            fail("indirect read found the entry free before an ACK that arrived after it");
        end
        "rxhold": begin
          void'($sscanf(line, "%s %d", op, lane));
          lane_hold[lane] = 1'b1;
        end
        "resetsend": begin
          void'($sscanf(line, "%s %d %d %d", op, value_a, value_b, lane));
          reset_send(value_a, value_b, lane);
        end
        "resetlast": begin
          void'($sscanf(line, "%s %d %d %d %h", op, value_a, value_b, lane, record));
          reset_after_record(value_a, value_b, lane, record);
        end
        "end": begin
          check_expected();
          $fclose(file);
          return;
        end
        default: fail($sformatf("line %0d of %s: unknown command %s", line_number, path, op));
      endcase
    end
    $fclose(file);
    fail($sformatf("%s ends without an end command", path));
  endtask

  // DIRECTED SECTIONS
  // These follow the case file of their run, each from a fresh core reset.
  // Their register accesses go through one process, so that Verilator
  // expands the AXI master tasks once and the build stays short.
  bit reg_request = 1'b0;
  bit reg_is_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_data;
  logic [3:0] reg_strb = 4'hF;

  initial forever begin
    wait (reg_request);
    if (reg_is_write) axi_write(reg_addr, reg_data, reg_strb, 1'b0);
    else axi_read(reg_addr, reg_data, 1'b0);
    reg_request = 1'b0;
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    reg_is_write = 1'b1;
    reg_addr = addr;
    reg_data = data;
    reg_request = 1'b1;
    wait (!reg_request);
  endtask

  task automatic reg_write_strobe(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    reg_strb = strb;
    reg_write(addr, data);
    reg_strb = 4'hF;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_is_write = 1'b0;
    reg_addr = addr;
    reg_request = 1'b1;
    wait (!reg_request);
    data = reg_data;
  endtask

  task automatic core_restart();
    logic [31:0] status;
    int tries = 0;
    apply_reset(0, 8);
    do begin
      reg_read(12'h008, status);
      tries++;
    end while (!status[0] && tries < 200);
    if (!status[0]) fail("engine not ready after the core reset");
  endtask

  task automatic clear_counters();
    reg_write(12'h004, 32'h0000_0103);
  endtask

  // IND_CMD takes 1 to read, 2 to write and 4 to adjust
  task automatic indirect_command(input int target, input int address, input logic [31:0] command,
                                  inout logic [63:0] word);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int tries = 0;
    reg_write(12'h010, (target << 16) | address);
    if (command != 32'h1) begin
      reg_write(12'h014, word[31:0]);
      reg_write(12'h018, word[63:32]);
    end
    reg_write(12'h01C, command);
    do begin
      reg_read(12'h01C, status);
      tries++;
    end while (status[31] && tries < 200);
    if (status[31]) fail($sformatf("indirect access to target %0d address %03x still busy", target, address));
    if (command == 32'h1) begin
      reg_read(12'h014, low);
      reg_read(12'h018, high);
      word = {high, low};
    end
  endtask

  task automatic indirect(input int target, input int address, input bit write, inout logic [63:0] word);
    indirect_command(target, address, write ? 32'h2 : 32'h1, word);
  endtask

  // Pacer adjust: the new limit in bits 18 to 11, the signed change of the count in bits 10 to 0
  task automatic pacer_adjust(input logic [8:0] conn, input logic [7:0] limit, input int change);
    logic [63:0] data = {45'd0, limit, 11'(change)};
    indirect_command(1, int'(conn), 32'h4, data);
  endtask

  // Bitmap adjust: the value in bit 6 and the bit number in bits 5 to 0
  task automatic bitmap_adjust(input int address, input int position, input bit value);
    logic [63:0] data = {57'd0, value, 6'(position)};
    indirect_command(0, address, 32'h4, data);
  endtask

  function automatic logic [127:0] pull_value(input logic [8:0] conn, input logic [23:0] psn);
    return {64'b0, conn, psn, 1'b0, 30'b0};
  endfunction

  task automatic send_records(input int lane, input logic [8:0] conn, input logic [23:0] first, input int count,
                              input logic [2:0] kind, input int gap);
    for (int i = 0; i < count; i++) begin
      lane_item_t item;
      item.record = make_record(conn, first + 24'(i), kind);
      item.gap = gap;
      item.timed = 1'b0;
      lane_queue[lane].push_back(item);
    end
  endtask

  task automatic expect_pulls(input logic [8:0] conn, input logic [23:0] first, input int count);
    for (int i = 0; i < count; i++) expect_item(0, pull_value(conn, first + 24'(i)), 1'b0);
  endtask

  // Waits until every delayed answer has been sent and traffic is at rest
  task automatic wait_answered();
    int guard = 0;
    do begin
      while ((answer_due.size() > 0 || !lanes_idle()) && guard < QUIET_TIMEOUT_CYCLES) begin
        @(posedge core_clk);
        guard++;
      end
      wait_quiet(48);
    end while (answer_due.size() > 0 && guard < QUIET_TIMEOUT_CYCLES);
    if (answer_due.size() > 0) fail("answers still waiting to be sent");
  endtask

  // Waits until every queued descriptor has been taken
  task automatic wait_desc_taken(input string what);
    int guard = 0;
    while (!desc_idle() && guard < QUIET_TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      guard++;
    end
    if (!desc_idle()) fail($sformatf("%s: descriptors not taken", what));
  endtask

  // Bits 10 to 0 of a pacer word, the signed count of unanswered pulls
  function automatic int pacer_count(input logic [63:0] word);
    return int'($signed(word[10:0]));
  endfunction

  function automatic int pacer_limit(input logic [63:0] word);
    return int'(word[18:11]);
  endfunction

  function automatic int pacer_deferred(input logic [63:0] word);
    return int'(word[47:32]);
  endfunction

  // LOWERED CREDIT LIMIT
  // Connection 5 has 16 pulls out when an adjust of change 0 lowers its limit
  // to 4. Its 20 new holes are answered 300 cycles after each pull, so a pacer
  // that ignores the count runs ahead of the limit. With trims_first the new
  // TRIMs come before the 16 retransmissions land, so their pulls wait in the
  // queue under the lowered limit. Otherwise they follow the landings.
  task automatic credit_lowered_limit(input bit trims_first);
    logic [63:0] word;
    logic [8:0] conn = 9'd5;
    if (trims_first) $display("note: section lowered limit, connection %0d, TRIMs ahead of the landings", conn);
    else $display("note: section lowered limit, connection %0d, TRIMs after the landings", conn);
    core_restart();
    watch_conn = conn;
    watch_limit = 16;
    watch_pulls = 0;
    watch_answers = 0;
    watch_on = 1'b1;
    expect_pulls(conn, 24'h000100, 16);
    send_records(0, conn, 24'h000100, 16, 3'd1, 2);
    wait_quiet(48);
    check_expected();

    indirect(1, conn, 1'b0, word);
    if (pacer_count(word) != 16 || pacer_limit(word) != 16)
      fail($sformatf("connection %0d: count %0d limit %0d with 16 pulls out, expected 16 and 16", conn,
                     pacer_count(word), pacer_limit(word)));
    pacer_adjust(conn, 8'd4, 0);
    watch_limit = 4;
    watch_peak = 0;
    indirect(1, conn, 1'b0, word);
    if (pacer_count(word) != 16 || pacer_limit(word) != 4)
      fail($sformatf("connection %0d: count %0d limit %0d after the adjust, expected 16 and 4", conn,
                     pacer_count(word), pacer_limit(word)));

    answer_conn = conn;
    answer_delay = 300;
    answer_lane = 1;
    answer_on = 1'b1;
    expect_pulls(conn, 24'h000110, 20);

    // New holes waiting on 16 pulls out
    if (trims_first) begin
      send_records(0, conn, 24'h000110, 20, 3'd1, 2);
      wait_quiet(48);
      indirect(1, conn, 1'b0, word);
      $display("note: connection %0d: %0d pulls released and %0d deferrals before the retransmissions land",
               conn, watch_pulls - 16, pacer_deferred(word));
      if (watch_pulls != 16 || pacer_count(word) != 16 || pacer_deferred(word) == 0)
        fail($sformatf("connection %0d: %0d new pulls released, count %0d, %0d deferrals under 16 pulls out at limit 4",
                       conn, watch_pulls - 16, pacer_count(word), pacer_deferred(word)));
    end

    // Retransmissions of the 16 pulls
    send_records(1, conn, 24'h000100, 16, 3'd3, 2);
    if (!trims_first) begin
      wait_quiet(48);
      send_records(0, conn, 24'h000110, 20, 3'd1, 2);
    end
    wait_answered();
    check_expected();
    answer_on = 1'b0;
    watch_on = 1'b0;
    indirect(1, conn, 1'b0, word);
    $display("note: connection %0d at most %0d pulls unanswered after the limit fell to 4, count %0d limit %0d",
             conn, watch_peak, pacer_count(word), pacer_limit(word));
    if (pacer_count(word) != 0 || pacer_limit(word) != 4)
      fail($sformatf("connection %0d: count %0d limit %0d after every pull was answered, expected 0 and 4", conn,
                     pacer_count(word), pacer_limit(word)));
  endtask

  // CREDIT RESTORED
  // Connection 6, limit 4, loses one LANDED at a full lane 0 FIFO. Software
  // clears the hole's bit with a bitmap adjust and then sends a pacer adjust
  // of change -1, the sender's timer lands that packet again on the cleared
  // bit, and 20 new holes follow as above.
  task automatic credit_restored();
    logic [63:0] word;
    logic [63:0] bitmap;
    logic [63:0] cleared;
    logic [31:0] landed;
    logic [31:0] drops;
    logic [31:0] stale_before;
    logic [31:0] stale_after;
    logic [8:0] conn = 9'd6;
    logic [23:0] first = 24'h000200;
    $display("note: section credit restored, connection %0d", conn);

    // Which record of the flood the full FIFO drops depends on the lane
    // phase, so the setup is made again with the LANDED one place later until
    // it is dropped.
    for (int attempt = 0; attempt < 4; attempt++) begin
      core_restart();
      pacer_adjust(conn, 8'd4, 0);
      watch_conn = conn;
      watch_limit = 4;
      watch_pulls = 0;
      watch_answers = 0;
      watch_peak = 0;
      watch_on = 1'b1;
      expect_pulls(conn, first, 4);
      send_records(0, conn, first, 4, 3'd1, 2);
      wait_quiet(48);
      check_expected();
      send_records(1, conn, first + 24'd1, 3, 3'd3, 2);
      wait_quiet(48);

      // Both lanes carry stale PULLs at twice the lookup rate, so the
      // send-side queues fill and the lane 0 FIFO is full when the LANDED
      // arrives.
      clear_counters();
      send_records(0, 9'd300, 24'h001000, 120 + attempt, 3'd4, 0);
      send_records(0, conn, first, 1, 3'd3, 0);
      send_records(0, 9'd300, 24'h002000, 80 - attempt, 3'd4, 0);
      send_records(1, 9'd301, 24'h003000, 201, 3'd4, 0);
      wait_quiet(48);
      reg_read(12'h108, landed);
      reg_read(12'h138, drops);
      $display("note: lane 0 dropped %0d records, took %0d LANDED", drops, landed);
      watch_on = 1'b0;
      if (landed == 0 && drops != 0) break;
    end
    if (landed != 0 || drops == 0) begin
      fail("the LANDED was not dropped at a full lane 0 FIFO, so the written-back credit is not tested");
      return;
    end
    watch_answers--;
    watch_on = 1'b1;

    indirect(1, conn, 1'b0, word);
    if (pacer_count(word) != 1)
      fail($sformatf("connection %0d: count %0d after one LANDED lost, expected 1", conn, pacer_count(word)));

    // Bit clear ahead of the count
    // The hole of PSN 0x200 is bit 0 of slot 2 in bitmap bank 0, word 1.
    indirect(0, 1, 1'b0, bitmap);
    if (bitmap[32] !== 1'b1)
      fail($sformatf("connection %0d: bit of the lost LANDED clear before the recovery, bitmap word %016x",
                     conn, bitmap));
    bitmap_adjust(1, 32, 1'b0);
    indirect(0, 1, 1'b0, cleared);
    if (cleared !== (bitmap & ~(64'd1 << 32)))
      fail($sformatf("connection %0d: bitmap word %016x after the bit clear, expected %016x", conn, cleared,
                     bitmap & ~(64'd1 << 32)));
    pacer_adjust(conn, word[18:11], -1);
    watch_answers++;
    indirect(1, conn, 1'b0, word);
    if (pacer_count(word) != 0 || pacer_limit(word) != 4)
      fail($sformatf("connection %0d: count %0d limit %0d after the adjust of -1, expected 0 and 4", conn,
                     pacer_count(word), pacer_limit(word)));

    // Timer retransmission of the lost landing, stale on the cleared bit, so
    // it answers no pull and is taken off the answers ahead of its drive
    reg_read(12'h144, stale_before);
    watch_answers--;
    send_records(1, conn, first, 1, 3'd3, 2);
    wait_quiet(48);
    reg_read(12'h144, stale_after);
    if (stale_after != stale_before + 1)
      fail($sformatf("connection %0d: timer landing after the recovery counted %0d stale, expected 1", conn,
                     stale_after - stale_before));

    answer_conn = conn;
    answer_delay = 300;
    answer_lane = 1;
    answer_on = 1'b1;
    expect_pulls(conn, first + 24'd4, 20);
    send_records(0, conn, first + 24'd4, 20, 3'd1, 2);
    wait_answered();
    check_expected();
    answer_on = 1'b0;
    watch_on = 1'b0;
    indirect(1, conn, 1'b0, word);
    $display("note: connection %0d at most %0d pulls unanswered after the credit was restored, count %0d limit %0d",
             conn, watch_peak, pacer_count(word), pacer_limit(word));
    if (pacer_count(word) != 0 || pacer_limit(word) != 4)
      fail($sformatf("connection %0d: count %0d limit %0d after every pull was answered, expected 0 and 4", conn,
                     pacer_count(word), pacer_limit(word)));
  endtask

  // CORE RESET DURING A DESCRIPTOR HANDSHAKE
  // Descriptor X is raised just after an edge with desc_ready high and
  // rst_core_n falls 300 ps after that edge. If X is taken at the next edge it
  // must still be held after the reset, so a PULL after the sweep resends it.
  task automatic reset_mid_handshake();
    logic [127:0] descriptor = {9'd9, 24'h000321, 95'h5A5A_0F0F_3C3C_9696_1234_5678};
    logic [8:0] conn = descriptor[127:119];
    logic [23:0] psn = descriptor[118:95];
    bit taken;
    int guard = 0;
    $display("note: section core reset during a descriptor handshake");
    core_restart();
    wait_desc_taken("core reset handshake");
    do begin
      @(posedge core_clk);
      guard++;
    end while (desc_ready !== 1'b1 && guard < 400);
    if (desc_ready !== 1'b1) fail("desc_ready low before the core reset handshake");
    guard = 0;
    #(DRIVE_NS);
    desc_valid = 1'b1;
    desc_data = descriptor;
    #((0.3 - DRIVE_NS) * 1ns);
    rst_core_n = 1'b0;
    tx_check = 1'b0;
    flush_core_state();
    #((core_ps - 320) * 1ps);
    taken = desc_valid && desc_ready;
    @(posedge core_clk);
    if (taken) $display("note: descriptor taken at the first edge after rst_core_n fell");
    else $display("note: descriptor not taken at the first edge after rst_core_n fell");
    repeat (8) @(posedge core_clk);
    #(core_ps * 1ps / 3);
    rst_core_n = 1'b1;
    tx_sequence[0] = 0;
    tx_sequence[1] = 0;
    tx_first_pending[0] = 1'b0;
    tx_first_pending[1] = 1'b0;
    tx_check = 1'b1;

    // A descriptor not taken is still offered, and goes in after the sweep
    while (desc_valid && guard < 400) begin
      @(posedge core_clk);
      guard++;
    end
    if (desc_valid) fail("descriptor offered across the core reset was not taken after the sweep");
    wait_cycles(8);
    expect_item(1, descriptor, 1'b0);
    send_records(0, conn, psn, 1, 3'd4, 0);
    wait_quiet(48);
    if (taken && expected_mandatory.exists(item_key(1, descriptor)))
      fail("descriptor taken at the first core_clk edge after rst_core_n fell and lost with the reset");
    check_expected();
  endtask

  // READ OF ID AT A CORE RESET
  // The slave hands the read over at the cfg_clk edge after its address was
  // taken, and the core side makes it at the next core_clk edge. With made set,
  // rst_core_n falls in the cycle after that, so the edge at which the reset
  // begins is a cfg_clk edge, and the response already made must be taken
  // there. Otherwise it falls a cycle earlier, ahead of the access, and the
  // read is answered with data 0 after the reset.
  task automatic reset_read_edge(input bit made);
    logic [31:0] data;
    bit answered;
    int guard = 0;
    if (made) $display("note: section core reset at the cfg_clk edge after the core side made a read of ID");
    else $display("note: section core reset ahead of the core side's access for a read of ID");
    core_restart();
    cfg_edge();
    #(DRIVE_NS);
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    do begin
      cfg_edge();
      guard++;
    end while (s_axi_arready !== 1'b1 && guard < 100);
    #(DRIVE_NS);
    s_axi_arvalid = 1'b0;
    if (guard >= 100) begin
      fail("read of ID not accepted ahead of the core reset");
      return;
    end

    // Handed over two core edges after the address, made at the third
    wait_cycles(made ? 3 : 2);
    #(core_ps * 1ps / 3);
    rst_core_n = 1'b0;
    tx_check = 1'b0;
    flush_core_state();
    repeat (8) @(posedge core_clk);
    #(core_ps * 1ps / 3);
    rst_core_n = 1'b1;
    tx_sequence[0] = 0;
    tx_sequence[1] = 0;
    tx_first_pending[0] = 1'b0;
    tx_first_pending[1] = 1'b0;
    tx_check = 1'b1;

    // cfg_clk stops in the core reset, so the response is taken once it runs
    while (core_run_cycles <= 8) @(posedge core_clk);
    cfg_edge();
    #(DRIVE_NS);
    s_axi_rready = 1'b1;
    guard = 0;
    do begin
      cfg_edge();
      answered = s_axi_rvalid === 1'b1;
      guard++;
    end while (!answered && guard < 2000);
    data = s_axi_rdata;
    #(DRIVE_NS);
    s_axi_rready = 1'b0;
    if (!answered) fail("no response to a read of ID out at rst_core_n");
    else if (made && data !== ID_VALUE)
      fail($sformatf("read of ID made before rst_core_n answered %08x, expected %08x", data, ID_VALUE));
    else if (!made && data !== 32'h0)
      fail($sformatf("read of ID not made before rst_core_n answered %08x, expected 0", data));
    else
      $display("note: read of ID out at rst_core_n answered %08x", data);
    check_read(12'h000, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // REPLAY RING MODEL
  // The bench places descriptors itself, sending only those with a free
  // place, one at a time so that each is written before the next arrives.
  bit ring_used [4][256];
  logic [32:0] ring_key [4][256];
  logic [127:0] ring_data [4][256];
  bit ring_keys [logic [32:0]];

  // The place hash is kept as a table, so that Verilator expands only a lookup
  // at each call site. A call kept out of line by no_inline_task fails to
  // compile once Verilator splits the long directed sections into files.
  logic [7:0] ring_offset [4][512];

  function automatic logic [7:0] ring_hash(input int bank, input logic [8:0] conn);
    logic [7:0] x = conn[7:0];
    logic [7:0] u;
    logic [7:0] offset;
    case (bank)
      0: begin
        for (int i = 0; i < 8; i++) offset[i] = x[7 - i];
        if (conn[8]) offset ^= 8'h5A;
      end
      1: begin
        u = {x[3:0], x[7:4]};
        offset = u ^ (u << 3);
        if (conn[8]) offset ^= 8'hC3;
      end
      2: begin
        u = {x[4], x[5], x[6], x[7], x[0], x[1], x[2], x[3]};
        offset = u ^ (u << 2);
        if (conn[8]) offset ^= 8'h96;
      end
      default: begin
        offset = x ^ (x << 1) ^ (x << 5);
        if (conn[8]) offset ^= 8'h3C;
      end
    endcase
    return offset;
  endfunction

  initial
    for (int bank = 0; bank < 4; bank++)
      for (int conn = 0; conn < 512; conn++) ring_offset[bank][conn] = ring_hash(bank, 9'(conn));

  function automatic logic [7:0] ring_set(input int bank, input logic [32:0] key);
    return key[7:0] + ring_offset[bank][key[32:24]];
  endfunction

  // -1 when a place is free, else the number of free places that the four
  // occupants could move to
  function automatic int ring_moves(input logic [32:0] key);
    int moves = 0;
    for (int bank = 0; bank < 4; bank++)
      if (!ring_used[bank][ring_set(bank, key)]) return -1;
    for (int bank = 0; bank < 4; bank++) begin
      logic [32:0] occupant = ring_key[bank][ring_set(bank, key)];
      for (int other = 0; other < 4; other++)
        if (other != bank && !ring_used[other][ring_set(other, occupant)]) moves++;
    end
    return moves;
  endfunction

  function automatic logic [32:0] ring_random_key();
    logic [32:0] key;
    do key = {9'($urandom_range(0, 511)), 24'($urandom)}; while (ring_keys.exists(key));
    return key;
  endfunction

  task automatic ring_fill(input int count);
    int placed = 0;
    logic [31:0] waits;
    logic [31:0] moves;
    foreach (ring_used[bank, set]) ring_used[bank][set] = 1'b0;
    ring_keys.delete();
    while (placed < count) begin
      logic [32:0] key = ring_random_key();
      for (int bank = 0; bank < 4; bank++) begin
        logic [7:0] set = ring_set(bank, key);
        if (!ring_used[bank][set]) begin
          desc_item_t item;
          item.data = {key, 95'({$urandom, $urandom, $urandom})};
          item.gap = 3;
          desc_queue.push_back(item);
          ring_used[bank][set] = 1'b1;
          ring_key[bank][set] = key;
          ring_data[bank][set] = item.data;
          ring_keys[key] = 1'b1;
          placed++;
          break;
        end
      end
    end
    wait_desc_taken("ring fill");
    wait_cycles(16);
    reg_read(12'h168, waits);
    reg_read(12'h16C, moves);
    if (waits != 0 || moves != 0)
      fail($sformatf("ring fill of %0d descriptors waited %0d times and relocated %0d, the bench's placement is off",
                     count, waits, moves));
  endtask

  task automatic ring_expect_tag(input int bank, input logic [7:0] set);
    logic [63:0] word;
    indirect(2, (bank << 8) | set, 1'b0, word);
    if (word[63] !== ring_used[bank][set] || (ring_used[bank][set] && word[32:0] !== ring_key[bank][set]))
      fail($sformatf("replay bank %0d set %0d reads %016x, the bench placed %0b %09x", bank, set, word,
                     ring_used[bank][set], ring_key[bank][set]));
  endtask

  // WAITING DESCRIPTOR BESIDE A FREE ONE
  // D has its four places taken and no one-step move, so it waits in buffer
  // entry 0. ACKs of other entries free a place every 3 or 4 ns and re-arm D.
  // E has free places and must still be written. The bound on its wait is
  // three cycles to load, write and free its entry, one relocation read of D
  // already under way (about nine cycles), and the lookups that come ahead of
  // writes meanwhile, one in every four cycles.
  localparam int E_WRITE_BOUND_CYCLES = 3 + 9 + 3;

  task automatic replay_waiting_entry();
    logic [32:0] waiting;
    logic [32:0] free_key;
    logic [32:0] fodder [$];
    bit guarded [4][256];
    logic [31:0] waits;
    logic [31:0] stale;
    longint transfers;
    int tries = 0;
    int cycles = 0;
    $display("note: section waiting descriptor beside a free one");
    core_restart();
    clear_counters();
    ring_fill(880);

    do begin
      waiting = ring_random_key();
      tries++;
    end while (ring_moves(waiting) != 0 && tries < 200000);
    if (ring_moves(waiting) != 0) begin
      fail("no descriptor without a free place or a one-step move in the filled ring");
      return;
    end
    do free_key = ring_random_key(); while (ring_moves(free_key) != -1 || free_key == waiting);
    foreach (guarded[bank, set]) guarded[bank][set] = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      logic [7:0] set = ring_set(bank, waiting);
      logic [32:0] occupant = ring_key[bank][set];
      guarded[bank][set] = 1'b1;
      ring_expect_tag(bank, set);
      for (int other = 0; other < 4; other++) begin
        if (other != bank) begin
          guarded[other][ring_set(other, occupant)] = 1'b1;
          ring_expect_tag(other, ring_set(other, occupant));
        end
      end
    end
    foreach (ring_used[bank, set])
      if (ring_used[bank][set] && !guarded[bank][set] && fodder.size() < 80) fodder.push_back(ring_key[bank][set]);

    // D into entry 0
    begin
      desc_item_t item;
      item.data = {waiting, 95'h1D};
      item.gap = 0;
      desc_queue.push_back(item);
    end
    wait_desc_taken("waiting descriptor");
    wait_cycles(24);
    reg_read(12'h168, waits);
    if (waits != 1) fail($sformatf("SET_FULL_WAITS %0d after D, expected 1", waits));

    // ACKs elsewhere, one every 3 or 4 ns
    for (int i = 0; i < fodder.size(); i++) begin
      lane_item_t item;
      item.record = make_record(fodder[i][32:24], fodder[i][23:0], 3'd5);
      item.gap = 2 + i % 2;
      item.timed = 1'b0;
      lane_queue[0].push_back(item);
    end
    wait_cycles(60);

    // E into entry 1
    transfers = desc_transfers;
    begin
      desc_item_t item;
      item.data = {free_key, 95'h1E};
      item.gap = 0;
      desc_queue.push_back(item);
    end
    wait_desc_taken("free descriptor");
    if (desc_transfers == transfers) return;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (desc_ready !== 1'b1 && cycles < 400);
    $display("note: desc_ready back %0d core cycles after E was taken, %0d ACKs still to send", cycles,
             lane_queue[0].size());
    if (cycles > E_WRITE_BOUND_CYCLES)
      fail($sformatf("E not written within %0d core cycles while D waited, desc_ready low for %0d cycles",
                     E_WRITE_BOUND_CYCLES, cycles));
    wait_quiet(48);
    reg_read(12'h160, stale);
    if (stale != 0) fail($sformatf("%0d ACKs found no descriptor", stale));
  endtask

  // INDIRECT READ UNDER LOAD
  // Both lanes at 1.0 GHz repeat PULL, TRIM, PULL, stale LANDED, PULL, stale
  // LANDED, PULL, stale LANDED, PULL, stale LANDED. The PULLs hit held
  // descriptors, so the resend queue runs full and the send-side queues hold
  // PULLs. Two descriptors that need a relocation then fill the input buffer
  // as software reads a ring tag. No record may be dropped, and the TRIMs'
  // connection ends with no pull unanswered.
  task automatic replay_tag_read_load();
    logic [32:0] moving [2];
    logic [127:0] held [$];
    logic [63:0] word;
    logic [31:0] drops [2];
    logic [31:0] moves;
    logic [31:0] limit;
    logic [8:0] conn = 9'd7;
    int tries = 0;
    $display("note: section indirect read under load");
    core_restart();
    ring_fill(880);
    clear_counters();
    for (int i = 0; i < 2; i++) begin
      do begin
        moving[i] = ring_random_key();
        tries++;
      end while ((ring_moves(moving[i]) < 1 || (i == 1 && moving[1] == moving[0])) && tries < 200000);
      if (ring_moves(moving[i]) < 1) fail("no descriptor that needs a relocation in the filled ring");
    end
    foreach (ring_used[bank, set])
      if (ring_used[bank][set] && held.size() < 8) held.push_back(ring_data[bank][set]);
    reg_write(12'h010, 32'h0002_0000 | 32'h155);

    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 400; i++) begin
        lane_item_t item;
        item.gap = 0;
        item.timed = 1'b0;
        if (i % 2 == 0) begin
          logic [127:0] descriptor = held[(i / 2 + lane * 4) % 8];
          item.record = make_record(descriptor[127:119], descriptor[118:95], 3'd4);
          expect_item(1, descriptor, 1'b0);
        end else if (i % 10 == 1) begin
          logic [23:0] psn = 24'h000400 + 24'(lane * 64 + i / 10);
          item.record = make_record(conn, psn, 3'd1);
          expect_item(0, pull_value(conn, psn), 1'b0);
        end else begin
          item.record = make_record(9'd8, 24'h000800 + 24'(lane * 512 + i), 3'd3);
        end
        lane_queue[lane].push_back(item);
      end
    end
    answer_conn = conn;
    answer_delay = 40;
    answer_lane = 1;
    answer_on = 1'b1;

    wait_cycles(150);
    for (int i = 0; i < 2; i++) begin
      desc_item_t item;
      item.data = {moving[i], 95'h3A + 95'(i)};
      item.gap = 0;
      desc_urgent.push_back(item);
    end
    indirect(2, 12'h155, 1'b0, word);
    $display("note: ring tag read under load gave %016x", word);

    wait_answered();
    check_expected();
    answer_on = 1'b0;
    reg_read(12'h138, drops[0]);
    reg_read(12'h13C, drops[1]);
    reg_read(12'h16C, moves);
    $display("note: %0d relocations, FIFO drops %0d and %0d", moves, drops[0], drops[1]);
    for (int lane = 0; lane < 2; lane++)
      if (drops[lane] != 0) fail($sformatf("lane %0d dropped %0d records around the ring tag read", lane, drops[lane]));
    reg_read(12'h00C, limit);
    indirect(1, conn, 1'b0, word);
    if (pacer_count(word) != 0 || pacer_limit(word) != int'(limit[7:0]))
      fail($sformatf("connection %0d: count %0d limit %0d after every pull was answered, expected 0 and %0d", conn,
                     pacer_count(word), pacer_limit(word), limit[7:0]));
  endtask

  // INDIRECT FREE AGAINST A RELOCATION
  // D has its four places taken and no one-step move, so it waits in the input
  // buffer. K holds D's place in bank b and X holds K's place in bank c, and no
  // other occupant of D's places could move to X's place. Software reads K's
  // tag at b and frees K by that tag, while the peer's ACK of X re-arms D.
  // D's retry may move K to X's place and write D at b ahead of the free, or
  // the free may come first and D take b. Either way K is freed and D stays
  // held, and only RELOCATIONS tells the two orders apart. Each trial starts
  // the free one cycle later after the ACK's capture.
  localparam int FREE_TRIALS = 10;

  logic [32:0] free_waiting;
  logic [32:0] free_named;
  logic [32:0] free_acked;
  int free_bank;
  int free_other;

  // Bank of the first occupant of key's places that could move to the free
  // place at bank, set, or -1
  function automatic int ring_mover(input logic [32:0] key, input int bank, input logic [7:0] set);
    for (int b = 0; b < 4; b++)
      if (b != bank && ring_set(bank, ring_key[b][ring_set(b, key)]) == set) return b;
    return -1;
  endfunction

  // The search starts at bank first, so that trials name every bank
  function automatic bit ring_free_case(input int first);
    for (int tries = 0; tries < 200000; tries++) begin
      logic [32:0] key = ring_random_key();
      if (ring_moves(key) != 0) continue;
      for (int step = 0; step < 4; step++) begin
        int b = (first + step) % 4;
        logic [32:0] occupant = ring_key[b][ring_set(b, key)];
        for (int c = 0; c < 4; c++) begin
          logic [7:0] set = ring_set(c, occupant);
          if (c != b && set != ring_set(c, key) && ring_mover(key, c, set) == b) begin
            free_waiting = key;
            free_named = occupant;
            free_acked = ring_key[c][set];
            free_bank = b;
            free_other = c;
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic replay_free_trial(input int trial, output bit relocated);
    logic [7:0] named_set = ring_set(free_bank, free_waiting);
    logic [7:0] acked_set = ring_set(free_other, free_named);
    logic [127:0] waiting_data = {free_waiting, 95'h0F_0000 + 95'(trial)};
    logic [63:0] tag;
    logic [63:0] word;
    logic [31:0] waits [2];
    logic [31:0] moves [2];
    logic [31:0] stale [2];
    logic [31:0] status;
    int tries = 0;
    relocated = 1'b0;
    reg_read(12'h168, waits[0]);
    reg_read(12'h16C, moves[0]);
    reg_read(12'h15C, stale[0]);

    // D waits in the input buffer
    begin
      desc_item_t item;
      item.data = waiting_data;
      item.gap = 0;
      desc_queue.push_back(item);
    end
    wait_desc_taken("descriptor without a place");
    wait_cycles(24);
    reg_read(12'h168, waits[1]);
    if (waits[1] != waits[0] + 1)
      fail($sformatf("free trial %0d: SET_FULL_WAITS rose by %0d for D, expected 1", trial, waits[1] - waits[0]));

    // Tag of K read and given as the free's data
    indirect(2, (free_bank << 8) | named_set, 1'b0, tag);
    if (tag[63] !== 1'b1 || tag[32:0] !== free_named) begin
      fail($sformatf("free trial %0d: replay bank %0d set %0d reads %016x, expected K %09x", trial, free_bank,
                     named_set, tag, free_named));
      return;
    end
    reg_write(12'h014, tag[31:0]);
    reg_write(12'h018, tag[63:32]);

    // ACK of X, then the free
    begin
      lane_item_t item;
      item.record = make_record(free_acked[32:24], free_acked[23:0], 3'd5);
      item.gap = 0;
      item.timed = 1'b1;
      latency_capture_cycle = -1;
      lane_queue[0].push_back(item);
    end
    wait (latency_capture_cycle >= 0);
    wait_cycles(trial);
    reg_write(12'h01C, 32'h2);
    do begin
      reg_read(12'h01C, status);
      tries++;
    end while (status[31] && tries < 200);
    wait_quiet(48);

    // Order from RELOCATIONS
    reg_read(12'h16C, moves[1]);
    relocated = moves[1] - moves[0] == 1;
    if (moves[1] - moves[0] > 1)
      fail($sformatf("free trial %0d: RELOCATIONS rose by %0d, expected 0 or 1", trial, moves[1] - moves[0]));
    if (relocated) $display("note: free trial %0d, bank %0d, relocation ahead of the free", trial, free_bank);
    else $display("note: free trial %0d, bank %0d, free ahead of the relocation", trial, free_bank);

    // D at b, X's place free, K in none of its places
    ring_used[free_other][acked_set] = 1'b0;
    ring_keys.delete(free_acked);
    ring_keys.delete(free_named);
    ring_key[free_bank][named_set] = free_waiting;
    ring_data[free_bank][named_set] = waiting_data;
    ring_keys[free_waiting] = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      logic [7:0] set = ring_set(bank, free_named);
      indirect(2, (bank << 8) | set, 1'b0, word);
      if (word[63] === 1'b1 && word[32:0] === free_named)
        fail($sformatf("free trial %0d: K %09x still held at replay bank %0d set %0d after its free", trial,
                       free_named, bank, set));
      else if (bank == free_bank && (word[63] !== 1'b1 || word[32:0] !== free_waiting))
        fail($sformatf("free trial %0d: replay bank %0d set %0d reads %016x after the free of K, expected D %09x",
                       trial, bank, set, word, free_waiting));
      else if (bank == free_other && word[63] !== 1'b0)
        fail($sformatf("free trial %0d: X's place, replay bank %0d set %0d, reads %016x after the free of K",
                       trial, bank, set, word));
      else if (word[63] !== ring_used[bank][set] || (ring_used[bank][set] && word[32:0] !== ring_key[bank][set]))
        fail($sformatf("free trial %0d: replay bank %0d set %0d reads %016x, the bench placed %0b %09x", trial,
                       bank, set, word, ring_used[bank][set], ring_key[bank][set]));
    end

    // PULL of D resent, PULL of K stale
    expect_item(1, waiting_data, 1'b0);
    send_records(1, free_waiting[32:24], free_waiting[23:0], 1, 3'd4, 2);
    send_records(1, free_named[32:24], free_named[23:0], 1, 3'd4, 2);
    wait_quiet(48);
    check_expected();
    reg_read(12'h15C, stale[1]);
    if (stale[1] - stale[0] != 1)
      fail($sformatf("free trial %0d: STALE_PULLS rose by %0d for PULLs of D and K, expected 1", trial,
                     stale[1] - stale[0]));
  endtask

  task automatic replay_free_relocation();
    logic [63:0] word;
    logic [31:0] stale [2];
    logic [31:0] waits [2];
    logic [31:0] moves [2];
    logic [32:0] unheld;
    logic [32:0] waiting;
    logic [32:0] occupant;
    logic [127:0] waiting_data;
    logic [7:0] set;
    logic [7:0] other_set;
    int other;
    int relocations = 0;
    int frees = 0;
    int tries = 0;
    bit relocated;
    $display("note: section indirect free against a relocation");
    core_restart();
    clear_counters();
    ring_fill(1012);
    for (int trial = 0; trial < FREE_TRIALS; trial++) begin
      if (!ring_free_case(trial)) begin
        fail("no descriptor without a place whose occupant can move after one ACK in the filled ring");
        return;
      end
      replay_free_trial(trial, relocated);
      if (relocated) relocations++;
      else frees++;
    end
    $display("note: %0d trials with the relocation ahead of the free, %0d with the free first", relocations, frees);
    if (relocations == 0) fail("no indirect free met a relocation");

    // A tag read frees nothing. The second and third reads run with D's tag
    // in IND_DATA, which a write would take as its key.
    set = ring_set(free_bank, free_waiting);
    for (int read = 0; read < 3; read++) begin
      indirect(2, (free_bank << 8) | set, 1'b0, word);
      if (word[63] !== 1'b1 || word[32:0] !== free_waiting)
        fail($sformatf("replay bank %0d set %0d reads %016x at tag read %0d of D, expected %09x", free_bank, set,
                       word, read, free_waiting));
    end

    // A key that the ring does not hold frees nothing. D's own key frees D,
    // with IND_ADDR on another descriptor's entry, which stays.
    other = (free_bank + 1) % 4;
    other_set = ring_set(other, free_waiting);
    unheld = {free_waiting[32:24], free_waiting[23:0] + 24'd1};
    while (ring_keys.exists(unheld)) unheld[23:0] += 24'd1;
    reg_read(12'h15C, stale[0]);
    word = {31'd0, unheld};
    indirect(2, (free_bank << 8) | set, 1'b1, word);
    indirect(2, (free_bank << 8) | set, 1'b0, word);
    if (word[63] !== 1'b1 || word[32:0] !== free_waiting)
      fail($sformatf("replay bank %0d set %0d reads %016x after a free that named unheld %09x, expected %09x",
                     free_bank, set, word, unheld, free_waiting));
    word = {31'd0, free_waiting};
    indirect(2, (other << 8) | other_set, 1'b1, word);
    indirect(2, (free_bank << 8) | set, 1'b0, word);
    if (word[63] !== 1'b0)
      fail($sformatf("replay bank %0d set %0d reads %016x after a free that named its key", free_bank, set, word));
    indirect(2, (other << 8) | other_set, 1'b0, word);
    if (word[63] !== 1'b1 || word[32:0] !== ring_key[other][other_set])
      fail($sformatf("replay bank %0d set %0d reads %016x after a free at that address named %09x, expected %09x",
                     other, other_set, word, free_waiting, ring_key[other][other_set]));
    ring_used[free_bank][set] = 1'b0;
    ring_keys.delete(free_waiting);
    expect_item(1, ring_data[other][other_set], 1'b0);
    send_records(0, free_waiting[32:24], free_waiting[23:0], 1, 3'd4, 2);
    send_records(0, ring_key[other][other_set][32:24], ring_key[other][other_set][23:0], 1, 3'd4, 2);
    wait_quiet(48);
    check_expected();
    reg_read(12'h15C, stale[1]);
    if (stale[1] != stale[0] + 1)
      fail($sformatf("STALE_PULLS rose by %0d for PULLs of the freed descriptor and the addressed one, expected 1",
                     stale[1] - stale[0]));

    // A descriptor waiting in the input buffer is not freed by its key. A free
    // of the occupant of one of its places lets it in.
    do begin
      waiting = ring_random_key();
      tries++;
    end while (ring_moves(waiting) != 0 && tries < 200000);
    if (ring_moves(waiting) != 0) begin
      fail("no descriptor without a free place or a one-step move in the filled ring");
      return;
    end
    set = ring_set(0, waiting);
    occupant = ring_key[0][set];
    waiting_data = {waiting, 95'h0F_1000};
    reg_read(12'h168, waits[0]);
    reg_read(12'h16C, moves[0]);
    reg_read(12'h15C, stale[0]);
    begin
      desc_item_t item;
      item.data = waiting_data;
      item.gap = 0;
      desc_queue.push_back(item);
    end
    wait_desc_taken("descriptor without a place");
    wait_cycles(24);
    word = {31'd0, waiting};
    indirect(2, set, 1'b1, word);
    wait_cycles(24);
    for (int bank = 0; bank < 4; bank++) begin
      logic [7:0] place = ring_set(bank, waiting);
      indirect(2, (bank << 8) | place, 1'b0, word);
      if (word[63] !== 1'b1 || word[32:0] !== ring_key[bank][place])
        fail($sformatf("replay bank %0d set %0d reads %016x after a free that named waiting %09x, expected %09x",
                       bank, place, word, waiting, ring_key[bank][place]));
    end
    word = {31'd0, occupant};
    indirect(2, set, 1'b1, word);
    wait_cycles(24);
    indirect(2, set, 1'b0, word);
    if (word[63] !== 1'b1 || word[32:0] !== waiting)
      fail($sformatf("replay bank 0 set %0d reads %016x after the free of occupant %09x, expected waiting %09x", set,
                     word, occupant, waiting));
    ring_key[0][set] = waiting;
    ring_data[0][set] = waiting_data;
    ring_keys.delete(occupant);
    ring_keys[waiting] = 1'b1;
    expect_item(1, waiting_data, 1'b0);
    send_records(1, waiting[32:24], waiting[23:0], 1, 3'd4, 2);
    send_records(1, occupant[32:24], occupant[23:0], 1, 3'd4, 2);
    wait_quiet(48);
    check_expected();
    reg_read(12'h168, waits[1]);
    reg_read(12'h16C, moves[1]);
    reg_read(12'h15C, stale[1]);
    if (waits[1] != waits[0] + 1 || moves[1] != moves[0] || stale[1] != stale[0] + 1)
      fail($sformatf("SET_FULL_WAITS, RELOCATIONS and STALE_PULLS rose by %0d, %0d and %0d, expected 1, 0 and 1",
                     waits[1] - waits[0], moves[1] - moves[0], stale[1] - stale[0]));
  endtask

  // RX0_PULL BIT 17
  // 131,088 stale PULLs on lane 0 alone, below one lookup per core cycle, so
  // the count passes 2^17 with no drop.
  localparam int PULL_COUNT_RECORDS = 131072 + 16;

  task automatic pull_count_run();
    logic [31:0] status;
    logic [31:0] pulls;
    logic [31:0] stale;
    logic [31:0] drops;
    int tries = 0;
    arm_watchdog(200, "the RX0_PULL count run");
    start_engine();
    do begin
      reg_read(12'h008, status);
      tries++;
    end while (!status[0] && tries < 200);
    if (!status[0]) fail("engine not ready");
    for (int i = 0; i < PULL_COUNT_RECORDS; i++) begin
      lane_item_t item;
      item.record = make_record(9'(i % 512), 24'(i), 3'd4);
      item.gap = 0;
      item.timed = 1'b0;
      lane_queue[0].push_back(item);
    end
    while (!lanes_idle()) wait_cycles(1000);
    wait_quiet(48);
    reg_read(12'h10C, pulls);
    reg_read(12'h15C, stale);
    reg_read(12'h138, drops);
    $display("note: RX0_PULL %0d, STALE_PULLS %0d, lane 0 drops %0d", pulls, stale, drops);
    if (drops != 0) fail($sformatf("lane 0 dropped %0d PULLs", drops));
    if (pulls != PULL_COUNT_RECORDS) fail($sformatf("RX0_PULL reads %0d after %0d PULLs", pulls, PULL_COUNT_RECORDS));
    if (stale != PULL_COUNT_RECORDS) fail($sformatf("STALE_PULLS reads %0d after %0d PULLs", stale, PULL_COUNT_RECORDS));
  endtask

  // READ-CLEAR RUN
  // The workload case and then the capacity case, whose traffic reaches two
  // records a cycle, run with COUNTER_READ_CLEAR set while the reader takes
  // every counter in turn. The cases' own counter checks then hold the sum of
  // each counter's reads to the reference model's total.
  task automatic read_clear_run(input string cases);
    string names [2] = '{"workload", "capacity"};
    logic [31:0] value;
    int reads_before;
    int hits_before;
    read_clear_sums = 1'b1;
    axi_shared = 1'b1;
    foreach (names[n]) begin
      reads_before = reader_reads;
      hits_before = reader_hits;
      run_case({cases, "/", names[n], ".txt"});
      reader_stop();
      $display("note: %s case in read-clear mode, %0d counter reads during it, %0d of them nonzero", names[n],
               reader_reads - reads_before, reader_hits - hits_before);
    end

    // Final read of each counter, then nothing may be left at rest
    for (int i = 0; i < COUNTERS; i++) axi_read(12'h100 + 12'(4 * i), value, 1'b0);
    for (int i = 0; i < COUNTERS; i++) begin
      axi_read(12'h100 + 12'(4 * i), value, 1'b0);
      if (last_raw != 0)
        fail($sformatf("counter %03x read %0d at rest right after its final read", 12'h100 + 4 * i, last_raw));
    end
    if (reader_hits < 100)
      fail($sformatf("only %0d of %0d counter reads during traffic returned a count", reader_hits, reader_reads));
    read_clear_sums = 1'b0;
    axi_shared = 1'b0;
  endtask

  // READ-CLEAR MEETING POINTS
  int expected_count [COUNTERS];

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != expected) fail($sformatf("%s: register %03x read %08x, expected %08x", what, addr, value, expected));
  endtask

  task automatic zero_expected();
    for (int i = 0; i < COUNTERS; i++) expected_count[i] = 0;
  endtask

  // Every counter against expected_count, which a clearing read then zeroes
  task automatic check_counters(input string what, input bit clears);
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(12'h100 + 12'(4 * i), value);
      if (value != expected_count[i])
        fail($sformatf("%s: counter %03x read %0d, expected %0d", what, 12'h100 + 4 * i, value, expected_count[i]));
      if (clears) expected_count[i] = 0;
    end
  endtask

  task automatic push_record(input int lane, input logic [39:0] record, input int gap);
    lane_item_t item;
    item.record = record;
    item.gap = gap;
    item.timed = 1'b0;
    lane_queue[lane].push_back(item);
  endtask

  // Records that change no state and send nothing: stale PULLs, parity errors
  // and stale TRIM_RETX on lane 0, stale ACKs, format errors and stale LANDEDs
  // on lane 1. Nine counters advance by known amounts.
  task automatic event_batch();
    for (int i = 0; i < 7; i++) push_record(0, make_record(9'd300, 24'h001000 + 24'(i), 3'd4), 2);
    for (int i = 0; i < 5; i++) push_record(0, make_record(9'd304, 24'h005000 + 24'(i), 3'd1) ^ 40'd1, 2);
    for (int i = 0; i < 3; i++) push_record(0, make_record(9'd302, 24'h003000 + 24'(i), 3'd2), 2);
    for (int i = 0; i < 6; i++) push_record(1, make_record(9'd301, 24'h002000 + 24'(i), 3'd5), 2);
    for (int i = 0; i < 4; i++) push_record(1, make_record(9'd305, 24'h006000 + 24'(i), 3'd7), 2);
    for (int i = 0; i < 9; i++) push_record(1, make_record(9'd303, 24'h004000 + 24'(i), 3'd3), 2);
    expected_count[3] += 7;
    expected_count[23] += 7;
    expected_count[10] += 5;
    expected_count[1] += 3;
    expected_count[9] += 6;
    expected_count[24] += 6;
    expected_count[13] += 4;
    expected_count[7] += 9;
    expected_count[17] += 12;
    wait_quiet(48);
  endtask

  task automatic points_control();
    $display("note: section ID and CONTROL");
    expect_read(12'h000, ID_VALUE, "ID");
    expect_read(12'h004, 32'h0000_0003, "CONTROL after the core reset");
    reg_write(12'h004, 32'h0000_0203);
    expect_read(12'h004, 32'h0000_0203, "CONTROL with COUNTER_READ_CLEAR written 1");
    reg_write_strobe(12'h004, 32'h0000_0003, 4'h1);
    expect_read(12'h004, 32'h0000_0203, "CONTROL after a write of byte 0 alone");
    reg_write(12'h004, 32'h0000_0303);
    expect_read(12'h004, 32'h0000_0203, "CONTROL after COUNTER_CLEAR");
    reg_write_strobe(12'h004, 32'h0000_0000, 4'h2);
    expect_read(12'h004, 32'h0000_0003, "CONTROL after a write of 0 to byte 1 alone");
  endtask

  task automatic points_mode_zero();
    $display("note: section mode 0 reads");
    reg_write(12'h004, 32'h0000_0103);
    zero_expected();
    event_batch();
    check_counters("mode 0, first read", 1'b0);
    check_counters("mode 0, second read", 1'b0);
  endtask

  // Registers, unmapped addresses and counter aliases in mode 1, then the
  // counters, which must still hold every count
  task automatic points_other_reads();
    logic [11:0] aliases [7] = '{12'h300, 12'h500, 12'h700, 12'h900, 12'hB00, 12'hD00, 12'hF00};
    logic [31:0] value;
    $display("note: section reads of other addresses in mode 1");
    reg_write(12'h004, 32'h0000_0203);
    reg_write(12'h010, 32'h0001_0155);
    reg_write(12'h014, 32'h5A5A_0F0F);
    reg_write(12'h018, 32'h0F0F_5A5A);
    expect_read(12'h000, ID_VALUE, "ID in mode 1");
    expect_read(12'h004, 32'h0000_0203, "CONTROL in mode 1");
    reg_read(12'h008, value);
    if (value[3:0] != 4'h7 || value[31:4] != '0) fail($sformatf("STATUS read %08x at rest, expected 00000007", value));
    expect_read(12'h00C, 32'h0000_0010, "DEFAULT_LIMIT in mode 1");
    expect_read(12'h010, 32'h0001_0155, "IND_ADDR in mode 1");
    expect_read(12'h014, 32'h5A5A_0F0F, "IND_DATA_LO in mode 1");
    expect_read(12'h018, 32'h0F0F_5A5A, "IND_DATA_HI in mode 1");
    expect_read(12'h01C, 32'h0000_0000, "IND_CMD in mode 1");
    for (int addr = 'h020; addr < 'h100; addr += 4) expect_read(12'(addr), '0, "unmapped address in mode 1");
    for (int addr = 'h174; addr < 'h200; addr += 4) expect_read(12'(addr), '0, "address above the counters in mode 1");
    foreach (aliases[i]) begin
      expect_read(aliases[i], '0, "unmapped address in mode 1");
      expect_read(aliases[i] + 12'h00C, '0, "unmapped address in mode 1");
      expect_read(aliases[i] + 12'h070, '0, "unmapped address in mode 1");
    end
    check_counters("mode 1, first counter read after reads of other addresses", 1'b1);
    check_counters("mode 1, second counter read", 1'b1);
  endtask

  task automatic points_counter_writes();
    $display("note: section writes to the counters in mode 1");
    event_batch();
    for (int i = 0; i < COUNTERS; i++) reg_write(12'h100 + 12'(4 * i), 32'hFFFF_FFFF);
    for (int i = 0; i < COUNTERS; i++) reg_write(12'h100 + 12'(4 * i), 32'h0000_0000);
    check_counters("mode 1, after writes to every counter", 1'b1);
  endtask

  task automatic points_counter_clear();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] later = '0;
    longint started;
    longint cleared;
    int lost;
    int sent = 400;
    $display("note: section COUNTER_CLEAR and clear-on-read");
    event_batch();
    expect_read(12'h10C, expected_count[3], "RX0_PULL read ahead of COUNTER_CLEAR");
    reg_write(12'h004, 32'h0000_0303);
    zero_expected();
    check_counters("clear-on-read after COUNTER_CLEAR", 1'b1);
    event_batch();
    check_counters("clear-on-read of the events after COUNTER_CLEAR", 1'b1);

    // Offered together, the write goes first
    event_batch();
    fork
      axi_write(12'h004, 32'h0000_0303, 4'hF, 1'b0);
      axi_read(12'h10C, value, 1'b0);
    join
    if (value != 0) fail($sformatf("RX0_PULL read %0d when offered beside COUNTER_CLEAR, expected 0", value));
    zero_expected();
    check_counters("after COUNTER_CLEAR offered beside a read", 1'b1);

    // Under traffic the events between the first read's access and the clear
    // are lost, at most one a cycle, and no later read returns one from before
    send_records(0, 9'd300, 24'h010000, sent, 3'd4, 0);
    wait_cycles(100);
    started = core_cycle;
    reg_read(12'h10C, first);
    reg_write(12'h004, 32'h0000_0303);
    cleared = core_cycle;
    repeat (3) begin
      wait_cycles(20);
      reg_read(12'h10C, value);
      later += value;
    end
    wait_quiet(48);
    reg_read(12'h10C, value);
    later += value;
    lost = sent - int'(first) - int'(later);
    $display("note: %0d stale PULLs, %0d read ahead of COUNTER_CLEAR, %0d after it, %0d lost in %0d cycles", sent,
             first, later, lost, cleared - started);
    if (first == 0 || lost < 0 || lost > cleared - started)
      fail($sformatf("RX0_PULL read %0d before COUNTER_CLEAR and %0d after it for %0d PULLs, so %0d lost in %0d cycles",
                     first, later, sent, lost, cleared - started));
    reg_write(12'h004, 32'h0000_0303);
    zero_expected();
  endtask

  // The AXI side hands over one access at a time, writes first
  task automatic points_mode_write();
    logic [31:0] value;
    axi_access_t access;
    $display("note: section COUNTER_READ_CLEAR written while a read is out");
    reg_write(12'h004, 32'h0000_0003);
    event_batch();
    fork
      axi_write(12'h004, 32'h0000_0203, 4'hF, 1'b0);
      axi_read(12'h10C, value, 1'b0);
    join
    if (value != expected_count[3])
      fail($sformatf("RX0_PULL read %0d beside the write of mode 1, expected %0d", value, expected_count[3]));
    expected_count[3] = 0;
    check_counters("mode 1 written beside a read, which clears", 1'b1);

    event_batch();
    fork
      axi_write(12'h004, 32'h0000_0003, 4'hF, 1'b0);
      axi_read(12'h10C, value, 1'b0);
    join
    if (value != expected_count[3])
      fail($sformatf("RX0_PULL read %0d beside the write of mode 0, expected %0d", value, expected_count[3]));
    check_counters("mode 0 written beside a read, which keeps the count", 1'b0);

    // Read data held back while mode 0 is written, so the read came first
    reg_write(12'h004, 32'h0000_0203);
    check_counters("mode 1 before the held read", 1'b1);
    event_batch();
    access.addr = 12'h10C;
    access.data = expected_count[3];
    access.mask = '1;
    access.strb = 4'h0;
    access.address_delay = 0;
    access.data_delay = 0;
    access.response_delay = 12;
    axi_reads.push_back(access);
    fork
      axi_read_stream();
      begin
        wait (s_axi_rvalid === 1'b1);
        axi_write(12'h004, 32'h0000_0003, 4'hF, 1'b0);
        if (s_axi_rvalid !== 1'b1) fail("read data taken before the write of mode 0 was answered");
      end
    join
    expected_count[3] = 0;
    check_counters("mode 0 written while a clearing read was out", 1'b0);
    check_counters("mode 0, second read", 1'b0);
  endtask

  // rst_cfg_n at a later core cycle on each pass. Once the read has been
  // issued its count is lost, and before that nothing changes.
  task automatic points_cfg_reset();
    logic [31:0] value;
    logic [31:0] returned;
    longint answered_at;
    bit was_answered;
    int pending = 0;
    int stale = 0;
    int kept = 0;
    int lost = 0;
    int answered = 0;
    int first_lost = -1;
    $display("note: section rst_cfg_n during a clear-on-read");
    reg_write(12'h004, 32'h0000_0303);
    zero_expected();
    for (int delay = 0; delay <= 24; delay++) begin
      send_records(0, 9'd300, 24'h001000, 5, 3'd4, 2);
      wait_quiet(48);
      pending += 5;
      stale += 5;
      answered_at = axi_cycle;
      fork
        axi_read(12'h10C, returned, 1'b1);
        begin
          wait_cycles(delay);
          apply_reset(1, 8);
        end
      join
      was_answered = axi_cycle != answered_at;
      reg_read(12'h10C, value);
      if (was_answered) begin
        if (returned != pending)
          fail($sformatf("RX0_PULL read %0d before rst_cfg_n %0d cycles after it, expected %0d", returned, delay,
                         pending));
        answered++;
        if (value != 0) fail($sformatf("RX0_PULL read %0d after a read answered before rst_cfg_n, expected 0", value));
      end else if (value == pending) begin
        kept++;
        if (first_lost >= 0)
          fail($sformatf("rst_cfg_n %0d cycles after the read kept the count, %0d cycles lost it", delay, first_lost));
      end else if (value == 0) begin
        lost++;
        if (first_lost < 0) first_lost = delay;
      end else begin
        fail($sformatf("RX0_PULL read %0d after rst_cfg_n %0d cycles after a read, expected %0d or 0", value, delay,
                       pending));
      end
      pending = 0;
    end
    $display("note: rst_cfg_n after a counter read: count kept %0d times, lost %0d (from %0d cycles on), read answered %0d",
             kept, lost, first_lost, answered);
    if (kept == 0 || lost == 0) fail("the rst_cfg_n passes did not reach both sides of the read's issue");
    expect_read(12'h15C, stale, "STALE_PULLS after the rst_cfg_n passes");
    expect_read(12'h004, 32'h0000_0203, "CONTROL after rst_cfg_n");
    expect_read(12'h000, ID_VALUE, "ID after rst_cfg_n");
  endtask

  // Both lanes faster than the core repeat TRIMs of holes already set, so
  // both FIFOs stay full and every cycle brings two DUPLICATES events
  task automatic points_event_cycles();
    logic [23:0] holes [2][16];
    logic [11:0] places [5] = '{12'h140, 12'h100, 12'h114, 12'h138, 12'h13C};
    logic [31:0] sum [5] = '{0, 0, 0, 0, 0};
    logic [31:0] value;
    longint first_cycle = -1;
    longint last_cycle;
    logic [31:0] during = '0;
    int flood_reads = 0;
    int sent = 1500;
    $display("note: section clear-on-read in cycles with events");
    for (int i = 0; i < 16; i++) begin
      holes[0][i] = 24'(16 * (i % 4) + i / 4);
      holes[1][i] = 24'(64 + 16 * (i % 4) + i / 4);
      expect_item(0, pull_value(9'd20, holes[0][i]), 1'b0);
      expect_item(0, pull_value(9'd21, holes[1][i]), 1'b0);
      push_record(0, make_record(9'd20, holes[0][i], 3'd1), 2);
      push_record(1, make_record(9'd21, holes[1][i], 3'd1), 2);
    end
    wait_quiet(48);
    check_expected();
    reg_write(12'h004, 32'h0000_0303);

    rx_ps = '{550, 600};
    for (int i = 0; i < sent; i++) begin
      push_record(0, make_record(9'd20, holes[0][i % 16], 3'd1), 0);
      push_record(1, make_record(9'd21, holes[1][i % 16], 3'd1), 0);
    end
    wait_cycles(60);
    while (!lanes_idle()) begin
      foreach (places[p]) begin
        reg_read(places[p], value);
        sum[p] += value;
        if (p == 0 && lane_queue[0].size() > 20 && lane_queue[1].size() > 20) begin
          if (first_cycle >= 0) during += value;
          else first_cycle = axi_cycle;
          last_cycle = axi_cycle;
          flood_reads++;
        end
      end
    end
    wait_quiet(48);
    rx_ps = '{1000, 1000};
    foreach (places[p]) begin
      reg_read(places[p], value);
      sum[p] += value;
    end
    $display("note: %0d DUPLICATES reads under full FIFOs, %0.3f events a cycle between them", flood_reads,
             real'(during) / real'(last_cycle - first_cycle));
    if (flood_reads < 4) fail($sformatf("only %0d DUPLICATES reads while both FIFOs were full", flood_reads));
    if (sum[1] + sum[3] != sent)
      fail($sformatf("lane 0: RX0_TRIM reads add up to %0d and RX0_FIFO_DROPS to %0d, expected a sum of %0d", sum[1],
                     sum[3], sent));
    if (sum[2] + sum[4] != sent)
      fail($sformatf("lane 1: RX1_TRIM reads add up to %0d and RX1_FIFO_DROPS to %0d, expected a sum of %0d", sum[2],
                     sum[4], sent));
    if (sum[0] != sum[1] + sum[2])
      fail($sformatf("DUPLICATES reads add up to %0d, the TRIMs taken to %0d", sum[0], sum[1] + sum[2]));
    $display("note: %0d and %0d TRIMs taken, %0d and %0d dropped, %0d duplicates", sum[1], sum[2], sum[3], sum[4],
             sum[0]);
  endtask

  task automatic points_core_reset();
    logic [31:0] value;
    longint answered_at;
    logic [31:0] status;
    int tries = 0;
    $display("note: section rst_core_n in mode 1");
    reg_write(12'h004, 32'h0000_0303);
    zero_expected();
    event_batch();
    answered_at = axi_cycle;
    fork
      axi_read(12'h10C, value, 1'b1);
      begin
        wait_cycles(5);
        axi_abort = 1'b1;
        apply_reset(0, 8);
        axi_abort = 1'b0;
      end
    join

    // cfg_clk stops in the core reset, so the response is taken once it runs
    if (axi_cycle == answered_at) begin
      while (core_run_cycles <= 8) @(posedge core_clk);
      cfg_edge();
      #(DRIVE_NS);
      s_axi_rready = 1'b1;
      do begin
        cfg_edge();
        tries++;
      end while (s_axi_rvalid !== 1'b1 && tries < 2000);
      value = s_axi_rdata;
      if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00) fail("no OKAY response to a counter read out at rst_core_n");
    end
    if (axi_cycle != answered_at)
      fail("the counter read was answered before rst_core_n, so it was not out at the reset");
    else if (value != expected_count[3] && value != 0)
      fail($sformatf("RX0_PULL read %0d across rst_core_n, expected %0d or 0", value, expected_count[3]));
    else
      $display("note: counter read out at rst_core_n answered with %0d", value);
    #(DRIVE_NS);
    s_axi_rready = 1'b0;
    tries = 0;
    do begin
      reg_read(12'h008, status);
      tries++;
    end while (!status[0] && tries < 200);
    if (!status[0]) fail("engine not ready after the core reset");
    expect_read(12'h004, 32'h0000_0003, "CONTROL after rst_core_n");
    zero_expected();
    check_counters("after rst_core_n", 1'b0);
    event_batch();
    check_counters("mode 0 after rst_core_n, first read", 1'b0);
    check_counters("mode 0 after rst_core_n, second read", 1'b0);
  endtask

  task automatic read_clear_points();
    logic [31:0] status;
    int tries = 0;
    arm_watchdog(80, "the read-clear meeting points");
    rx_ps = '{1000, 1000};
    engine_start();
    do begin
      reg_read(12'h008, status);
      tries++;
    end while (!status[0] && tries < 200);
    if (!status[0]) fail("engine not ready");
    points_control();
    points_mode_zero();
    points_other_reads();
    points_counter_writes();
    points_counter_clear();
    points_mode_write();
    points_cfg_reset();
    points_event_cycles();
    points_core_reset();
  endtask

  task automatic directed_sections(input string test);
    case (test)
      "credit": begin
        arm_watchdog(40, "the credit sections");
        credit_lowered_limit(1'b1);
        credit_lowered_limit(1'b0);
        credit_restored();
      end
      "replay": begin
        arm_watchdog(90, "the replay sections");
        replay_waiting_entry();
        replay_tag_read_load();
        replay_free_relocation();
      end
      "reset_core": begin
        arm_watchdog(20, "the core reset sections");
        reset_mid_handshake();
        reset_read_edge(1'b1);
        reset_read_edge(1'b0);
      end
      default: ;
    endcase
  endtask

  initial begin
    string test;
    string cases = "tests/cases";
    real period_ns;
    int fill = 0;
    int seed = 0;
    string fill_name [3] = '{"zero", "all ones", "random"};
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("cases=%s", cases));
    if ($value$plusargs("period_ns=%f", period_ns)) core_ps = int'(period_ns * 1000.0 + 0.5);
    void'($value$plusargs("verilator+rand+reset+%d", fill));
    void'($value$plusargs("verilator+seed+%d", seed));
    $display("note: run %s, core_clk period %0d ps, power-up state %s, seed %0d", test, core_ps,
             fill_name[fill % 3], seed);
    if (test == "pull_count") begin
      pull_count_run();
    end else if (test == "read_clear") begin
      read_clear_run(cases);
    end else if (test == "read_clear_points") begin
      read_clear_points();
    end else begin
      run_case({cases, "/", test, ".txt"});
      directed_sections(test);

      // Clear-on-read sections after the case, each from a fresh reset
      if ($test$plusargs("read_clear")) begin
        read_clear_points();
        read_clear_run(cases);
      end
    end
    if (lane_edges_checked == 0) fail("no core_clk edge reached the lane clock and data check");
    $display("note: lane clocks checked at %0d core_clk edges, lane data changed at %0d of them on lane 0 and %0d on lane 1",
             lane_edges_checked, lane_data_edges[0], lane_data_edges[1]);
    if (errors == 0) begin
      $display("note: %0d beats checked, %0d descriptors sent, %0d and %0d records sent",
               beats_seen, desc_transfers, lane_sent[0], lane_sent[1]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
