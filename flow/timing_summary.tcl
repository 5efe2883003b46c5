# slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match {[56]_*} $::env(STAGE)]} {
  # the timer sees the extraction only once it is read back
  set spef_file [file rootname $::env(SUMMARY_FILE)].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set total [sta::total_negative_slack -max]
set summary [open $::env(SUMMARY_FILE) w]
puts $summary [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" \
  $::env(MODE) $::env(STAGE) $setup $total $hold]
close $summary

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3
