# Shift hold at the blocks' inputs and the scan inputs fed from ports, and slew, mended on the routed database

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

# Shift hold slack in ps of each input under the margin, as {pin {corner slack ...}}: a block's
# input, or the scan input of a flop whose path starts at an input port of the level, which the
# route stage's repair reads on global routes only. A hold cell there delays only the shift path.
proc short_inputs {margin} {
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
        set start [get_property $path startpoint]
        if {[get_property $pin lib_pin_name] ne "SI" || ![$start is_top_level_port]} {
          continue
        }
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
  set short [short_inputs $eco(hold_margin)]
  dict for {corner figures} [worst_hold] {
    lassign $figures wns count
    flow_step [format "round %d: shift hold at %s: WNS %.1f ps, %d ends failing" $round $corner $wns $count]
  }
  flow_step "round $round: [dict size $short] block and scan inputs under the margin of $eco(hold_margin) ps"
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
  flow_step "round $round: $added hold cells at [dict size $short] block and scan inputs"
  extract
}

# Pins over their slew limit at the slow corner, as a list of pins
proc slew_violators {} {
  set file $::report_dir/eco_slew.txt
  report_check_types -max_slew -violators -scenes slow > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "eco: cannot read the slew report line '$line'"
    }
  }
  return $pins
}

# Give the loads in the far half of each net over its slew limit a buffer of their own, placed
# among them. The route stage repairs slew on global routes, and a long detailed route to an SRAM
# pin can still end a few ps over the limit behind a weak hold cell.
set slew_added 0
for {set round 1} {$round <= $eco(rounds)} {incr round} {
  set nets {}
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    if {[llength $net]} {
      lappend nets [get_full_name $net]
    }
  }
  set nets [lsort -unique $nets]
  flow_step "slew round $round: [llength $nets] nets over the slew limit at slow"
  if {![llength $nets]} {
    break
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set touched $nets
  foreach name $nets {
    set net [$block findNet $name]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list $iterm $x $y]
      }
    }
    if {![llength $driver] || [llength $loads] < 2} {
      error "eco: net $name over the slew limit has no driver cell or a single load"
    }
    lassign $driver x0 y0
    set far 0
    foreach load $loads {
      lassign $load iterm x y
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    }
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $x0) + abs($y - $y0) > $far / 2.0} {
        lappend pins [get_pins [$iterm getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set count [llength $pins]
    insert_buffer -load_pins $pins -buffer_cell $eco(slew_buffer) -buffer_name slew_fix -net_name slew_fix \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    incr slew_added
    flow_step [format "%s: %d of %d loads behind a %s" $name $count [llength $loads] $eco(slew_buffer)]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[string match slew_fix* [$inst getName]]} {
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
  incr rounds
  extract
}
set slew_left [llength [slew_violators]]

# Judge the result: no violation, no open net, every block and scan input at the margin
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
set short [short_inputs $eco(hold_margin)]
set file [open $report_dir/eco.figures w]
puts $file "rounds $rounds"
puts $file "hold_cells_added $added_total"
puts $file "inputs_short [dict size $short]"
puts $file "slew_buffers_added $slew_added"
puts $file "slew_violations $slew_left"
puts $file "drc_violations $violations"
puts $file "unrouted_nets $unrouted"
dict for {corner figures} [worst_hold] {
  lassign $figures wns count
  puts $file [format "shift_hold_%s_wns_ps %.1f" $corner $wns]
  puts $file [format "shift_hold_%s_failing %d" $corner $count]
  flow_step [format "shift hold at %s: WNS %.1f ps, %d ends failing" $corner $wns $count]
}
close $file
flow_step "$added_total hold cells and $slew_added slew buffers in $rounds rounds, [dict size $short] block and scan inputs under the margin, $slew_left pins over the slew limit, $violations violations, $unrouted nets without wires"
file delete $build_dir/eco.spef
save_stage eco
if {$violations || $unrouted || [dict size $short] || $slew_left} {
  error "the ECO left $violations violations, $unrouted unrouted nets, [dict size $short] block and scan inputs under the margin and $slew_left pins over the slew limit"
}
