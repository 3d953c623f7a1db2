# Forwarder top, scan shift mode

source [file join [file dirname [info script]] common.tcl]

# Clock
define_clock scan_clk 10000 scan_clk
propagate_after_tree

# Shift mode: every clock mux passes scan_clk and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates, drivers and loads
set_derates fakeram_256x64
set_port_electrics

# Scan ports: the tester and the route across the pad ring take 5,000 ps of the 10,000 ps period
set outside [port_reference scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# PCS and AHB-Lite inputs
# With scan_en high every scan flop takes its scan input, so nothing that these inputs drive is captured
# while the chains shift. Hold them at 0, which leaves only paths that end at deselected data pins out of
# the timing. The fabric keeps hresetn released while test_mode is high.
set held_inputs [get_ports {pcs_rx_data_* pcs_rx_valid_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_case_analysis 0 $held_inputs
set_case_analysis 1 [get_ports hresetn]

# PCS and AHB-Lite outputs
# The PHY and the fabric sample these on their own clocks, which are unrelated to scan_clk, and ignore
# them while test_mode is high. Bound each path to the share of its functional period that lies inside
# the block (450 ps of tx_clk, 1,375 ps of hclk) from the launching register's clock pin, and skip hold.
set_max_delay 450 -ignore_clock_latency -to [get_ports {pcs_tx_data_* pcs_tx_valid_*}]
set_max_delay 1375 -ignore_clock_latency -to [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_false_path -hold -to [get_ports {pcs_tx_data_* pcs_tx_valid_* ahb_hreadyout ahb_hresp ahb_hrdata*}]

# ocs_link_up stays asynchronous in shift. Keep its functional bound, which is tighter than any scan_clk period, and skip hold.
set_max_delay 850 -ignore_clock_latency -from [get_ports ocs_link_up*]
set_false_path -hold -from [get_ports ocs_link_up*]

# The resets stay asynchronous in shift and reach only the clear pins of the first two stages of each
# reset_sync, here and in the partitions. Keep their functional bounds, which are tighter than any
# scan_clk period, and skip hold.
set_max_delay 850 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n_*}]
set_max_delay 1280 -ignore_clock_latency -from [get_ports tx_rst_n]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n_* tx_rst_n}]
