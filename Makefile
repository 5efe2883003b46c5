RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FILES := $(sort $(wildcard constraints/*))
PLACED_DEF ?= build/flow/results/ihp-sg13g2/boarfish/base/3_place.def

include tools/tools.mk
-include flow/flow.mk

.PHONY: lint test synth equiv equiv-route scan-flush mutant-proofs reset-x switch-sim layout views pin-order own-checks floorplan-report layer-check clock-report early signoff clean clean-synth FORCE

# A stage is rebuilt when the content of its inputs changes. Each stamp holds
# the hashes of those inputs and is rewritten only when they differ, so its
# date moves only with the content.
define update_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

lint:
	$(lint_command)

test:
	python3 model/boarfish_model.py --selftest
	$(test_command)

# synthesis
synth: build/synth/boarfish.v

build/synth/inputs.sha256: FORCE
	$(call update_stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)

build/synth/boarfish.v: build/synth/inputs.sha256
	$(synth_command)

# equivalence of the netlist with the RTL
equiv: build/synth/boarfish.v
	$(equiv_command)

# equivalence of the routed netlist with the RTL, scan held off
equiv-route:
	$(equiv_route_command)

# scan shift through every chain of the routed netlist
scan-flush:
	$(scan_flush_command)

# formal runs on the surviving mutants, each with a broken input that must fail
MUTANT_PROOFS := table_index_length update_engine_issue_class mac_array_group_last \
  register_file_answer ring_bridge_answer ring_answer_error reset_control_release
mutant-proofs:
	mkdir -p build/formal
	status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  (cd tests/formal && sby -f -j 4 --prefix $(CURDIR)/build/formal/$$proof $$proof.sby) || status=1; \
	done; \
	exit $$status

# constraints and taps on the placed design, all three modes
early: $(PLACED_DEF)
	signoff run signoff/boarfish.toml --early $(PLACED_DEF)

# four-state simulation from an unknown start, control outputs known after reset
reset-x: build/synth/boarfish.v
	$(reset_x_command)

# reference switching on the routed netlist with delays at each corner
switch-sim:
	$(switch_sim_command)

# the chip from the sources: netlist, routed layout, GDS with seal ring and fill
layout: build/synth/boarfish.v
	$(MAKE) -f flow/flow.mk FLOW_THREADS=8 final gds

# hand-off views of the routed chip, built with it unless VIEWS_ODB names
# another routed database
views: $(if $(VIEWS_ODB),,layout)
	$(MAKE) -f flow/flow.mk views

# pin order tables of the integration notes, from the routed layout
PIN_ORDER_DEF ?= $(FLOW_RESULTS)/6_final.def
pin-order: $(PIN_ORDER_DEF)
	python3 flow/pin_order.py --def $(PIN_ORDER_DEF) --lef $(LAYOUT_LEFS) --output doc/pin_order.rst

# the project's own checks of what the sign-off command does not measure
own-checks: floorplan-report layer-check clock-report scan-flush reset-x switch-sim

floorplan-report:
	$(MAKE) -f flow/flow.mk check

layer-check:
	$(MAKE) -f flow/flow.mk layer-check

clock-report:
	$(MAKE) -f flow/flow.mk clock-report

# every check of the sign-off command on the rebuilt chip, then the own
# checks, each run even if one before it fails
signoff: layout
	status=0; \
	signoff run signoff/boarfish.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

clean: clean-synth

clean-synth:
	rm -rf build/synth build/equiv

FORCE:
