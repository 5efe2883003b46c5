source $::env(PROJECT_ROOT)/flow/power_timing.tcl

set arrivals_before $arrivals_start
set latest_before $latest_start
set setup_before [slack_below max $slow_scenes $setup_floor]
set hold_before [slack_below min $fast_scenes $hold_floor]
puts "power eco: [dict size $setup_before] setup endpoints under $setup_floor ns, [dict size $hold_before] hold endpoints under $hold_floor ns before"

# every cell and place before the change
remove_fillers
if {[info exists ::env(POWER_ECO_ADJUST)] && $::env(POWER_ECO_ADJUST) ne ""} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $::env(POWER_ECO_ADJUST)
  }
}
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Every core clock leaf goes to the smallest size first. Each round then
# takes one leaf a size up where it breaks a rule: its latest sink later
# than the latest sink before the change in any mode, its output slew over
# the limit, or a path that it clocks under its floor and worse than
# before. A setup miss takes the launching leaf up, a hold miss the
# capturing one, the other where that is already back at full size, and
# the leaves beside them on their parent nets where both are.
set size_of [dict create]
foreach leaf $core_leaves {
  dict set size_of $leaf 0
  replace_cell [get_cells $leaf] [lindex $sizes 0]
}

for {set round 1} {$round <= 10} {incr round} {
  lassign [rule_breaches 0.001] breaches unresolved
  puts "power eco: round $round, $breaches breaches, [dict size $::raised] leaves a size up, $unresolved left ([clock format [clock seconds] -format %T])"
  if {[dict size $::raised] == 0} {
    break
  }
  dict for {leaf reason} $::raised {
    dict incr size_of $leaf
    replace_cell [get_cells $leaf] [lindex $sizes [dict get $size_of $leaf]]
  }
}
if {$breaches > 0} {
  error "power eco: $breaches breaches left after $round rounds"
}

# the leaves' sizes and the latest sinks after the change
set arrivals_after [leaf_arrivals $all_leaves]
set counts [dict create]
foreach leaf $core_leaves {
  dict incr counts [lindex $sizes [dict get $size_of $leaf]]
}
foreach scene $all_scenes {
  puts "power eco: $scene latest core clock sink after [format %.4f [expr {[latest_of $arrivals_after $scene] * 1e9}]] ns"
}
puts "power eco: leaf sizes [lsort -stride 2 -index 0 $counts]"
report_checks -path_delay max -format end -group_path_count 1 -scenes $slow_scenes
report_checks -path_delay min -format end -group_path_count 1 -scenes $fast_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Only the resized leaves are legalized; a smaller cell keeps its origin
# and fits its old sites.
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "power eco: unexpected new cell $name"
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new wires for the nets at the resized cells' pins
set touched [dict create]
set moved 0
foreach inst $resized {
  if {[lrange [dict get $before [$inst getName]] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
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
puts "power eco: [llength $resized] cells resized, $moved moved, [dict size $touched] nets rerouted"
global_route -end_incremental

# routing, antennas, fill and supplies
detailed_route -output_drc $::env(DRC_FILE) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[file size $::env(DRC_FILE)] > 0} {
  error "power eco: router violations left in $::env(DRC_FILE)"
}
if {[check_antennas] > 0} {
  error "power eco: antenna violations left after routing"
}

# the rerouted nets' wire length against release 1.1's
set total_before 0
set total_after 0
set growth {}
dict for {name length} $length_before {
  set after [[[$block findNet $name] getWire] getLength]
  incr total_before $length
  incr total_after $after
  lappend growth [list [expr {$after - $length}] $name $length $after]
}
set units [$block getDefUnits]
puts "power eco: rerouted nets [expr {$total_before / $units}] um before, [expr {$total_after / $units}] um after"
foreach entry [lrange [lsort -integer -decreasing -index 0 $growth] 0 9] {
  lassign $entry delta name length after
  puts "power eco: $name [expr {$length / $units}] um before, [expr {$after / $units}] um after"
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
