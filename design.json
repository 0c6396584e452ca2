{
  "top": "lre",
  "files": [
    "rtl/lre_regfile_128x64.sv",
    "rtl/lre_ram_256x34.sv",
    "rtl/lre_ram_256x128.sv",
    "rtl/lre_clock_gate.sv",
    "rtl/lre_sync.sv",
    "rtl/lre_reset_sync.sv",
    "rtl/lre_clock_divider.sv",
    "rtl/lre_clock_forward.sv",
    "rtl/lre_lane_fifo.sv",
    "rtl/lre_rx_lane.sv",
    "rtl/lre_decoder_lane.sv",
    "rtl/lre_decoder.sv",
    "rtl/lre_bitmap_bank.sv",
    "rtl/lre_bitmap_engine.sv",
    "rtl/lre_pull_queue.sv",
    "rtl/lre_pacer_bank.sv",
    "rtl/lre_pacer.sv",
    "rtl/lre_desc_buffer.sv",
    "rtl/lre_send_queue.sv",
    "rtl/lre_resend_queue.sv",
    "rtl/lre_ring_flags.sv",
    "rtl/lre_replay_ring.sv",
    "rtl/lre_lane_arbiter.sv",
    "rtl/lre_tx_lane.sv",
    "rtl/lre_axi_slave.sv",
    "rtl/lre_registers.sv",
    "rtl/lre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "rx_fclk0", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_fclk1", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_rx0_n", "active": "low", "sync": false},
    {"port": "rst_rx1_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lre_tb",
    "files": ["tests/lre_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=capacity", "+test=latency", "+test=reset_core", "+test=reset_cfg",
                 "+test=reset_rx", "+test=errors", "+test=registers +read_clear", "+test=incast", "+test=replay",
                 "+test=credit", "+test=pull_count"]
  },
  "spec": "doc/spec.rst",
  "model": "model/lre_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x34", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
