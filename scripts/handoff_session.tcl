# Shared setup of the hand-off's layout sessions (scripts/handoff.mk)
#
# Environment: HANDOFF_DIR (the hand-off folder, with .handoff/inputs.tcl from scripts/handoff_collect.py),
# HANDOFF_LEVEL, HANDOFF_MODE (func or shift), HANDOFF_CORNERS (SS, TT and FF, one or more), PLATFORM_DIR,
# and SDC_DIR for the committed constraints (constraints by default). The script that sources this sets
# session_name to its own name, for the manifest.

foreach name {HANDOFF_DIR HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNERS PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL handoff: $name is not set"
    exit 1
  }
}
set out $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set platform $::env(PLATFORM_DIR)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
if {![info exists session_name]} {
  set session_name handoff
}
set view_tags {SS ss TT tt FF ff}
set partition fwd_port
set macros [dict create fwd_port fakeregfile_128x64 fwd_top fakeram_256x64]
source $out/.handoff/inputs.tcl

proc step {text} {
  puts "handoff: $::level $::mode $::corners: $text"
}

proc fail {text} {
  puts "FAIL handoff: $::level $::mode $::corners: $text"
  exit 1
}

# Run a step, and stop the session with a failure line if it cannot
proc do {what script} {
  step $what
  if {[catch {uplevel #0 $script} message]} {
    fail "$what: $message"
  }
}

# Add a row to the manifest's records: the file, what it is, and what it was made from
proc record {file what} {
  set records $::out/.handoff/records
  file mkdir $records
  set channel [open $records/$::session_name.$::level.$::mode.[join $::corners -].tsv a]
  set relative [list $::out/ {}]
  puts $channel [join [list [string map $relative $file] [string map $relative $what] \
    "handoff (scripts/$::session_name.tcl)" "$::level:handoff" ""] \t]
  close $channel
}

# The kit's cells of a corner, RVT first so that it gives the units, then the level's SRAM and, at the top,
# the partition's view of the mode at that corner
proc corner_libraries {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  lappend files $::platform/lib/NLDM/[dict get $::macros $::level].lib
  if {$::level eq "fwd_top"} {
    lappend files $::input($::partition,lib,$::mode,$corner)
  }
  return $files
}

proc read_libraries {} {
  if {[llength $::corners] > 1} {
    define_corners {*}$::corners
  }
  foreach corner $::corners {
    set options [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    foreach file [corner_libraries $corner] {
      read_liberty {*}$options $file
    }
  }
}

proc read_parasitics {} {
  foreach corner $::corners {
    set options [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$options $::input($::level,spef,$corner)
  }
}

# The final layout with its cells' abstracts, libraries and parasitics
proc load_layout {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/[dict get $::macros $::level].lef
  if {$::level eq "fwd_top"} {
    read_lef $::input($::partition,lef)
  }
  read_libraries
  read_db $::input($::level,odb)
  read_parasitics
}

# The committed constraints of the mode, with the trees built, as every stage after them reads them
proc read_mode_constraints {file} {
  set ::clock_tree_built 1
  read_sdc $file
}

# Worst setup and hold slack, in ps, at each corner loaded
proc corner_slacks {} {
  set slacks {}
  foreach corner $::corners {
    set options [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
    foreach side {max min} name {setup hold} {
      set paths [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -sort_by_slack]
      set worst ""
      foreach path $paths {
        set slack [expr {1e12 * [$path slack]}]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      }
      dict set slacks $corner $name [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
    }
  }
  return $slacks
}
