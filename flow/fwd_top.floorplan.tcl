# Top floorplan

set partition [[ord::get_db] findMaster $floorplan(partition)]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
lassign $floorplan(margin) margin_x margin_y

# Build the die from its parts: the row of partitions with its channels and side bands across, and
# two partitions with their PCS bands and the spine up. Keep it on the top's 8-site and row-pair grid,
# which keeps the partitions' pins on the top's tracks.
set grid_x [expr {8 * $site_width}]
set grid_y [expr {2 * $row_height}]
set step [expr {ceil(($partition_width + $floorplan(channel)) / $grid_x) * $grid_x}]
set row_width [expr {3 * $step + $partition_width}]
set die_width [expr {$row_width + 2 * ($floorplan(side) + $margin_x)}]
set die_height [expr {2 * ($partition_height + $floorplan(pcs_rows) + $margin_y) + $floorplan(spine)}]
set die_width [expr {ceil($die_width / $grid_x) * $grid_x}]
set die_height [expr {ceil($die_height / $grid_y) * $grid_y}]
flow_step [format "partition %.3f x %.3f um, die %.3f x %.3f um, channel %.3f um" \
  $partition_width $partition_height $die_width $die_height [expr {$step - $partition_width}]]

initialize_floorplan -site $layout(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# Place ports 0 to 3 along the north edge in R0 and 4 to 7 along the south edge in MX, west to
# east, so that every partition has its PCS edge towards the die edge and its crossbar edge on the
# spine. A band of rows between each row of partitions and the die edge takes the PCS registers and
# the port buffers.
set ports {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $partition} {
    lappend ports [$inst getName]
  } elseif {[$master isBlock]} {
    lappend banks [$inst getName]
  }
}
set ports [lsort -dictionary $ports]
set banks [lsort -dictionary $banks]
set row_x [expr {round(($die_width - $row_width) / 2 / $grid_x) * $grid_x}]
set north_y [expr {$die_height - $margin_y - $floorplan(pcs_rows) - $partition_height}]
set south_y [expr {$margin_y + $floorplan(pcs_rows)}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$row_x + $column * $step}]
  place_macro -macro_name [lindex $ports $column] -location [list $x $north_y] -orientation R0
  place_macro -macro_name [lindex $ports [expr {$column + 4}]] -location [list $x $south_y] -orientation MX
}

# Place the table banks in one row along the middle of the spine, half to the west and half to the
# east of a central gap that the allocator takes. Each pair has its pin edges facing, so that its
# share of the bank crossbar lies between the two.
set bank [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set spine_bottom [expr {$south_y + $partition_height}]
set spine_top $north_y
set bank_y [expr {($spine_bottom + $spine_top - $bank_height) / 2}]
set half [expr {[llength $banks] / 2}]
set pitch [expr {($row_width - $floorplan(bank_gap)) / [llength $banks]}]
set index 0
foreach name $banks {
  set x [expr {$row_x + ($index + 0.5) * $pitch - $bank_width / 2}]
  if {$index >= $half} {
    set x [expr {$x + $floorplan(bank_gap)}]
  }
  place_macro -macro_name $name -location [list $x $bank_y] -orientation [expr {$index % 2 ? "R0" : "MY"}]
  incr index
}
foreach name [concat $ports $banks] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Put the PCS and receive clock ports on the die edge straight outside the partition pins that they
# belong to. A partition pin such as pcs_rx_data[5] of u_port2 belongs to the top port pcs_rx_data_2[5],
# whether the two are wired together or meet at a PCS register between them.
set outer_ports {}
foreach port $ports {
  set inst [$block findInst $port]
  regexp {([0-9]+)$} $port -> index
  set box [$inst getBBox]
  set north [expr {[$inst getOrient] eq "R0"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial]} {
      continue
    }
    set pin [$iterm getBBox]
    if {$north ? [$pin yMax] < [$box yMax] : [$pin yMin] > [$box yMin]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {![regexp {^([^\[]+)(\[[0-9]+\])?$} $name -> base bit]} {
      error "unexpected pin name $name on $port"
    }
    set bterm [$block findBTerm ${base}_$index$bit]
    if {$bterm eq "NULL"} {
      continue
    }
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr {$north ? $die_height : 0}]] \
      -force_to_die_boundary
    lappend outer_ports [$bterm getName]
  }
}
flow_step "pins: [llength $outer_ports] outside their partitions"

# Put clocks, resets, AHB-Lite and link state on the west end of the spine, test on the east end
set spine_range [format "%.3f-%.3f" [expr {$spine_bottom + $floorplan(pin_corner)}] [expr {$spine_top - $floorplan(pin_corner)}]]
set west {}
set east {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  foreach pattern $floorplan(west_pins) {
    if {[string match $pattern $name]} {
      lappend west $name
    }
  }
  foreach pattern $floorplan(east_pins) {
    if {[string match $pattern $name]} {
      lappend east $name
    }
  }
}
set_io_pin_constraint -pin_names $west -region left:$spine_range
set_io_pin_constraint -pin_names $east -region right:$spine_range
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $floorplan(pin_corner)
