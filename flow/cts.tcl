# Clock trees

set corners {slow fast}
set modes {func shift}
source [file join [file dirname [info script]] common.tcl]

load_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $layout(signal_layers) -clock $layout(clock_layers)
flow_hook cts_settings

# Take the SRAM clock pins off the clock nets, so that the tree builder puts them on no tree of their
# own. They are hung on the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FLOW_MACROS)} {
    continue
  }
  foreach pin $cts(sram_clock_pins) {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_pins [list $iterm $net]
    $iterm disconnect
  }
}
flow_step "[llength $sram_pins] SRAM clock pins taken off the tree"

# Take off the buffers that setup repair put on the clock ports of the test modes, which are data
# nets in the functional mode, and join their loads to the port again
foreach name $cts(trunk_ports) {
  set root [[$block findBTerm $name] getNet]
  $root setDoNotTouch 0
  set queue [list $root]
  set removed 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        lappend queue $output
        odb::dbInst_destroy $inst
        incr removed
      } elseif {$net ne $root} {
        $iterm disconnect
        $iterm connect $root
      }
    }
    if {$net ne $root && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  flow_step "$name: $removed buffers taken off, [llength [$root getITerms]] loads"
}

# Hold the root muxes named in the settings off the trunks too. A trunk then serves only the blocks,
# and the tree behind each mux is built on its own afterwards. A split input is joined at the clock
# port, a hung input at the trunk's wire to one block's clock pin.
set held_inputs {}
foreach {name pin} $cts(split_roots) {
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$iterm getNet]
  if {![llength [$net getBTerms]]} {
    error "$name/$pin is not on a clock port's net"
  }
  lappend held_inputs [list $iterm $net port]
  $iterm disconnect
}
foreach {name pin block_inst block_pin} $cts(hung_roots) {
  set iterm [[$block findInst $name] findITerm $pin]
  lappend held_inputs [list $iterm [[$block findInst $block_inst] findITerm $block_pin] block]
  $iterm disconnect
}

# Build the trees of the functional clocks, then the trunks of the clocks that only the test modes
# define, whose ports placement left unbuffered
flow_step "clock trees"
set cts_options [list -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) {*}$cts(options)]
flow_hook cts_options
clock_tree_synthesis {*}$cts_options
foreach name $cts(trunk_ports) {
  set net [[$block findBTerm $name] getNet]
  if {![llength [$net getITerms]]} {
    flow_step "$name: every load held off, no trunk"
    continue
  }
  flow_step "trunk of $name"
  clock_tree_synthesis {*}$cts_options -clk_nets [$net getName]
}

# Join each held mux input, through a buffer at the clock port so that the wire to the mux loads no
# trunk, or to the net of the block pin that it is hung on, and build the tree behind each mux
if {[llength $held_inputs]} {
  set split_nets {}
  set held_count {}
  foreach entry $held_inputs {
    lassign $entry iterm target kind
    set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$kind eq "port"} {
      $iterm connect $target
      set box [[lindex [$target getBTerms] 0] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      insert_buffer -load_pins $load -buffer_cell $cts(root_buffer) -location $location -buffer_name split_root \
        -net_name split_root
    } else {
      $iterm connect [$target getNet]
    }
    dict incr held_count [[$iterm getInst] getName]
  }

  # A mux with one input still on its trunk got its tree in the first call
  dict for {name count} $held_count {
    if {$count < 2} {
      continue
    }
    foreach output [[$block findInst $name] getITerms] {
      if {[$output isOutputSignal]} {
        lappend split_nets [[$output getNet] getName]
      }
    }
  }

  # Build each tree on its own, because the tree builder balances the trees of one call against each
  # other: built together, the core_clk tree came out 90 ps longer
  flow_step "clock trees behind [llength $split_nets] root muxes"
  foreach net $split_nets {
    clock_tree_synthesis {*}$cts_options -clk_nets $net
  }
}

# Hang each SRAM on the tree one level above the register leaves, through a buffer of its own next
# to its clock pins, so that it is clocked with the registers and no leaf takes its load and wire
proc leaf_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set found [$net getName] $net
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

