include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# release 2.0: inferred clock gates get their test enable before the scan
# swap, and the core tree starts with an inverter pair
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/gated_floorplan.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/gated_post_cts.tcl
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/gated_pre_cts.tcl
# power ring: the kit's TopMetal2 rule TM2.bR asks 5.0 um between the VDD
# and VSS rings' south and north sides; TopMetal1 keeps 3.0 um (see pdn.tcl)
export PDN_RING_SPACINGS = 3.0 5.0
