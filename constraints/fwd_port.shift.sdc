# Port partition, scan shift mode

source [file join [file dirname [info script]] common.tcl]

# Clock
define_clock scan_clk 10000 scan_clk
propagate_after_tree

# Shift mode: every clock mux passes scan_clk and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates, drivers and loads
set_derates fakeregfile_128x64
set_port_electrics

# Every register runs on scan_clk, so every data port is timed against it. Outside lie the top's
# own 5,000 ps at its scan ports and up to 1,000 ps for the route across the top.
set outside [port_reference scan_clk]
set data_inputs [get_ports {pcs_rx_data* pcs_rx_valid alloc_grant_* xbar_dst_* table_rsp_* link_up* scan_in*}]
set_input_delay {*}$outside -max 6000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The resets stay asynchronous in shift and reach only the clear pins of reset_sync's first two stages.
# Keep the functional bounds, which are tighter than any scan_clk period, and skip hold.
set_max_delay 850 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_max_delay 1280 -ignore_clock_latency -from [get_ports tx_rst_n]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]
