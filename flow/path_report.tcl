set mode $::env(MODE)
set corner $::env(CORNER)
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "$::env(PROJECT_ROOT)/constraints"}]
set out [file join $::env(PATH_DIR) $mode $corner]
file mkdir $out
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
set list_slack [expr {[info exists ::env(LIST_SLACK)] ? $::env(LIST_SLACK) : 1.0}]

# libraries of one corner
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names {
  slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
  typ {1p20V_25C 1p2V_3p3V_25C 1p20V_25C}
  fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_corner pad_corner macro_corner
read_liberty $platform_lib/sg13g2_stdcell_${corner}_${cell_corner}.lib
read_liberty $kit_lib/sg13g2_io/lib/sg13g2_io_${corner}_${pad_corner}.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit_lib/sg13g2_sram/lib/${macro}_${corner}_${macro_corner}.lib
}

read_verilog $::env(NETLIST)
link_design boarfish

# The timer silently misses every net whose flattened name holds a bare
# slash, so such parasitics are refused. flow/fill_bound.py rewrites them.
set spef $::env(SPEF)
if {[lindex [exec grep -m1 {^\*DIVIDER} $spef] 1] ne "/"} {
  error "$spef: divider is not /"
}
if {![catch {exec grep -m1 -E {^\*[0-9]+ ([^\\/]|\\.)*/} $spef} name]} {
  error "$spef: unescaped slash in $name"
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc

# worst and total slack
set summary [open $out/summary.txt w]
puts $summary [format "mode %s corner %s spef %s sdc %s" $mode $corner $::env(SPEF) $constraints/$mode.sdc]
puts $summary [format "setup_wns %.4f setup_tns %.4f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold_wns %.4f hold_tns %.4f" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary

# worst paths in full
set fields {slew capacitance fanout input_pin net}
foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields $fields -digits 4 > $out/$name.rpt
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -format json -fields $fields -digits 4 > $out/$name.json
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $list_slack -format summary -digits 4 > $out/${name}_ends.rpt
}
