rtl/fwd_pkg.sv
rtl/ahb_slave.sv
rtl/allocator.sv
rtl/clock_mux.sv
rtl/crc_check.sv
rtl/crc_delta.sv
rtl/credit_counter.sv
rtl/crossbar.sv
rtl/fifo_flush.sv
rtl/fwd_port.sv
rtl/fwd_top.sv
rtl/head_queue.sv
rtl/hold_queue.sv
rtl/ingress.sv
rtl/label_choice.sv
rtl/link_sync.sv
rtl/path_table.sv
rtl/pcs_register.sv
rtl/regs.sv
rtl/reset_sync.sv
rtl/round_robin.sv
rtl/rx_fifo.sv
rtl/rx_gearbox.sv
rtl/sram_table.sv
rtl/sram_vc.sv
rtl/sync_bit.sv
rtl/tx_fifo.sv
rtl/tx_gearbox.sv
rtl/vc_buffer.sv
models/fakeregfile_128x64.sv
models/fakeram_256x64.sv
tb/checkers/ahb_checker.sv
tb/checkers/allocator_checker.sv
tb/checkers/credit_checker.sv
tb/checkers/crossbar_checker.sv
tb/checkers/latency_checker.sv
tb/checkers/partition_checker.sv
tb/checkers/port_checker.sv
tb/checkers/regs_checker.sv
tb/checkers/reset_sync_checker.sv
tb/checkers/rx_fifo_checker.sv
tb/checkers/table_checker.sv
tb/checkers/top_checker.sv
tb/checkers/tx_fifo_checker.sv
tb/checkers/vc_buffer_checker.sv
tb/fwd_model_pkg.sv
tb/fwd_bench_pkg.sv
tb/pcs_sender.sv
tb/pcs_receiver.sv
tb/ahb_master.sv
tb/fwd_tb.sv
