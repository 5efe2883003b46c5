source $::env(PROJECT_ROOT)/flow/power_timing.tcl
source $::env(PROJECT_ROOT)/flow/clock_eco_floors.tcl

set arrivals_before $arrivals_start
set latest_before $latest_start
set setup_before [slack_below max $slow_scenes $setup_floor]
set hold_before [slack_below min $fast_scenes $hold_floor]
puts "clock eco: [dict size $setup_before] setup endpoints under $setup_floor ns, [dict size $hold_before] hold endpoints under $hold_floor ns before"

# every cell and place before the change
remove_fillers
# The trunk nets take their whole capacity on Metal4 and Metal5; with the
# flow's reserve there the level 1 net detoured and one half of the tree
# came 0.04 ns later than the other.
foreach {layer adjustment} $::env(CLOCK_ECO_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The two buffers below the core clock multiplexer are each two stages
# deep and carry every core sink. An inverter pair in their places keeps
# the polarity with half the stages. The first inverter is the smaller, so
# that the multiplexer's NAND sees a light load.
set root_cells $::env(CLOCK_ECO_ROOT_CELLS)
set net [[[$block findInst u_controller.u_core_clock_mux.u_mux] findITerm Y] getNet]
set changed {}
foreach master $root_cells {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "clock eco: [$net getName] has [llength $loads] loads, one buffer expected"
  }
  set inst [[lindex $loads 0] getInst]
  set name [$inst getName]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    error "clock eco: $name is a [[$inst getMaster] getName], a buffer expected"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend changed $inst
  puts "clock eco: $name [lindex [dict get $before $name] 0] -> $master"
  set net $output
}

# The change must bring every slow scene's latest core sink forward by the
# gain asked for, and keep the power ECO's rules for the rest: no leaf
# later than before, leaf slew under its limit, and no path under its
# floor losing slack.
set size_of [dict create]
set implicated [dict create]
set latest_before_change $latest_before
lassign [rule_breaches 0.001] breaches unresolved
set arrivals_after [leaf_arrivals $all_leaves]
set short 0
foreach scene $all_scenes {
  set latest [latest_of $arrivals_after $scene]
  puts "clock eco: $scene latest core clock sink [format %.4f [expr {[dict get $latest_before $scene] * 1e9}]] ns before, [format %.4f [expr {$latest * 1e9}]] ns after"
  if {[lsearch -exact $slow_scenes $scene] >= 0 && [dict get $latest_before $scene] - $latest < $::env(CLOCK_ECO_GAIN) * 1e-9} {
    incr short
  }
}
report_checks -path_delay max -format end -group_path_count 1 -scenes $slow_scenes
report_checks -path_delay min -format end -group_path_count 1 -scenes $fast_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$breaches > 0} {
  error "clock eco: $breaches breaches of the rules after the change"
}
set floor_breaches [slack_floor_breaches]
if {$floor_breaches > 0} {
  error "clock eco: $floor_breaches scenes under their slack floor after the change"
}
if {$short > 0} {
  error "clock eco: $short slow scenes gain less than $::env(CLOCK_ECO_GAIN) ns"
}

# Only the new inverters are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new wires for the nets at the new cells' pins
set touched [dict create]
set moved 0
foreach inst $changed {
  if {[lrange [dict get $before [$inst getName]] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "clock eco: [$inst getName] moved to [$inst getLocation]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set length_before [dict create]
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    dict set length_before $name [$wire getLength]
    odb::dbWire_destroy $wire
  }
}
puts "clock eco: [llength $changed] cells changed, $moved moved, [dict size $touched] nets rerouted"
global_route -end_incremental

# routing, antennas, fill and supplies
detailed_route -output_drc $::env(DRC_FILE) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[file size $::env(DRC_FILE)] > 0} {
  error "clock eco: router violations left in $::env(DRC_FILE)"
}
if {[check_antennas] > 0} {
  error "clock eco: antenna violations left after routing"
}

set units [$block getDefUnits]
dict for {name length} $length_before {
  puts "clock eco: $name [expr {$length / $units}] um before, [expr {[[[$block findNet $name] getWire] getLength] / $units}] um after"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_FILE)

# the figures before the change, for the check of the routed result
set baseline [open $::env(BASELINE_FILE) w]
foreach name {latest_before setup_before hold_before arrivals_before} {
  puts $baseline [list set ::$name [set $name]]
}
close $baseline
