# the released routed design
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PATCH_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/route_layers.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set leaf_fanout $::env(REPAIR_LEAF_FANOUT)
set full_nets 0

# names as the database holds them, with bus brackets escaped as DEF writes
# them, so that the timer and the extraction of the written DEF agree
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc is_register {inst} {
  regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "repair eco: no net on [$inst getName]/$pin"
  }
  return [$iterm getNet]
}

# The nets that repeat a driver's output: a repeater tree is walked from
# its root through buffers, and for clocks through inverters too, with the
# number of inversions on the way.
proc tree_nets {net through_inverters} {
  set found [list [list $net 0]]
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] current parity
    set pending [lrange $pending 1 end]
    foreach load [net_loads $current] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set next [list [output_net $inst X] $parity]
      } elseif {$through_inverters && [string match sg13g2_inv_* $master]} {
        set next [list [output_net $inst Y] [expr {1 - $parity}]]
      } else {
        continue
      }
      lappend found $next
      lappend pending $next
    }
  }
  return $found
}

# the root of a net through buffers
proc net_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Of the nets that repeat an anchor's output with its polarity, the one
# with a load nearest to the point, among those with room for one more
# load; a clock takes only leaf nets, those that reach registers.
proc nearest_net {anchor_inst anchor_pin point clock} {
  set root [output_net $anchor_inst $anchor_pin]
  lassign $point x y
  set best NULL
  set best_distance 0
  set best_full NULL
  set best_full_distance 0
  foreach entry [tree_nets $root $clock] {
    lassign $entry net parity
    if {$parity != 0} {
      continue
    }
    set loads [net_loads $net]
    set leaf 0
    set distance -1
    foreach load $loads {
      set inst [$load getInst]
      if {[is_register $inst]} {
        set leaf 1
      }
      lassign [centre $inst] lx ly
      set d [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < 0 || $d < $distance} {
        set distance $d
      }
    }
    if {$distance < 0 || ($clock && !$leaf)} {
      continue
    }
    if {[llength $loads] < $::leaf_fanout} {
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    } elseif {$best_full eq "NULL" || $distance < $best_full_distance} {
      set best_full $net
      set best_full_distance $distance
    }
  }
  if {$best eq "NULL"} {
    if {$best_full eq "NULL"} {
      error "repair eco: no net repeats [$anchor_inst getName]/$anchor_pin"
    }
    incr ::full_nets
    return $best_full
  }
  return $best
}

# new cells
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set added {}
set added_names [dict create]
set kinds [dict create]
foreach entry $patch_cells {
  lassign $entry name master_name kind
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "repair eco: cannot add $name ($master_name)"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  lappend added $inst
  dict set added_names $inst $name
  dict set kinds $name $kind
}
set targets {}
set target_names [dict create]
foreach name $patch_targets {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "repair eco: no cell $name in the routed design"
  }
  lappend targets $inst
  dict set target_names $inst $name
}

# Places of the new cells: each at the mean of the cells that it connects
# to, repeated until the new cells settle. Tree roots and clocks do not
# pull, since the cell takes a net of their tree near its own place.
set fixed [dict create]
set links [dict create]
set tree_anchors [dict create]
foreach entry $patch_pins {
  lassign $entry name pin kind target target_pin
  if {$kind eq "new"} {
    dict lappend links "net:$target" $name
  } elseif {$kind eq "at"} {
    set anchor [$block findInst $target]
    if {$anchor eq "NULL" || [$anchor findITerm $target_pin] eq "NULL"} {
      error "repair eco: no pin $target/$target_pin"
    }
    set tree 0
    foreach load [net_loads [output_net $anchor $target_pin]] {
      if {[is_repeater [$load getInst]]} {
        set tree 1
      }
    }
    if {!$tree} {
      dict lappend fixed $name [centre $anchor]
    } else {
      dict set tree_anchors "$target/$target_pin" 1
    }
  }
}
foreach inst $targets {
  dict lappend fixed [dict get $target_names $inst] [centre $inst]
}
set neighbours [dict create]
foreach {key names} $links {
  foreach name $names {
    foreach other $names {
      if {$other ne $name} {
        dict lappend neighbours $name $other
      }
    }
  }
}
set positions [dict create]
set sum_x 0
set sum_y 0
foreach inst $targets {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set start [list [expr {$sum_x / [llength $targets]}] [expr {$sum_y / [llength $targets]}]]
foreach inst $added {
  dict set positions [dict get $added_names $inst] $start
}
foreach inst $targets {
  dict set positions [dict get $target_names $inst] [centre $inst]
}
for {set round 0} {$round < 50} {incr round} {
  set next [dict create]
  foreach inst $added {
    set name [dict get $added_names $inst]
    set points {}
    if {[dict exists $fixed $name]} {
      lappend points {*}[dict get $fixed $name]
    }
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        lappend points [dict get $positions $other]
      }
    }
    if {[llength $points] == 0} {
      dict set next $name [dict get $positions $name]
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  foreach {name point} $next {
    dict set positions $name $point
  }
}

remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $added_names $inst]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# connections
# A target's pin keeps its net where that net already repeats the anchor.
set touched [dict create]
set marked_nets {}
set kept 0
set ties 0
set deferred {}
proc attach {iterm net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::marked_nets [$net getName]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend ::marked_nets [$old getName]
    }
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  set inst [$iterm getInst]
  set mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $mark
  dict set ::touched [$net getName] 1
}

