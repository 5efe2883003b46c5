# every mode at the slow and fast corners
# Hold repair in one mode alone padded the scan and receive inputs past the
# functional modes' setup bounds, so all modes are timed in one session.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
set scenes {}
foreach mode $::env(ECO_MODES) {
  read_sdc -mode $mode $::env(PROJECT_ROOT)/constraints/$mode.sdc
}
foreach mode $::env(ECO_MODES) {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  lappend scenes ${mode}_slow ${mode}_fast
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/route_layers.tcl

# extracted wires
# The rules hold a single model, so both corners time the same wires.
# The timer sees an extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)
foreach scene $scenes {
  puts "scene $scene"
  report_checks -scenes $scene -path_delay min_max -format end -group_path_count 1
}

# cell and placement of every instance, to find what the repair touched
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# slew and load on the extracted wires, then hold
# The extraction counts the pad cells' pin shapes as wire, so the port nets
# read over a picofarad. They are left to the pads, which drive the board.
# The margins cover the sign-off's maximum RC, 12% over this extraction.
remove_fillers
global_route -start_incremental
foreach port [concat [all_inputs] [all_outputs]] {
  set_dont_touch [get_nets [get_full_name $port]]
}
repair_design -slew_margin 20 -cap_margin 20
# With the placement stages' margin of 0.1 ns, the sign-off's minimum RC at
# the fast corner left an SRAM data input 13 ps of hold, so this repair keeps
# 0.1 ns more.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.1}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(ECO_SETUP_MARGIN)

# Only new and resized cells are legalized, so that the routed cells keep
# their wires.
set block [ord::get_db_block]
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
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

# new wires for every net on a new, resized or moved cell
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, [llength $resized] resized, [dict size $touched] nets rerouted"
global_route -end_incremental

# routing, fill and supplies
detailed_route -output_drc $::env(DRC_FILE) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[file size $::env(DRC_FILE)] > 0} {
  error "router violations left in $::env(DRC_FILE)"
}
if {[check_antennas] > 0} {
  error "antenna violations left after routing"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The extraction adds to the database, so it is written first.
write_db $::env(ECO_FILE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)
foreach scene $scenes {
  puts "scene $scene"
  report_checks -scenes $scene -path_delay min_max -format end -group_path_count 1
}