set srams {}
foreach entry $sram_pins {
  lassign $entry iterm root
  dict lappend srams [[$iterm getInst] getName] $iterm
  dict set sram_roots [[$iterm getInst] getName] $root
}
dict for {name iterms} $srams {
  lassign [[lindex $iterms 0] getAvgXY] - x y
  set best ""
  foreach net [leaf_nets [dict get $sram_roots $name]] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] - driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf near $name"
  }
  set parent ""
  foreach input [[$best getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
    }
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $parent
    lappend pins "$name/[[$iterm getMTerm] getName]"
  }
  insert_buffer -load_pins [get_pins $pins] -buffer_cell $cts(sram_buffer) -buffer_name sram_clock \
    -net_name sram_clock -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
flow_step "[dict size $srams] SRAMs hung on the register tree"

# Time the built trees, with the port budgets now counted from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Bring each clock's mean register latency at the slow corner into its window with delay cells after
# its root muxes, which moves every sink of the level alike. A target given as a block's name, with its
# clock pin after a slash where that is not named like the clock, is that block's pin arrival plus the
# latency in its view, so that registers meet across the hierarchy. A target given as another clock is
# that clock's mean latency.
dict for {clock target} $cts(latency) {
  if {$target in [lmap item [all_clocks] { get_name $item }]} {
    set target [dict get [latency_summary [register_latencies $target slow]] mean]
  } elseif {![string is double -strict $target]} {
    lassign [split $target /] master pin
    if {$pin eq ""} {
      set pin $clock
    }
    set arrival [block_pin_arrival $master $pin $clock slow]
    set inside [block_latency $master $pin slow]
    set target [expr {$arrival + $inside}]
    flow_step [format "%s target %.1f ps: %s %s pins at %.1f ps and %.1f ps inside" $clock $target $master \
      $pin $arrival $inside]
  }
  if {[info exists cts(latency_correction)] && [dict exists $cts(latency_correction) $clock]} {
    set target [expr {$target + [dict get $cts(latency_correction) $clock]}]
    flow_step [format "%s target %.1f ps with the correction for routed trees" $clock $target]
  }
  set roots [lmap name $cts(root_$clock) { [[$block findInst $name] findITerm Y] getNet }]
  set step $cts(delay_step)
  set last ""
  for {set added 0} {$added <= $cts(root_delay_limit)} {incr added} {
    set mean [dict get [latency_summary [register_latencies $clock slow]] mean]
    flow_step [format "%s mean latency %.1f ps, target %.0f +- %.0f ps" $clock $mean $target $cts(latency_window)]
    if {$last ne "" && $mean > $last} {
      set step [expr {$mean - $last}]
    }
    set last $mean

    # Stop at the delay count that comes nearest the target
    if {$mean + $step / 2.0 >= $target} {
      break
    }
    foreach root $roots {
      insert_buffer -net [$root getName] -buffer_cell $cts(delay_cell) -buffer_name ${clock}_delay \
        -net_name ${clock}_delay
    }
    estimate_parasitics -placement
  }
  if {$mean < $target - $cts(latency_window) || $mean > $target + $cts(latency_window)} {
    flow_step [format "WARNING: %s mean latency %.1f ps outside %.0f +- %.0f ps" $clock $mean $target \
      $cts(latency_window)]
  }
}

# Bring each matched mux's scan_clk input to the arrival of its functional input at the slow corner, with
# delay cells in front of the scan input. A scan input that arrives later is left as it is.
proc pin_arrival {scene pin clock} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin in $scene"
  }
  return [expr {($early + $late) / 2}]
}
# Bring the blocks' pins on each trunk that the settings name to the latest of them at the slow corner in
# shift, so that the lag that the root muxes are matched to holds for every block and not only for their
# mean. Each early pin, with the mux inputs hung on it, takes buffers at the driver of its net, each then
# driving the wire to the pin as the driver did, up to the count that comes nearest the latest pin.
if {![info exists cts(trunk_balance)]} {
  set cts(trunk_balance) {}
}
foreach {clock master pin cell} $cts(trunk_balance) {
  set owners {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend owners [$inst getName]
    }
  }
  set target [lindex [lsort -real [lmap owner $owners { pin_arrival shift_slow $owner/$pin $clock }]] end]
  foreach owner $owners {
    set step $cts(delay_step)
    set last ""
    for {set added 0} {$added <= $cts(root_delay_limit)} {incr added} {
      set arrival [pin_arrival shift_slow $owner/$pin $clock]
      if {$last ne "" && $arrival > $last} {
        set step [expr {$arrival - $last}]
      }
      set last $arrival
      if {$arrival + $step / 2.0 >= $target} {
        break
      }
      set net [[[$block findInst $owner] findITerm $pin] getNet]
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {$driver eq ""} {
        error "$owner/$pin has no driving cell"
      }
      lassign [$driver getLocation] x y
      insert_buffer -load_pins [get_pins $loads] -buffer_cell $cell -buffer_name ${clock}_balance \
        -net_name ${clock}_balance -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      estimate_parasitics -placement
    }
    flow_step [format "%s: %s/%s at %.1f ps with %d buffers, the latest pin at %.1f ps" $clock $owner $pin \
      $arrival $added $target]
  }
}

