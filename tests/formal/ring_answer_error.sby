[tasks]
bridge bridge_unit survivor
bridge_broken bridge_unit
node node_unit
node_free node_unit

[options]
mode prove
timeout 900
bridge_unit: multiclock on
bridge: expect pass
node: expect pass
bridge_broken: expect fail
node_free: expect fail

[engines]
abc &get; &scorr; &put; pdr

[script]
# ring_bridge against its mutant, every port but answer_error
bridge_unit: read_slang --top ring_bridge --ignore-assertions ring_bridge.v synchronizer.v
bridge_unit: hierarchy -top ring_bridge
bridge_unit: proc
bridge_unit: opt_dff -nodffe -nosdff
bridge_unit: opt_clean
bridge_unit: rename ring_bridge original
bridge_unit: copy original mutant
bridge_unit: cd mutant

# survivor 104, the load condition of answer_error is stuck off, so it holds
# its reset value
survivor: select -assert-count 1 w:answer_error %ci1 t:$adff %i %ci1:+[D] %ci1 t:$mux %i
survivor: connect -port $driver$answer_error D answer_error

# answer_valid is set on every ring edge
bridge_broken: select -assert-count 1 w:answer_valid %ci1 t:$adff %i
bridge_broken: connect -port $driver$answer_valid D 1'1

bridge_unit: cd ..
bridge_unit: delete -port original/answer_error mutant/answer_error

# ring_node reading the original bridge and reading the mutant, whose
# answer_error stays low
node_unit: read_slang --top ring_node --ignore-assertions ring_node.v synchronizer.v
node: read_verilog -DBRIDGE_ANSWER reader.v
node_free: read_verilog reader.v
node_unit: setattr -mod -unset top ring_node

node_unit: proc
node_unit: flatten
node_unit: opt_dff -nodffe -nosdff
node_unit: opt_clean
node_unit: rename reader_original original
node_unit: rename reader_mutant mutant

miter -equiv -flatten original mutant miter
hierarchy -top miter
write_rtlil miter.il
bridge_unit: exec -expect-return 0 -- python3 miter_model.py power-up miter.il start.il --module miter --load async
node_unit: exec -expect-return 0 -- python3 miter_model.py power-up miter.il start.il --module miter
design -reset
read_rtlil start.il
hierarchy -top miter

# both clocks high before the first step, so no edge is seen in it
bridge_unit: clk2fflogic
bridge_unit: select -assert-min 1 */w:*sample_control_edge*
bridge_unit: setattr -set init 1'1 */w:*sample_control_edge*

[files]
../../rtl/ring_node.v
../../rtl/ring_bridge.v
../../rtl/synchronizer.v
reader.v
miter_model.py
