[tasks]
equal survivor reset_edge
broken reset_edge
no_reset_edge survivor

[options]
mode prove
timeout 900
equal: expect pass
broken: expect fail
no_reset_edge: expect fail

[engines]
abc &get; &scorr; &put; pdr

[script]
read_liberty -lib sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_slang -G LANES=16 --top mac_array --ignore-assertions --blackboxed-module sram_coefficient mac_array.v mac_lane.v clock_gate.v sram_coefficient.v
hierarchy -top mac_array
proc
flatten
opt_dff -nodffe -nosdff
opt_clean

# every bank is cut at its wrapper, the same read data goes to both units
expose -evert t:sram_coefficient
write_rtlil unit.il
exec -expect-return 0 -- python3 miter_model.py clock-gates unit.il gated.il --module mac_array
design -reset
read_rtlil gated.il
hierarchy -top mac_array
rename mac_array original
copy original mutant
cd mutant

# survivors 97 and 110, group_last of banks 6 and 7 loses its reset
survivor: select -assert-count 1 w:bank?6?.group_last %ci1 t:$adff %i
survivor: select -assert-count 1 w:bank?7?.group_last %ci1 t:$adff %i
survivor: connect -port $driver$bank[6].group_last ARST 1'1
survivor: connect -port $driver$bank[7].group_last ARST 1'1

# config_rdata holds its value through a reset
broken: select -assert-count 1 w:config_rdata %ci1 t:$adff %i
broken: connect -port $driver$config_rdata ARST 1'1

survivor: opt_dff -nodffe -nosdff w:bank?6?.group_last %ci1 w:bank?7?.group_last %ci1 %u t:$adff %i
broken: opt_dff -nodffe -nosdff w:config_rdata %ci1 t:$adff %i
survivor: select -assert-count 1 w:bank?6?.group_last %ci1 t:$dff %i
survivor: select -assert-count 1 w:bank?7?.group_last %ci1 t:$dff %i
broken: select -assert-count 1 w:config_rdata %ci1 t:$dff %i
cd ..

miter -equiv -flatten original mutant miter
hierarchy -top miter

# rst_n low over one clock edge at power-up
reset_edge: sim -clock in_clk -resetn in_rst_n -rstlen 2 -n 1 -w miter
write_rtlil miter.il
exec -expect-return 0 -- python3 miter_model.py power-up miter.il start.il --module miter
design -reset
read_rtlil start.il
hierarchy -top miter

[files]
../../rtl/mac_array.v
../../rtl/mac_lane.v
../../rtl/clock_gate.v
../../rtl/sram_coefficient.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
miter_model.py
