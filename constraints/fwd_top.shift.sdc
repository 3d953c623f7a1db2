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

# The tester holds every functional input still while the chains shift, with hresetn inactive, so
# only the scan inputs change in this mode. The PCS receive registers and the AHB slave are clocked
# up to 500 ps after the mean scan_clk arrival here, since their trees are delayed to match the
# functional clocks, and a changing input would need that much hold delay.
set held_inputs [get_ports {pcs_rx_data_* pcs_rx_valid_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_case_analysis 0 $held_inputs
set_case_analysis 1 [get_ports hresetn]

# Every register runs on scan_clk, so every scan port and output is timed against it. The tester
# and the route across the pad ring take 5,000 ps of the 10,000 ps period.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# ocs_link_up stays asynchronous in shift. Keep its functional bound, which is tighter than any scan_clk period, and skip hold.
set_max_delay 850 -ignore_clock_latency -from [get_ports ocs_link_up*]
set_false_path -hold -from [get_ports ocs_link_up*]

# The resets stay asynchronous in shift and reach only the clear pins of the first two stages of each
# reset_sync, here and in the partitions. Keep their functional bounds, which are tighter than any
# scan_clk period, and skip hold.
set_max_delay 850 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1280 -ignore_clock_latency -from [get_ports {rx_rst_n_* tx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n_* tx_rst_n}]
