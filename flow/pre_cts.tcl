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
set core [$block getCoreArea]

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

# reference wires to the centre
# The builder sized the two pads' wires to the centre differently, and
# ref_a reached its conditioning stage 0.08 ns after ref_b. Four kept
# inverters of the largest size on each wire, spread evenly from just
# below the pad to the centre, make the two wires alike, and the first one
# keeps the pad's load, on which its falling delay grows, small.
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster sg13g2_inv_16]
set repeaters {}
foreach reference {ref_a ref_b} {
  set pad [$block findInst u_pad_$reference]
  set pad_net [[$pad findITerm p2c] getNet]
  set loads {}
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 2} {
    error "reference wire: $reference drives [llength $loads] inputs, not the conditioning stage's 2"
  }
  set stage [get_cells [lmap iterm $loads {[$iterm getInst] getName}]]
  unset_dont_touch $stage
  foreach iterm $loads {
    $iterm disconnect
  }
  set pad_box [$pad getBBox]
  set start_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set start_y [expr {[$core yMax] - 10 * $dbu}]
  set end_y [expr {$centre_y + 60 * $dbu}]
  set input_net $pad_net
  for {set k 0} {$k < 4} {incr k} {
    set repeater [odb::dbInst_create $block $repeater_master ${reference}_repeater_$k]
    set output_net [odb::dbNet_create $block ${reference}_wire_$k]
    $output_net setSigType CLOCK
    [$repeater findITerm A] connect $input_net
    [$repeater findITerm Y] connect $output_net
    $repeater setLocation [expr {round($start_x + ($centre_x - $start_x) * $k / 3.0)}] \
      [expr {round($start_y + ($end_y - $start_y) * $k / 3.0)}]
    $repeater setPlacementStatus PLACED
    lappend repeaters ${reference}_repeater_$k
    set input_net $output_net
  }
  foreach iterm $loads {
    $iterm connect $input_net
  }
  set_dont_touch $stage
  puts "reference wire: $reference through four inverters to the conditioning stage"
}
detailed_placement
check_placement
set_dont_touch [get_cells $repeaters]

# transmit clock branch
# The builder gave the transmit registers leaves from up to four branches,
# whose arrivals spread by 0.10 to 0.25 ns between runs. One kept buffer at
# the middle of the transmit region takes all of their clock pins, so the
# builder makes one subtree below it and balances it against the rest.
set transmit_region [$block findRegion transmit_group]
if {$transmit_region eq "NULL"} {
  error "transmit branch: no transmit_group region"
}
set root_net [[[$block findInst u_controller.u_core_clock_mux.u_mux] findITerm Y] getNet]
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
