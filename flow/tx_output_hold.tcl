# Transmit output hold ECO

set corners {slow fast}
set modes {func shift}
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir .. scripts hold_cells.tcl]

set started [clock seconds]
set ::clock_tree_built 1
load_stage $txhold(source)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $layout(signal_layers) -clock $layout(clock_layers)
foreach {layers adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

proc extract {} {
  flow_step "extract parasitics"
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build_dir/$::txhold(result).spef
  read_spef $::build_dir/$::txhold(result).spef
  recount_port_budgets
}

# Name of the output pin of an instance
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Every hold cell whose fanout reaches a transmit output, as {name {transmit ends} {other ends}}
proc transmit_hold_cells {} {
  set recorded [hold_record $::report_dir/hold_cells.txt]
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![counts_as_cell $master] ||
        [hold_cell_kind [$inst getName] [$master getName] $recorded $::layout(hold_cells)] eq ""} {
      continue
    }
    set pin [output_pin $inst]
    if {$pin eq ""} {
      continue
    }
    set transmit {}
    set other {}
    foreach end [get_fanout -from [get_pins $pin] -endpoints_only -trace_arcs all] {
      set name [get_full_name $end]
      if {[string match $::txhold(ports) $name]} {
        lappend transmit $name
      } else {
        lappend other $name
      }
    }
    if {[llength $transmit]} {
      lappend found [list [$inst getName] $transmit $other]
    }
  }
  return $found
}

# Hold cells that the hold-cell report puts in the group of the transmit outputs, where most of their
# ends are transmit outputs
proc transmit_group_count {} {
  set count 0
  foreach cell [transmit_hold_cells] {
    lassign $cell name transmit other
    if {[llength $transmit] >= [llength $other]} {
      incr count
    }
  }
  return $count
}

# Worst slack in ps over the transmit outputs, or the ports given, in one scene, or "none" where the mode
# checks none
proc output_slack_of {ports scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -to [get_ports $ports] -group_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]]
}

proc output_slack {scene side} {
  output_slack_of $::txhold(ports) $scene $side
}

# Transmit outputs under the hold margin in any scene, as {port {scene slack ...}}
proc short_outputs {ports margin} {
  set short {}
  foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -to [get_ports $ports] \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
      dict set short [get_full_name [get_property $path endpoint]] $scene [expr {1e12 * [$path slack]}]
    }
  }
  return $short
}

