# inverters at the top of the core tree
# The buffer below the core clock multiplexer and the buffers below it
# carry every core sink, each two stages deep. Inverters in their places
# keep the polarity with half the stages. The first is the smaller, so that
# the multiplexer's NAND sees a light load. Where the builder has started
# the tree with an inverter itself, the top stands as built, with the first
# one of the smaller size.
set block [ord::get_db_block]
proc tree_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}
}
proc tree_output {inst} {
  lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0
}
proc make_inverter {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set input [[$inst findITerm A] getNet]
  set output [tree_output $inst]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  puts "clock tree: $name $old_master -> $master"
}

set roots [tree_loads [[[$block findInst u_controller.u_core_clock_mux.u_mux] findITerm Y] getNet]]
if {[llength $roots] != 1} {
  error "clock tree: the core clock multiplexer drives [llength $roots] cells, one tree cell expected"
}
set root [lindex $roots 0]
set level_1 [tree_loads [tree_output $root]]
set masters [lmap inst [concat $root $level_1] {[$inst getMaster] getName}]
puts "clock tree: top of the core tree $masters"
if {[lsearch -not -glob $masters sg13g2_buf_*] < 0} {
  make_inverter $root sg13g2_inv_8
  foreach inst $level_1 {
    make_inverter $inst sg13g2_inv_16
  }
} elseif {[lindex $masters 0] eq "sg13g2_inv_16"} {
  # a root inverter of the larger size loaded the multiplexer's NAND, whose
  # delay rose from 0.11 to 0.18 ns
  make_inverter $root sg13g2_inv_8
} elseif {![string match sg13g2_inv_* [lindex $masters 0]]} {
  error "clock tree: the core tree starts with $masters, neither buffers nor an inverter"
}
detailed_placement
check_placement

estimate_parasitics -placement
source [file join [file dirname [info script]] clock_tail.tcl]

source [file join [file dirname [info script]] post_cts.tcl]
