# Placement

source [file join [file dirname [info script]] common.tcl]

load_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $layout(signal_layers) -clock $layout(clock_layers)

# Place for timing with ideal clocks
flow_step "global placement"
global_placement -timing_driven -density $place(density) -random_seed $place(seed)

# Stitch the chains by where their flops landed
flow_step "scan chains"
source $flow_dir/stitch.tcl

# Leave the clock ports of the test modes unbuffered, for the clock stage builds their trunks
foreach name $place(trunk_ports) {
  [[$block findBTerm $name] getNet] setDoNotTouch 1
}

# Buffer the ports, those under case analysis too, and repair slew, load and fanout, scan_en included
flow_step "port buffers and design repair"
estimate_parasitics -placement
buffer_ports -buffer_cell $place(port_buffer)
buffer_bare_inputs $place(port_buffer)
repair_design -case_ports

estimate_parasitics -placement
flow_step [format "after design repair WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/place_repair_design.txt

# Size and buffer the late paths for the wires that placement gave them
flow_step "setup repair"
repair_timing -setup -setup_margin $place(setup_margin)

# Legalize and check
flow_step "detailed placement"
detailed_placement
check_placement -report_file_name $report_dir/place_check.rpt

# Report timing on the legal placement
estimate_parasitics -placement
report_timing_summary place
flow_hook place_report

# Report the worst paths into the units that bound the period
set file $report_dir/place_paths.txt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -format end > $file
foreach {name pattern} $place(path_groups) {
  set ends [get_cells -quiet $pattern]
  if {![llength $ends]} {
    set ends [get_ports -quiet $pattern]
  }
  if {![llength $ends]} {
    puts "WARNING: no endpoints match $name ($pattern)"
    continue
  }
  set channel [open $file a]
  puts $channel "\n$name ($pattern)"
  close $channel
  report_checks -path_delay max -to $ends -group_path_count 3 -format end >> $file
  report_checks -path_delay max -to $ends -fields {slew fanout} -digits 1 >> $file
}

# Count cells, flavours and utilization, taps left out
set cells 0
set cell_area 0.0
set macro_area 0.0
set taps 0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set file [open $report_dir/place.figures w]
puts $file "placed_cells $cells"
puts $file "taps $taps"
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "core_area_um2 %.1f" $core_area]
puts $file [format "utilization_pct %.1f" $utilization]
dict for {flavour count} $flavours {
  puts $file [format "%svt_pct %.1f" [string tolower $flavour] [expr {100.0 * $count / $cells}]]
}
puts $file [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $file [format "tns_ps %.1f" [sta::total_negative_slack -max]]
close $file
report_cell_usage -verbose > $report_dir/place_cells.txt
flow_step [format "%d cells, utilization %.1f%%, SLVT %.1f%%" $cells $utilization \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]

# Save the database, and a DEF for the open tools
save_stage place
write_def $build_dir/place.def
