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
  read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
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

# late core clock sinks, in release 2.0's flow variant (clock_tail_routed.tcl)
if {[info exists ::env(CLOCK_TAIL)] && $::env(CLOCK_TAIL) eq "1"} {
  source $::env(PROJECT_ROOT)/flow/clock_tail_routed.tcl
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

# setup on the extracted wires
# The sign-off's slow corner takes this extraction's capacitance times 1.12.
# On the operand spine, whose long wires hang on one-drive gates, that cost
# 0.43 ns: the path into operand[8] read +0.266 ns here and -0.159 ns at
# sign-off, and the metal fill, which the extraction does not see, costs
# that path about 0.06 ns more. Setup is therefore repaired to
# ECO_SETUP_MARGIN, by sizing and buffering alone, so that routed cells do
# not move and the tree stays.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -sequence {size buffer}
# hold repair by endpoint class
# A blanket margin of 0.2 ns, set for one SRAM input that kept 13 ps at the
# sign-off's fast corner, took 5,923 buffers, 88% of them on scan hops of
# which none was under +0.09 ns. Each class now gets the margin that this
# session's single extraction overstates its hold by at the sign-off's fast
# corner: up to 0.07 ns on SRAM inputs, whose data wires are long and whose
# hold time does not scale with the corner, and up to 0.03 ns elsewhere.
# Tester inputs and crossings timed on scan_clk in shift have the whole
# scan period for setup. Each pass leaves the other endpoints out of the
# hold check by false paths through them, and takes these away after; a
# false path given with -to would take the constraints' own hold multicycle
# on the transmit outputs with it when removed.
proc repair_hold_class {margin modes kept} {
  set names [dict create]
  foreach pin $kept {
    dict set names [get_full_name $pin] 1
  }
  set left_out {}
  foreach pin $::hold_endpoints {
    if {![dict exists $names [get_full_name $pin]]} {
      lappend left_out $pin
    }
  }
  foreach mode $::env(ECO_MODES) {
    set_mode $mode
    set excluded [expr {$mode in $modes ? $left_out : $::hold_endpoints}]
    if {[llength $excluded] > 0} {
      set_false_path -hold -through $excluded
    }
  }
  repair_timing -hold -hold_margin $margin -setup_margin $::env(ECO_SETUP_MARGIN)
  foreach mode $::env(ECO_MODES) {
    set_mode $mode
    set excluded [expr {$mode in $modes ? $left_out : $::hold_endpoints}]
    if {[llength $excluded] > 0} {
      unset_path_exceptions -hold -through $excluded
    }
  }
}

set ::hold_endpoints [concat [all_registers -data_pins] [all_outputs]]
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ RM_IHPSG13_*}] \
  -filter {direction == input}]
set scan_data [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ sg13g2_sdf*}] \
  -filter {lib_pin_name == SCD}]
set scan_names [dict create]
foreach pin $scan_data {
  dict set scan_names [get_full_name $pin] 1
}
set test_endpoints {}
foreach pin $::hold_endpoints {
  if {![dict exists $scan_names [get_full_name $pin]]} {
    lappend test_endpoints $pin
  }
}
if {[llength $macro_inputs] == 0 || [llength $scan_data] == 0} {
  error "eco: no SRAM inputs or no scan data pins found for the hold classes"
}
puts "eco: hold classes of [llength $macro_inputs] SRAM inputs, [llength $scan_data] scan data pins, [llength $::hold_endpoints] endpoints"

repair_hold_class 0.12 $::env(ECO_MODES) $macro_inputs
repair_hold_class 0.10 shift $test_endpoints
repair_hold_class 0.075 $::env(ECO_MODES) $scan_data
repair_timing -hold -hold_margin 0.05 -setup_margin $::env(ECO_SETUP_MARGIN)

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