# Output, design and area figures of one state, as a dict, each written to the log
proc state_figures {label} {
  set figures {}
  foreach scene $::scenes {
    foreach side {min max} name {hold setup} {
      set slack [output_slack $scene $side]
      dict set figures output_${name}_${scene}_ps $slack
      lassign [corner_slack $scene $side] wns tns count
      dict set figures ${name}_${scene}_wns_ps [format %.1f $wns]
      dict set figures ${name}_${scene}_failing $count
      flow_step [format "%s: %s at %s: transmit outputs %s ps, design WNS %.1f ps, %d ends failing" \
        $label $name $scene $slack $wns $count]
    }
  }
  set cells [transmit_group_count]
  lassign [cell_areas] hold_area cell_area
  dict set figures transmit_hold_cells $cells
  dict set figures hold_cell_area_um2 [format %.1f $hold_area]
  dict set figures hold_cell_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
  flow_step [format "%s: %d hold cells on the transmit outputs, hold cells %.1f um2 (%.2f%%)" $label $cells \
    $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  return $figures
}

# Port number of a transmit output
proc port_number {name} {
  if {![regexp {_(\d+)(\[\d+\])?$} $name -> number]} {
    error "no port number in $name"
  }
  return $number
}

# Route the nets given again: drop their wires, then update the global routes and route in detail.
# Returns the count of router violations.
proc route_nets {names} {
  foreach name [lsort -unique $names] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  flow_step "route [llength [lsort -unique $names]] nets again"
  global_route -end_incremental
  lassign [split $::layout(signal_layers) -] bottom top
  detailed_route -output_drc $::report_dir/$::txhold(result)_drc.rpt -bottom_routing_layer $bottom \
    -top_routing_layer $top -droute_end_iter $::route(end_iteration) -verbose 1
  filler_placement $::route(fillers)
  global_connect
  set violations 0
  if {[file exists $::report_dir/$::txhold(result)_drc.rpt]} {
    set channel [open $::report_dir/$::txhold(result)_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  flow_step "detailed route left $violations violations"

  # Save before extraction, which drops the router's patches
  save_stage $::txhold(result)
  return $violations
}

# Time the routed database as it stands
extract
set before [state_figures before]

# Find the hold cells that serve transmit outputs alone. A cell with any other end, a register's data
# or scan input, stays: the transmit registers' output nets also carry the scan chains.
set removable {}
set kept 0
foreach cell [transmit_hold_cells] {
  lassign $cell name transmit other
  if {[llength $other]} {
    incr kept
    continue
  }
  dict set removable $name $transmit
}
flow_step "[dict size $removable] hold cells serve transmit outputs alone, $kept serve other ends too"

# Stop where there is nothing to take out: remove_buffers without instances would take out every
# buffer of the design
if {![dict size $removable]} {
  error "no hold cell serves transmit outputs alone"
}

# Take them all out, then route the outputs again
remove_fillers
global_route -start_incremental
set outputs [lsort -unique [concat {*}[dict values $removable]]]
remove_buffers [get_cells [dict keys $removable]]
set touched {}
foreach name $outputs {
  lappend touched [[[$block findBTerm $name] getNet] getName]
}
set violations [route_nets $touched]
extract

# Put one hold cell back on each output under the margin, next to its driver, and route again, until
# every output meets the margin. The cell's delay restores what the output had before.
set restored {}
for {set round 1} {$round <= $eco(rounds)} {incr round} {
  set short [short_outputs $outputs $route(hold_margin)]
  flow_step "round $round: [dict size $short] transmit outputs under the hold margin of $route(hold_margin) ps"
  if {![dict size $short]} {
    break
  }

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
  dict for {name slacks} $short {
    set net [[$block findBTerm $name] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -net [$net getName] -buffer_cell $txhold(hold_cell) -buffer_name hold_tx \
      -net_name hold_tx -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend touched [$net getName] [[$driver getNet] getName]
    dict set restored $name 1
    flow_step [format "%s: %s, one %s back" $name \
      [join [lmap {scene slack} $slacks { format "%.1f ps at %s" $slack $scene }] ", "] $txhold(hold_cell)]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set violations [route_nets $touched]
  extract
}

# Count what was taken out, by port
set removed {}
dict for {name transmit} $removable {
  foreach output $transmit {
    if {![dict exists $restored $output]} {
      dict incr removed [port_number $output]
    }
  }
}

# Judge the result: no violation, no open net, every output at the margin, setup met
check_placement -report_file_name $report_dir/$txhold(result)_check.rpt
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set after [state_figures after]
foreach scene $scenes {
  set slack [output_slack_of $outputs $scene min]
  dict set after cleared_output_hold_${scene}_ps $slack
  flow_step "after: hold at $scene: $slack ps on the outputs that the ECO touched"
}
set short [short_outputs $outputs $route(hold_margin)]
set setup_failing 0
foreach scene $scenes {
  incr setup_failing [dict get $after setup_${scene}_failing]
}
set seconds [expr {[clock seconds] - $started}]

set file [open $report_dir/$txhold(result).figures w]
puts $file "source $txhold(source).odb"
puts $file "hold_margin_ps $route(hold_margin)"
foreach port [lsort -integer [dict keys $removed]] {
  puts $file "removed_port_$port [dict get $removed $port]"
}
puts $file "removed [tcl::mathop::+ 0 {*}[dict values $removed]]"
puts $file "restored [dict size $restored]"
puts $file "outputs_short [dict size $short]"
dict for {key value} $before {
  puts $file "before_$key $value"
}
dict for {key value} $after {
  puts $file "after_$key $value"
}
puts $file "drc_violations $violations"
puts $file "unrouted_nets $unrouted"
puts $file "seconds $seconds"
close $file

flow_step "removed by port: [join [lmap port [lsort -integer [dict keys $removed]] { format "%d on port %d" [dict get $removed $port] $port }] ", "]"
flow_step "[dict size $restored] put back, [dict size $short] outputs under the margin, $violations violations, $unrouted nets without wires, $setup_failing setup ends failing, $seconds s"
if {$violations || $unrouted || [dict size $short] || $setup_failing} {
  error "the ECO left $violations violations, $unrouted unrouted nets, [dict size $short] transmit outputs under the hold margin and $setup_failing setup ends failing"
}
