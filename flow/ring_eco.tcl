# Power ring gap on the routed database
# The power grid is taken up and laid again by pdn.tcl with the ring gaps of
# PDN_RING_SPACINGS. Only the ring's TopMetal2 lines, the TopMetal1 wires
# that reach them and the TopVia2 cuts between the two may change: every
# other supply shape (a via counts by its two metal layers), every port,
# every cell and every signal wire must come out as it went in, or the
# stage fails. The
# routed design thus keeps its placement, wires and timing; with the gap
# drawn at the floorplan instead, global routing and everything after it
# came out differently.
set required {ODB_FILE RING_FILE PDN_RING_SPACINGS PROJECT_ROOT}
foreach name $required {
  if {![info exists ::env($name)]} {
    error "ring eco: $name is not set"
  }
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set movable {TopMetal1 TopMetal2}

# supply shapes on the layers that must not change, and the signal wiring
proc box_text {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc fixed_supply_shapes {block movable} {
  set shapes {}
  set moved 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {$layer getName}]
          set name [$via getName]
        } else {
          set layers [list [[$box getTechLayer] getName]]
          set name wire
        }
        set keep 0
        foreach layer $layers {
          if {$layer ni $movable} {
            set keep 1
          }
        }
        if {$keep} {
          lappend shapes [list [$net getName] $name $layers [box_text $box]]
        } else {
          incr moved
        }
      }
    }
  }
  return [list [lsort $shapes] $moved]
}
proc ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [box_text $box]]
      }
    }
    lappend ports [list [$bterm getName] [[$bterm getNet] getName] [lsort $boxes]]
  }
  return [lsort $ports]
}
proc signal_wiring {block} {
  set nets 0
  set length 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr nets
      incr length [$wire getLength]
    }
  }
  return [list $nets $length]
}

lassign [fixed_supply_shapes $block $movable] before_shapes before_moved
set before_signal [signal_wiring $block]
set before_insts [llength [$block getInsts]]
set before_ports [ports $block]
puts "ring eco: [llength $before_shapes] supply shapes off top metal, $before_moved on\
  [join $movable { and }] or between them, signal wiring [lindex $before_signal 0] nets of\
  [lindex $before_signal 1] dbu"

# The core domain's supply wiring is taken away by hand: pdngen -ripup
# also takes away the supply ports at the bond pads, which the floorplan
# made before the grid and which pdngen does not make again.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ring eco: no net $name"
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
source [file join $::env(PROJECT_ROOT) flow pdn.tcl]
pdngen

lassign [fixed_supply_shapes $block $movable] after_shapes after_moved
set after_signal [signal_wiring $block]
if {$after_shapes ne $before_shapes} {
  set count [dict create]
  foreach shape $before_shapes {
    dict incr count $shape 1
  }
  foreach shape $after_shapes {
    dict incr count $shape -1
  }
  set lost 0
  set new 0
  dict for {shape difference} $count {
    if {$difference > 0} {
      incr lost $difference
    } elseif {$difference < 0} {
      incr new [expr {-$difference}]
    }
  }
  error "ring eco: supply shapes off top metal changed: $lost gone, $new new"
}
if {[ports $block] ne $before_ports} {
  error "ring eco: the ports changed: [llength $before_ports] before, [llength [ports $block]] after"
}
if {$after_signal ne $before_signal || [llength [$block getInsts]] != $before_insts} {
  error "ring eco: signal wiring or cells changed: $before_signal $before_insts before, $after_signal\
    [llength [$block getInsts]] after"
}
puts "ring eco: ring gaps $::env(PDN_RING_SPACINGS) um; [llength $after_shapes] supply shapes off top metal\
  unchanged, $after_moved on [join $movable { and }] or between them, ports, signal wiring and cells unchanged"
write_db $::env(RING_FILE)
