source [file join [file dirname [info script]] sram_floorplan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_size [ord::dbu_to_microns [$core dy]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set halo [sram_halo]
set halo_dbu [ord::microns_to_dbu $halo]

lassign [sram_arrangement $core_size $halo $row_height] placements band spine
foreach placement $placements {
  lassign $placement inst x y orient
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [expr {$core_x + $x}]] [ord::microns_to_dbu [expr {$core_y + $y}]]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  puts [format "macro: %-60s %-3s at (%.3f, %.3f)" [$inst getName] $orient [expr {$core_x + $x}] [expr {$core_y + $y}]]
}

set blocked [union_area [sram_keepouts $placements $halo $core_size]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set free_area [expr {[ord::dbu_to_microns [$core dx]] * $core_size - $blocked}]
puts [format "macro: halo %.2f um, lane band %.1f um, SRAMs with halos %.0f um2" $halo $band $blocked]
puts [format "macro: utilization %.2f %% (%.0f um2 of cells over %.0f um2)" [expr {100 * $cell_area / $free_area}] $cell_area $free_area]
