{
  "top": "fwd_top",
  "files": [
    "rtl/fwd_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/allocator.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/crc_check.sv",
    "rtl/crc_delta.sv",
    "rtl/credit_counter.sv",
    "rtl/crossbar.sv",
    "rtl/fifo_flush.sv",
    "rtl/fwd_port.sv",
    "rtl/fwd_top.sv",
    "rtl/head_queue.sv",
    "rtl/hold_queue.sv",
    "rtl/ingress.sv",
    "rtl/label_choice.sv",
    "rtl/link_sync.sv",
    "rtl/path_table.sv",
    "rtl/pcs_register.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/round_robin.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_gearbox.sv",
    "rtl/sram_table.sv",
    "rtl/sram_vc.sv",
    "rtl/sync_bit.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_gearbox.sv",
    "rtl/vc_buffer.sv",
    "tb/checkers/ahb_checker.sv",
    "tb/checkers/allocator_checker.sv",
    "tb/checkers/credit_checker.sv",
    "tb/checkers/latency_checker.sv",
    "tb/checkers/crossbar_checker.sv",
    "tb/checkers/port_checker.sv",
    "tb/checkers/partition_checker.sv",
    "tb/checkers/reset_sync_checker.sv",
    "tb/checkers/vc_buffer_checker.sv",
    "tb/checkers/regs_checker.sv",
    "tb/checkers/rx_fifo_checker.sv",
    "tb/checkers/table_checker.sv",
    "tb/checkers/top_checker.sv",
    "tb/checkers/tx_fifo_checker.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.85, "target_ns": 0.85},
    {"port": "rx_clk_0", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_clk_1", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_clk_2", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_clk_3", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_clk_4", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_clk_5", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_clk_6", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_clk_7", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "tx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n_0", "active": "low", "sync": false},
    {"port": "rx_rst_n_1", "active": "low", "sync": false},
    {"port": "rx_rst_n_2", "active": "low", "sync": false},
    {"port": "rx_rst_n_3", "active": "low", "sync": false},
    {"port": "rx_rst_n_4", "active": "low", "sync": false},
    {"port": "rx_rst_n_5", "active": "low", "sync": false},
    {"port": "rx_rst_n_6", "active": "low", "sync": false},
    {"port": "rx_rst_n_7", "active": "low", "sync": false},
    {"port": "tx_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "fwd_tb",
    "files": [
      "tb/fwd_model_pkg.sv",
      "tb/fwd_bench_pkg.sv",
      "tb/pcs_sender.sv",
      "tb/pcs_receiver.sv",
      "tb/ahb_master.sv",
      "tb/fwd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=contention",
      "+test=fallback+fallrate+queued",
      "+test=link",
      "+test=ahb+ahbreset",
      "+test=errors",
      "+test=align+tail",
      "+test=spacing",
      "+test=resets+rxphase+rxpause",
      "+test=saturation",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/fwd_model_pkg.sv",
  "macros": [
    "models/fakeregfile_128x64.sv",
    "models/fakeram_256x64.sv",
    "rtl/fwd_port.sv"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fwd_top.cfg.tcl",
    "sdc": [
      "constraints/fwd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
