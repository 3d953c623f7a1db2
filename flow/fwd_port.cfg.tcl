# Port partition settings

# Every stage
set layout(site) asap7sc7p5t
set layout(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *DFF*_L *DFF*_SL SDF*_L SDF*_SL}
set layout(signal_layers) M2-M6
set layout(clock_layers) M4-M6

# Floorplan
set floorplan(utilization) 0.62

# Cell area grows by 12.7% from the scan netlist to the routed partition (clock tree, hold and setup
# repair, port buffers; run 003), and the utilization target holds for the placed and routed design
set floorplan(growth) 1.127
set floorplan(aspect) 2.0
set floorplan(margin) {0.432 0.54}
set floorplan(macro_halo) {1.5 1.0}
set floorplan(macro_south) 10.0
set floorplan(macro_gap) 2.16
set floorplan(tap_distance) 25
set floorplan(row_min_width) 14.0
set floorplan(pin_corner) 1.0
set floorplan(outer_pins) {rx_clk rx_rst_n pcs_rx_valid pcs_tx_valid}

# Power grid, each strap as width, spacing, pitch and offset from the core edge in um
set pdn(m5_strap) {0.12 0.072 2.7 0.3}
set pdn(m6_strap) {0.288 0.096 5.4 0.513}
set pdn(sram_m5_strap) {0.12 0.072 1.08 0.3}

# Scan
set scan(chains) 8
set scan(first_port) 0
set scan(band) 5.0
set scan(no_chain_end) {*stage1*}

# Placement
set place(density) 0.68
set place(seed) 1
set place(setup_margin) 0.0
set place(port_buffer) BUFx4_ASAP7_75t_R
set place(trunk_ports) {}
set place(path_groups) {
  ingress u_ingress.*
  vc_buffer u_vc_buffer.*
  crossbar_out xbar_src*
}

# Clock trees
set cts(wire_layer) M5
set cts(buffers) {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set cts(root_buffer) BUFx12f_ASAP7_75t_R
set cts(cluster_size) 30
set cts(cluster_diameter) 20
set cts(max_skew) 40
set cts(options) {}
set cts(sram_clock_pins) {rclk wclk}
set cts(sram_buffer) BUFx6f_ASAP7_75t_R

# The partition's core_clk latency at the slow corner, which the top's tree allows for. The transmit
# tree is built to the same latency: in shift both run on scan_clk, and the top's transmit registers
# must take this partition's words after its transmit registers launch them and send them out after
# the mean scan_clk arrival, which core_clk's registers set.
# The clock gates add a stage and their own subtrees to the gated branches, which took core_clk from
# 255 ps to 288 ps, so both aim higher than the 260 ps of the ungated tree.
set cts(latency) {core_clk 285 tx_clk 280}
set cts(root_tx_clk) u_tx_clock_mux.u_mux
set cts(hung_roots) {}

# Placement buffers scan_clk as a data net, which left the registers 71 ps later in shift than in the
# functional clocks at SS. Take those buffers off, drive each root mux's scan input from a root buffer
# at the port, and match it to the functional input, so that every register keeps in shift the
# latency that the top's tree allows for.
set cts(trunk_ports) {scan_clk}
set cts(split_roots) {u_core_clock_mux.u_mux B1 u_tx_clock_mux.u_mux B1 u_rx_clock_mux.u_mux B1}
set cts(matched_muxes) {u_core_clock_mux.u_mux core_clk {} u_tx_clock_mux.u_mux tx_clk {} u_rx_clock_mux.u_mux rx_clk {}}

set cts(latency_window) 15
set cts(root_core_clk) u_core_clock_mux.u_mux
set cts(root_delay_limit) 12
set cts(delay_cell) BUFx4f_ASAP7_75t_R
set cts(delay_step) 20
set cts(skew_table) doc/skew.rst
set cts(skew_clock) core_clk
set cts(offset_limit) 120
set cts(offset_tolerance) 20
set cts(offset_delay_limit) 12
set cts(setup_margin) 10
set cts(hold_margin) 10

# Routing
set route(layer_adjustments) {M2-M6 0.25}
set route(congestion_iterations) 100
set route(setup_margin) 5
set route(hold_margin) 5
set route(block_pin_delays) {}
set route(end_iteration) 64
# Fill the rows with decaps first, as at the top
set route(fillers) {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Final reports
set finish(block_clock_pins) {}
