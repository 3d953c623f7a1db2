# Layout stage setup

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $report_dir

source $flow_dir/$level.cfg.tcl

proc flow_step {text} {
  puts "\[flow\] $::level: $text"
}

# Source the tool-specific commands of a step, where the tools have any
proc flow_hook {name} {
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    flow_step "hook $name"
    uplevel #0 [list source $hook]
  }
}

# Read the technology, cells and blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach view $::env(FLOW_VIEWS) {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  }
}

# Read the corners that the stage times, slow only unless the stage names more. RVT comes first,
# so that it gives the units. The SRAMs have a typical view only, which every corner takes.
if {![info exists corners]} {
  set corners slow
}
set corner_tags {slow SS typical TT fast FF}
set view_tags {slow ss typical tt fast ff}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set corner_files {}
foreach corner $corners {
  set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(FLOW_MACROS) {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach view $::env(FLOW_VIEWS) {
    if {[string match "*_[dict get $view_tags $corner].lib" $view]} {
      lappend files $view
    }
  }
  foreach file $files {
    read_liberty {*}$options $file
  }
  dict set corner_files $corner $files
}

# Read the constraints and the wire values. The platform gives M8 and M9 no resistance, which
# stops the grid's drop analysis, so they take the values of the extraction rules. Clock wires are
# estimated on the layer that the trunks take, since the platform's mean value is over twice M5's.
# A stage that names the shift mode times it too once the trees stand, in scenes of its own at each
# corner, so that repair also sees the scan paths, which the functional mode holds still.
if {![info exists modes]} {
  set modes func
}
set scenes $corners
proc read_constraints {} {
  if {"shift" ni $::modes} {
    read_sdc $::env(FLOW_SDC)
  } else {
    read_sdc -mode func $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      # Give the mode its scenes before its constraints, which measure the tree's arrival in them
      set_mode shift
      foreach corner $::corners {
        if {"shift_$corner" ni $::scenes} {
          define_scene shift_$corner -mode shift -liberty [dict get $::corner_files $corner]
          lappend ::scenes shift_$corner
        }
      }
      read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
      set_mode func
    }
  }
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {[info exists ::cts(wire_layer)]} {
    set_wire_rc -clock -layer $::cts(wire_layer)
  }
  set_dont_use $::layout(dont_use)
}

# Repair hold, with the level's hold buffers free for this repair alone, since setup repair would
# take them as plain buffers
proc repair_hold {margin} {
  if {[info exists ::layout(hold_cells)]} {
    unset_dont_use $::layout(hold_cells)
  }
  repair_timing -hold -hold_margin $margin
  if {[info exists ::layout(hold_cells)]} {
    set_dont_use $::layout(hold_cells)
  }
}

# Read the constraints again once the stage has wires, estimated or extracted, where the level's settings
# ask for it. Each port budget counts from the register nearest the mean clock arrival at the time that
# the constraints are read (constraints/common.tcl, port_reference), and a stage loads its database with
# no wires, so that the reference may lie in a branch that the wires then make late or early.
proc recount_port_budgets {} {
  if {[info exists ::layout(recount_port_budgets)] && $::layout(recount_port_budgets)} {
    flow_step "port budgets counted again on the wires"
    read_constraints
  }
}

proc load_stage {stage} {
  flow_step "load $stage"
  read_db $::build_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  flow_step "save $stage"
  write_db $::build_dir/$stage.odb
}

# Report setup slack in all and by clock in ps, with the worst paths of each group
proc report_timing_summary {stage} {
  set file $::report_dir/${stage}_timing.txt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  set channel [open $file a]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set tns [expr {1e12 * [tcl::mathop::+ 0.0 {*}[lmap path $paths { $path slack }]]}]
    set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    if {[llength $worst]} {
      puts $channel [format "clock %s wns %.1f tns %.1f" $name [expr {1e12 * [$worst slack]}] $tns]
    }
  }
  close $channel
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $file
  flow_step "$stage WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
}

