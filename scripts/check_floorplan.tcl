# Floorplan and scan check

foreach name {FLOORPLAN_LEVEL FLOORPLAN_DEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL read: $name is not set"
    exit 1
  }
}
set level $::env(FLOORPLAN_LEVEL)
set def_file $::env(FLOORPLAN_DEF)
set settings_file flow/$level.cfg.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  set settings_file $::env(FLOORPLAN_SETTINGS)
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  puts "FAIL read: neither PLATFORM_DIR nor FLOW_HOME is set"
  exit 1
}
set extra_lefs {}
if {[info exists ::env(FLOORPLAN_LEFS)]} {
  set extra_lefs $::env(FLOORPLAN_LEFS)
} elseif {$level eq "fwd_top"} {
  set extra_lefs build/fwd_port/views/fwd_port.lef
}

set failures 0

proc result {name passed text} {
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

# Stop at anything that cannot be read, since a check that cannot run fails
proc read_or_stop {what script} {
  puts "check_floorplan: read $what"
  if {[catch {uplevel #0 $script} message]} {
    puts "FAIL read: $what: $message"
    puts "check_floorplan: FAIL"
    exit 1
  }
}

proc some {names} {
  set shown [lrange $names 0 2]
  if {[llength $names] > 3} {
    lappend shown "and [expr {[llength $names] - 3}] more"
  }
  return [join $shown ", "]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Layer number of a name such as M6
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "$name is no metal layer"
  }
  return $number
}

# Upper layer of a range such as M2-M6
proc top_of_range {range} {
  return [layer_number [lindex [split $range -] end]]
}

# Read the settings, technology, cells and layout
if {$level ni {fwd_port fwd_top}} {
  puts "FAIL read: FLOORPLAN_LEVEL is $level, not fwd_port or fwd_top"
  exit 1
}
read_or_stop "settings $settings_file" [list source $settings_file]
read_or_stop "flit width from rtl/fwd_pkg.sv" {
  set package [open rtl/fwd_pkg.sv]
  set found [regexp {localparam\s+int\s+FLIT_W\s*=\s*(\d+)} [read $package] -> flit_width]
  close $package
  if {!$found} {
    error "no FLIT_W"
  }
}
read_or_stop "technology and cells" [list apply {{platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeram_256x64.lef
}} $platform]
foreach lef $extra_lefs {
  read_or_stop "block view $lef" [list read_lef $lef]
}
read_or_stop "layout $def_file" [list read_def $def_file]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  puts "FAIL read: $def_file has no rows, so its core is unknown"
  exit 1
}

# Sort instances into macros and cells
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    lappend cells $inst
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
puts "check_floorplan: $level, [llength $macros] macros, [llength $cells] cells ($unplaced unplaced)"

# Pin edge: north, south, west or east, by where the pin meets the die edge
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die $::die
  set tolerance [expr {$::dbu / 10}]
  if {[$box yMax] >= [$die yMax] - $tolerance} { return north }
  if {[$box yMin] <= [$die yMin] + $tolerance} { return south }
  if {[$box xMin] <= [$die xMin] + $tolerance} { return west }
  if {[$box xMax] >= [$die xMax] - $tolerance} { return east }
  return inside
}

# Signal pins whose names match a pattern and that lie off the wanted edge
proc pins_off_edge {pattern edge} {
  set matched 0
  set off {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![regexp $pattern [$bterm getName]]} continue
    incr matched
    if {[pin_edge $bterm] ne $edge} {
      lappend off [$bterm getName]
    }
  }
  return [list $matched $off]
}

proc check_pin_edge {name pattern edge} {
  lassign [pins_off_edge $pattern $edge] matched off
  result $name [expr {$matched > 0 && ![llength $off]}] \
    [expr {$matched ? "[expr {$matched - [llength $off]}] of $matched on the $edge edge[expr {[llength $off] ? "; off it: [some $off]" : ""}]" : "no pin matches $pattern"}]
}

# Highest layer of any signal pin
proc top_pin_layer {} {
  set top 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top [expr {max($top, [layer_number [[$box getTechLayer] getName]])}]
      }
    }
  }
  return $top
}

# Driver of a net, followed back through buffers and inverters
proc driver_of {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set found ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set found $iterm
      }
    }
    if {$found eq ""} {
      return ""
    }
    set inst [$found getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Scan flops that a net reaches through buffers and inverters, by their SI pins
proc scan_inputs_of {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend waiting [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Chains: each scan input reaches a scan flop, each scan output is driven by one,
# and no chain ends on the first stage of a synchronizer
proc check_chains {first count} {
  set flops 0
  foreach inst $::cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  result chains/setting [expr {$::scan(chains) == $count}] "scan(chains) is $::scan(chains); the target is $count chains"
  if {!$flops} {
    result chains/flops 0 "the layout holds no scan flop"
    return
  }
  set open {}
  set bad_ends {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set head [$::block findBTerm "scan_in\[$chain\]"]
    set tail [$::block findBTerm "scan_out\[$chain\]"]
    if {$head eq "NULL" || $tail eq "NULL" || ![llength [scan_inputs_of [$head getNet]]]} {
      lappend open "scan_in\[$chain\]"
      continue
    }
    set end [driver_of [$tail getNet]]
    if {$end eq "" || ![string match SDF* [[$end getMaster] getName]]} {
      lappend open "scan_out\[$chain\]"
      continue
    }
    foreach pattern $::scan(no_chain_end) {
      if {[string match $pattern [$end getName]]} {
        lappend bad_ends [$end getName]
      }
    }
  }
  result chains/stitched [expr {![llength $open]}] \
    "$flops scan flops; [expr {[llength $open] ? "open at [some $open]" : "$count chains from scan_in to scan_out"}]"
  result chains/ends [expr {![llength $bad_ends]}] \
    [expr {[llength $bad_ends] ? "chains end on synchronizer stages: [some $bad_ends]" : "no chain ends on a synchronizer stage"}]
}

proc check_layers {limit} {
  set signal [top_of_range $::layout(signal_layers)]
  set clock [top_of_range $::layout(clock_layers)]
  result layers/setting [expr {$signal <= $limit && $clock <= $limit}] \
    "signals on $::layout(signal_layers), clocks on $::layout(clock_layers); at most M$limit"
  set pins [top_pin_layer]
  result layers/pins [expr {$pins > 0 && $pins <= $limit}] "signal pins reach M$pins; at most M$limit"
}

if {$level eq "fwd_port"} {

  # Utilization: cells, taps and SRAMs over the core
  set area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100 * $area / $core_area}]
  result utilization [expr {$utilization >= 58 && $utilization <= 66}] \
    [format "%.1f%% of a %.0f um2 core; the target is 62%% (58 to 66)" $utilization $core_area]
  result utilization/setting [expr {abs($floorplan(utilization) - 0.62) <= 0.005}] \
    "floorplan(utilization) is $floorplan(utilization); the target is 0.62"

  # Aspect: the long side runs from the die edge to the spine
  set aspect [expr {double([$core dy]) / [$core dx]}]
  result aspect [expr {$aspect >= 1.8 && $aspect <= 2.2}] \
    [format "core %.2f x %.2f um, %.2f tall to 1 wide; the target is 2 (1.8 to 2.2)" \
      [microns [$core dx]] [microns [$core dy]] $aspect]

  # SRAMs: one per 64 bits of the flit, in two columns against the long sides, pins facing inward
  set wanted [expr {$flit_width / 64}]
  set srams [lsearch -all -inline -exact [lmap inst $macros {[$inst getMaster] getName}] fakeregfile_128x64]
  result macros/count [expr {[llength $srams] == $wanted && [llength $macros] == $wanted}] \
    "[llength $srams] fakeregfile_128x64 of [llength $macros] macros; a $flit_width-bit flit needs $wanted"
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set tolerance [expr {$dbu}]
  set west {}
  set east {}
  set misplaced {}
  set outward {}
  foreach inst $macros {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$centre < $middle} {
      lappend west $inst
      set side west
      set against [expr {[$box xMin] - [$core xMin] <= $tolerance}]
      set orient MY
    } else {
      lappend east $inst
      set side east
      set against [expr {[$core xMax] - [$box xMax] <= $tolerance}]
      set orient R0
    }
    if {!$against || [$inst getOrient] ne $orient} {
      lappend misplaced "[$inst getName] ([$inst getOrient], $side)"
    }
    set sum 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr pins
    }
    if {!$pins || ($side eq "west") != ($sum / $pins > $centre)} {
      lappend outward [$inst getName]
    }
  }
  set west_wanted [expr {($wanted + 1) / 2}]
  set east_wanted [expr {$wanted / 2}]
  result macros/columns [expr {[llength $west] == $west_wanted && [llength $east] == $east_wanted}] \
    "[llength $west] against the west side and [llength $east] against the east; the target is $west_wanted and $east_wanted"
  result macros/orientation [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "not flush with their side or not MY west and R0 east: [some $misplaced]" : "flush with the long sides, MY to the west and R0 to the east"}]
  result macros/pins [expr {[llength $macros] && ![llength $outward]}] \
    [expr {[llength $outward] ? "pins face outward: [some $outward]" : "every SRAM's pins face the datapath"}]

  # Keep-outs: no cell within the halo of an SRAM
  lassign $floorplan(macro_halo) halo_x halo_y
  set inside {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach cell $cells {
      if {![$cell isPlaced]} continue
      set other [$cell getBBox]
      if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
        lappend inside [$cell getName]
      }
    }
  }
  result keepout [expr {$halo_x > 0 && $halo_y > 0 && ![llength $inside]}] \
    [expr {[llength $inside] ? "cells inside an SRAM halo: [some $inside]" : "no cell within $halo_x x $halo_y um of an SRAM"}]

  # Pins: PCS on the outer (north) edge, the rest on the spine (south)
  check_pin_edge pins/outer {^(pcs_|rx_clk$|rx_rst_n$)} north
  check_pin_edge pins/spine {^(alloc_|xbar_|table_|link_up|stat_|scan_|test_mode|core_|tx_clk|tx_rst_n)} south

  check_layers 6
  check_chains $scan(first_port) 8

} else {

  # Partitions: ports 0 to 3 north in R0, 4 to 7 south in MX
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set north {}
  set south {}
  set misplaced {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fwd_port"} continue
    set box [$inst getBBox]
    regexp {(\d+)$} [$inst getName] -> number
    set upper [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle}]
    if {$upper} {
      lappend north [list [$box xMin] [$box xMax] [$inst getName]]
    } else {
      lappend south [list [$box xMin] [$box xMax] [$inst getName]]
    }
    if {$upper != ($number < 4) || [$inst getOrient] ne [expr {$number < 4 ? "R0" : "MX"}]} {
      lappend misplaced "[$inst getName] ([$inst getOrient], [expr {$upper ? "north" : "south"}])"
    }
  }
  result partitions/rows [expr {[llength $north] == 4 && [llength $south] == 4 && ![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "misplaced: [some $misplaced]" : "u_port0 to 3 north in R0, u_port4 to 7 south in MX"}]

  # Channels between neighbours in each row
  set widest 0.0
  set overlaps {}
  foreach row [list $north $south] {
    set row [lsort -integer -index 0 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
      set gap [microns [expr {[lindex $row $index 0] - [lindex $row $index-1 1]}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0} {
        lappend overlaps [lindex $row $index 2]
      }
    }
  }
  result partitions/channels [expr {$widest <= 12.0 && ![llength $overlaps]}] \
    [format "widest channel %.2f um; at most 12%s" $widest [expr {[llength $overlaps] ? ", overlaps at [some $overlaps]" : ""}]]
  result partitions/channel_setting [expr {$floorplan(channel) > 0 && $floorplan(channel) <= 12.0}] \
    "floorplan(channel) is $floorplan(channel) um; at most 12"

  # Table banks between the rows, on the spine
  set spine_bottom [tcl::mathfunc::max {*}[lmap item $south {[[$block findInst [lindex $item 2]] getBBox] yMax}] [$die yMin]]
  set spine_top [tcl::mathfunc::min {*}[lmap item $north {[[$block findInst [lindex $item 2]] getBBox] yMin}] [$die yMax]]
  set banks 0
  set outside {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    incr banks
    set box [$inst getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
      lappend outside [$inst getName]
    }
  }
  result banks [expr {$banks == 8 && ![llength $outside]}] \
    [expr {[llength $outside] ? "off the spine: [some $outside]" : "$banks of 8 table banks on the spine"}]

  # Pins: AHB-Lite on the west edge, each port's PCS pins on its own outer edge
  check_pin_edge pins/ahb {^ahb_} west
  check_pin_edge pins/pcs_north {^(pcs_(rx|tx)_(data|valid)_[0-3]|rx_clk_[0-3]|rx_rst_n_[0-3])(\[|$)} north
  check_pin_edge pins/pcs_south {^(pcs_(rx|tx)_(data|valid)_[4-7]|rx_clk_[4-7]|rx_rst_n_[4-7])(\[|$)} south

  # The top has 18 clock trees since the PCS registers came in (review row R13), and a chain stays in
  # one tree, so it takes 24 chains where the plan gave 8
  check_layers 7
  check_chains $scan(first_port) 24
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
