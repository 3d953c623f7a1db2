# Top level (fwd_top): limits from the specification
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 39,000 cells, partitions aside
cells = 78000

[limits]
# 3% per rail shared between levels: 2.4% here, 0.5% in each partition
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.850
uncertainty_ns = [0.008, 0.0255]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 1.280
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.280
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.500
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PCS receive and transmit: 830 ps of 1,280 outside the block
[[timing.port]]
name = "pcs_*"
modes = ["func"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

# AHB-Lite: 1,125 ps of 2,500 outside the block
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

# One flit per core cycle per port over the saturation run's window
[[goal]]
figure = "bench_port_flits_per_cycle"
min = 0.995

# Outline at RTL freeze: the top's die around four partitions on each long edge, 410.400 x 510.300 um
[[goal]]
figure = "die_area_um2"
max = 209428
