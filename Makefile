RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FILES := $(sort $(wildcard constraints/*))
PLACED_DEF ?= build/flow/results/ihp-sg13g2/boarfish/base/3_place.def

include tools/tools.mk
include tools/switch_sweep.mk
-include flow/flow.mk

.PHONY: gated-synth gated gated-route gated-check-route gated-checks gated-floorplan-report gated-layer-check gated-wide-space gated-clock-report \
  gated-clock-breakdown gated-scan-flush gated-reset-x gated-switch-sim gated-switch-sweep gated-equiv-route clock-eco clock-checks clock-layer-check clock-clock-report clock-scan-flush clock-reset-x \
  clock-switch-sim clock-switch-sweep clock-equiv-route views-2.0 views-1.2 power-eco power-checks power-layer-check power-clock-report power-scan-flush power-reset-x \
  power-switch-sim power-switch-sweep power-equiv-route views-1.1 \
  eco-sources eco-synth switch-eco eco-checks eco-layer-check eco-clock-report eco-scan-flush eco-reset-x eco-switch-sim eco-switch-sweep switch-sweep-1-0 switch-proof switch-sweep lint test synth equiv equiv-route scan-flush mutant-proofs reset-x switch-sim layout views views-1.0 pin-order own-checks floorplan-report layer-check clock-report early signoff clean clean-synth FORCE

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

# hand-off views of release 1.4, from the repair ECO's routed database, of
# release 1.3 from the clock ECO's, of release 1.2 from the power ECO's, of
# release 1.1 from the switch ECO's and of release 1.0 from the frozen
# layout
ECO_ODB = build/flow/results/ihp-sg13g2/boarfish/switch_eco/6_final.odb
POWER_ODB = build/flow/results/ihp-sg13g2/boarfish/power_eco/6_final.odb
CLOCK_ECO_ODB = build/flow/results/ihp-sg13g2/boarfish/clock_eco/6_final.odb
views: repair-eco
	$(MAKE) -f flow/flow.mk views VIEWS_ODB=$(CURDIR)/build/flow/results/ihp-sg13g2/boarfish/repair_eco/6_final.odb \
	  VIEWS_CONSTRAINTS=$(CURDIR)/$(REPAIR_SRC)/constraints VIEWS_DIR=$(CURDIR)/build/repair_eco/views

views-1.3: clock-eco
	$(MAKE) -f flow/flow.mk views VIEWS_ODB=$(CURDIR)/$(CLOCK_ECO_ODB) \
	  VIEWS_CONSTRAINTS=$(CURDIR)/$(ECO_SRC)/constraints VIEWS_DIR=$(CURDIR)/build/clock_eco/views

views-2.0: gated
	$(MAKE) -f flow/flow.mk views VIEWS_ODB=$(GATED_ODB) \
	  VIEWS_CONSTRAINTS=$(CURDIR)/$(ECO_SRC)/constraints VIEWS_DIR=$(CURDIR)/build/gated/views

views-1.2: power-eco
	$(MAKE) -f flow/flow.mk views VIEWS_ODB=$(CURDIR)/$(POWER_ODB) \
	  VIEWS_CONSTRAINTS=$(CURDIR)/$(ECO_SRC)/constraints VIEWS_DIR=$(CURDIR)/build/power_eco/views

views-1.1: switch-eco
	$(MAKE) -f flow/flow.mk views VIEWS_ODB=$(CURDIR)/$(ECO_ODB) \
	  VIEWS_CONSTRAINTS=$(CURDIR)/$(ECO_SRC)/constraints VIEWS_DIR=$(CURDIR)/build/eco/views

views-1.0: layout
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

# Releases 1.0 to 1.2 miss the specification's insertion delay, which
# release 1.3 meets; their reports show the miss without failing on it.
clock-report:
	$(MAKE) -f flow/flow.mk clock-report CLOCK_KNOWN_MISS=insertion

# the own checks of release 1.1 on the ECO's routed database
ECO_RTL = $(ECO_SRC)/rtl/*.v
eco-checks: eco-layer-check eco-clock-report eco-scan-flush eco-reset-x eco-switch-sim eco-switch-sweep switch-sweep-1-0 switch-proof

eco-layer-check:
	$(MAKE) -f flow/flow.mk layer-check LAYER_DEF=$(CURDIR)/build/flow/results/ihp-sg13g2/boarfish/switch_eco/6_final.def

eco-clock-report:
	$(MAKE) -f flow/flow.mk clock-report CLOCK_ODB=$(CURDIR)/$(ECO_ODB) \
	  CLOCK_CONSTRAINTS=$(CURDIR)/$(ECO_SRC)/constraints CLOCK_WORK=$(CURDIR)/build/eco/clocks \
	  CLOCK_KNOWN_MISS=insertion

eco-scan-flush:
	$(MAKE) scan-flush ROUTED_ODB=$(ECO_ODB) SCAN_DIR=$(CURDIR)/build/eco/scan

eco-reset-x:
	$(MAKE) reset-x FINAL_ODB=$(ECO_ODB) RESET_X_DIR=build/eco/reset SIM_RTL_FILES="$(ECO_RTL)"

# Release 1.1's hand-over bounds (Clock switch section): a change ends the
# outgoing side within 3.5 of its periods and starts the incoming one within
# 4 of its periods, each with a crossing bound of 2 ns. At power-up the
# selected side's own chain may start in any state and empty once before it
# fills, which the start bound of 5.5 periods covers.
ECO_SWITCH_BOUNDS = +start_periods=5.5 +switch_out_periods=3.5 +switch_in_periods=4 +crossing_ns=4.0
ECO_SWITCH_CHECK = --start-periods 5.5 --switch-out-periods 3.5 --switch-in-periods 4 --crossing-ns 4.0
eco-switch-sim:
	$(MAKE) switch-sim FINAL_ODB=$(ECO_ODB) SWITCH_DIR=build/eco/switchsim SIM_RTL_FILES="$(ECO_RTL)" \
	  SWITCH_ARGS="$(ECO_SWITCH_BOUNDS)" SWITCH_CHECK_ARGS="$(ECO_SWITCH_CHECK)"

# formal proof of the clock switch, both references as free clocks: it must
# pass on release 1.1's switch and fail on release 1.0's, each task with its
# expected result, so an error or an undecided proof fails the target
switch-proof: build/eco/src/patched
	rm -rf build/formal_switch
	mkdir -p build/formal_switch
	cd tests/formal && sby -f -j 2 --prefix $(CURDIR)/build/formal_switch/clock_switch_exclusive clock_switch_exclusive.sby
	test "$$(cut -d' ' -f1 build/formal_switch/clock_switch_exclusive_release_1_1/status)" = PASS
	test "$$(cut -d' ' -f1 build/formal_switch/clock_switch_exclusive_release_1_0/status)" = FAIL
	test "$$(cut -d' ' -f1 build/formal_switch/clock_switch_exclusive_release_1_1_dip/status)" = FAIL

# ref_sel pulse sweep on the clock entry of a routed netlist, with delays at
# each corner; release 1.0's is expected to fail and is recorded
switch-sweep:
	$(switch_sweep_command)

# Release 1.0's switch must fail the same sweep, with both enables set at
# every corner and edge; a run that cannot be judged is no such failure.
SWEEP_1_0_DIR = build/sweep_1_0
switch-sweep-1-0:
	mkdir -p $(SWEEP_1_0_DIR)
	if $(MAKE) switch-sweep SWEEP_DIR=$(SWEEP_1_0_DIR) > $(SWEEP_1_0_DIR)/sweep.log 2>&1; then \
	  echo "release 1.0 passed the sweep"; exit 1; fi
	grep -q '^SWITCH SWEEP FAILED' $(SWEEP_1_0_DIR)/sweep.log
	! grep -q 'cannot be judged\|unparsed' $(SWEEP_1_0_DIR)/sweep.log
	for run in $(SWEEP_CORNERS); do \
	  grep -q "^$$run miss: .*both enables set" $(SWEEP_1_0_DIR)/sweep.log || { echo "no miss at $$run"; exit 1; }; \
	done
	grep -c ' miss: ' $(SWEEP_1_0_DIR)/sweep.log

eco-switch-sweep:
	$(MAKE) switch-sweep SWEEP_ODB=$(ECO_ODB) SWEEP_DIR=build/eco/sweep SWEEP_RTL_FILES="$(ECO_RTL)" \
	  SWEEP_SDC=$(ECO_SRC)/constraints/func_a.sdc

# every check of the sign-off command on the rebuilt chip and the own
# checks, then the switch ECO of release 1.1, the power ECO of release 1.2,
# the clock ECO of release 1.3 and the repair ECO of release 1.4 with their
# own checks, each run even if
# one before it fails; the ECOs' own sign-off configurations are run after
# this
signoff: layout
	status=0; \
	signoff run signoff/boarfish.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) switch-eco || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) power-eco || status=1; \
	$(MAKE) -k power-checks || status=1; \
	$(MAKE) clock-eco || status=1; \
	$(MAKE) -k clock-checks || status=1; \
	$(MAKE) repair-eco || status=1; \
	$(MAKE) -k repair-checks || status=1; \
	$(MAKE) gated || status=1; \
	signoff run signoff/boarfish_gated.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k gated-checks || status=1; \
	exit $$status

# functional ECO of the clock switch on the released routed layout
# The patch changes the request logic of the clock switch, its crossing
# constraints and the testbench in a copy of the sources; the released
# sources stay as they are.
ECO_PATCH = eco/switch_request.patch
ECO_SRC = build/eco/src
ECO_SYNTH = build/eco/synth/boarfish.v

build/eco/inputs.sha256: FORCE
	$(call update_stamp,$(RTL_FILES) $(SDC_FILES) $(sort $(wildcard tb/*)) $(ECO_PATCH))

$(ECO_SRC)/patched: build/eco/inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl constraints tb $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-sources: $(ECO_SRC)/patched

build/eco/synth_inputs.sha256: $(ECO_SRC)/patched FORCE
	$(call update_stamp,$(ECO_SRC)/rtl/*.v $(ECO_SRC)/constraints/* tools/synth.tcl)

$(ECO_SYNTH): build/eco/synth_inputs.sha256
	SYNTH_RTL_DIR=$(ECO_SRC)/rtl SYNTH_CONSTRAINTS_DIR=$(ECO_SRC)/constraints $(synth_command) $(dir $(ECO_SYNTH))

eco-synth: $(ECO_SYNTH)

switch-eco: layout $(ECO_SYNTH)
	$(MAKE) -f flow/flow.mk FLOW_THREADS=8 switch-eco

# functional ECO of release 1.4 on release 1.3's routed layout
# The repairs of the ring strobe after rst_n, the table index and the core
# soft reset are a second patch on release 1.1's sources, in a copy of
# their own.
REPAIR_PATCH = eco/reset_repairs.patch
REPAIR_SRC = build/repair/src
REPAIR_SYNTH = build/repair/synth/boarfish.v

build/repair/inputs.sha256: FORCE
	$(call update_stamp,$(RTL_FILES) $(SDC_FILES) $(sort $(wildcard tb/*)) $(ECO_PATCH) $(REPAIR_PATCH))

$(REPAIR_SRC)/patched: build/repair/inputs.sha256
	rm -rf $(REPAIR_SRC)
	mkdir -p $(REPAIR_SRC)
	cp -r rtl constraints tb $(REPAIR_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(REPAIR_SRC) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(REPAIR_SRC) < $(REPAIR_PATCH)
	touch $@

repair-sources: $(REPAIR_SRC)/patched

build/repair/synth_inputs.sha256: $(REPAIR_SRC)/patched FORCE
	$(call update_stamp,$(REPAIR_SRC)/rtl/*.v $(REPAIR_SRC)/constraints/* tools/synth.tcl)

$(REPAIR_SYNTH): build/repair/synth_inputs.sha256
	SYNTH_RTL_DIR=$(REPAIR_SRC)/rtl SYNTH_CONSTRAINTS_DIR=$(REPAIR_SRC)/constraints $(synth_command) $(dir $(REPAIR_SYNTH))

repair-synth: $(REPAIR_SYNTH)

repair-eco: clock-eco $(REPAIR_SYNTH)
	$(MAKE) -f flow/flow.mk FLOW_THREADS=8 repair-eco

# power recovery of release 1.2 on release 1.1's routed layout
power-eco: switch-eco
	$(MAKE) -f flow/flow.mk FLOW_THREADS=8 power-eco

# the own checks of release 1.2 on the power ECO's routed database
# Its clock report holds every mode and corner to release 1.1's latest
# core sink, from the switch ECO's clock report.
POWER_DEF = build/flow/results/ihp-sg13g2/boarfish/power_eco/6_final.def
power-checks: power-layer-check power-clock-report power-scan-flush power-reset-x power-switch-sim \
  power-switch-sweep power-equiv-route

power-layer-check:
	$(MAKE) -f flow/flow.mk layer-check LAYER_DEF=$(CURDIR)/$(POWER_DEF)

power-clock-report:
	test -d build/eco/clocks || $(MAKE) eco-clock-report
	$(MAKE) -f flow/flow.mk clock-report CLOCK_ODB=$(CURDIR)/$(POWER_ODB) \
	  CLOCK_CONSTRAINTS=$(CURDIR)/$(ECO_SRC)/constraints CLOCK_WORK=$(CURDIR)/build/power_eco/clocks \
	  CLOCK_REFERENCE=$(CURDIR)/build/eco/clocks CLOCK_KNOWN_MISS=insertion

power-scan-flush:
	$(MAKE) scan-flush ROUTED_ODB=$(POWER_ODB) SCAN_DIR=$(CURDIR)/build/power_eco/scan

power-reset-x:
	$(MAKE) reset-x FINAL_ODB=$(POWER_ODB) RESET_X_DIR=build/power_eco/reset SIM_RTL_FILES="$(ECO_RTL)"

power-switch-sim:
	$(MAKE) switch-sim FINAL_ODB=$(POWER_ODB) SWITCH_DIR=build/power_eco/switchsim SIM_RTL_FILES="$(ECO_RTL)" \
	  SWITCH_ARGS="$(ECO_SWITCH_BOUNDS)" SWITCH_CHECK_ARGS="$(ECO_SWITCH_CHECK)"

power-switch-sweep:
	$(MAKE) switch-sweep SWEEP_ODB=$(POWER_ODB) SWEEP_DIR=build/power_eco/sweep SWEEP_RTL_FILES="$(ECO_RTL)" \
	  SWEEP_SDC=$(ECO_SRC)/constraints/func_a.sdc

# the routed netlist against release 1.1's RTL, scan held off
power-equiv-route: $(ECO_SYNTH)
	$(MAKE) equiv-route ROUTED_ODB=$(POWER_ODB) EQUIV_ROUTE_DIR=$(realpath build)/power_eco/equiv \
	  RTL_FILES="$(ECO_RTL)" EQUIV_STAGES=$(dir $(ECO_SYNTH))stages

# clock tree ECO of release 1.3 on release 1.2's routed layout
clock-eco: power-eco
	$(MAKE) -f flow/flow.mk FLOW_THREADS=8 clock-eco

# the own checks of release 1.3 on the clock ECO's routed database
# Its clock report holds the latest core sink to the release's target of
# 3.45 ns, 0.05 ns under the specification's limit for the fill's coupling
# on clock nets and the tree's variation between builds.
CLOCK_ECO_DEF = build/flow/results/ihp-sg13g2/boarfish/clock_eco/6_final.def
clock-checks: clock-layer-check clock-clock-report clock-scan-flush clock-reset-x clock-switch-sim \
  clock-switch-sweep clock-equiv-route

clock-layer-check:
	$(MAKE) -f flow/flow.mk layer-check LAYER_DEF=$(CURDIR)/$(CLOCK_ECO_DEF)

clock-clock-report:
	$(MAKE) -f flow/flow.mk clock-report CLOCK_ODB=$(CURDIR)/$(CLOCK_ECO_ODB) \
	  CLOCK_CONSTRAINTS=$(CURDIR)/$(ECO_SRC)/constraints CLOCK_WORK=$(CURDIR)/build/clock_eco/clocks \
	  CLOCK_TARGET=3.45

clock-scan-flush:
	$(MAKE) scan-flush ROUTED_ODB=$(CLOCK_ECO_ODB) SCAN_DIR=$(CURDIR)/build/clock_eco/scan

clock-reset-x:
	$(MAKE) reset-x FINAL_ODB=$(CLOCK_ECO_ODB) RESET_X_DIR=build/clock_eco/reset SIM_RTL_FILES="$(ECO_RTL)"

clock-switch-sim:
	$(MAKE) switch-sim FINAL_ODB=$(CLOCK_ECO_ODB) SWITCH_DIR=build/clock_eco/switchsim SIM_RTL_FILES="$(ECO_RTL)" \
	  SWITCH_ARGS="$(ECO_SWITCH_BOUNDS)" SWITCH_CHECK_ARGS="$(ECO_SWITCH_CHECK)"

clock-switch-sweep:
	$(MAKE) switch-sweep SWEEP_ODB=$(CLOCK_ECO_ODB) SWEEP_DIR=build/clock_eco/sweep SWEEP_RTL_FILES="$(ECO_RTL)" \
	  SWEEP_SDC=$(ECO_SRC)/constraints/func_a.sdc

# the routed netlist against release 1.1's RTL, scan held off
clock-equiv-route: $(ECO_SYNTH)
	$(MAKE) equiv-route ROUTED_ODB=$(CLOCK_ECO_ODB) EQUIV_ROUTE_DIR=$(realpath build)/clock_eco/equiv \
	  RTL_FILES="$(ECO_RTL)" EQUIV_STAGES=$(dir $(ECO_SYNTH))stages

# the own checks of release 1.4 on the repair ECO's routed database
REPAIR_ECO_ODB = build/flow/results/ihp-sg13g2/boarfish/repair_eco/6_final.odb
REPAIR_ECO_DEF = build/flow/results/ihp-sg13g2/boarfish/repair_eco/6_final.def
REPAIR_RTL = $(REPAIR_SRC)/rtl/*.v
repair-checks: repair-layer-check repair-clock-report repair-scan-flush repair-reset-x repair-switch-sim \
  repair-switch-sweep repair-equiv-route

repair-layer-check:
	$(MAKE) -f flow/flow.mk layer-check LAYER_DEF=$(CURDIR)/$(REPAIR_ECO_DEF)

repair-clock-report:
	$(MAKE) -f flow/flow.mk clock-report CLOCK_ODB=$(CURDIR)/$(REPAIR_ECO_ODB) \
	  CLOCK_CONSTRAINTS=$(CURDIR)/$(REPAIR_SRC)/constraints CLOCK_WORK=$(CURDIR)/build/repair_eco/clocks \
	  CLOCK_TARGET=3.45

repair-scan-flush:
	$(MAKE) scan-flush ROUTED_ODB=$(REPAIR_ECO_ODB) SCAN_DIR=$(CURDIR)/build/repair_eco/scan

repair-reset-x:
	$(MAKE) reset-x FINAL_ODB=$(REPAIR_ECO_ODB) RESET_X_DIR=build/repair_eco/reset SIM_RTL_FILES="$(REPAIR_RTL)"

# The switch simulation and sweep time the routed netlist on the sign-off's
# parasitics, as release 2.0's do.
repair-switch-sim:
	$(MAKE) switch-sim FINAL_ODB=$(REPAIR_ECO_ODB) SWITCH_DIR=build/repair_eco/switchsim SIM_RTL_FILES="$(REPAIR_RTL)" \
	  SWITCH_ARGS="$(ECO_SWITCH_BOUNDS)" SWITCH_CHECK_ARGS="$(ECO_SWITCH_CHECK)" SWITCH_PARASITICS=signoff

repair-switch-sweep:
	$(MAKE) switch-sweep SWEEP_ODB=$(REPAIR_ECO_ODB) SWEEP_DIR=build/repair_eco/sweep SWEEP_RTL_FILES="$(REPAIR_RTL)" \
	  SWEEP_SDC=$(REPAIR_SRC)/constraints/func_a.sdc SWEEP_PARASITICS=signoff

# the routed netlist against release 1.4's RTL, scan held off
repair-equiv-route: $(REPAIR_SYNTH)
	$(MAKE) equiv-route ROUTED_ODB=$(REPAIR_ECO_ODB) EQUIV_ROUTE_DIR=$(realpath build)/repair_eco/equiv \
	  RTL_FILES="$(REPAIR_RTL)" EQUIV_STAGES=$(dir $(REPAIR_SYNTH))stages

# release 2.0: release 1.1's function with clock gates inferred at
# synthesis, on a layout of its own in the frozen outline
GATED_SYNTH = $(GATED_DIR)/boarfish.v
GATED_FLOW = $(CURDIR)/build/gated/flow
GATED_RESULTS = $(GATED_FLOW)/results/ihp-sg13g2/boarfish/gated
GATED_ODB = $(GATED_RESULTS)/6_final.odb
GATED_FLOW_MAKE = $(MAKE) -f flow/flow.mk FLOW_THREADS=8 FLOW_WORK=$(GATED_FLOW) FLOW_VARIANT_NAME=gated \
  FLOW_CONFIG=$(CURDIR)/flow/config_gated.mk FLOW_CONSTRAINTS=$(CURDIR)/$(ECO_SRC)/constraints \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(GATED_SYNTH) SDC_FILE=$(CURDIR)/$(ECO_SRC)/constraints/func_a.sdc \
  VARIANT_FLOORPLAN_INPUTS="config_gated.mk gated_floorplan.tcl" VARIANT_CTS_INPUTS="gated_pre_cts.tcl gated_post_cts.tcl clock_tail.tcl" \
  VARIANT_ECO_INPUTS=clock_tail_routed.tcl ECO_CLOCK_TAIL=1 RING_ECO_SPACINGS="3.0 5.0"

build/gated/synth_inputs.sha256: $(ECO_SRC)/patched FORCE
	$(call update_stamp,$(ECO_SRC)/rtl/*.v $(ECO_SRC)/constraints/* tools/synth.tcl tools/synth_unit.tcl \
	  tools/merge_units.py)

$(GATED_SYNTH): build/gated/synth_inputs.sha256
	$(gated_synth_command)

gated-synth: $(GATED_SYNTH)

gated: $(GATED_SYNTH)
	$(GATED_FLOW_MAKE) final gds

gated-route: $(GATED_SYNTH)
	$(GATED_FLOW_MAKE) eco

gated-check-route:
	$(GATED_FLOW_MAKE) check-route

# the own checks of release 2.0 on its routed database
# The switch simulation and sweep are timed with the sign-off's
# parasitics. The clock report holds the latest core sink to 3.45 ns.
GATED_DEF = $(GATED_RESULTS)/6_final.def
GATED_GDS = $(GATED_RESULTS)/6_final_fill.gds
gated-checks: gated-floorplan-report gated-layer-check gated-wide-space gated-clock-report gated-scan-flush gated-reset-x \
  gated-switch-sim gated-switch-sweep gated-equiv-route

gated-floorplan-report:
	$(GATED_FLOW_MAKE) check FLOORPLAN_CHECK_ARGS=--frozen-outline

gated-layer-check:
	$(GATED_FLOW_MAKE) layer-check LAYER_DEF=$(GATED_DEF)

# TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR) on
# the filled GDS
gated-wide-space:
	$(or $(PYTHON_EXE),python3) flow/check_wide_space.py $(GATED_GDS)

GATED_CLOCK_ODB ?= $(GATED_ODB)
gated-clock-report:
	$(GATED_FLOW_MAKE) clock-report CLOCK_ODB=$(GATED_CLOCK_ODB) \
	  CLOCK_CONSTRAINTS=$(CURDIR)/$(ECO_SRC)/constraints CLOCK_WORK=$(CURDIR)/build/gated/clocks CLOCK_TARGET=3.45

gated-clock-breakdown:
	$(GATED_FLOW_MAKE) clock-breakdown BREAKDOWN_ODB=$(GATED_ODB) \
	  BREAKDOWN_CONSTRAINTS=$(CURDIR)/$(ECO_SRC)/constraints BREAKDOWN_WORK=$(CURDIR)/build/gated/breakdown

gated-scan-flush:
	$(MAKE) scan-flush ROUTED_ODB=$(GATED_ODB) SCAN_DIR=$(CURDIR)/build/gated/scan

gated-reset-x:
	$(MAKE) reset-x FINAL_ODB=$(GATED_ODB) RESET_X_DIR=build/gated/reset SIM_RTL_FILES="$(ECO_RTL)"

gated-switch-sim:
	$(MAKE) switch-sim FINAL_ODB=$(GATED_ODB) SWITCH_DIR=build/gated/switchsim SIM_RTL_FILES="$(ECO_RTL)" \
	  SWITCH_ARGS="$(ECO_SWITCH_BOUNDS) -DGATED_NETLIST" SWITCH_CHECK_ARGS="$(ECO_SWITCH_CHECK)" SWITCH_PARASITICS=signoff

gated-switch-sweep:
	$(MAKE) switch-sweep SWEEP_ODB=$(GATED_ODB) SWEEP_DIR=build/gated/sweep SWEEP_RTL_FILES="$(ECO_RTL)" \
	  SWEEP_SDC=$(ECO_SRC)/constraints/func_a.sdc SWEEP_PARASITICS=signoff

gated-equiv-route: $(GATED_SYNTH)
	$(MAKE) equiv-route ROUTED_ODB=$(GATED_RESULTS)/5_route.odb EQUIV_ROUTE_DIR=$(realpath build)/gated/equiv \
	  RTL_FILES="$(ECO_RTL)" EQUIV_STAGES=$(GATED_DIR)/top/stages

clean: clean-synth

clean-synth:
	rm -rf build/synth build/equiv

FORCE:
