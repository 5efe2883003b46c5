source [file join [file dirname [info script]] sram_floorplan.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
# outline frozen at RTL freeze
# 66% utilization of the core less SRAMs and halos gave 489 rows of 3,851
# sites and a die of 2,585 um square. The outline stays so whatever the cell
# count does later, and the utilization below is only reported.
set rows 489
set sites 3851
set die_size 2585.0
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

# standard-cell area, scan flops counted at their scan size
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set scan_growth 0.0
foreach entry [scan_flops [dict keys $::scan_masters]] {
  set master [[lindex $entry 0] getMaster]
  set scan_master [$db findMaster [dict get $::scan_masters [$master getName]]]
  set scan_growth [expr {$scan_growth + [ord::dbu_to_microns [expr {[$scan_master getWidth] - [$master getWidth]}]] * $row_height}]
}
set cell_area [expr {($cell_area + $scan_growth) * $::env(PLACEMENT_CELL_GROWTH)}]

set halo [sram_halo]
lassign [sram_arrangement $core_height $halo $row_height] placements band spine
set blocked [union_area [sram_keepouts $placements $halo $core_height]]
set free_area [expr {$core_width * $core_height - $blocked}]
set utilization [expr {$cell_area / $free_area}]

# bands and spine need room for their logic
set minimum_channel [expr {2 * $halo + 20 * $row_height}]
if {$band < $minimum_channel || $spine < $minimum_channel} {
  error [format "floorplan: lane band %.1f um or spine %.1f um under %.1f um" $band $spine $minimum_channel]
}

# die: pad ring depth outside the core, or the longest pad side if larger
set pad_width 80.0
set pad_depth [expr {double($::env(IO_LENGTH))}]
set ring_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]
set power_ring_clearance 40.0
set most_pads_on_a_side 24
set pad_limited [expr {2 * ($ring_offset + $pad_depth) + $most_pads_on_a_side * ($pad_width + 1.0) + 1.0}]
set core_limited [expr {$core_width + 2 * ($ring_offset + $pad_depth + $power_ring_clearance)}]
if {$die_size < max($pad_limited, $core_limited)} {
  error [format "floorplan: die %.0f um is under the pad ring's %.0f um or the core's %.0f um" $die_size $pad_limited $core_limited]
}

# core origin on the site and row grid, centred
set core_x [expr {round(($die_size - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_size - $core_height) / 2.0 / $row_height) * $row_height}]

puts [format "floorplan: standard cells %.0f um2 at placement (scan growth %.0f um2, repair growth %.3f)" $cell_area $scan_growth $::env(PLACEMENT_CELL_GROWTH)]
puts [format "floorplan: SRAM halo %.2f um, SRAMs with halos %.0f um2, lane band %.1f um, spine %.1f um" $halo $blocked $band $spine]
puts [format "floorplan: core %.2f x %.2f um, free %.0f um2, utilization %.2f %%" $core_width $core_height $free_area [expr {100 * $utilization}]]
puts [format "floorplan: die %.0f x %.0f um = %.3f mm2 (pad limit %.0f, core limit %.0f)" $die_size $die_size [expr {$die_size * $die_size / 1e6}] $pad_limited $core_limited]
if {$die_size * $die_size >= 7.0e6} {
  error "floorplan: die of [expr {$die_size * $die_size / 1e6}] mm2 is over the 7 mm2 limit"
}

initialize_floorplan \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# supply pads
set supply_pads {
  west  {vdd_west vss_west iovdd_west iovss_west}
  east  {iovdd_east_0 iovss_east_0 iovdd_east_1 iovss_east_1}
  north {vdd_north_0 vss_north_0 vdd_north_1 vss_north_1 iovdd_north iovss_north}
  south {vdd_south_0 vss_south_0 vdd_south_1 vss_south_1 iovdd_south iovss_south}
}
set supply_masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
dict for {side names} $supply_pads {
  foreach name $names {
    set master [$db findMaster [dict get $supply_masters [lindex [split $name _] 0]]]
    odb::dbInst_create $block $master u_pad_$name
  }
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad order per side, west and east from the south, north and south from the west
proc pad_names {entries} {
  set names {}
  foreach entry $entries {
    if {[string match supply:* $entry]} {
      lappend names u_pad_[string range $entry 7 end]
    } else {
      lappend names [[pad_of_port $entry] getName]
    }
  }
  return $names
}
proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set west_pads [pad_names [concat \
  [bus rx_data 0 8] supply:iovdd_west supply:vdd_west rx_clk rx_frame supply:vss_west supply:iovss_west \
  [bus rx_data 9 17]]]
set east_pads [pad_names [concat \
  [bus tx_data 0 8] supply:iovdd_east_0 supply:iovss_east_0 tx_clk tx_frame supply:iovdd_east_1 supply:iovss_east_1 \
  [bus tx_data 9 17]]]
set north_pads [pad_names {
  ring_in ring_frame_in ring_clk supply:vdd_north_0 supply:vss_north_0 supply:iovdd_north
  ref_a ref_b supply:iovss_north supply:vdd_north_1 supply:vss_north_1 ring_out ring_frame_out}]
set south_pads [pad_names [concat \
  [bus scan_in 0 5] ref_sel rst_n supply:vdd_south_0 supply:vss_south_0 supply:iovdd_south scan_clk \
  supply:iovss_south supply:vdd_south_1 supply:vss_south_1 test_mode scan_en [bus scan_out 0 5]]]

set placed_pads [concat $west_pads $east_pads $north_pads $south_pads]
set all_pads {}
foreach inst [$block getInsts] {
  if {[$inst isPad] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend all_pads [$inst getName]
  }
}
if {[lsort $all_pads] ne [lsort $placed_pads]} {
  error "floorplan: pad lists miss [llength $all_pads] - [llength $placed_pads] pads"
}
foreach side {west east north south} {
  if {[llength [set ${side}_pads]] > $most_pads_on_a_side} {
    error "floorplan: $side side holds [llength [set ${side}_pads]] pads"
  }
}

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

place_pads -row IO_WEST {*}$west_pads
place_pads -row IO_EAST {*}$east_pads
place_pads -row IO_NORTH {*}$north_pads
place_pads -row IO_SOUTH {*}$south_pads

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-double($::env(IO_BONDPAD_SIZE))}]] {*}$placed_pads
remove_io_rows
global_connect

# clock entry cells as instantiated
# Timing-driven placement removes buffers, and took the conditioning stage's
# delay cells with them, which shortened the core clock's low phase. The
# conditioning stages, the switch and the clock multiplexers are kept as the
# RTL draws them.
set clock_entry [get_cells -hierarchical {*u_condition_a.* *u_condition_b.* *u_clock_switch.* *_clock_mux.*}]
if {[llength $clock_entry] < 16} {
  error "floorplan: found only [llength $clock_entry] clock entry cells"
}
set_dont_touch $clock_entry
puts "floorplan: [llength $clock_entry] clock entry cells kept"

# transmit group
# The data and frame registers sat beside their own pads, along 1.5 mm of
# the east edge, so they took clock from branches up to 150 ps apart. With
# the divider they are placed in one region at the middle of the east edge,
# where the tree gives them one branch, as the transmit timing assumes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tx_clock_pad [pad_of_port tx_clk]
set pad_box [$tx_clock_pad getBBox]
set group_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set group_width [expr {80 * $dbu}]
set group_half_height [expr {60 * $dbu}]
set transmit_region [odb::dbRegion_create $block transmit_group]
odb::dbBox_create $transmit_region [expr {[$core xMax] - $group_width}] [expr {$group_y - $group_half_height}] \
  [$core xMax] [expr {$group_y + $group_half_height}]
$transmit_region setRegionType INCLUSIVE
set transmit_group [odb::dbGroup_create $transmit_region transmit_group]
set transmit_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern {*u_transmit.tx_data* *u_transmit.tx_frame* *u_transmit.tx_divider* *u_transmit.u_tx_clock_buffer} {
    if {[string match $pattern $name]} {
      $transmit_group addInst $inst
      incr transmit_cells
      break
    }
  }
}
if {$transmit_cells != 21} {
  error "floorplan: transmit group holds $transmit_cells cells, not 21"
}
puts "floorplan: transmit group of $transmit_cells cells at y [expr {$group_y / double($dbu)}] um"
