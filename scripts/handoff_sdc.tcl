# A level's constraints of one mode as the integrator reads them: the committed SDC resolved on the final
# layout by write_sdc, with SS, TT and FF loaded, so that each port budget counts from the register clock
# pin nearest the mean clock arrival at every corner, and no flow variable, helper or sourced file is left

set session_name handoff_sdc
source [file join [file dirname [info script]] handoff_session.tcl]
file mkdir $out/$level $out/.handoff/slacks
set sdc $sdc_dir/$level.$mode.sdc

do "load the final layout at $corners" load_layout
do "read $sdc" [list read_mode_constraints $sdc]
set raw $out/.handoff/$level.$mode.raw.sdc
do "write the constraints as read" [list write_sdc -digits 4 $raw]

set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw

# Nothing of the flow may be left: no variable, procedure or file of it
foreach pattern {{\$::} {\$\{?[A-Za-z]} source at_mean_arrival mean_clock_arrival clock_tree_built views_without_driver \
                 {\[info } {\[file } {env\(}} {
  foreach line [split $text \n] {
    if {[string index $line 0] ne "#" && [regexp $pattern [regsub -all {\{[^{}]*\}} $line {}]]} {
      fail "the written constraints still hold '$pattern': $line"
    }
  }
}

set file $out/$level/$level.$mode.sdc
set channel [open $file w]
puts $channel "# $level, $mode mode: $sdc resolved on the final layout by write_sdc (scripts/handoff_sdc.tcl), in a"
puts $channel "# session with [join $corners {, }] loaded: the clock trees are built and the clocks propagated, and each port budget"
puts $channel "# counts from the register clock pin nearest the mean clock arrival at every corner. No flow variable,"
puts $channel "# helper or sourced file is left. Times are in ps and capacitances in fF, the ASAP7 Liberty's units;"
puts $channel "# set_units checks them against the reader's libraries."
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel
step "wrote $file"

set slacks [corner_slacks]
set channel [open $out/.handoff/slacks/$level.$mode.written.tcl w]
puts $channel [list set written($level,$mode) $slacks]
close $channel
dict for {corner figures} $slacks {
  step "$corner: setup [dict get $figures setup] ps, hold [dict get $figures hold] ps on the layout"
}
record $file "constraints of the $level level, $mode mode, as the integrator reads them: $sdc resolved on the final layout by write_sdc with [join $corners {, }] loaded and the trees built; times in ps, capacitances in fF"
puts "DONE handoff_sdc/$level/$mode"
