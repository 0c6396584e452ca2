// AXI4-Lite slave on cfg_clk that hands each access to the core-side registers.
module lre_axi_slave (
  input  logic        cfg_clk,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,

  input  logic        s_axi_awvalid,
  input  logic [11:0] s_axi_awaddr,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rready,

  output logic        req_valid,
  output logic        req_write,
  output logic [9:0]  req_addr,     // word address
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        core_ready
);

  // RESETS
  // slave_up releases with rst_cfg_n. core_up falls at once with rst_core_n and
  // rises two cfg_clk edges after cfg_clk restarts, so the slave always sees at
  // least one edge of a core reset even though cfg_clk stops during it.
  // Both fall at any instant, so no decision flop takes them as data. Each
  // falls into slave_active or core_active only through a cfg_clk flop, one
  // edge late, while its release, which is synchronous, passes at once. Every
  // flop of the slave then sees one value of each at every edge.
  logic slave_up;
  logic core_up;
  logic slave_up_q;
  logic core_up_q;
  logic slave_active;
  logic core_active;

  lre_reset_sync u_slave_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (slave_up)
  );

  lre_reset_sync u_core_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_up)
  );

  always_ff @(posedge cfg_clk) begin
    slave_up_q <= slave_up;
    core_up_q  <= core_up;
  end

  assign slave_active = slave_up | slave_up_q;
  assign core_active = core_up | core_up_q;

  // CHANNEL STATE
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic        write_sent_q;
  logic        read_sent_q;
  logic        req_valid_q;
  logic        req_write_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [9:0]  aw_addr_q;
  logic [9:0]  ar_addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [31:0] rdata_q;

  logic awready;
  logic wready;
  logic arready;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic b_fire;
  logic r_fire;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic accept_open;
  logic issue_open;
  logic issue_write;
  logic issue_read;
  logic resp_taken;
  logic abort;

  // A ready output and the handshake that the slave sees are the same signal at
  // every cfg_clk edge, so the master and the slave agree on each transfer. A
  // core reset lowers the readies at the next cfg_clk edge, which the divider
  // always makes. The raw slave_up lowers them at once at a cfg reset, which
  // resets the master too, and keeps the outputs low before cfg_clk first runs.
  assign awready = awready_q & slave_up & core_active;
  assign wready = wready_q & slave_up & core_active;
  assign arready = arready_q & slave_up & core_active;
  assign s_axi_awready = awready;
  assign s_axi_wready = wready;
  assign s_axi_arready = arready;
  // Valid outputs are masked until the slave's reset has ended, since cfg_clk is
  // stopped while the core reset holds the divider and their flops keep their
  // power-up state until its first edge.
  assign s_axi_bvalid = bvalid_q & slave_up;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rvalid = rvalid_q & slave_up;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = 2'b00;

  assign aw_fire = s_axi_awvalid & awready_q & slave_active & core_active;
  assign w_fire = s_axi_wvalid & wready_q & slave_active & core_active;
  assign ar_fire = s_axi_arvalid & arready_q & slave_active & core_active;
  assign b_fire = bvalid_q & s_axi_bready;
  assign r_fire = rvalid_q & s_axi_rready;

  // A channel stays held from its handshake until its response is taken
  assign aw_held_next = (aw_held_q | aw_fire) & ~b_fire;
  assign w_held_next = (w_held_q | w_fire) & ~b_fire;
  assign ar_held_next = (ar_held_q | ar_fire) & ~r_fire;

  assign accept_open = core_active & core_ready;

  // REQUESTS TO THE CORE SIDE
  // One request is out at a time and writes go first. A request still out when
  // the slave sees the core reset is answered here with OKAY and read data 0,
  // since the registers lost it. Held channels not yet sent wait for core_ready.
  assign issue_open = ~req_valid_q & core_active & core_ready;
  assign issue_write = issue_open & aw_held_q & w_held_q & ~write_sent_q;
  assign issue_read = issue_open & ar_held_q & ~read_sent_q & ~issue_write;
  assign resp_taken = req_valid_q & resp_valid;
  assign abort = req_valid_q & ~core_active;

  always_ff @(posedge cfg_clk) begin
    if (!slave_active) begin
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
      arready_q    <= 1'b0;
      aw_held_q    <= 1'b0;
      w_held_q     <= 1'b0;
      ar_held_q    <= 1'b0;
      write_sent_q <= 1'b0;
      read_sent_q  <= 1'b0;
      req_valid_q  <= 1'b0;
      req_write_q  <= 1'b0;
      bvalid_q     <= 1'b0;
      rvalid_q     <= 1'b0;
    end
    else begin
      awready_q <= accept_open & ~aw_held_next;
      wready_q  <= accept_open & ~w_held_next;
      arready_q <= accept_open & ~ar_held_next;
      aw_held_q <= aw_held_next;
      w_held_q  <= w_held_next;
      ar_held_q <= ar_held_next;

      if (issue_write) begin
        req_valid_q  <= 1'b1;
        req_write_q  <= 1'b1;
        write_sent_q <= 1'b1;
      end
      else if (issue_read) begin
        req_valid_q <= 1'b1;
        req_write_q <= 1'b0;
        read_sent_q <= 1'b1;
      end
      else if (resp_taken | abort) begin
        req_valid_q <= 1'b0;
      end

      if (b_fire) begin
        write_sent_q <= 1'b0;
      end
      if (r_fire) begin
        read_sent_q <= 1'b0;
      end

      if ((resp_taken | abort) & req_write_q) begin
        bvalid_q <= 1'b1;
      end
      else if (b_fire) begin
        bvalid_q <= 1'b0;
      end

      if ((resp_taken | abort) & ~req_write_q) begin
        rvalid_q <= 1'b1;
      end
      else if (r_fire) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // CHANNEL PAYLOADS
  always_ff @(posedge cfg_clk) begin
    if (aw_fire) begin
      aw_addr_q <= s_axi_awaddr[11:2];
    end
    if (w_fire) begin
      wdata_q <= s_axi_wdata;
      wstrb_q <= s_axi_wstrb;
    end
    if (ar_fire) begin
      ar_addr_q <= s_axi_araddr[11:2];
    end
    if (resp_taken & ~req_write_q) begin
      rdata_q <= resp_rdata;
    end
    else if (abort & ~req_write_q) begin
      rdata_q <= '0;
    end
  end

  assign req_valid = req_valid_q;
  assign req_write = req_write_q;
  assign req_addr = req_write_q ? aw_addr_q : ar_addr_q;
  assign req_wdata = wdata_q;
  assign req_wstrb = wstrb_q;

endmodule