foreach entry $patch_pins {
  lassign $entry name pin kind target target_pin
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "repair eco: no pin $name/$pin"
  }
  set point [dict get $positions $name]
  if {$kind eq "new"} {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $target]
    }
  } elseif {$kind eq "tie"} {
    set master [$db findMaster [expr {$target ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie_name "repair_tie_$ties"
    incr ties
    set tie [odb::dbInst_create $block $master $tie_name]
    lappend added $tie
    dict set added_names $tie $tie_name
    dict set positions $tie_name $point
    dict set kinds $tie_name tie
    set net [odb::dbNet_create $block "repair_tie_net_$ties"]
    [$tie findITerm [expr {$target ? "L_HI" : "L_LO"}]] connect $net
  } else {
    set anchor [$block findInst $target]
    set current [$iterm getNet]
    if {$kind eq "at" && $current ne "NULL" && [net_root $current] eq [$anchor findITerm $target_pin]} {
      incr kept
      continue
    }
    # A new cell takes its clock and any repeated net once it is placed.
    if {[dict exists $added_names $inst]
        && ($kind eq "clock" || [dict exists $tree_anchors "$target/$target_pin"])} {
      lappend deferred [list $inst $iterm $anchor $target_pin [expr {$kind eq "clock"}]]
      continue
    }
    set net [nearest_net $anchor $target_pin $point [expr {$kind eq "clock"}]]
  }
  attach $iterm $net
}
puts "repair eco: $kept target pins kept on their nets, [llength $deferred] pins of new cells joined after placement"

# Logic that the rewired targets no longer use goes, with the nets and
# antenna diodes that served it alone.
set removed {}
set again 1
while {$again} {
  set again 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0 || [$net isSpecial]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[is_register $inst] || ![string match sg13g2_* [[$inst getMaster] getName]]
          || [dict exists $added_names $inst]} {
        continue
      }
      set dead 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]] > 0} {
          set dead 0
        }
      }
      if {!$dead} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && ![$other isSpecial]} {
          dict set touched [$other getName] 1
          $iterm disconnect
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      set again 1
    }
    foreach iterm [$net getITerms] {
      set diode [$iterm getInst]
      lappend removed [$diode getName]
      odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "repair eco: [llength $removed] cells removed"
foreach name $marked_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
global_connect

# the new cells at their places, legalized with every other cell locked
foreach inst $added {
  lassign [dict get $positions [dict get $added_names $inst]] x y
  $inst setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The placer spreads the new cells from there into the free sites around,
# before they are legalized.
global_placement -incremental -skip_io -density $::env(REPAIR_DENSITY)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set displacement 0
set farthest ""
foreach inst $added {
  lassign [dict get $positions [dict get $added_names $inst]] x y
  lassign [centre $inst] cx cy
  if {abs($cx - $x) + abs($cy - $y) > $displacement} {
    set displacement [expr {abs($cx - $x) + abs($cy - $y)}]
    set farthest [dict get $added_names $inst]
  }
}
puts "repair eco: largest move from the first places [expr {$displacement / 1000.0}] um ($farthest)"

# repeated nets, at the legalized places
set clock_pins [dict create]
foreach entry $deferred {
  lassign $entry inst iterm anchor anchor_pin clock
  if {$clock} {
    dict lappend clock_pins "[$anchor getName] $anchor_pin" [list $inst $iterm]
    continue
  }
  attach $iterm [nearest_net $anchor $anchor_pin [centre $inst] 0]
}

# Clock leaves near the new registers are full, and a far leaf would
# carry a long wire that delays its own sinks. The new registers of each
# clock are therefore grouped by place, up to the leaf size and within
# REPAIR_LEAF_SPAN of the group's first register, and each group gets a
# leaf buffer of its own, of the size of its siblings, on the nearest net
# of the level above the leaves that has room.
proc leaf_parents {root} {
  set parents {}
  foreach entry [tree_nets $root 1] {
    lassign $entry net parity
    set loads [net_loads $net]
    if {$parity != 0 || [llength $loads] == 0 || [llength $loads] >= $::leaf_fanout} {
      continue
    }
    set feeds_leaf 0
    set all_buffers 1
    foreach load $loads {
      set inst [$load getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set all_buffers 0
        break
      }
      foreach leaf_load [net_loads [output_net $inst X]] {
        if {[is_register [$leaf_load getInst]]} {
          set feeds_leaf 1
        }
      }
    }
    if {$all_buffers && $feeds_leaf} {
      lappend parents $net
    }
  }
  return $parents
}

set leaf_span [expr {int($::env(REPAIR_LEAF_SPAN) * 1000)}]
set new_leaves {}
foreach {key pins} $clock_pins {
  lassign $key anchor_name anchor_pin
  set root [output_net [$block findInst $anchor_name] $anchor_pin]
  set parents [leaf_parents $root]
  if {[llength $parents] == 0} {
    # a clock without a level above its leaves takes the nearest leaf
    foreach pin $pins {
      lassign $pin inst iterm
      attach $iterm [nearest_net [$block findInst $anchor_name] $anchor_pin [centre $inst] 1]
    }
    puts "repair eco: [llength $pins] registers on the leaves of $anchor_name/$anchor_pin"
    continue
  }
  set pending [lsort -command {apply {{a b} {
    lassign [centre [lindex $a 0]] ax ay
    lassign [centre [lindex $b 0]] bx by
    expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
  }}} $pins]
  while {[llength $pending] > 0} {
    set first [lindex $pending 0]
    lassign [centre [lindex $first 0]] fx fy
    set group [list $first]
    set rest {}
    foreach pin [lrange $pending 1 end] {
      lassign [centre [lindex $pin 0]] px py
      if {[llength $group] < $leaf_fanout && abs($px - $fx) + abs($py - $fy) <= $leaf_span} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    set pending $rest
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [centre [lindex $pin 0]] px py
      incr sum_x $px
      incr sum_y $py
    }
    set gx [expr {$sum_x / [llength $group]}]
    set gy [expr {$sum_y / [llength $group]}]

    set parent NULL
    set parent_distance 0
    foreach net $parents {
      if {[llength [net_loads $net]] >= $leaf_fanout} {
        continue
      }
      foreach load [net_loads $net] {
        lassign [centre [$load getInst]] lx ly
        set d [expr {abs($lx - $gx) + abs($ly - $gy)}]
        if {$parent eq "NULL" || $d < $parent_distance} {
          set parent $net
          set parent_distance $d
          set sibling [$load getInst]
        }
      }
    }
    if {$parent eq "NULL"} {
      error "repair eco: no room above the leaves of $anchor_name/$anchor_pin"
    }
    set leaf_name "repair_clock_leaf_[llength $new_leaves]"
    set leaf [odb::dbInst_create $block [$sibling getMaster] $leaf_name]
    lappend added $leaf
    lappend new_leaves $leaf
    dict set added_names $leaf $leaf_name
    dict set positions $leaf_name [list $gx $gy]
    $leaf setLocation [expr {$gx / $site_width * $site_width}] [expr {$gy / $row_height * $row_height}]
    $leaf setPlacementStatus PLACED
    attach [$leaf findITerm A] $parent
    set leaf_net [odb::dbNet_create $block "${leaf_name}_net"]
    attach [$leaf findITerm X] $leaf_net
    foreach pin $group {
      attach [lindex $pin 1] $leaf_net
    }
    puts "repair eco: $leaf_name ([[$sibling getMaster] getName]) on [$parent getName], [llength $group] registers, [expr {$parent_distance / 1000.0}] um from its nearest sibling"
  }
}
if {[llength $new_leaves] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_leaves $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      error "repair eco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# new wires for every net whose pins changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  } elseif {[lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair eco: [llength $added] cells added, [llength $removed] removed, $moved moved, [dict size $touched] nets rerouted, $full_nets pins on nets with $leaf_fanout loads or more"
global_route -end_incremental

# routing, antennas, fill and supplies
detailed_route -output_drc $::env(DRC_FILE) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[file size $::env(DRC_FILE)] > 0} {
  error "repair eco: router violations left in $::env(DRC_FILE)"
}
if {[check_antennas] > 0} {
  error "repair eco: antenna violations left after routing"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The timing repair that follows may touch only the new cells and the nets
# whose pins changed, and may move only the cells that it adds.
foreach inst [$block getInsts] {
  if {![dict exists $added_names $inst]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
write_db $::env(ECO_FILE)
