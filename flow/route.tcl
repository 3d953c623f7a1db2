# Routing

set corners {slow fast}
set modes {func shift}
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage cts
set block [ord::get_db_block]
set_routing_layers -signal $layout(signal_layers) -clock $layout(clock_layers)
foreach {layers adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Route globally, and stop on overflow rather than carry it into detailed routing
flow_step "global route"
global_route -congestion_report_file $report_dir/route_congestion.rpt -congestion_iterations $route(congestion_iterations)
flow_step "global route without overflow"

# Repair slew, load and fanout on the global routes, scan_en included, then timing, then legalize the
# new cells and route their nets again
estimate_parasitics -global_routing
recount_port_budgets
report_corners global_route
global_route -start_incremental
flow_step "design repair on global routes"
repair_design -case_ports

# Repair the test enables' trees once more with the enables free. Both switch between modes, but the
# timer gives a net under case analysis no slew, so cells that repair put on them later went unchecked.
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
repair_design
set_case_analysis 0 $enables

# Balance each block's clock against the level's own registers on the global routes, by delay cells
# at the blocks' clock pins, before any hold repair
if {![info exists route(block_clock_balance)]} {
  set route(block_clock_balance) {}
}
foreach {master pin clock cell lead} $route(block_clock_balance) {
  for {set added 0} {$added <= $route(block_clock_delay_limit)} {incr added} {
    set own [dict get [latency_summary [register_latencies $clock fast]] mean]
    set blocks [expr {[block_pin_arrival $master $pin $clock fast] + [block_latency $master $pin fast]}]
    flow_step [format "%s: own registers at %.1f ps, %s registers at %.1f ps at FF, %d delay cells" \
      $clock $own $master $blocks $added]
    if {$own - $blocks <= $lead || $added == $route(block_clock_delay_limit)} {
      break
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        insert_buffer -load_pins [get_pins [$inst getName]/$pin] -buffer_cell $cell \
          -buffer_name ${pin}_balance -net_name ${pin}_balance
      }
    }
    estimate_parasitics -global_routing
  }
}

recount_port_budgets
flow_step "setup and hold repair on global routes"
repair_timing -setup -setup_margin $route(setup_margin)
repair_hold $route(hold_margin)

# Delay the block pins named in the settings by a fixed chain of delay cells. The shift scenes here
# take the blocks' functional views, which time none of the blocks' scan pins against scan_clk.
foreach {pattern cell count} $route(block_pin_delays) {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match $pattern [[$iterm getMTerm] getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach pin $pins {
    for {set added 0} {$added < $count} {incr added} {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name block_pin_delay -net_name block_pin_delay
    }
  }
  flow_step "[llength $pins] block pins $pattern delayed by $count $cell"
}
buffer_bare_inputs $place(port_buffer)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners global_route_repaired

# Route in detail
flow_step "detailed route"
lassign [split $layout(signal_layers) -] bottom top
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route(end_iteration) -verbose 1
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
flow_step "detailed route left $violations violations"

# Fill the rows, and join the fillers to the supplies
filler_placement $route(fillers)
global_connect
check_placement -report_file_name $report_dir/route_check.rpt

# Count nets that the router left open
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set file [open $report_dir/route.figures w]
puts $file "drc_violations $violations"
puts $file "unrouted_nets $unrouted"
puts $file "overflow 0"
close $file
flow_step "$unrouted nets without wires"

save_stage route
if {$violations || $unrouted} {
  error "routing left $violations violations and $unrouted unrouted nets"
}
