foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
source $::env(PROJECT_ROOT)/flow/cut_resistance.tcl

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $::env(SPEF_FILE)
