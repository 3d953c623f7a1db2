# Shared constraint steps

source /opt/signoff/sdc.tcl

# Create a clock on its port, with 3% of the period for setup and 8 ps for hold
proc define_clock {name period port} {
  create_clock -name $name -period $period [get_ports $port]
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}

# Propagate the clocks once the tree is built; until then they stay ideal
proc propagate_after_tree {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Derate cells and nets by 5% each way, and SRAMs that have only a typical view by 10%
proc set_derates {typical_only} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach macro $typical_only {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  }
}

# Drive every input, clocks too, from a mid-size buffer and load every output with 10 fF.
# Each pin meets a buffer of about this size on the other side: the one that the top places next to a
# partition pin, or the PHY's or tester's buffer at a top port. 10 fF is that buffer's input and its stub of wire.
# A partition's timing views are written with ::views_without_driver set, and then no input is driven,
# because the timing model would count the driver of the clock port into every arc (about 25 ps).
proc set_port_electrics {} {
  if {![info exists ::views_without_driver] || !$::views_without_driver} {
    set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
  }
  set_load 10 [all_outputs]
}

# Count port budgets from the mean clock arrival at the level's own registers. A flat session across both
# levels sets ::port_reference_skip to the partitions' registers, so that each budget counts from the
# top's own registers, as in the top's session where the partitions are blocks.
proc port_reference {clock} {
  if {![info exists ::port_reference_skip]} {
    return [at_mean_arrival $clock]
  }
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match $::port_reference_skip [get_full_name $pin]]} continue
    if {[string match fake* [get_property [get_property $pin instance] ref_name]]} continue
    dict set arrivals $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  if {![dict size $arrivals]} {
    error "port_reference: no register of $clock outside $::port_reference_skip"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest ""
  dict for {pin arrival} $arrivals {
    if {$nearest eq "" || abs($arrival - $mean) < $gap} {
      set nearest $pin
      set gap [expr {abs($arrival - $mean)}]
    }
  }
  return [list -clock $clock -reference_pin $nearest]
}
