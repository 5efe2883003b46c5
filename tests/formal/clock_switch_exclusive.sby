[tasks]
release_1_1
release_1_0

[options]
mode prove
depth 20
multiclock on
timeout 600
release_1_1: expect pass
release_1_0: expect fail

[engines]
smtbmc yices

[script]
# the kit cells come from behavioural models, because the bit-level cells of
# the liberty models break the solver's witness of an induction trace
release_1_1: read_slang --top clock_switch --ignore-assertions switch_cells.v clock_switch.v
release_1_0: read_slang --top clock_switch --ignore-assertions switch_cells.v clock_switch.v synchronizer.v
hierarchy -top clock_switch
proc
opt_dff -nodffe -nosdff

# registers that sample the other side or ref_sel
release_1_1: select -assert-count 4 w:sample_? w:confirm_? %u %ci1 t:$adff %i
release_1_1: techmap -max_iter 1 -map metastable_capture.v w:sample_? w:confirm_? %u %ci1 t:$adff %i
release_1_0: select -assert-count 2 w:u_sync_?.stage_1 %ci1 t:$adff %i
release_1_0: techmap -max_iter 1 -map metastable_capture.v w:u_sync_?.stage_1 %ci1 t:$adff %i

# The enables are never both set, and each changes only while its own
# reference is low. The exception is a fall through the asynchronous clear
# of its side, which may come at any time. Release 1.1 also asserts that at
# most one side holds a confirm, settle or enable, which the induction needs.
select -assert-count 2 w:u_enable_?.Q %ci1 t:$adff %i
expose w:enable_? w:clear_?_n
release_1_1: expose w:sample_? w:confirm_? w:settle_?
release_1_1: read_verilog -formal -DHAND_OVER_CHAIN clock_switch_exclusive.v
release_1_0: read_verilog -formal clock_switch_exclusive.v
hierarchy -top clock_switch_exclusive
proc
flatten
opt_clean

[files]
release_1_1: ../../build/eco/src/rtl/clock_switch.v
release_1_0: ../../rtl/clock_switch.v
release_1_0: ../../rtl/synchronizer.v
switch_cells.v
metastable_capture.v
clock_switch_exclusive.v
