source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 6

if {![[lindex [scan_flops [dict values $::scan_masters]] 0 0] isPlaced]} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order by x, or by y for a column
proc sort_by {flops axis {order -increasing}} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [center $inst] $axis] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer $order -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# up the west half of a strip and back down the east half
proc serpentine {flops} {
  set by_x [sort_by $flops 0]
  set half [expr {[llength $by_x] / 2}]
  return [concat \
    [sort_by [lrange $by_x 0 [expr {$half - 1}]] 1] \
    [sort_by [lrange $by_x $half end] 1 -decreasing]]
}

# first stage of a synchronizer: its D comes straight from a register of
# another clock, or it is named as one
proc synchronizer_first_stage {inst domains} {
  if {[string match *stage_1* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[$source findITerm CLK] eq "NULL"} {
    return 0
  }
  set source_domain [expr {[dict exists $domains $source] ? [dict get $domains $source] : "unscanned"}]
  return [expr {$source_domain ne [dict get $domains $inst]}]
}

# registers by domain
set domains [dict create]
set by_domain [dict create]
foreach entry [scan_flops [dict values $::scan_masters]] {
  lassign $entry inst domain
  dict set domains $inst $domain
  dict lappend by_domain $domain $inst
}
set total [dict size $domains]
set length [expr {int(ceil(double($total) / $chain_count))}]

# Core registers are cut into six strips from west to east. The rx strip
# along the west pads joins the westmost chain and the ring logic the chain
# whose strip lies under it; each such chain crosses domains through a lockup.
set guests [dict create]
foreach domain [dict keys $by_domain] {
  if {$domain eq "core"} {
    continue
  }
  set members [dict get $by_domain $domain]
  set mean_x 0.0
  foreach inst $members {
    set mean_x [expr {$mean_x + [lindex [center $inst] 0]}]
  }
  set mean_x [expr {$mean_x / [llength $members]}]
  set die [$block getDieArea]
  set chain [expr {min($chain_count - 1, int(($mean_x - [$die xMin]) * $chain_count / [$die dx]))}]
  dict lappend guests $chain $domain
}

set core_flops [sort_by [dict get $by_domain core] 0]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set guest_flops {}
  if {[dict exists $guests $k]} {
    foreach domain [dict get $guests $k] {
      lappend guest_flops [sort_by [dict get $by_domain $domain] 1]
    }
  }
  set guest_count 0
  foreach group $guest_flops {
    incr guest_count [llength $group]
  }
  set core_count [expr {$k == $chain_count - 1 ? [llength $core_flops] - $start : max(0, $length - $guest_count)}]
  set strip [serpentine [lrange $core_flops $start [expr {$start + $core_count - 1}]]]
  incr start $core_count
  set half [expr {[llength $strip] / 2}]
  set segments [list [lrange $strip 0 [expr {$half - 1}]]]
  foreach group $guest_flops {
    lappend segments $group
  }
  lappend segments [lrange $strip $half end]
  lappend chains $segments
}

# tie cell for the lockup latches' reset
proc tie_high {block db near} {
  set name "scan_tie_[$near getId]"
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm L_HI] connect $net
  lassign [center $near] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
  }
  return [$iterm getNet]
}

set test_mode_net [pad_core_net test_mode]
set lockups 0
set k 0
foreach segments $chains {
  set members {}
  foreach segment $segments {
    if {[llength $segment] > 0} {
      lappend members {*}$segment
    }
  }

  # never end on a synchronizer's first stage
  set last [expr {[llength $members] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![synchronizer_first_stage [lindex $members $i] $domains]} {
      break
    }
  }
  if {$i < 0} {
    error "scan: chain $k holds only synchronizer first stages"
  }
  if {$i != $last} {
    set keep [lindex $members $i]
    set members [lreplace $members $i $i]
    lappend members $keep
  }

  set previous_net [pad_core_net "scan_in\[$k\]"]
  set previous_inst ""
  foreach inst $members {
    if {$previous_inst ne "" && [dict get $domains $previous_inst] ne [dict get $domains $inst]} {
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_${k}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [tie_high $block $db $previous_inst]
      set previous_net [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      lassign [center $previous_inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $block $inst]
    set previous_inst $inst
  }

  # scan_out pad takes the last register, gated by test_mode, in place of
  # its constant
  # Outside test mode the last register holds functional data, and it may
  # have no reset, so the gate keeps the port at 0 as the interface states.
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$k"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$k"]
  [$gate findITerm X] connect $gated_net
  lassign [center $previous_inst] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set pad [pad_of_port "scan_out\[$k\]"]
  set c2p [$pad findITerm c2p]
  set constant [$c2p getNet]
  $c2p disconnect
  $c2p connect $gated_net
  if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $constant
  }
  puts "scan: chain $k has [llength $members] registers, ends on [[lindex $members end] getName]"
  incr k
}
puts "scan: $k chains, $total registers, $lockups lockup latches"
