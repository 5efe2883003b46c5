[tasks]
equal
broken

[options]
mode prove
timeout 1800
equal: expect pass
broken: expect fail

[engines]
abc &get; &scorr; &put; scorr; pdr

[script]
read_liberty -lib sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_slang -G LANES=16 --top update_engine --ignore-assertions --blackboxed-module sram_coefficient --blackboxed-module sram_horizon update_engine.v update_sequencer.v table_index.v horizon_bank.v sram_horizon.v operand_spine.v mac_array.v mac_lane.v clock_gate.v sram_coefficient.v drive_limiter.v transmit_framer.v capture_control.v register_file.v
hierarchy -top update_engine
proc
flatten
memory_map
opt_dff -nodffe -nosdff
opt_clean

# an index past the end of a vector reads 0 in both units
techmap t:$shiftx
setundef -zero
opt_clean

# banks and the tx clock buffer are cut at their pins, the same outputs go to both units
expose -evert t:sram_coefficient t:sram_horizon t:sg13g2_buf_4
write_rtlil unit.il
exec -expect-return 0 -- python3 miter_model.py clock-gates unit.il gated.il --module update_engine
design -reset
read_rtlil gated.il
hierarchy -top update_engine
rename update_engine original
copy original mutant
cd mutant

# survivor 2, issue_class loses its reset
equal: select -assert-count 1 w:u_sequencer.issue_class %ci1 t:$adff %i
equal: connect -port $driver$u_sequencer.issue_class ARST 1'1

# gain_set is read before a swap loads it
broken: select -assert-count 1 w:u_registers.gain_set %ci1 t:$adff %i
broken: connect -port $driver$u_registers.gain_set ARST 1'1

equal: opt_dff -nodffe -nosdff w:u_sequencer.issue_class %ci1 t:$adff %i
broken: opt_dff -nodffe -nosdff w:u_registers.gain_set %ci1 t:$adff %i
equal: select -assert-count 1 w:u_sequencer.issue_class %ci1 t:$dff %i
broken: select -assert-count 1 w:u_registers.gain_set %ci1 t:$dff %i
cd ..

miter -equiv -flatten original mutant miter
hierarchy -top miter
write_rtlil miter.il
exec -expect-return 0 -- python3 miter_model.py power-up miter.il start.il --module miter
design -reset
read_rtlil start.il
hierarchy -top miter

[files]
../../rtl/update_engine.v
../../rtl/update_sequencer.v
../../rtl/table_index.v
../../rtl/horizon_bank.v
../../rtl/sram_horizon.v
../../rtl/operand_spine.v
../../rtl/mac_array.v
../../rtl/mac_lane.v
../../rtl/clock_gate.v
../../rtl/sram_coefficient.v
../../rtl/drive_limiter.v
../../rtl/transmit_framer.v
../../rtl/capture_control.v
../../rtl/register_file.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
miter_model.py
