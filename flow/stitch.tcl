# Scan chains by location

# Name a clock net by its tree's root, above any clock gate: in shift every gate passes its clock
proc tree_root_net {net} {
  while {1} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

# Group the scan flops by the clock tree that reaches them
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set leaf [$clock getName]
  set clock [tree_root_net $clock]
  lassign [$inst getLocation] x y
  dict lappend groups [$clock getName] [list $inst $x $y $leaf]
}
if {[dict size $groups] > $scan(chains)} {
  error "[dict size $groups] clock trees for $scan(chains) chains"
}

# Give every tree one chain, and each further chain to the tree with the longest chains
set sizes {}
dict for {clock members} $groups {
  lappend sizes [list $clock [llength $members]]
}
set sizes [lsort -integer -decreasing -index 1 $sizes]
set shares {}
foreach entry $sizes {
  dict set shares [lindex $entry 0] 1
}
for {set left [expr {$scan(chains) - [dict size $shares]}]} {$left > 0} {incr left -1} {
  set best ""
  set best_length 0
  foreach entry $sizes {
    lassign $entry clock count
    set length [expr {double($count) / [dict get $shares $clock]}]
    if {$length > $best_length} {
      set best $clock
      set best_length $length
    }
  }
  dict incr shares $best
}

set band [expr {round($scan(band) * $dbu)}]
set chain $scan(first_port)
set file [open $report_dir/scan_chains.txt w]
foreach entry $sizes {
  set clock [lindex $entry 0]

  # Keep the flops behind each clock gate together, ordered by the gate's mean place, since the tree
  # balances gated branches against each other only coarsely and a shift path between two of them
  # needs hold cells
  set sums {}
  foreach member [dict get $groups $clock] {
    lassign $member inst x y leaf
    dict lappend sums $leaf [list $x $y]
  }
  set leaves {}
  dict for {leaf places} $sums {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap spot $places { lindex $spot 0 }]] / [llength $places]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap spot $places { lindex $spot 1 }]] / [llength $places]}]
    lappend leaves [list $leaf [expr {$mean_y / $band}] $mean_x]
  }
  set rank {}
  set index 0
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $leaves]] {
    dict set rank [lindex $entry 0] $index
    incr index
  }

  # Order each gate's flops in bands across the die, alternating in direction
  set keyed {}
  foreach member [dict get $groups $clock] {
    lassign $member inst x y leaf
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [dict get $rank $leaf] $row $along $inst]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $item 3 }]

  # Cut the order into chains of equal length
  set count [dict get $shares $clock]
  set length [expr {([llength $order] + $count - 1) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $order [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]

    # Move the last flop that is no synchronizer's first stage to the end of the chain
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match $scan(no_chain_end) [[lindex $members $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain has no flop to end on"
    }
    if {$index != $last} {
      set ending [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $ending
    }

    # Join scan_in, each flop's QN to the next SI, and the last QN to scan_out
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $previous
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous

    # Remove the tie cell and the buffers that held scan_out low, each once it drives nothing. The
    # net left behind keeps the port's name, and a reader of the layout would join it to the port.
    while {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
      set driver [[lindex [$tied getITerms] 0] getInst]
      if {![string match {TIE*} [[$driver getMaster] getName]] && ![string match {BUF*} [[$driver getMaster] getName]]} {
        break
      }
      set next "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
      set tied $next
    }

    set clocks [get_property [get_pins "[[lindex $members 0] getName]/CLK"] clocks]
    puts $file [format "chain %d clock %s tree %s flops %d first %s last %s" $chain \
      [join [lmap item $clocks { get_name $item }] ,] $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
  }
}
close $file
flow_step "stitched [expr {$chain - $scan(first_port)}] chains over [dict size $groups] clock trees"
