foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# parasitics, extracted once a corner and read back in every mode
if {$::env(EXTRACT)} {
  extract_parasitics -ext_model_file $::env(RC_RULES_FILE)
  write_spef $::env(SPEF_FILE)
}
read_spef $::env(SPEF_FILE)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name boarfish $::env(MODEL_FILE)
