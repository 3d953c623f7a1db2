# Port partition (fwd_port): limits from the specification
kind = "block"
kit = "asap7"

# Twice the partition's own estimate of 38,000 cells
cells = 76000

[limits]
# 3% per rail shared between levels: 0.5% here, 2.4% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.850
uncertainty_ns = [0.008, 0.0255]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.280
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.280
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline at RTL freeze: the partition's die at 62% utilization, 79.056 x 157.680 um
[[goal]]
figure = "die_area_um2"
max = 12466