foreach {name clock reference} $cts(matched_muxes) {
  set target [pin_arrival slow $name/A1 $clock]

  # Add the lag of a block's scan_clk pin behind its functional clock pin, for one instance or the
  # mean over every instance of a master
  if {[llength $reference]} {
    lassign $reference owner pin reference_clock
    if {[$block findInst $owner] ne "NULL"} {
      set lag [expr {[pin_arrival shift_slow $owner/scan_clk scan_clk] - [pin_arrival slow $owner/$pin $reference_clock]}]
    } else {
      set lag [expr {[block_pin_arrival $owner scan_clk scan_clk shift_slow] - \
        [block_pin_arrival $owner $pin $reference_clock slow]}]
    }
    set target [expr {$target + $lag}]
    flow_step [format "%s: scan_clk at %s %s pins %.1f ps after %s" $name $owner $pin $lag $reference_clock]
  }
  set step $cts(delay_step)
  set last ""
  for {set added 0} {$added <= $cts(root_delay_limit)} {incr added} {
    set arrival [pin_arrival shift_slow $name/B1 scan_clk]
    if {$last ne "" && $arrival > $last} {
      set step [expr {$arrival - $last}]
    }
    set last $arrival
    if {$arrival + $step / 2.0 >= $target} {
      break
    }
    insert_buffer -load_pins [get_pins $name/B1] -buffer_cell $cts(delay_cell) -buffer_name scan_match \
      -net_name scan_match
    estimate_parasitics -placement
  }
  flow_step [format "%s: scan_clk at %.1f ps with %d delay cells, %s at %.1f ps" $name $arrival $added $clock $target]
}

# Read the scheduled skew groups of this level
set skew_groups [read_skew_table $cts(skew_table) $level]
set clock $cts(skew_clock)

# Delay each group's leaf nets, one delay cell at a time, until the group's mean sits at its offset
dict for {name group} $skew_groups {
  if {[dict get $group offset] > $cts(offset_limit)} {
    error "skew group $name: offset [dict get $group offset] ps over the limit of $cts(offset_limit) ps"
  }
  set pins [group_pins [dict get $group patterns] $clock]
  if {![llength $pins]} {
    error "skew group $name has no $clock register"
  }
  if {![dict get $group offset]} {
    continue
  }
  for {set added 0} {$added < $cts(offset_delay_limit)} {incr added} {
    set latencies [register_latencies $clock slow]
    set base [dict get [latency_summary $latencies] mean]
    set offset [expr {[dict get [latency_summary $latencies $pins] mean] - $base}]
    if {$offset >= [dict get $group offset] - $cts(offset_tolerance) / 2.0} {
      break
    }
    set leaves {}
    foreach pin $pins {
      dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    dict for {net loads} $leaves {
      insert_buffer -load_pins [get_pins $loads] -buffer_cell $cts(delay_cell) \
        -buffer_name ${name}_delay -net_name ${name}_delay
    }
    estimate_parasitics -placement
  }
  flow_step [format "skew group %s: %d registers, offset %.1f ps for %s ps" $name [llength $pins] $offset \
    [dict get $group offset]]
}

# Repair setup first, then hold in every scene with a margin for the wires to come
recount_port_budgets
flow_step "setup repair"
repair_timing -setup -setup_margin $cts(setup_margin)
flow_step "hold repair"
repair_hold $cts(hold_margin)

# Legalize and check
flow_step "detailed placement"
detailed_placement
check_placement -report_file_name $report_dir/cts_check.rpt

# Report the trees and the offsets that they give the skew groups
estimate_parasitics -placement
report_cts -out_file $report_dir/cts_trees.txt
report_corners cts
report_timing_summary cts
report_skew_groups $report_dir/cts_skew_groups.txt

save_stage cts
