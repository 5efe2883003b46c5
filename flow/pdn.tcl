# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed from the ring that joins the supply pads
# The VDD and VSS rings are 10 um wide. PDN_RING_SPACINGS gives the gap
# between them, one value for both layers or one for TopMetal1 and one for
# TopMetal2 (3.0 um where unset). On TopMetal2, which carries the south and
# north sides, the kit's recommended rule TM2.bR asks 5.0 um beside a line
# wider than 5.0 um over a parallel run of more than 50 um. The releases'
# layouts keep 3.0 um, which misses the rule along those two sides; release
# 2.0's routed design has its grid laid again by ring_eco.tcl with 3.0 um on
# TopMetal1 and 5.0 um on TopMetal2.
set ring_spacings [expr {[info exists ::env(PDN_RING_SPACINGS)] ? $::env(PDN_RING_SPACINGS) : 3.0}]
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings $ring_spacings \
  -core_offsets {5.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: horizontal Metal5 pairs across the upright Metal4 pins VDD!,
# VDDARRAY! and VSS!, fed from the TopMetal1 straps above
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && [lsearch -exact $sram_masters $master] < 0} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
