# Which cells of a level are hold cells, for the hold-buffer check and the hand-off's hold-cell report
#
# Three kinds are counted:
#   repair      hold repair's buffers, which it names hold*, the ECO stage's shift hold cells at block
#               inputs (flow/eco.tcl, hold_shift*), and any name in the flow's record of them
#               (build/LEVEL/reports/hold_cells.txt)
#   pin delay   the fixed hold delays that the route stage puts in front of block pins (flow/route.tcl,
#               route(block_pin_delays)), which it names block_pin_delay*
#   hold master cells of the level's hold-only masters (flow/LEVEL.cfg.tcl, layout(hold_cells)) under any
#               other name: the flow frees those masters for hold repair alone, so nothing else places them

# The level's hold-only masters, read from its flow settings in an interpreter of their own
proc hold_only_masters {settings} {
  if {![file exists $settings]} {
    return {}
  }
  set reader [interp create]
  set masters {}
  if {![catch {$reader eval [list source $settings]}] && [$reader eval {info exists layout(hold_cells)}]} {
    set masters [$reader eval {set layout(hold_cells)}]
  }
  interp delete $reader
  return $masters
}

# The names in a record file, one a line, as a dict
proc hold_record {file} {
  set recorded {}
  if {[file exists $file]} {
    set channel [open $file]
    foreach name [split [string trim [read $channel]] \n] {
      if {$name ne ""} {
        dict set recorded $name 1
      }
    }
    close $channel
  }
  return $recorded
}

# The kind of a hold cell, or "" for any other cell
proc hold_cell_kind {name master recorded hold_masters} {
  if {[string match hold* $name] || [dict exists $recorded $name]} {
    return repair
  }
  if {[string match block_pin_delay* $name]} {
    return "pin delay"
  }
  if {$master in $hold_masters} {
    return "hold master"
  }
  return ""
}

# Whether a cell counts in the cell area: blocks, taps, fillers and decaps do not
proc counts_as_cell {master} {
  expr {![$master isBlock] && ![$master isFiller] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
