# clock root at the die centre
# The placer leaves the switch and the scan multiplexer near their
# synchronizers. Moved to the centre, the core root is equally far from
# every corner of the core, which shortens the longest branch of the tree.
# The conditioning stages join them, so that each reference crosses to the
# centre on one buffered wire and the stage's two inputs stay together.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

set root_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *u_clock_switch.* $name] || [string match *u_core_clock_mux.* $name]
      || [string match *u_condition_?.* $name]} {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    lappend root_cells $name
  }
}
if {[llength $root_cells] < 16} {
  error "clock root: found only [llength $root_cells] conditioning, switch and multiplexer cells"
}
puts "clock root: [llength $root_cells] cells moved to [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}] um"

detailed_placement
check_placement
