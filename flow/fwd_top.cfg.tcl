# Top settings

# Every stage
set layout(site) asap7sc7p5t
set layout(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *DFF*_L *DFF*_SL SDF*_L SDF*_SL}

# Free the hold buffers of the *xp* group for hold repair. The PCS ports take some 25 ps of hold delay
# on each of the 2,056 transmit outputs in shift and receive inputs in the functional mode, which is
# one of these cells in place of two or three plain buffers.
set layout(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set layout(signal_layers) M2-M7
set layout(clock_layers) M4-M7

# Count the port budgets again once each stage has its wires. Read at loading, the PCS transmit outputs
# took their reference register from a port whose transmit tree the global routes then made 35 ps later
# than the earliest at FF, and hold repair there put 4,700 hold cells on the 2,056 outputs.
set layout(recount_port_budgets) 1

# Floorplan. The die follows from its parts (doc/spec.rst, section Top outline): across, the row of
# four partitions with its channels and the margins; up, two partitions with their PCS bands and
# margins, and the spine between them. There are no side bands: the AHB-Lite, clock and reset pins
# enter the spine's west end, the scan pins its east end, and their buffers and the AHB slave stand
# in the spine's rows. The spine is sized by the horizontal routing along it, the crossbar and table
# buses beside the banks.
set floorplan(partition) fwd_port
set floorplan(margin) {2.16 2.16}
set floorplan(side) 0.0
set floorplan(channel) 10.0
set floorplan(pcs_rows) 16.2
set floorplan(spine) 120.0
set floorplan(bank_gap) 80.0
set floorplan(macro_halo) {1.5 1.0}
set floorplan(tap_distance) 25
set floorplan(row_min_width) 14.0
set floorplan(pin_corner) 3.0
set floorplan(west_pins) {core_clk scan_clk core_rst_n tx_clk tx_rst_n hclk hresetn ahb_* ocs_link_up*}
set floorplan(east_pins) {test_mode scan_en scan_in* scan_out*}

# Power grid, each strap as width, spacing, pitch and offset from the core edge in um
set pdn(m5_strap) {0.12 0.072 2.7 0.3}
set pdn(m6_strap) {0.288 0.096 2.7 0.513}
set pdn(m7_strap) {0.544 0.6 5.4 2.0}
set pdn(bank_m5_strap) {0.12 0.072 1.08 0.3}

# M8 and M9 straps stand in groups of 2 um straps, the widest that the deck allows, given as the
# count and step after the offset of the group's first strap. The grid generator drops a strap that
# lies 2 um or less from another, so they stand 2.4 um apart. Each M9 group lies under a bump column
# (VDD at 15 um from the die's west edge, VSS at 35 um, every 40 um on), so that a pad feeds all
# four of its straps. With single 1.6 um straps at a 40 um pitch the drop was 7.2%.
set pdn(m8_strap) {2.0 8.0 20.0 5.64 2 4.4}
set pdn(m9_strap) {2.0 18.0 40.0 6.24 4 4.4}

# Scan
set scan(chains) 24
set scan(first_port) 64
set scan(band) 5.0
set scan(no_chain_end) {*stage1*}

# Placement
set place(density) 0.60
set place(seed) 1
set place(setup_margin) 0.0
set place(port_buffer) BUFx4_ASAP7_75t_R
set place(trunk_ports) {scan_clk}
set place(path_groups) {
  grant_loop u_allocator.*
  crossbar u_crossbar.*
  table u_table.*
}

# Clock trees
set cts(wire_layer) M5
set cts(buffers) {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set cts(root_buffer) BUFx12f_ASAP7_75t_R
set cts(cluster_size) 30
set cts(cluster_diameter) 20
set cts(max_skew) 40
set cts(options) {}
set cts(sram_clock_pins) {clk}
set cts(sram_buffer) BUFx6f_ASAP7_75t_R

# The top's registers aim at the partitions' pin arrival plus the latency in their views. The trunk
# to the partitions is built first with the root mux held off it, so that it serves the partitions alone.
# hclk is delayed to core_clk's latency: both trees run on scan_clk in shift, where the paths between
# them would otherwise need some 400 ps of hold cells at the slow corner.
# Each port's receive registers feed its partition's receive registers, so they are delayed to the
# latter's arrival, which saves some 200 ps of hold cells on each of the 257 bits. The transmit
# registers are delayed to the partitions' transmit registers too: earlier, they would leave the
# transmit ports in shift ahead of the mean scan_clk arrival, where core_clk's registers set it.
# In shift every tree runs on scan_clk, whose trunk to the partitions is built like core_clk's. The
# core and host muxes take scan_clk at the port, as core_clk, and each port's receive and transmit
# muxes take it at their partition's pin, so that every register keeps in shift the place that it
# has in the functional clocks. Each transmit mux takes tx_clk at its partition's pin too.
set cts(latency) {core_clk fwd_port hclk core_clk}
set cts(trunk_ports) {scan_clk}
set cts(split_roots) {u_core_clock_mux.u_mux A1 u_core_clock_mux.u_mux B1 u_host_clock_mux.u_mux B1}
set cts(hung_roots) {}
set cts(root_tx_clk) {}
dict set cts(latency) tx_clk fwd_port
for {set port 0} {$port < 8} {incr port} {
  dict set cts(latency) rx_clk_$port fwd_port/rx_clk
  set cts(root_rx_clk_$port) u_rx_clock_mux_$port.u_mux
  lappend cts(split_roots) u_rx_clock_mux_$port.u_mux A1
  lappend cts(hung_roots) u_rx_clock_mux_$port.u_mux B1 u_port$port scan_clk
  lappend cts(root_tx_clk) u_tx_clock_mux_$port.u_mux
  lappend cts(hung_roots) u_tx_clock_mux_$port.u_mux A1 u_port$port tx_clk
  lappend cts(hung_roots) u_tx_clock_mux_$port.u_mux B1 u_port$port scan_clk
}

# In shift each root mux's scan_clk input is brought to the arrival of its functional input plus the
# lag of the partitions' scan_clk pins behind their functional clock pins, so that the top's registers
# stand to the partitions' in shift as they do in the functional clocks. The receive and transmit muxes
# take both inputs at one partition's pins, and that partition's pins set the lag.
set cts(matched_muxes) [list u_core_clock_mux.u_mux core_clk {fwd_port core_clk core_clk} \
  u_host_clock_mux.u_mux hclk {fwd_port core_clk core_clk}]
for {set port 0} {$port < 8} {incr port} {
  lappend cts(matched_muxes) u_rx_clock_mux_$port.u_mux rx_clk_$port [list u_port$port rx_clk rx_clk_$port]
  lappend cts(matched_muxes) u_tx_clock_mux_$port.u_mux tx_clk [list u_port$port tx_clk tx_clk]
}

set cts(latency_window) 15

# Each partition's scan_clk pin lies on its PCS edge, and the trunk's leaf for it in the spine drives a
# wire of some 160 um to it. The trunk reached the west partitions' pins up to 22 ps before the east ones'
# on placement estimates, and routed their scan_clk pins lagged their core_clk pins by 37 to 47 ps at SS
# against 63 to 69 ps in the east, while the root muxes follow the mean lag: 32 spine inputs of u_port2
# and u_port6 then took hold cells in the eco stage. One buffer at the leaf of five of the partitions
# brings the pins within 17 ps on placement estimates, and the eco stage then finds no input short.
set cts(trunk_balance) {scan_clk fwd_port scan_clk BUFx6f_ASAP7_75t_R}

# Added to a clock's target at the tree stage. The top's own core_clk registers are aimed 60 ps ahead
# of the partitions': hold repair on the global routes, which read the top's core_clk tree some 50 ps
# slower against the partitions' than the routed extraction at FF, padded the 3,072 crossbar input
# registers and took the top to 9.4% hold cells (runs/012-release-signoff.rst).
# The transmit trees take no correction. The PCS transmit outputs count from the mean of the top's
# own transmit registers, so their budgets do not depend on where the partitions' registers sit. A
# correction of 55 ps made the tree stage's hold repair read the top's transmit registers 55 ps behind
# the partitions' on placement estimates, and it put some 3,400 hold cells on the words between them,
# which routed with 57 ps of hold slack to spare at FF (runs/018-pause-relayout.rst).
set cts(latency_correction) {core_clk -60}
set cts(root_core_clk) u_core_clock_mux.u_mux
set cts(root_hclk) u_host_clock_mux.u_mux
set cts(root_delay_limit) 40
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
set route(layer_adjustments) {M2-M7 0.25}
set route(congestion_iterations) 100
set route(setup_margin) 5
set route(hold_margin) 5

# In shift a partition's first scan flop is clocked some 100 ps after the top's mean scan_clk arrival,
# from which the scan inputs count, so each partition scan input takes two hold buffers of about 80 ps
# at SS and 40 ps at FF. Sign-off missed hold there by 87 ps at SS and 29 ps at FF without them.
set route(block_pin_delays) {scan_in* HB4xp67_ASAP7_75t_R 2}
set route(end_iteration) 64

# On the global routes, delay each partition's core_clk pin by up to four buffers until the top's core_clk
# registers are no more than 5 ps behind the partitions' at FF, before hold repair. The tree stage's
# target leaves what the global routes then read to chance: 907 crossbar input registers missed hold by
# up to 27 ps there with the top's registers 51 ps behind, though they routed 23 ps behind.
set route(block_clock_balance) {fwd_port core_clk core_clk BUFx2_ASAP7_75t_R 5}
set route(block_clock_delay_limit) 4

# Shift hold at the partitions' inputs, judged on the routed database with the partitions' shift views
# (flow/eco.tcl), since the route stage's shift scenes take their functional views. The tree stage
# matches the top's root muxes to the partitions' scan_clk lag on placement estimates (26.7 ps at SS),
# where the routed extraction reads about 51 ps, and one input was left 11 ps short at SS. Each input
# under the margin takes hold cells, each counted at the least delay that its Liberty gives at the
# corner, at the smallest load and slew.
set eco(hold_margin) 10
set eco(shift_hold_cell) HB2xp67_ASAP7_75t_R
set eco(shift_hold_delay) {slow 35 typical 24 fast 18}
set eco(rounds) 3

# A net that ends over the slew limit once detailed-routed gets a buffer for its far loads
set eco(slew_buffer) BUFx4f_ASAP7_75t_R

# Fill the rows with decaps first. With the two smallest fillers alone, the top's rows took 2.4 million
# of them, 95% of its instances, and its database grew to 650 MB, which every later session must load.
set route(fillers) {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Final reports
set finish(block_clock_pins) {core_clk tx_clk rx_clk}

# Transmit output hold ECO on the routed top (flow/tx_output_hold.tcl), written to a database of its own.
# A cell goes back on an output that then falls under route(hold_margin).
set txhold(source) final
set txhold(result) eco_txhold
set txhold(ports) pcs_tx_*
set txhold(hold_cell) HB1xp67_ASAP7_75t_R
