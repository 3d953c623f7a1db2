# Forwarder top, functional mode

source [file join [file dirname [info script]] common.tcl]

# Clocks
define_clock core_clk 850 core_clk
for {set port 0} {$port < 8} {incr port} {
  define_clock rx_clk_$port 1280 rx_clk_$port
}
define_clock tx_clk 1280 tx_clk
define_clock hclk 2500 hclk
propagate_after_tree

# Functional mode: the clock muxes pass the functional clocks and every scan flop takes its data input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With scan_en at 0 no scan-data pin is selected, so scan_in carries nothing in this mode.
# Hold it so that the timer does not time the chain heads against functional clocks.
set_case_analysis 0 [get_ports scan_in*]

# Derates, drivers and loads
set_derates fakeram_256x64
set_port_electrics

# PCS receive: 830 ps of the 1,280 ps period lie outside, on each port's own recovered clock
for {set port 0} {$port < 8} {incr port} {
  set outside [port_reference rx_clk_$port]
  set_input_delay {*}$outside -max 830 [get_ports "pcs_rx_data_$port* pcs_rx_valid_$port"]
  set_input_delay {*}$outside -min 0 [get_ports "pcs_rx_data_$port* pcs_rx_valid_$port"]
}

# PCS transmit: 830 ps of the 1,280 ps period lie outside, counted from the mean arrival at the eight
# ports' transmit registers, since the PHY takes every port's word on the one tx_clk
set outside [port_reference tx_clk]
set_output_delay {*}$outside -max 830 [get_ports {pcs_tx_data* pcs_tx_valid*}]
set_output_delay {*}$outside -min 0 [get_ports {pcs_tx_data* pcs_tx_valid*}]

# AHB-Lite: 1,125 ps of the 2,500 ps period lie outside. hresetn is released on an hclk edge and is timed alike.
set outside [port_reference hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$outside -max 1125 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1125 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# ocs_link_up is asynchronous and enters the two-flop synchronizer of link_sync. Bound its route from the
# west edge to one core_clk period, so that each change is sampled within a cycle, and skip hold.
set_max_delay 850 -ignore_clock_latency -from [get_ports ocs_link_up*]
set_false_path -hold -from [get_ports ocs_link_up*]

# The resets are asserted asynchronously and reach only the clear pins of the first two stages of each
# reset_sync, here and in the partitions. Their release is timed by the third stage, so bound each to one
# period of the fastest clock that it releases, and skip hold. The receive resets also release the
# partitions' slip toggles in the core domain.
set_max_delay 850 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n_*}]
set_max_delay 1280 -ignore_clock_latency -from [get_ports tx_rst_n]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n_* tx_rst_n}]

# AHB crossing: the held-data handshake of ahb_slave and the core reset state that it reads. The request,
# the acknowledge and the reset state each pass a two-flop synchronizer, and the held words are read two
# destination cycles after their qualifier at the earliest. One core_clk period, the shorter of the two
# clocks, keeps every word well ahead of its reader. The clocks are unrelated, so hold has no meaning.
set_max_delay 850 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 850 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Scan outputs
# scan_out shows the last flop of each chain, which nothing samples in this mode, and the flop may be on
# any clock. Bound the path to the 5,000 ps that shift leaves inside this level (5,000 ps lie outside),
# which the same flop and wire must meet in shift anyway.
set_max_delay 5000 -to [get_ports scan_out*]
