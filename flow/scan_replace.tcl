source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [pad_core_net scan_en]
set plain_masters [dict keys $::scan_masters]

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $plain_masters [[$inst getMaster] getName]] >= 0} {
    incr skipped
  }
}

# swap to the scan twin
# A register in a placement group, such as the transmit group, is put back
# into it, because the new instance belongs to no group.
set regrouped 0
foreach entry [scan_flops $plain_masters] {
  lassign $entry inst domain
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $::scan_masters [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] || $net ne "NULL" && [$iterm isOutputSignal]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
    incr regrouped
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
set skipped [expr {$skipped - $swapped}]

puts "scan: $swapped registers swapped to scan masters, $skipped left off scan (not on scan_clk in shift), $regrouped put back into their groups"
if {$swapped == 0} {
  error "scan: no register swapped"
}

# The swap destroys and recreates each register, and the timer drops every
# exception that named one. The constraints find their objects by query, so
# reading them again restores the crossing bounds and multicycle paths.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
