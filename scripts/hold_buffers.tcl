# Hold buffer area of a level

foreach name {MEASURE_BUILD MEASURE_LEVEL PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL read: $name is not set"
    exit 1
  }
}
set build $::env(MEASURE_BUILD)
set level $::env(MEASURE_LEVEL)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] targets.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

proc note {text} {
  puts "hold_buffers: $::level: $text"
}

# Take the layout that measure_views.tcl recorded, or the one given
if {[info exists ::env(MEASURE_LAYOUT)]} {
  set layout $::env(MEASURE_LAYOUT)
  set stage [expr {[info exists ::env(MEASURE_STAGE)] ? $::env(MEASURE_STAGE) : "final"}]
} else {
  set views $build/measure/$level/views.tcl
  if {![file exists $views]} {
    puts "FAIL read: no $views (make measure-views)"
    exit 1
  }
  source $views
  set layout $view($level,layout)
  set stage $view($level,stage)
}
set record $build/$level/reports/hold_cells.txt
if {[info exists ::env(MEASURE_HOLD_RECORD)]} {
  set record $::env(MEASURE_HOLD_RECORD)
}
note "layout $layout, stage $stage"

if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
  }
  if {$level eq "fwd_top" && [file exists $build/fwd_port/views/fwd_port.lef]} {
    read_lef $build/fwd_port/views/fwd_port.lef
  }
  if {[file extension $layout] eq ".def"} {
    read_def $layout
  } else {
    read_db $layout
  }
} message]} {
  puts "FAIL read: $layout: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the hold cells that the flow recorded after each repair. Cells under the repair's name prefix count
# too, and so do the route stage's fixed delays at block pins and any cell of the level's hold-only masters
# (scripts/hold_cells.tcl).
set recorded [hold_record $record]
if {[file exists $record]} {
  note "[dict size $recorded] names in $record"
} else {
  note "no record $record, so hold cells are found by their name prefix alone"
}
set settings [file join [file dirname [info script]] .. flow $level.cfg.tcl]
set hold_masters [hold_only_masters $settings]
if {[llength $hold_masters]} {
  note "hold-only masters of $level: $hold_masters"
}

# Sum the cell area without blocks, taps and fillers
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set by_master {}
set by_kind {repair 0 {pin delay} 0 {hold master} 0}
set by_prefix 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counts_as_cell $master]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  incr by_prefix [string match hold* $name]
  set kind [hold_cell_kind $name [$master getName] $recorded $hold_masters]
  if {$kind ne ""} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    dict incr by_master [$master getName]
    dict incr by_kind $kind
  }
}
if {!$cells} {
  puts "FAIL read: $layout holds no standard cell"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]

puts [format "%-9s %-6s %9s %13s %11s %12s %8s" level stage cells "cell um2" "hold cells" "hold um2" "share"]
puts [format "%-9s %-6s %9d %13.1f %11d %12.1f %7.2f%%" $level $stage $cells $cell_area $hold_cells $hold_area $share]
dict for {master count} $by_master {
  note "  $master $count"
}
note "$by_prefix hold cells by name prefix, [dict size $recorded] recorded"
note [format "%d from hold repair, %d pin delays, %d more of the hold-only masters" [dict get $by_kind repair] \
  [dict get $by_kind {pin delay}] [dict get $by_kind {hold master}]]

set passed [expr {$share < $target(hold_buffer_area_pct)}]
set text [format "%.2f%% of %.1f um2 of cells in %d hold cells; under %s%%" $share $cell_area $hold_cells \
  $target(hold_buffer_area_pct)]
if {$stage ni {cts route final}} {
  set passed 0
  set text "read the $stage layout, before any hold repair, so the figure says nothing yet: $text"
}
if {$passed} {
  puts "PASS hold_buffers/$level: $text"
  exit 0
}
puts "FAIL hold_buffers/$level: $text"
exit 1
