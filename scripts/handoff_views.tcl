# The top's timing view of one mode at one corner, and with the functional view at SS its abstract
#
# A timing view is written in a session with its corner alone loaded, since with several loaded every view
# takes the slow corner's clock-to-output, and from the views constraints, which drive no input, since
# write_timing_model would count the clock port's driving cell into every arc ('signoff help closing').

set session_name handoff_views
source [file join [file dirname [info script]] handoff_session.tcl]
if {[llength $corners] != 1} {
  fail "a timing view is written with one corner loaded, not $corners"
}
set corner [lindex $corners 0]
file mkdir $out/$level

do "load the final layout at $corner" load_layout
set views_sdc $sdc_dir/$level.$mode.views.sdc
do "read $views_sdc" [list read_mode_constraints $views_sdc]

# Stop if any input is driven: the views constraints must leave set_driving_cell out
set check $out/.handoff/$level.$mode.$corner.views.sdc
do "write the constraints as read, to check them" [list write_sdc $check]
set channel [open $check]
set driven [regexp -all -line {^set_driving_cell} [read $channel]]
close $channel
file delete $check
if {$driven} {
  fail "$views_sdc drives $driven inputs; a timing view is written with none driven"
}
step "no input driven"

set name [expr {$mode eq "func" ? $level : "${level}_$mode"}]_[dict get $view_tags $corner]
set file $out/$level/$name.lib
do "write timing model $name" [list write_timing_model -library_name $name -cell_name $level $file]
record $file "timing view of the $level level, $mode mode, $corner: write_timing_model in a session with $corner alone loaded, from $views_sdc (no input driven), on the parasitics $input($level,spef,$corner)[expr {$level eq "fwd_top" ? " and the partition's view $input($partition,lib,$mode,$corner)" : ""}]"

if {$mode eq "func" && $corner eq "SS"} {
  set file $out/$level/$level.lef
  do "write the abstract" [list write_abstract_lef -bloat_occupied_layers $file]
  record $file "abstract of the $level level (write_abstract_lef -bloat_occupied_layers), from its final layout"
}
puts "DONE handoff_views/$level/$mode/$corner"
