{
  "top": "fwd_port",
  "files": [
    "rtl/fwd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/crc_check.sv",
    "rtl/crc_delta.sv",
    "rtl/fifo_flush.sv",
    "rtl/fwd_port.sv",
    "rtl/hold_queue.sv",
    "rtl/ingress.sv",
    "rtl/label_choice.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_gearbox.sv",
    "rtl/sram_vc.sv",
    "rtl/sync_bit.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_gearbox.sv",
    "rtl/vc_buffer.sv",
    "tb/checkers/port_checker.sv",
    "tb/checkers/partition_checker.sv",
    "tb/checkers/reset_sync_checker.sv",
    "tb/checkers/vc_buffer_checker.sv",
    "tb/checkers/rx_fifo_checker.sv",
    "tb/checkers/tx_fifo_checker.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.85, "target_ns": 0.85},
    {"port": "rx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "tx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "tx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fwd_tb",
    "files": [
      "rtl/ahb_slave.sv",
      "rtl/allocator.sv",
      "rtl/credit_counter.sv",
      "rtl/crossbar.sv",
      "rtl/fwd_top.sv",
      "rtl/head_queue.sv",
      "rtl/link_sync.sv",
      "rtl/path_table.sv",
    "rtl/pcs_register.sv",
      "rtl/regs.sv",
      "rtl/round_robin.sv",
      "rtl/sram_table.sv",
      "tb/fwd_model_pkg.sv",
      "tb/fwd_bench_pkg.sv",
      "tb/pcs_sender.sv",
      "tb/pcs_receiver.sv",
      "tb/ahb_master.sv",
      "tb/fwd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_port0",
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
    "models/fakeregfile_128x64.sv"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fwd_port.cfg.tcl",
    "sdc": [
      "constraints/fwd_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
