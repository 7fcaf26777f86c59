# The revised revision's top: the base top's routed layout, with the change
# order's slice in each of the four slice places (flow/linth_rts_eco.tcl).
ECO_TOP := $(BUILD)/linth_rts_eco

$(ECO_TOP)/final.gds: $(BUILD)/linth_rts/$(last_stage).odb $(BUILD)/rts_slice_eco/final.gds $(BUILD)/rts_bufmgr/final.gds \
    $(call stamp,flow/stream.tcl flow/gds.py flow/platform.tcl flow/linth_rts_eco.tcl) $(call sections,linth_rts,views)
	mkdir -p $(@D)
	FLOW_BUILD=$(BUILD) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) \
	  tclsh flow/stream.tcl linth_rts_eco $(BUILD)/linth_rts/$(last_stage).def $@ > $(@D)/final.gds.log 2>&1

gds-linth_rts_eco: $(ECO_TOP)/final.gds
.PHONY: gds-linth_rts_eco
