# Hold-cell report of one level at FF: each hold cell, the endpoints that it serves and where it sits, by group
#
# Reads the level's final layout, the FF cells (and, at the top, the partition's FF view of the mode), the FF
# parasitics given and the mode's constraints. Each hold cell (scripts/hold_cells.tcl) is followed forward
# over every delay arc, case analysis or not, to the ends that it serves, and takes the group of those ends.
# Writes, into HOLD_OUT:
#   hold_LEVEL_MODE.groups.tsv  a row a group: cells, area, kinds, place, ends and the worst FF hold slack
#                               of its ends in this mode
#   hold_LEVEL.cells.tsv        (functional session only) a row a hold cell: master, area, place, group, ends
#   hold_LEVEL.totals.tsv       (functional session only) cell area and hold-cell area of the level

foreach name {HOLD_BUILD HOLD_LEVEL HOLD_MODE HOLD_SPEF HOLD_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL read: $name is not set"
    exit 1
  }
}
set build $::env(HOLD_BUILD)
set level $::env(HOLD_LEVEL)
set mode $::env(HOLD_MODE)
set spef $::env(HOLD_SPEF)
set out $::env(HOLD_OUT)
set platform $::env(PLATFORM_DIR)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set views [expr {[info exists ::env(HOLD_VIEWS)] ? $::env(HOLD_VIEWS) : "$build/fwd_port/views"}]
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/hold_cells.tcl
file mkdir $out

proc note {text} {
  puts "hold_report: $::level $::mode: $text"
}

proc fail {text} {
  puts "FAIL read: $::level $::mode: $text"
  exit 1
}

set layout $build/$level/final.odb
set sdc $sdc_dir/$level.$mode.sdc
set record $build/$level/reports/hold_cells.txt
set partition_lib $views/fwd_port[expr {$mode eq "func" ? "" : "_shift"}]_ff.lib
set inputs [list $layout $spef $sdc]
if {$level eq "fwd_top"} {
  lappend inputs $views/fwd_port.lef $partition_lib
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "no $file"
  }
}

# The FF corner alone
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set macros [expr {$level eq "fwd_top" ? "fakeram_256x64" : "fakeregfile_128x64"}]
  read_lef $platform/lef/$macros.lef
  if {$level eq "fwd_top"} {
    read_lef $views/fwd_port.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
    }
  }
  read_liberty $platform/lib/NLDM/$macros.lib
  if {$level eq "fwd_top"} {
    read_liberty $partition_lib
  }
  read_db $layout
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
} message]} {
  fail $message
}
note "layout $layout, parasitics $spef, constraints $sdc"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set band [expr {0.05 * min($die_w, $die_h)}]

# The group of an end: an output port, a pin of a block (the partition or an SRAM), or a register's data or
# scan input, named by the parts of the design that the integration notes use
proc port_group {name} {
  switch -glob -- $name {
    pcs_tx_* { return "PCS transmit outputs" }
    scan_out* { return "scan outputs" }
    ahb_* { return "AHB outputs" }
    alloc_* - xbar_src_* - table_req_* - stat_* { return "spine outputs" }
  }
  return "other outputs"
}

proc block_group {master pin} {
  if {$master eq "fwd_port"} {
    switch -glob -- $pin {
      scan_in* { return "partition scan inputs" }
      pcs_rx_* { return "partition PCS receive inputs" }
      alloc_grant* - xbar_dst* - table_rsp* - link_up* { return "partition spine inputs" }
    }
    return "partition other inputs"
  }
  if {[string match fake* $master]} {
    return "SRAM inputs"
  }
  return "$master inputs"
}

proc register_group {level inst pin} {
  if {[regexp {^S[IE]$} $pin]} {
    return "scan chains (scan inputs)"
  }
  if {$level eq "fwd_top"} {
    switch -glob -- $inst {
      u_crossbar.src_* { return "crossbar input registers" }
      u_crossbar.* { return "crossbar output and select registers" }
      u_tx_register_* { return "PCS transmit registers" }
      u_rx_register_* { return "PCS receive registers" }
      u_allocator.* { return "allocator registers" }
      u_table.* { return "path table registers" }
      u_regs.* - u_ahb_slave.* { return "AHB slave and registers" }
    }
  } else {
    switch -glob -- $inst {
      dst_* { return "spine input registers (crossbar flits)" }
      u_rx_gearbox.* { return "receive gearbox registers (PCS inputs)" }
      u_ingress.* { return "ingress registers" }
      u_rx_fifo.* { return "receive FIFO registers" }
      u_tx_fifo.* { return "transmit FIFO registers" }
      u_tx_gearbox.* { return "transmit gearbox registers" }
      u_hold_queue.* { return "hold queue registers" }
      u_vc_buffer.* { return "VC buffer registers" }
    }
  }
  set head [lindex [split $inst .] 0]
  return "[expr {$head eq $inst ? "other" : $head}] registers"
}

proc is_register {master} {
  regexp {^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)} $master
}

# Group of an end pin, and the family of a start pin: a port's name without its bit and port number, or
# the first part of a register's or block's name
proc end_group {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [port_group $name]
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  set pin_name [string range $name [expr {[string last / $name] + 1}] end]
  set db_inst [$::block findInst $inst]
  if {$db_inst eq "NULL"} {
    return "other ends"
  }
  set master [$db_inst getMaster]
  if {[$master isBlock]} {
    return [block_group [$master getName] $pin_name]
  }
  if {[is_register [$master getName]]} {
    return [register_group $::level $inst $pin_name]
  }
  return "other ends"
}

proc start_family {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    regsub {\[\d+\]$} $name {} name
    regsub {_\d+$} $name {} name
    return "port $name"
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  set db_inst [$::block findInst $inst]
  if {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]} {
    return [expr {[[$db_inst getMaster] getName] eq "fwd_port" ? "partition outputs" : "SRAM outputs"}]
  }
  regsub {\[\d+\].*$} [lindex [split $inst .] 0] {} head
  regsub {_\d+$} $head {} head
  return $head
}

# Compass region of a point, by thirds of the die
proc region {x y} {
  set column [expr {min(2, int(3.0 * $x / $::die_w))}]
  set row [expr {min(2, int(3.0 * $y / $::die_h))}]
  return [lindex {{SW S SE} {W C E} {NW N NE}} $row $column]
}

# Find the hold cells and the ends that each serves
set recorded [hold_record $record]
set hold_masters [hold_only_masters [file join $script_dir .. flow $level.cfg.tcl]]
set cell_area 0.0
set cells 0
set hold {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counts_as_cell $master]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set kind [hold_cell_kind [$inst getName] [$master getName] $recorded $hold_masters]
  if {$kind ne ""} {
    dict set hold [$inst getName] [list $inst $kind $area]
  }
}
note "[dict size $hold] hold cells of $cells cells"

set groups {}
set group_ends {}
set cell_rows {}
set hold_area 0.0
dict for {name item} $hold {
  lassign $item inst kind area
  set hold_area [expr {$hold_area + $area}]
  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    } elseif {[$iterm isInputSignal]} {
      set input [[$iterm getMTerm] getName]
    }
  }
  set ends [get_fanout -from [get_pins $name/$output] -endpoints_only -trace_arcs all]
  set starts [get_fanin -to [get_pins $name/$input] -startpoints_only -trace_arcs all]

  # The cell takes the group that most of its ends are in
  set votes {}
  foreach pin $ends {
    dict lappend votes [end_group $pin] $pin
  }
  set group "no end"
  set best 0
  dict for {candidate pins} $votes {
    if {[llength $pins] > $best} {
      set group $candidate
      set best [llength $pins]
    }
  }
  set shared [expr {[dict size $votes] > 1}]
  set families {}
  foreach pin $starts {
    dict set families [start_family $pin] 1
  }
  lassign [$inst getLocation] x y
  set x [expr {($x - $die_x0) / double($dbu)}]
  set y [expr {($y - $die_y0) / double($dbu)}]
  set edge [expr {$x < $band || $y < $band || $x > $die_w - $band || $y > $die_h - $band}]

  dict update groups $group entry {
    dict incr entry cells
    dict set entry area [expr {[dict get [dict merge {area 0.0} $entry] area] + $area}]
    dict incr entry "kind $kind"
    dict incr entry shared $shared
    dict incr entry edge $edge
    dict incr entry "region [region $x $y]"
    foreach family [dict keys $families] {
      dict incr entry "from $family"
    }
    foreach {key value function} [list xmin $x min xmax $x max ymin $y min ymax $y max] {
      if {[dict exists $entry $key]} {
        set value [tcl::mathfunc::$function $value [dict get $entry $key]]
      }
      dict set entry $key $value
    }
  }
  foreach pin [dict get [dict merge [list $group {}] $votes] $group] {
    dict set group_ends $group [get_full_name $pin] $pin
  }
  lappend cell_rows [list $name [[$inst getMaster] getName] $kind [format %.4f $area] [format %.3f $x] \
    [format %.3f $y] $group [llength $ends] [get_full_name [lindex $ends 0]]]
}