# Clock arrival at each register clock pin of a clock at one corner, as {early late} in ps, macros left out
proc register_latencies {clock corner} {
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[$::block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

# Mean, least and greatest clock arrival over the pins given, each pin midway between early and late
proc latency_summary {latencies {pins {}}} {
  if {![llength $pins]} {
    set pins [dict keys $latencies]
  }
  set sum 0.0
  set least ""
  set greatest ""
  set latest ""
  foreach pin $pins {
    lassign [dict get $latencies $pin] early late
    set middle [expr {($early + $late) / 2}]
    set sum [expr {$sum + $middle}]
    set least [expr {$least eq "" ? $middle : min($least, $middle)}]
    set greatest [expr {$greatest eq "" ? $middle : max($greatest, $middle)}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
  }
  return [dict create mean [expr {$sum / [llength $pins]}] least $least greatest $greatest latest $latest count [llength $pins]]
}

# Worst slack, total negative slack and failing ends of one corner, setup (max) or hold (min), in ps
proc corner_slack {corner side} {
  set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set wns [expr {[llength $worst] ? 1e12 * [[lindex $worst 0] slack] : 0.0}]
  set tns [expr {1e12 * [tcl::mathop::+ 0.0 {*}[lmap path $failing { $path slack }]]}]
  return [list $wns $tns [llength $failing]]
}

# Cell area in um2 of the hold buffers, which repair names hold*, and of every cell but taps, fillers and
# blocks
proc cell_areas {} {
  set dbu [$::block getDbUnitsPerMicron]
  set hold 0.0
  set all 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set all [expr {$all + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  return [list $hold $all]
}

# Write setup and hold in each scene, and the clock latencies at each corner, into STAGE.figures
proc report_corners {stage} {
  set file [open $::report_dir/$stage.figures w]
  foreach scene $::scenes {
    foreach side {max min} name {setup hold} {
      lassign [corner_slack $scene $side] wns tns count
      puts $file [format "%s_%s_wns_ps %.1f" $name $scene $wns]
      puts $file [format "%s_%s_tns_ps %.1f" $name $scene $tns]
      puts $file [format "%s_%s_failing %d" $name $scene $count]
      flow_step [format "%s %s at %s: WNS %.1f ps, TNS %.1f ps, %d ends failing" $stage $name $scene $wns $tns $count]
    }
  }
  foreach corner $::corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set latencies [register_latencies $name $corner]
      if {![dict size $latencies]} {
        continue
      }
      set summary [latency_summary $latencies]
      puts $file [format "latency_%s_%s_mean_ps %.1f" $name $corner [dict get $summary mean]]
      puts $file [format "latency_%s_%s_latest_ps %.1f" $name $corner [dict get $summary latest]]
      puts $file [format "skew_%s_%s_ps %.1f" $name $corner \
        [expr {[dict get $summary greatest] - [dict get $summary least]}]]
    }
  }
  lassign [cell_areas] hold_area cell_area
  puts $file [format "cell_area_um2 %.1f" $cell_area]
  puts $file [format "hold_cell_area_um2 %.1f" $hold_area]
  puts $file [format "hold_cell_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
  close $file
  flow_step [format "%s cell area %.1f um2, hold cells %.1f um2 (%.2f%%)" $stage $cell_area $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
}

# Read the scheduled skew groups of this level from the first table of the skew document
proc read_skew_table {path level} {
  set rows {}
  set row {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+\* - (.*)$} $line -> text]} {
      if {[llength $row]} {
        lappend rows $row
      }
      set row [list $text]
    } elseif {[llength $row] && [regexp {^\s+- (.*)$} $line -> text]} {
      lappend row $text
    } elseif {[llength $row] && [regexp {^\s{7,}(\S.*)$} $line -> text]} {
      lset row end "[lindex $row end] $text"
    } elseif {[llength $row] && ![string match " *" $line]} {
      break
    }
  }
  close $channel
  if {[llength $row]} {
    lappend rows $row
  }
  set groups {}
  foreach row [lrange $rows 1 end] {
    lassign $row name row_level patterns offset
    if {$row_level ne $level} {
      continue
    }
    if {![string is double -strict $offset] || $offset < 0} {
      error "skew group $name: offset '$offset' is not a delay of 0 ps or more"
    }
    dict set groups $name [dict create patterns [string map {`` {}} $patterns] offset $offset]
  }
  return $groups
}

# Clock pins of the registers of a clock that a group's patterns name
proc group_pins {patterns clock} {
  set clock_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set pins {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      error "skew pattern $pattern matches no cell"
    }
    foreach pin [get_pins -of_objects $cells] {
      if {[dict exists $clock_pins [get_full_name $pin]]} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $pins]
}

# Clock tree latency that a block's timing view of a corner gives from its clock pin, midway between
# the earliest and the latest register, at the sharpest clock edge in the view
proc block_latency {master pin corner} {
  foreach view $::env(FLOW_VIEWS) {
    if {[file tail $view] ne "${master}_[dict get $::view_tags $corner].lib"} {
      continue
    }
    set channel [open $view]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start $end]
    if {$start < 0 || ![regexp {min_clock_tree_path;.*?values\("([0-9.]+),} $body -> early] ||
        ![regexp {max_clock_tree_path;.*?values\("([0-9.]+),} $body -> late]} {
      error "no clock tree latency for $pin in $view"
    }
    return [expr {($early + $late) / 2.0}]
  }
  error "no $corner view of $master"
}

# Mean clock arrival at one corner on the clock pin of every instance of a block
proc block_pin_arrival {master pin clock corner} {
  set head "($clock ^) r "
  set times {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [$inst getName]/$pin]]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Write the offset that the built tree gives each scheduled skew group of the level at the slow corner,
# counted from the mean latency of all the clock's registers
proc report_skew_groups {path} {
  set clock $::cts(skew_clock)
  set latencies [register_latencies $clock slow]
  set base [dict get [latency_summary $latencies] mean]
  set file [open $path w]
  puts $file [format "%-16s %9s %9s %9s %9s" group registers offset measured error]
  dict for {name group} [read_skew_table $::cts(skew_table) $::level] {
    set pins [group_pins [dict get $group patterns] $clock]
    set measured [expr {[dict get [latency_summary $latencies $pins] mean] - $base}]
    puts $file [format "%-16s %9d %9.1f %9.1f %9.1f" $name [llength $pins] [dict get $group offset] $measured \
      [expr {$measured - [dict get $group offset]}]]
  }
  close $file
}

# Names of the ports on which clocks are defined
proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Buffer every input port that drives logic straight, clocks and wires into blocks aside: those that
# buffer_ports passes over, under case analysis, and those whose buffer a repair has taken out
proc buffer_bare_inputs {cell} {
  set clock_ports [clock_port_names]
  set added 0
  foreach port [$::block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] ||
        [$port getName] in $clock_ports || ![llength [$net getITerms]]} {
      continue
    }
    set loads [$net getITerms]
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name input -net_name input
    incr added
  }
  flow_step "$added input ports buffered"
}
