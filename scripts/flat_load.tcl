# Flat design across the hierarchy

foreach name {MEASURE_BUILD MEASURE_CORNER MEASURE_MODE PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL read: $name is not set"
    exit 1
  }
}
set build $::env(MEASURE_BUILD)
set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set platform $::env(PLATFORM_DIR)
set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
set top_sdc constraints/fwd_top.$mode.sdc
if {[info exists ::env(MEASURE_SDC)]} {
  set top_sdc $::env(MEASURE_SDC)
}
set partition_sdc constraints/fwd_port.$mode.sdc
source [file join [file dirname [info script]] targets.tcl]

proc note {text} {
  puts "$::script_name: $text"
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
  note "read $what"
  if {[catch {uplevel #0 $script} message]} {
    puts "FAIL read: $what: $message"
    exit 1
  }
}

if {$corner ni {SS FF}} {
  puts "FAIL read: MEASURE_CORNER is $corner, not SS or FF"
  exit 1
}
foreach file [list $top_sdc $partition_sdc] {
  if {![file exists $file]} {
    puts "FAIL read: no $file"
    exit 1
  }
}

# Find the netlists and parasitics that measure_views.tcl recorded
foreach level {fwd_port fwd_top} {
  set file $build/measure/$level/views.tcl
  if {![file exists $file]} {
    puts "FAIL read: no $file (make measure-views)"
    exit 1
  }
  source $file
  foreach item [list netlist spef,$corner] {
    if {![file exists $view($level,$item)]} {
      puts "FAIL read: $level $item $view($level,$item) does not exist"
      exit 1
    }
  }
  note "$level: stage $view($level,stage), netlist $view($level,netlist)"
  note "$level: parasitics $view($level,parasitics), $view($level,spef,$corner)"
}

# Read one corner a session, so that no cell's arcs are mapped onto another corner's
read_or_stop "$corner cells" [list apply {{platform corner} {
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}} $platform $corner]

# Link the top with each partition instance by its own netlist
read_or_stop "netlists" {
  read_verilog $view(fwd_port,netlist)
  read_verilog $view(fwd_top,netlist)
  link_design -hier fwd_top
}
foreach instance $partitions {
  if {![llength [get_cells -quiet $instance]]} {
    puts "FAIL read: no partition instance $instance in the top netlist"
    exit 1
  }
}

# Propagate the clocks once both levels have a tree
set stages_with_tree {cts route final}
set ::clock_tree_built [expr {$view(fwd_port,stage) in $stages_with_tree && $view(fwd_top,stage) in $stages_with_tree}]
if {!$::clock_tree_built} {
  note "clocks ideal: no clock tree yet at both levels (fwd_port $view(fwd_port,stage), fwd_top $view(fwd_top,stage))"
}

# The top's constraints define every clock at its port, and in the flat netlist each clock reaches the
# partitions' registers through their pins. The top times the partitions as black boxes, so their own clock
# exceptions (the crossings between rx_clk, tx_clk and core_clk) and SRAM derates are carried over on the top's
# clock names. Their port constraints are left out, since the top's own cover every port that reaches a partition.
proc partition_exceptions {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set carried {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^set_derates\s} $line]} {
      lappend carried $line
      continue
    }
    if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line]} continue
    if {[regexp {get_(ports|pins|cells|nets)} $line] || ![regexp {get_clocks} $line]} continue
    if {[regexp {\mrx_clk\M} $line]} {
      foreach instance $::partitions {
        regexp {(\d+)$} $instance -> number
        lappend carried [regsub -all {\mrx_clk\M} $line rx_clk_$number]
      }
    } else {
      lappend carried $line
    }
  }
  return $carried
}

# Count each port's budget from the top's own registers, the reference that the integration notes hand over
set ::port_reference_skip u_port*/*
read_or_stop "constraints $top_sdc" [list read_sdc $top_sdc]
read_or_stop "partition exceptions from $partition_sdc" {
  set carried [partition_exceptions $partition_sdc]
  foreach line $carried {
    uplevel #0 $line
  }
  note "carried [llength $carried] partition exceptions"
}

# Read the parasitics after the constraints, whose port loads they would otherwise hide
read_or_stop "parasitics" {
  read_spef $view(fwd_top,spef,$corner)
  foreach instance $partitions {
    read_spef -path $instance $view(fwd_port,spef,$corner)
  }
}
