# Final database, netlist and reports

set corners {slow fast}
set modes {func shift}
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the layout before extraction, which drops the router's patches
flow_step "write final database, DEF and netlist"
save_stage final
write_def $build_dir/final.def
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# Extract the routed wires; the platform has one set of rules, which both corners read
flow_step "extract parasitics"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
recount_port_budgets

report_corners final
report_timing_summary final
flow_hook finish_report
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end > $report_dir/final_hold_$corner.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $report_dir/final_limits_$corner.txt
}
report_clock_skew -clocks [all_clocks] > $report_dir/final_clock_skew.txt
report_clock_latency -clocks [all_clocks] > $report_dir/final_clock_latency.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $report_dir/final_check_setup.txt

# Report the clock arrival at the blocks' clock pins, and how far the blocks' registers lie from the
# level's own, counting each block's latency from its view
set file [open $report_dir/final.figures a]
foreach view $::env(FLOW_VIEWS) {
  if {[file extension $view] ne ".lef"} {
    continue
  }
  set master [file rootname [file tail $view]]
  foreach corner $corners {
    foreach pin $finish(block_clock_pins) {
      set times {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
          continue
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [$inst getName]/$pin]]
        if {[regexp {\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
          lappend times [expr {($early + $late) / 2}]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $file [format "block_%s_%s_%s_pin_ps %.1f" $master $pin $corner $mean]
      puts $file [format "block_%s_%s_%s_spread_ps %.1f" $master $pin $corner \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
    set inside [block_latency $master core_clk $corner]
    set arrival [block_pin_arrival $master core_clk core_clk $corner]
    set own [dict get [latency_summary [register_latencies core_clk $corner]] mean]
    puts $file [format "block_%s_core_clk_%s_inside_ps %.1f" $master $corner $inside]
    puts $file [format "hierarchy_core_clk_%s_offset_ps %.1f" $corner [expr {$arrival + $inside - $own}]]
    flow_step [format "%s: %s registers at %.1f ps, own registers at %.1f ps" $corner $master \
      [expr {$arrival + $inside}] $own]
  }
}
close $file

# Measure the offset of each scheduled skew group at the slow corner
report_skew_groups $report_dir/final_skew_groups.txt

# Count cells, fill and utilization
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set file [open $report_dir/final.figures a]
puts $file "placed_cells $cells"
puts $file [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts $file [format "%svt_pct %.1f" [string tolower $flavour] [expr {100.0 * $count / $cells}]]
}
close $file
report_cell_usage -verbose > $report_dir/final_cells.txt

# List the hold buffers for the area check
set file [open $report_dir/hold_cells.txt w]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file
flow_step [format "%d cells, %.1f um2, utilization %.1f%%" $cells $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
