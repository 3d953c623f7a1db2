# Port partition, functional mode

source [file join [file dirname [info script]] common.tcl]

# Clocks
define_clock core_clk 850 core_clk
define_clock rx_clk 1280 rx_clk
define_clock tx_clk 1280 tx_clk
propagate_after_tree

# Functional mode: the clock muxes pass the functional clocks and every scan flop takes its data input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With scan_en at 0 no scan-data pin is selected, so scan_in carries nothing in this mode.
# Hold it so that the timer does not time the chain heads against functional clocks.
set_case_analysis 0 [get_ports scan_in*]

# Derates, drivers and loads
set_derates fakeregfile_128x64
set_port_electrics

# PCS receive: 830 ps of the 1,280 ps period lie outside
set outside [port_reference rx_clk]
set_input_delay {*}$outside -max 830 [get_ports {pcs_rx_data* pcs_rx_valid}]
set_input_delay {*}$outside -min 0 [get_ports {pcs_rx_data* pcs_rx_valid}]

# PCS transmit
set outside [port_reference tx_clk]
set_output_delay {*}$outside -max 830 [get_ports {pcs_tx_data* pcs_tx_valid}]
set_output_delay {*}$outside -min 0 [get_ports {pcs_tx_data* pcs_tx_valid}]

# Spine: 370 ps of the 850 ps period lie outside, for the top's register and buffer, the spine wire and the skew between levels
set outside [port_reference core_clk]
set spine_inputs [get_ports {alloc_grant_* xbar_dst_* table_rsp_* link_up*}]
set spine_outputs [get_ports {alloc_req_* alloc_credit_inc* alloc_tx_ready xbar_src_* table_req_* stat_*}]
set_input_delay {*}$outside -max 370 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 370 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# The resets are asserted asynchronously and reach only the clear pins of the first two stages in reset_sync.
# Their release is timed by the third stage, so bound each to one period of the fastest clock that it
# releases, and skip hold. The receive reset also releases the slip toggle in the core domain.
set_max_delay 850 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_max_delay 1280 -ignore_clock_latency -from [get_ports tx_rst_n]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]

# Receive crossing: the Gray pointers and held words of rx_fifo, its flush handshake and the slip toggle.
# A Gray pointer steps once a source cycle at most, so its bits must land within one source period, and a held
# word is read two destination cycles after its pointer at the earliest. One core_clk period, the shorter of the
# two clocks, covers both. The clocks are unrelated, so hold has no meaning.
set_max_delay 850 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 850 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Transmit crossing: the Gray pointers and held words of tx_fifo and its flush handshake.
# Bounded to one core_clk period for the same reasons as the receive crossing.
set_max_delay 850 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay 850 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Scan outputs
# scan_out shows the last flop of each chain, which nothing samples in this mode, and the flop may be on
# any clock. Bound the path to the 4,000 ps that shift leaves inside this level (6,000 ps lie outside),
# which the same flop and wire must meet in shift anyway.
set_max_delay 4000 -to [get_ports scan_out*]
