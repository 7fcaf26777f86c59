# The revised revision's top: the base top's routed layout, with the change
# order's slice in each of the four slice places (flow/linth_rts_eco.tcl).
# Its database is a copy of the base top's, which sign-off's [frozen] table
# compares with the base.
ECO_TOP := $(BUILD)/linth_rts_eco

$(ECO_TOP)/$(last_stage).def: $(BUILD)/linth_rts/$(last_stage).odb
	mkdir -p $(@D)
	cp $(BUILD)/linth_rts/$(last_stage).odb $(ECO_TOP)/$(last_stage).odb
	cp $(BUILD)/linth_rts/$(last_stage).def $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/$(last_stage).def $(BUILD)/rts_slice_eco/final.gds $(BUILD)/rts_bufmgr/final.gds \
    $(call stamp,flow/stream.tcl flow/gds.py flow/platform.tcl flow/linth_rts_eco.tcl) $(call sections,linth_rts,views)
	FLOW_BUILD=$(BUILD) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) \
	  tclsh flow/stream.tcl linth_rts_eco $(ECO_TOP)/$(last_stage).def $@ > $(@D)/final.gds.log 2>&1

gds-linth_rts_eco: $(ECO_TOP)/final.gds
.PHONY: gds-linth_rts_eco

# The clock report and the floorplan check of the revision's levels, on
# their own databases, as checks/checks.mk makes them for the base. They run
# under their modules' names, with the revision's settings.
eco_database_rts_slice_eco = $(BUILD)/rts_slice_eco/metal_change/14_metal_change.odb
eco_database_linth_rts_eco = $(ECO_TOP)/$(last_stage).odb
eco_module = $(patsubst %_eco,%,$(1))

define eco_check_rules
.PHONY: clock-report-$(1) ci-floorplan-$(1)
clock-report-$(1):
	@mkdir -p $$(CI)/$(1); rm -f $$(CI)/$(1)/clocks.txt; \
	for corner in SS FF; do \
	  LEVEL=$(call eco_module,$(1)) FLOW_SETTINGS=flow/$(1).tcl FLOW_IN=$$(eco_database_$(1)) FLOW_OUT=$$(CI)/$(1)/clocks_$$$$corner \
	    FLOW_BUILD=$$(BUILD) FLOW_CORNER=$$$$corner CHECK_RESULTS=$$(CI)/$(1)/clocks.txt CLOCK_REPORT=$$(CI)/$(1)/clock_report_$$$$corner.txt \
	    $$(call session,$$(CI_THREADS),checks/clock_report.tcl) > $$(CI)/$(1)/clocks_$$$$corner.log 2>&1 || exit 1; \
	done; cat $$(CI)/$(1)/clock_report_SS.txt $$(CI)/$(1)/clock_report_FF.txt; ! grep -q '^fail' $$(CI)/$(1)/clocks.txt

ci-floorplan-$(1):
	@mkdir -p $$(CI)/$(1) $$(CI_RESULTS); rm -f $$(CI_RESULTS)/$(1).floorplan.txt; \
	LEVEL=$(call eco_module,$(1)) FLOW_SETTINGS=flow/$(1).tcl FLOW_IN=$$(eco_database_$(1)) FLOW_OUT=$$(CI)/$(1)/floorplan_placed \
	  FLOW_BUILD=$$(BUILD) CHECK_RESULTS=$$(CI_RESULTS)/$(1).floorplan.txt FLOORPLAN_STAGE=placed \
	  $$(call session,$$(CI_THREADS),checks/floorplan.tcl) > $$(CI)/$(1)/floorplan_placed.log 2>&1; \
	$$(call ci_session_end,$(1).floorplan,$$(CI_RESULTS)/$(1).floorplan.txt,$$(CI)/$(1)/floorplan_placed.log)
endef
$(foreach level,rts_slice_eco linth_rts_eco,$(eval $(call eco_check_rules,$(level))))

# The base top's routed netlist is the start of sign-off's frozen check of
# the revised top (ports, netlist, clock tree and logic). That check takes no
# layout as a start that is the final layout itself, so placement, pins, pin
# order and outline are shown here instead: the revised top's database must
# be the base top's, byte for byte.
$(BUILD)/linth_rts/final.v: $(BUILD)/linth_rts/$(last_stage).odb $(call stamp,flow/netlist.tcl flow/load.tcl flow/platform.tcl)
	$(call layout,linth_rts,netlist,$<,$@)

netlist-linth_rts: $(BUILD)/linth_rts/final.v
.PHONY: netlist-linth_rts

frozen-linth_rts_eco: $(ECO_TOP)/$(last_stage).def
	@cmp $(ECO_TOP)/$(last_stage).def $(BUILD)/linth_rts/$(last_stage).def && \
	  cmp $(ECO_TOP)/$(last_stage).odb $(BUILD)/linth_rts/$(last_stage).odb && \
	  echo "pass linth_rts_eco.frozen the revised top's database is the base top's, byte for byte"
.PHONY: frozen-linth_rts_eco
