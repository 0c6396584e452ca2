`timescale 1ns/1ps

module lre_reset_edge_tb;

  localparam real DRIVE_NS = 0.1;
  localparam int AXI_TIMEOUT_CYCLES = 2000;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4502;
  localparam logic [31:0] LIMIT_RESET = 32'h0000_0010;
  localparam int DESCRIPTORS = 3;

  // Decision flops of the slave, in the order of slave_state
  localparam int STATE_BITS = 12;
  localparam string STATE_NAMES [STATE_BITS] = '{"awready_q", "wready_q", "arready_q", "aw_held_q", "w_held_q",
                                                 "ar_held_q", "write_sent_q", "read_sent_q", "req_valid_q",
                                                 "req_write_q", "bvalid_q", "rvalid_q"};

  // CLOCKS
  int core_ps = 889;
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
    #0.13ns;
    forever begin
      #0.5ns rx_fclk0 = 1'b1;
      #0.5ns rx_fclk0 = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #0.61ns;
    forever begin
      #0.5ns rx_fclk1 = 1'b1;
      #0.5ns rx_fclk1 = 1'b0;
    end
  end

  // DESIGN
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_rx0_n = 1'b1;
  logic rst_rx1_n = 1'b1;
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
  logic [3:0] s_axi_wstrb = 4'hF;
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
  logic [9:0] scan_out;

  lre dut (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_rx0_n(rst_rx0_n),
    .rst_rx1_n(rst_rx1_n),
    .rx_fclk0(rx_fclk0),
    .rx0_valid(1'b0),
    .rx0_data(40'd0),
    .rx_fclk1(rx_fclk1),
    .rx1_valid(1'b0),
    .rx1_data(40'd0),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // SHADOW SLAVE
  // A zero-delay simulation cannot show a reset that falls inside the setup
  // window of a cfg_clk edge, so the state that such a fall can leave is set
  // up by hand. The shadow takes exactly the inputs of the design's slave,
  // except that its reset pin falls just before edge E while the design's
  // falls just after E. Right after E the decision flops that differ between
  // the two are those whose next state took the raw reset, and a flop copied
  // from the shadow gives the state in which those flops resolved the fall
  // apart. A slave whose flops see the reset only through its flop copies
  // gives two equal copies, and nothing changes.
  logic shadow_rst_core_n = 1'b1;
  logic shadow_rst_cfg_n = 1'b1;

  lre_axi_slave shadow (
    .cfg_clk(dut.cfg_clk),
    .rst_cfg_n(shadow_rst_cfg_n),
    .rst_core_n(shadow_rst_core_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awready(),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wready(),
    .s_axi_bvalid(),
    .s_axi_bresp(),
    .s_axi_bready(s_axi_bready),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arready(),
    .s_axi_rvalid(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rready(s_axi_rready),
    .req_valid(),
    .req_write(),
    .req_addr(),
    .req_wdata(),
    .req_wstrb(),
    .resp_valid(dut.resp_valid),
    .resp_rdata(dut.resp_rdata),
    .core_ready(dut.core_ready)
  );

  function automatic logic [STATE_BITS-1:0] design_state();
    return {dut.u_axi_slave.awready_q, dut.u_axi_slave.wready_q, dut.u_axi_slave.arready_q,
            dut.u_axi_slave.aw_held_q, dut.u_axi_slave.w_held_q, dut.u_axi_slave.ar_held_q,
            dut.u_axi_slave.write_sent_q, dut.u_axi_slave.read_sent_q, dut.u_axi_slave.req_valid_q,
            dut.u_axi_slave.req_write_q, dut.u_axi_slave.bvalid_q, dut.u_axi_slave.rvalid_q};
  endfunction

  function automatic logic [STATE_BITS-1:0] shadow_state();
    return {shadow.awready_q, shadow.wready_q, shadow.arready_q, shadow.aw_held_q, shadow.w_held_q,
            shadow.ar_held_q, shadow.write_sent_q, shadow.read_sent_q, shadow.req_valid_q, shadow.req_write_q,
            shadow.bvalid_q, shadow.rvalid_q};
  endfunction

  function automatic string state_names(input logic [STATE_BITS-1:0] bits);
    string text = "";
    for (int i = 0; i < STATE_BITS; i++)
      if (bits[STATE_BITS - 1 - i]) text = {text, text == "" ? "" : " ", STATE_NAMES[i]};
    return text == "" ? "none" : text;
  endfunction

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  initial begin
    #200us;
    $display("BENCH ERROR watchdog: 200 us passed");
    $display("BENCH FAIL");
    $finish;
  end

  // AXI MASTER
  // Launches and samples on the core edges that cfg_phase marks as cfg_clk edges
  task automatic cfg_edge();
    int guard = 0;
    do begin
      @(posedge core_clk);
      guard++;
    end while (cfg_phase !== 1'b1 && guard < 4);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int cycles = 0;
    cfg_edge();
    #(DRIVE_NS);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_bready = 1'b1;
    while (!(address_done && data_done && s_axi_bvalid === 1'b1) && cycles < AXI_TIMEOUT_CYCLES) begin
      cfg_edge();
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      #(DRIVE_NS);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      cycles++;
    end
    if (cycles >= AXI_TIMEOUT_CYCLES) fail($sformatf("write to %03x timed out", addr));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit address_done = 1'b0;
    int cycles = 0;
    data = '0;
    cfg_edge();
    #(DRIVE_NS);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_rready = 1'b1;
    while (cycles < AXI_TIMEOUT_CYCLES) begin
      cfg_edge();
      if (s_axi_arvalid && s_axi_arready) address_done = 1'b1;
      if (address_done && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        break;
      end
      #(DRIVE_NS);
      if (address_done) s_axi_arvalid = 1'b0;
      cycles++;
    end
    if (cycles >= AXI_TIMEOUT_CYCLES) fail($sformatf("read of %03x timed out", addr));
    #(DRIVE_NS);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register %03x read %08x, expected %08x", what, addr, data, expected));
  endtask

  // Offers a write and returns at the cfg_clk edge that takes both its
  // channels, the edge ahead of its handover
  task automatic write_handshake(input logic [11:0] addr, input logic [31:0] data);
    int cycles = 0;
    cfg_edge();
    #(DRIVE_NS);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_bready = 1'b1;
    do begin
      cfg_edge();
      cycles++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && cycles < AXI_TIMEOUT_CYCLES);
    if (cycles >= AXI_TIMEOUT_CYCLES) fail($sformatf("write to %03x not taken", addr));
  endtask

  // RESETS
  task automatic wait_ready();
    logic [31:0] status;
    int tries = 0;
    do begin
      axi_read(12'h008, status);
      tries++;
    end while (!status[0] && tries < 200);
    if (!status[0]) fail("engine not ready after the reset");
  endtask

  // Every domain of the design and of the shadow
  task automatic reset_all();
    if (clocks_on) @(posedge core_clk);
    #(core_ps * 1ps / 3);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rx0_n = 1'b0;
    rst_rx1_n = 1'b0;
    shadow_rst_core_n = 1'b0;
    shadow_rst_cfg_n = 1'b0;
    clocks_on = 1'b1;
    repeat (16) @(posedge core_clk);
    #(core_ps * 1ps / 3);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_rx0_n = 1'b1;
    rst_rx1_n = 1'b1;
    shadow_rst_core_n = 1'b1;
    shadow_rst_cfg_n = 1'b1;
    wait_ready();
  endtask

  // Reset of one domain, core (0) or cfg (1), that falls 300 ps ahead of the
  // next cfg_clk edge E for the shadow and 100 ps after E for the design.
  // Right after E the flop named by copy is taken from the shadow.
  task automatic reset_at_edge(input int which, input string copy);
    logic [STATE_BITS-1:0] ahead;
    logic [STATE_BITS-1:0] differ;
    string reset_name = "rst_cfg_n";
    if (which == 0) reset_name = "rst_core_n";
    @(posedge core_clk);
    #((core_ps - 400) * 1ps);
    ahead = design_state() ^ shadow_state();
    if (ahead != '0) fail($sformatf("shadow out of step with the slave ahead of edge E: %s", state_names(ahead)));
    #0.1ns;
    if (which == 0) shadow_rst_core_n = 1'b0;
    else shadow_rst_cfg_n = 1'b0;
    @(posedge core_clk);
    if (cfg_phase !== 1'b1) fail("reset edge E is not a cfg_clk edge");
    #0.1ns;
    if (which == 0) rst_core_n = 1'b0;
    else rst_cfg_n = 1'b0;
    #0.1ns;
    differ = design_state() ^ shadow_state();
    $display("note: %s at edge E, flops that took the raw reset: %s", reset_name, state_names(differ));
    if (differ != '0) fail($sformatf("slave flops whose next state at edge E took the raw reset: %s",
                                     state_names(differ)));
    case (copy)
      "req_valid_q": dut.u_axi_slave.req_valid_q = shadow.req_valid_q;
      "req_write_q": dut.u_axi_slave.req_write_q = shadow.req_write_q;
      default: fail($sformatf("no copy of %s", copy));
    endcase
    repeat (8) @(posedge core_clk);
    #(core_ps * 1ps / 3);
    if (which == 0) begin
      rst_core_n = 1'b1;
      shadow_rst_core_n = 1'b1;
    end else begin
      rst_cfg_n = 1'b1;
      shadow_rst_cfg_n = 1'b1;
    end
  endtask

  // CORE RESET AT A WRITE'S HANDOVER
  // The write to DEFAULT_LIMIT is handed over at E, the cfg_clk edge after
  // its channels were taken. The design keeps write_sent_q from the edge and
  // takes req_valid_q from the shadow. After the reset and its sweep the write
  // must be answered, made or lost, and the channels must open again.
  task automatic core_reset_write();
    logic [31:0] limit;
    bit answered;
    int cycles = 0;
    $display("note: section core reset at the handover of a write");
    reset_all();
    write_handshake(12'h00C, 32'h0000_005A);
    #(DRIVE_NS);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    reset_at_edge(0, "req_valid_q");
    do begin
      cfg_edge();
      answered = s_axi_bvalid === 1'b1;
      cycles++;
    end while (!answered && cycles < AXI_TIMEOUT_CYCLES);
    #(DRIVE_NS);
    s_axi_bready = 1'b0;
    if (!answered) begin
      fail("write handed over at the core reset never answered");
      return;
    end
    wait_ready();
    axi_read(12'h00C, limit);
    if (limit !== 32'h0000_005A && limit !== LIMIT_RESET)
      fail($sformatf("DEFAULT_LIMIT read %08x after a write of 5a across the core reset", limit));
    else if (limit === LIMIT_RESET)
      $display("note: the write handed over at the core reset was lost");
    else
      $display("note: the write handed over at the core reset was made");
    axi_write(12'h00C, 32'h0000_0033);
    check_read(12'h00C, 32'h0000_0033, "write after the core reset");
  endtask

  // CFG RESET AT A WRITE'S HANDOVER
  // In clear-on-read mode the last read took DESCRIPTORS_WRITTEN, so the
  // slave's read address names it, and three descriptors follow. The write to
  // DEFAULT_LIMIT is handed over at E with rst_cfg_n at that edge, and the
  // design keeps req_valid_q from the edge and takes req_write_q from the
  // shadow. The core side may make the write, but no read: the counter must
  // still hold the three descriptors.
  task automatic cfg_reset_write();
    logic [31:0] count;
    logic [31:0] limit;
    $display("note: section cfg reset at the handover of a write");
    reset_all();
    axi_write(12'h004, 32'h0000_0203);
    check_read(12'h154, 32'h0, "DESCRIPTORS_WRITTEN ahead of the descriptors");
    for (int i = 0; i < DESCRIPTORS; i++) begin
      @(posedge core_clk);
      #(DRIVE_NS);
      desc_valid = 1'b1;
      desc_data = {9'(40 + i), 24'h00A000 + 24'(i), 95'h5A};
      do @(posedge core_clk); while (desc_ready !== 1'b1);
      #(DRIVE_NS);
      desc_valid = 1'b0;
    end
    repeat (8) @(posedge core_clk);
    write_handshake(12'h00C, 32'h0000_0077);
    #(DRIVE_NS);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    reset_at_edge(1, "req_write_q");
    repeat (8) @(posedge core_clk);
    axi_read(12'h154, count);
    if (count !== DESCRIPTORS)
      fail($sformatf("DESCRIPTORS_WRITTEN read %0d after the cfg reset, expected %0d: a read that the slave %s",
                     count, DESCRIPTORS, "never issued was made"));
    axi_read(12'h00C, limit);
    if (limit !== 32'h0000_0077 && limit !== LIMIT_RESET)
      fail($sformatf("DEFAULT_LIMIT read %08x after a write of 77 across the cfg reset", limit));
    else if (limit === LIMIT_RESET)
      $display("note: the write handed over at the cfg reset was not made");
    else
      $display("note: the write handed over at the cfg reset was made");
    check_read(12'h000, ID_VALUE, "ID after the cfg reset");
  endtask

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_ps = int'(period_ns * 1000.0 + 0.5);
    $display("note: reset edges of the AXI slave, core_clk period %0d ps", core_ps);
    core_reset_write();
    cfg_reset_write();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
