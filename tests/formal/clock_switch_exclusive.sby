[tasks]
release_1_1 hand_over_chain
release_1_1_dip hand_over_chain
release_1_0

[options]
mode prove
depth 20
multiclock on
timeout 600
release_1_1: expect pass
release_1_1_dip: expect fail
release_1_0: expect fail

[engines]
smtbmc yices

[script]
# the kit cells come from behavioural models, because the bit-level cells of
# the liberty models break the solver's witness of an induction trace
hand_over_chain: read_slang --top clock_switch --ignore-assertions switch_cells.v clock_switch.v
release_1_0: read_slang --top clock_switch --ignore-assertions switch_cells.v clock_switch.v synchronizer.v
hierarchy -top clock_switch
proc
opt_dff -nodffe -nosdff

# registers that sample the other side or ref_sel
hand_over_chain: select -assert-count 4 w:sample_? w:confirm_? %u %ci1 t:$adff %i
hand_over_chain: techmap -max_iter 1 -map metastable_capture.v w:sample_? w:confirm_? %u %ci1 t:$adff %i
release_1_0: select -assert-count 2 w:u_sync_?.stage_1 %ci1 t:$adff %i
release_1_0: techmap -max_iter 1 -map metastable_capture.v w:u_sync_?.stage_1 %ci1 t:$adff %i

# Release 1.1 again, with each side's busy OR free to dip for one step where
# one of its registers falls and none holds 1 across the step. It fails. Its
# counterexamples need the two references' edges in close alternation (one
# side, the other just after, the first again just after that), which edges
# of one reference a period apart cannot form, or a reset shorter than the
# specification's minimum. The untimed model cannot exclude either, so the
# dip stays argued and not proved.
release_1_1_dip: simplemap w:busy_? %ci*:+$or,$buf[Y,A,B] t:$or t:$buf %u %i
release_1_1_dip: extract_reduce
release_1_1_dip: select -assert-count 2 w:settle_? %co1 t:$reduce_or %i r:A_WIDTH=4 %i
release_1_1_dip: techmap -max_iter 1 -map busy_dip.v w:settle_? %co1 t:$reduce_or %i r:A_WIDTH=4 %i

# The enables are never both set, and each changes only while its own
# reference is low. The exception is a fall through the asynchronous clear
# of its side, which may come at any time. Release 1.1 also asserts that at
# most one side holds a confirm, settle or enable, which the induction needs.
select -assert-count 2 w:u_enable_?.Q %ci1 t:$adff %i
expose w:enable_? w:clear_?_n
hand_over_chain: expose w:sample_? w:confirm_? w:settle_?
hand_over_chain: read_verilog -formal -DHAND_OVER_CHAIN clock_switch_exclusive.v
release_1_0: read_verilog -formal clock_switch_exclusive.v
hierarchy -top clock_switch_exclusive
proc
flatten
opt_clean

[files]
hand_over_chain: ../../build/eco/src/rtl/clock_switch.v
release_1_0: ../../rtl/clock_switch.v
release_1_0: ../../rtl/synchronizer.v
switch_cells.v
metastable_capture.v
busy_dip.v
clock_switch_exclusive.v
