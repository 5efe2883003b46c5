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

# transmit clock branch
# The builder gave the transmit registers leaves from up to four branches,
# whose arrivals spread by 0.10 to 0.25 ns between runs. One kept buffer at
# the middle of the transmit region takes all of their clock pins, so the
# builder makes one subtree below it and balances it against the rest.
set transmit_region [$block findRegion transmit_group]
if {$transmit_region eq "NULL"} {
  error "transmit branch: no transmit_group region"
}
set root_net [[[$block findInst u_controller.u_core_clock_mux.u_mux] findITerm X] getNet]
set branch_net [odb::dbNet_create $block transmit_clock]
$branch_net setSigType CLOCK
set branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] transmit_clock_branch]
[$branch findITerm A] connect $root_net
[$branch findITerm X] connect $branch_net
set branch_sinks 0
set region_box [lindex [$transmit_region getBoundaries] 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *u_transmit.tx_data* $name] && ![string match *u_transmit.tx_frame* $name]
      && ![string match *u_transmit.tx_divider* $name]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $root_net} {
    error "transmit branch: [$inst getName] is not clocked from the core root"
  }
  $clock_pin disconnect
  $clock_pin connect $branch_net
  incr branch_sinks
}
if {$branch_sinks != 20} {
  error "transmit branch: $branch_sinks clock pins in the transmit group, not 20"
}
$branch setLocation [expr {([$region_box xMin] + [$region_box xMax]) / 2}] [expr {([$region_box yMin] + [$region_box yMax]) / 2}]
$branch setPlacementStatus PLACED
detailed_placement
check_placement
set_dont_touch [get_cells transmit_clock_branch]
puts "transmit branch: $branch_sinks clock pins behind transmit_clock_branch"
