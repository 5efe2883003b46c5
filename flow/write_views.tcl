foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

# parasitics, read back so that the timing model carries them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/boarfish_$corner.spef
read_spef $views/boarfish_$corner.spef

# timing model of the chip at this corner
write_timing_model -library_name boarfish_$corner $views/boarfish_$corner.lib

# abstract, netlist and constraints, the same at every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/boarfish.lef
  write_verilog $views/boarfish.v
  write_sdc $views/boarfish.sdc
}
