// Sualocin-LRE loss recovery engine, top level.
module lre #(
  parameter int BITMAP_BANKS = 8
) (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rx_fclk0,
  input  logic         rx0_valid,
  input  logic [39:0]  rx0_data,
  input  logic         rx_fclk1,
  input  logic         rx1_valid,
  input  logic [39:0]  rx1_data,
  output logic         tx_fclk0,
  output logic [71:0]  tx0_data,
  output logic         tx_fclk1,
  output logic [71:0]  tx1_data,
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,
  input  logic         s_axi_awvalid,
  input  logic [11:0]  s_axi_awaddr,
  output logic         s_axi_awready,
  input  logic         s_axi_wvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_wready,
  output logic         s_axi_bvalid,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_bready,
  input  logic         s_axi_arvalid,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_arready,
  output logic         s_axi_rvalid,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         s_axi_rready,
  output logic         cfg_phase,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic cfg_clk;

  lre_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  // The core reset falls at any instant. The divider flop, which makes cfg_clk,
  // and the cfg_phase flop, which follows it, take its assertion one core_clk
  // edge late through core_rst_q, so that it never changes their next state at
  // the edge at which it falls. Its release, which is synchronous, they take
  // with every other core flop.
  logic core_rst_q;
  logic phase_rst_n;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  assign phase_rst_n = core_rst_n | core_rst_q;

  lre_clock_divider u_clock_divider (
    .core_clk  (core_clk),
    .rst_n     (phase_rst_n),
    .test_mode (test_mode),
    .cfg_clk   (cfg_clk)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // INBOUND LANES
  logic [1:0]  lane_enable;
  logic        fifo0_valid;
  logic [39:0] fifo0_data;
  logic        fifo0_read;
  logic [1:0]  fifo0_drops;
  logic        fifo1_valid;
  logic [39:0] fifo1_data;
  logic        fifo1_read;
  logic [1:0]  fifo1_drops;

  lre_rx_lane u_rx_lane0 (
    .rx_clk      (rx_fclk0),
    .rx_rst_n    (rst_rx0_n),
    .rx_valid    (rx0_valid),
    .rx_data     (rx0_data),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_enable (lane_enable[0]),
    .fifo_valid  (fifo0_valid),
    .fifo_data   (fifo0_data),
    .fifo_read   (fifo0_read),
    .fifo_drops  (fifo0_drops)
  );

  lre_rx_lane u_rx_lane1 (
    .rx_clk      (rx_fclk1),
    .rx_rst_n    (rst_rx1_n),
    .rx_valid    (rx1_valid),
    .rx_data     (rx1_data),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_enable (lane_enable[1]),
    .fifo_valid  (fifo1_valid),
    .fifo_data   (fifo1_data),
    .fifo_read   (fifo1_read),
    .fifo_drops  (fifo1_drops)
  );

  // DECODER
  logic        engine_ready;
  logic        rcv0_valid;
  logic [2:0]  rcv0_type;
  logic [8:0]  rcv0_conn;
  logic [23:0] rcv0_psn;
  logic        rcv0_ready;
  logic        rcv1_valid;
  logic [2:0]  rcv1_type;
  logic [8:0]  rcv1_conn;
  logic [23:0] rcv1_psn;
  logic        rcv1_ready;
  logic        snd0_valid;
  logic        snd0_ack;
  logic [8:0]  snd0_conn;
  logic [23:0] snd0_psn;
  logic        snd0_ready;
  logic        snd1_valid;
  logic        snd1_ack;
  logic [8:0]  snd1_conn;
  logic [23:0] snd1_psn;
  logic        snd1_ready;
  logic        ev_rx0_trim;
  logic        ev_rx0_trim_retx;
  logic        ev_rx0_landed;
  logic        ev_rx0_pull;
  logic        ev_rx0_ack;
  logic        ev_rx0_parity_error;
  logic        ev_rx0_format_error;
  logic        ev_rx1_trim;
  logic        ev_rx1_trim_retx;
  logic        ev_rx1_landed;
  logic        ev_rx1_pull;
  logic        ev_rx1_ack;
  logic        ev_rx1_parity_error;
  logic        ev_rx1_format_error;

  lre_decoder u_decoder (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .engine_ready        (engine_ready),
    .fifo0_valid         (fifo0_valid),
    .fifo0_data          (fifo0_data),
    .fifo0_read          (fifo0_read),
    .rcv0_valid          (rcv0_valid),
    .rcv0_type           (rcv0_type),
    .rcv0_conn           (rcv0_conn),
    .rcv0_psn            (rcv0_psn),
    .rcv0_ready          (rcv0_ready),
    .snd0_valid          (snd0_valid),
    .snd0_ack            (snd0_ack),
    .snd0_conn           (snd0_conn),
    .snd0_psn            (snd0_psn),
    .snd0_ready          (snd0_ready),
    .fifo1_valid         (fifo1_valid),
    .fifo1_data          (fifo1_data),
    .fifo1_read          (fifo1_read),
    .rcv1_valid          (rcv1_valid),
    .rcv1_type           (rcv1_type),
    .rcv1_conn           (rcv1_conn),
    .rcv1_psn            (rcv1_psn),
    .rcv1_ready          (rcv1_ready),
    .snd1_valid          (snd1_valid),
    .snd1_ack            (snd1_ack),
    .snd1_conn           (snd1_conn),
    .snd1_psn            (snd1_psn),
    .snd1_ready          (snd1_ready),
    .ev_rx0_trim         (ev_rx0_trim),
    .ev_rx0_trim_retx    (ev_rx0_trim_retx),
    .ev_rx0_landed       (ev_rx0_landed),
    .ev_rx0_pull         (ev_rx0_pull),
    .ev_rx0_ack          (ev_rx0_ack),
    .ev_rx0_parity_error (ev_rx0_parity_error),
    .ev_rx0_format_error (ev_rx0_format_error),
    .ev_rx1_trim         (ev_rx1_trim),
    .ev_rx1_trim_retx    (ev_rx1_trim_retx),
    .ev_rx1_landed       (ev_rx1_landed),
    .ev_rx1_pull         (ev_rx1_pull),
    .ev_rx1_ack          (ev_rx1_ack),
    .ev_rx1_parity_error (ev_rx1_parity_error),
    .ev_rx1_format_error (ev_rx1_format_error)
  );

  // RECEIVE SIDE
  logic                   engine_init;
  logic [7:0]             init_limit;
  logic                   bm_init_done;
  logic                   pc_init_done;
  logic [2:0]             queue_space;
  logic [1:0]             queue_take;
  logic [1:0]             queue_unused;
  logic                   queue0_valid;
  logic [33:0]            queue0_entry;
  logic                   queue1_valid;
  logic [33:0]            queue1_entry;
  logic                   queue_empty;
  logic                   queue_release;
  logic                   requeue_valid;
  logic [33:0]            requeue_entry;
  logic                   head_valid;
  logic [33:0]            head_entry;
  logic                   head_pop;
  logic [3:0]             merge0_busy;
  logic [3:0][6:0]        merge0_word;
  logic [3:0]             merge1_busy;
  logic [3:0][6:0]        merge1_word;
  logic                   credit0_reserve;
  logic [8:0]             credit0_reserve_conn;
  logic                   credit1_reserve;
  logic [8:0]             credit1_reserve_conn;
  logic                   credit0_done;
  logic                   credit0_return;
  logic [8:0]             credit0_conn;
  logic                   credit1_done;
  logic                   credit1_return;
  logic [8:0]             credit1_conn;
  logic                   pull_valid;
  logic [8:0]             pull_conn;
  logic [23:0]            pull_psn;
  logic                   pull_retrim;
  logic                   pull_ready;
  logic                   ind_valid;
  logic                   ind_write;
  logic                   ind_adjust;
  logic [11:0]            ind_addr;
  logic [63:0]            ind_wdata;
  logic                   bm_ind_sel;
  logic                   bm_ind_done;
  logic [63:0]            bm_ind_rdata;
  logic                   pc_ind_sel;
  logic                   pc_ind_done;
  logic [63:0]            pc_ind_rdata;
  logic [1:0]             ev_duplicate;
  logic [1:0]             ev_stale_landing;
  logic [1:0]             ev_pull_dropped;
  logic [1:0]             ev_merge_stall;
  logic                   ev_pull_released;
  logic                   ev_pull_deferred;

  lre_bitmap_engine #(
    .BITMAP_BANKS (BITMAP_BANKS)
  ) u_bitmap_engine (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .engine_init          (engine_init),
    .engine_ready         (engine_ready),
    .bm_init_done         (bm_init_done),
    .rcv0_valid           (rcv0_valid),
    .rcv0_type            (rcv0_type),
    .rcv0_conn            (rcv0_conn),
    .rcv0_psn             (rcv0_psn),
    .rcv0_ready           (rcv0_ready),
    .rcv1_valid           (rcv1_valid),
    .rcv1_type            (rcv1_type),
    .rcv1_conn            (rcv1_conn),
    .rcv1_psn             (rcv1_psn),
    .rcv1_ready           (rcv1_ready),
    .queue_space          (queue_space),
    .queue_take           (queue_take),
    .queue_unused         (queue_unused),
    .queue0_valid         (queue0_valid),
    .queue0_entry         (queue0_entry),
    .queue1_valid         (queue1_valid),
    .queue1_entry         (queue1_entry),
    .merge0_busy          (merge0_busy),
    .merge0_word          (merge0_word),
    .merge1_busy          (merge1_busy),
    .merge1_word          (merge1_word),
    .credit0_reserve      (credit0_reserve),
    .credit0_reserve_conn (credit0_reserve_conn),
    .credit1_reserve      (credit1_reserve),
    .credit1_reserve_conn (credit1_reserve_conn),
    .credit0_done         (credit0_done),
    .credit0_return       (credit0_return),
    .credit0_conn         (credit0_conn),
    .credit1_done         (credit1_done),
    .credit1_return       (credit1_return),
    .credit1_conn         (credit1_conn),
    .ind_valid            (ind_valid),
    .ind_write            (ind_write),
    .ind_adjust           (ind_adjust),
    .ind_addr             (ind_addr),
    .ind_wdata            (ind_wdata),
    .bm_ind_sel           (bm_ind_sel),
    .bm_ind_done          (bm_ind_done),
    .bm_ind_rdata         (bm_ind_rdata),
    .ev_duplicate         (ev_duplicate),
    .ev_stale_landing     (ev_stale_landing),
    .ev_pull_dropped      (ev_pull_dropped),
    .ev_merge_stall       (ev_merge_stall)
  );

  lre_pull_queue u_pull_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .engine_init   (engine_init),
    .requeue_valid (requeue_valid),
    .requeue_entry (requeue_entry),
    .queue0_valid  (queue0_valid),
    .queue0_entry  (queue0_entry),
    .queue1_valid  (queue1_valid),
    .queue1_entry  (queue1_entry),
    .queue_take    (queue_take),
    .queue_unused  (queue_unused),
    .queue_release (queue_release),
    .queue_space   (queue_space),
    .queue_empty   (queue_empty),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_pop      (head_pop)
  );

  lre_pacer u_pacer (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .engine_init          (engine_init),
    .init_limit           (init_limit),
    .pc_init_done         (pc_init_done),
    .head_valid           (head_valid),
    .head_entry           (head_entry),
    .head_pop             (head_pop),
    .requeue_valid        (requeue_valid),
    .requeue_entry        (requeue_entry),
    .queue_release        (queue_release),
    .credit0_reserve      (credit0_reserve),
    .credit0_reserve_conn (credit0_reserve_conn),
    .credit1_reserve      (credit1_reserve),
    .credit1_reserve_conn (credit1_reserve_conn),
    .credit0_done         (credit0_done),
    .credit0_return       (credit0_return),
    .credit0_conn         (credit0_conn),
    .credit1_done         (credit1_done),
    .credit1_return       (credit1_return),
    .credit1_conn         (credit1_conn),
    .merge0_busy          (merge0_busy),
    .merge0_word          (merge0_word),
    .merge1_busy          (merge1_busy),
    .merge1_word          (merge1_word),
    .pull_valid           (pull_valid),
    .pull_conn            (pull_conn),
    .pull_psn             (pull_psn),
    .pull_retrim          (pull_retrim),
    .pull_ready           (pull_ready),
    .ind_valid            (ind_valid),
    .ind_write            (ind_write),
    .ind_adjust           (ind_adjust),
    .ind_addr             (ind_addr),
    .ind_wdata            (ind_wdata),
    .pc_ind_sel           (pc_ind_sel),
    .pc_ind_done          (pc_ind_done),
    .pc_ind_rdata         (pc_ind_rdata),
    .ev_pull_released     (ev_pull_released),
    .ev_pull_deferred     (ev_pull_deferred)
  );

  // SEND SIDE
  logic         resend_valid;
  logic [127:0] resend_desc;
  logic         resend_ready;
  logic         rr_ind_sel;
  logic         rr_ind_done;
  logic [63:0]  rr_ind_rdata;
  logic         ev_descriptors_written;
  logic         ev_pulls_served;
  logic         ev_stale_pulls;
  logic         ev_stale_acks;
  logic         ev_desc_ready_low;
  logic         ev_set_full_waits;
  logic         ev_relocations;
  logic [1:0]        beat_valid;
  logic [1:0][1:0]   beat_kind;
  logic [1:0][63:0]  beat_payload;

  lre_replay_ring u_replay_ring (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .engine_ready           (engine_ready),
    .desc_valid             (desc_valid),
    .desc_data              (desc_data),
    .desc_ready             (desc_ready),
    .snd_valid              ({snd1_valid, snd0_valid}),
    .snd_ack                ({snd1_ack, snd0_ack}),
    .snd_conn               ({snd1_conn, snd0_conn}),
    .snd_psn                ({snd1_psn, snd0_psn}),
    .snd_ready              ({snd1_ready, snd0_ready}),
    .resend_valid           (resend_valid),
    .resend_desc            (resend_desc),
    .resend_ready           (resend_ready),
    .ind_valid              (ind_valid),
    .ind_write              (ind_write),
    .ind_addr               (ind_addr[9:0]),
    .ind_key                (ind_wdata[32:0]),
    .rr_ind_sel             (rr_ind_sel),
    .rr_ind_done            (rr_ind_done),
    .rr_ind_rdata           (rr_ind_rdata),
    .ev_descriptors_written (ev_descriptors_written),
    .ev_pulls_served        (ev_pulls_served),
    .ev_stale_pulls         (ev_stale_pulls),
    .ev_stale_acks          (ev_stale_acks),
    .ev_desc_ready_low      (ev_desc_ready_low),
    .ev_set_full_waits      (ev_set_full_waits),
    .ev_relocations         (ev_relocations)
  );

  lre_lane_arbiter u_lane_arbiter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .pull_valid   (pull_valid),
    .pull_conn    (pull_conn),
    .pull_psn     (pull_psn),
    .pull_retrim  (pull_retrim),
    .pull_ready   (pull_ready),
    .resend_valid (resend_valid),
    .resend_desc  (resend_desc),
    .resend_ready (resend_ready),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_payload (beat_payload)
  );

  lre_tx_lane u_tx_lane0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .beat_valid   (beat_valid[0]),
    .beat_kind    (beat_kind[0]),
    .beat_payload (beat_payload[0]),
    .tx_data      (tx0_data),
    .tx_fclk      (tx_fclk0)
  );

  lre_tx_lane u_tx_lane1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .beat_valid   (beat_valid[1]),
    .beat_kind    (beat_kind[1]),
    .beat_payload (beat_payload[1]),
    .tx_data      (tx1_data),
    .tx_fclk      (tx_fclk1)
  );

  // CONFIGURATION
  logic        req_valid;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        core_ready;

  lre_axi_slave u_axi_slave (
    .cfg_clk       (cfg_clk),
    .rst_cfg_n     (rst_cfg_n),
    .rst_core_n    (rst_core_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rready  (s_axi_rready),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .resp_valid    (resp_valid),
    .resp_rdata    (resp_rdata),
    .core_ready    (core_ready)
  );

  lre_registers u_registers (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .phase_rst_n            (phase_rst_n),
    .req_valid              (req_valid),
    .req_write              (req_write),
    .req_addr               (req_addr),
    .req_wdata              (req_wdata),
    .req_wstrb              (req_wstrb),
    .resp_valid             (resp_valid),
    .resp_rdata             (resp_rdata),
    .core_ready             (core_ready),
    .cfg_phase              (cfg_phase),
    .lane_enable            (lane_enable),
    .engine_init            (engine_init),
    .init_limit             (init_limit),
    .bm_init_done           (bm_init_done),
    .pc_init_done           (pc_init_done),
    .engine_ready           (engine_ready),
    .desc_ready             (desc_ready),
    .queue_empty            (queue_empty),
    .ind_valid              (ind_valid),
    .ind_write              (ind_write),
    .ind_adjust             (ind_adjust),
    .ind_addr               (ind_addr),
    .ind_wdata              (ind_wdata),
    .bm_ind_sel             (bm_ind_sel),
    .pc_ind_sel             (pc_ind_sel),
    .rr_ind_sel             (rr_ind_sel),
    .bm_ind_done            (bm_ind_done),
    .bm_ind_rdata           (bm_ind_rdata),
    .pc_ind_done            (pc_ind_done),
    .pc_ind_rdata           (pc_ind_rdata),
    .rr_ind_done            (rr_ind_done),
    .rr_ind_rdata           (rr_ind_rdata),
    .ev_rx0_trim            (ev_rx0_trim),
    .ev_rx0_trim_retx       (ev_rx0_trim_retx),
    .ev_rx0_landed          (ev_rx0_landed),
    .ev_rx0_pull            (ev_rx0_pull),
    .ev_rx0_ack             (ev_rx0_ack),
    .ev_rx1_trim            (ev_rx1_trim),
    .ev_rx1_trim_retx       (ev_rx1_trim_retx),
    .ev_rx1_landed          (ev_rx1_landed),
    .ev_rx1_pull            (ev_rx1_pull),
    .ev_rx1_ack             (ev_rx1_ack),
    .ev_rx0_parity_error    (ev_rx0_parity_error),
    .ev_rx1_parity_error    (ev_rx1_parity_error),
    .ev_rx0_format_error    (ev_rx0_format_error),
    .ev_rx1_format_error    (ev_rx1_format_error),
    .ev_rx0_fifo_drops      (fifo0_drops),
    .ev_rx1_fifo_drops      (fifo1_drops),
    .ev_duplicate           (ev_duplicate),
    .ev_stale_landing       (ev_stale_landing),
    .ev_pull_dropped        (ev_pull_dropped),
    .ev_pull_released       (ev_pull_released),
    .ev_pull_deferred       (ev_pull_deferred),
    .ev_descriptors_written (ev_descriptors_written),
    .ev_pulls_served        (ev_pulls_served),
    .ev_stale_pulls         (ev_stale_pulls),
    .ev_stale_acks          (ev_stale_acks),
    .ev_desc_ready_low      (ev_desc_ready_low),
    .ev_set_full_waits      (ev_set_full_waits),
    .ev_relocations         (ev_relocations),
    .ev_merge_stall         (ev_merge_stall)
  );

endmodule
