# Shift hold at the blocks' inputs, mended on the routed database

if {![llength $::env(FLOW_SHIFT_VIEWS)]} {
  puts "\[flow\] $::env(FLOW_LEVEL): no blocks, the routed database stands as the ECO's"
  # A copy keeps the routed database's time, which would leave it older than its stamp
  file copy -force $::env(FLOW_BUILD)/route.odb $::env(FLOW_BUILD)/eco.odb
  exec touch $::env(FLOW_BUILD)/eco.odb
  exit 0
}

# The route stage's shift scenes take the blocks' functional views, which time no block pin against
# its scan_clk pin: load the shift views alone here (doc/spec.rst, section Modes).
set corners {slow typical fast}
set ::env(FLOW_VIEWS) $::env(FLOW_SHIFT_VIEWS)
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $layout(signal_layers) -clock $layout(clock_layers)
foreach {layers adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build_dir/eco.spef
  read_spef $::build_dir/eco.spef
  recount_port_budgets
}

# Shift hold slack in ps of each block input under the margin, as {pin {corner slack ...}}
proc short_block_inputs {margin} {
  set short {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$::block findInst [get_full_name [$pin instance]]]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      dict set short [get_full_name $pin] $corner [expr {1e12 * [$path slack]}]
    }
  }
  return $short
}

# Hold cells for each short pin: enough of eco(shift_hold_cell) for the largest shortfall at any corner,
# each counted at the least delay that its Liberty gives at that corner
proc cells_needed {slacks margin} {
  set count 0
  dict for {corner slack} $slacks {
    set delay [dict get $::eco(shift_hold_delay) $corner]
    set count [expr {max($count, int(ceil(($margin - $slack) / $delay)))}]
  }
  return $count
}

# Worst shift hold slack in ps over all ends at each corner
proc worst_hold {} {
  set worst {}
  foreach corner $::corners {
    lassign [corner_slack $corner min] wns tns count
    dict set worst $corner [list $wns $count]
  }
  return $worst
}

extract
set added_total 0
set rounds 0
for {set round 1} {$round <= $eco(rounds)} {incr round} {
  set short [short_block_inputs $eco(hold_margin)]
  dict for {corner figures} [worst_hold] {
    lassign $figures wns count
    flow_step [format "round %d: shift hold at %s: WNS %.1f ps, %d ends failing" $round $corner $wns $count]
  }
  flow_step "round $round: [dict size $short] block inputs under the margin of $eco(hold_margin) ps"
  if {![dict size $short]} {
    break
  }
  incr rounds

  # Only the new cells move
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set touched {}
  set added 0
  dict for {pin slacks} $short {
    set count [cells_needed $slacks $eco(hold_margin)]
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    lappend touched $net
    set iterm [$block findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    for {set n 0} {$n < $count} {incr n} {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco(shift_hold_cell) -buffer_name hold_shift \
        -net_name hold_shift -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    incr added $count
    flow_step [format "%s: %s, %d %s" $pin [join [lmap {corner slack} $slacks { format "%.1f ps at %s" $slack $corner }] ", "] \
      $count $eco(shift_hold_cell)]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route again every net whose pins changed: the old load nets and the new cells' nets
  foreach inst [$block getInsts] {
    if {[string match hold_shift* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  lassign [split $layout(signal_layers) -] bottom top
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route(end_iteration) -verbose 1
  filler_placement $route(fillers)
  global_connect
  incr added_total $added
  flow_step "round $round: $added hold cells at [dict size $short] block inputs"
  extract
}

# Judge the result: no violation, no open net, every block input at the margin
set violations 0
if {[file exists $report_dir/eco_drc.rpt] && $rounds} {
  set channel [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
check_placement -report_file_name $report_dir/eco_check.rpt
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set short [short_block_inputs $eco(hold_margin)]
set file [open $report_dir/eco.figures w]
puts $file "rounds $rounds"
puts $file "hold_cells_added $added_total"
puts $file "block_inputs_short [dict size $short]"
puts $file "drc_violations $violations"
puts $file "unrouted_nets $unrouted"
dict for {corner figures} [worst_hold] {
  lassign $figures wns count
  puts $file [format "shift_hold_%s_wns_ps %.1f" $corner $wns]
  puts $file [format "shift_hold_%s_failing %d" $corner $count]
  flow_step [format "shift hold at %s: WNS %.1f ps, %d ends failing" $corner $wns $count]
}
close $file
flow_step "$added_total hold cells in $rounds rounds, [dict size $short] block inputs under the margin, $violations violations, $unrouted nets without wires"
file delete $build_dir/eco.spef
save_stage eco
if {$violations || $unrouted || [dict size $short]} {
  error "the ECO left $violations violations, $unrouted unrouted nets and [dict size $short] block inputs under the margin"
}
