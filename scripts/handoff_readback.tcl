# Read a level's hand-off back as an integrator would: its netlist, parasitics and constraints of one mode
# from the hand-off folder, in a session with no flow variable or helper, and compare the worst setup and
# hold slack at each corner with the session that wrote the constraints on the layout

set session_name handoff_readback
source [file join [file dirname [info script]] handoff_session.tcl]
set sdc $out/$level/$level.$mode.sdc
set written_file $out/.handoff/slacks/$level.$mode.written.tcl
foreach file [list $sdc $written_file $out/$level/$level.v] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
source $written_file

do "read the cells" {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/[dict get $::macros $::level].lef
  if {$::level eq "fwd_top"} {
    read_lef $::out/$::partition/$::partition.lef
  }
  read_libraries
}
do "read the netlist" {
  read_verilog $::out/$::level/$::level.v
  link_design $::level
}
do "read the parasitics" read_parasitics
if {[info exists ::clock_tree_built] || [llength [info commands at_mean_arrival]]} {
  fail "the session holds the flow's variables or helpers"
}
do "read $sdc" [list read_sdc $sdc]

set failures 0
dict for {corner figures} [corner_slacks] {
  foreach name {setup hold} {
    set read [dict get $figures $name]
    set wrote [dict get $written($level,$mode) $corner $name]
    set same [expr {$read eq $wrote || ([string is double -strict $read] && [string is double -strict $wrote] &&
      abs($read - $wrote) <= 0.05)}]
    step [format "%s %s: %s ps read back, %s ps on the layout%s" $corner $name $read $wrote [expr {$same ? "" : ", DIFFERENT"}]]
    incr failures [expr {!$same}]
  }
}
if {$failures} {
  puts "FAIL handoff_readback/$level/$mode: $failures slacks differ from the session that wrote the constraints"
  exit 1
}
puts "PASS handoff_readback/$level/$mode: the netlist, parasitics and constraints of the hand-off give the layout's slack at [join $corners {, }]"