# The worst FF hold slack of each group's ends in this mode, or "untimed" where no end has a hold check
proc worst_hold {pins} {
  set worst ""
  set chunk 500
  for {set at 0} {$at < [llength $pins]} {incr at $chunk} {
    set paths [find_timing_paths -to [lrange $pins $at [expr {$at + $chunk - 1}]] -path_delay min \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      set slack [expr {1e12 * [$path slack]}]
      if {$slack > 1e20 || $slack < -1e20} {
        continue
      }
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
}

set channel [open $out/hold_${level}_$mode.groups.tsv w]
puts $channel [join {group cells area_um2 repair pin_delay hold_master shared edge_band regions from xmin xmax ymin ymax ends ff_hold_slack_ps} \t]
dict for {group entry} $groups {
  set entry [dict merge {shared 0 edge 0} $entry]
  set regions {}
  set froms {}
  dict for {key value} $entry {
    if {[string match "region *" $key]} {
      lappend regions [list [string range $key 7 end] $value]
    } elseif {[string match "from *" $key]} {
      lappend froms [list [string range $key 5 end] $value]
    }
  }
  set regions [lsort -integer -decreasing -index 1 $regions]
  set froms [lsort -integer -decreasing -index 1 $froms]
  set ends [expr {[dict exists $group_ends $group] ? [dict values [dict get $group_ends $group]] : {}}]
  set slack [expr {[llength $ends] ? [worst_hold $ends] : "untimed"}]
  set kinds [lmap kind {repair {pin delay} {hold master}} {
    expr {[dict exists $entry "kind $kind"] ? [dict get $entry "kind $kind"] : 0}
  }]
  puts $channel [join [list $group [dict get $entry cells] [format %.3f [dict get $entry area]] {*}$kinds \
    [dict get $entry shared] [dict get $entry edge] [join [lmap item $regions { join $item : }] ,] \
    [join [lmap item [lrange $froms 0 2] { join $item : }] ,] \
    [format %.1f [dict get $entry xmin]] [format %.1f [dict get $entry xmax]] \
    [format %.1f [dict get $entry ymin]] [format %.1f [dict get $entry ymax]] [llength $ends] $slack] \t]
  note [format "%-40s %5d cells %8.2f um2, FF hold %s ps" $group [dict get $entry cells] [dict get $entry area] $slack]
}
close $channel

if {$mode eq "func"} {
  set channel [open $out/hold_$level.cells.tsv w]
  puts $channel [join {cell master kind area_um2 x_um y_um group ends first_end} \t]
  foreach row $cell_rows {
    puts $channel [join $row \t]
  }
  close $channel
  set channel [open $out/hold_$level.totals.tsv w]
  puts $channel [join {level layout cells cell_area_um2 hold_cells hold_area_um2 die_w_um die_h_um band_um} \t]
  puts $channel [join [list $level $layout $cells [format %.3f $cell_area] [dict size $hold] \
    [format %.3f $hold_area] $die_w $die_h [format %.2f $band]] \t]
  close $channel
}
note [format "%d hold cells, %.1f um2 of %.1f um2 (%.2f%%)" [dict size $hold] $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
puts "DONE hold_report/$level/$mode"
