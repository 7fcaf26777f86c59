# the change order's layout: the revised RTL synthesized as the base slice
# is, and taken on by the routed base slice

ECO_LEVEL := rts_slice_eco
ECO_BUILD := $(BUILD)/$(ECO_LEVEL)
# the design description names the patched copy under the default build folder
eco_rtl_files = $(patsubst build/flow/%,$(BUILD)/%,$(call rtl_files,$(ECO_LEVEL)))

# The base synthesis records how it built each operator, and the revised
# one builds them alike, so that the layout's change stays small.
$(BUILD)/rts_slice/synth_choices.txt: $(BUILD)/rts_slice/synth.v
	@test -f $@ || { echo "$@ is missing: synthesize the base slice again"; exit 1; }

# The revised slice of release 1.0.1 is synthesized from the released RTL
# with the released policy patch, as it was then.
released_eco_rtl_files = $(patsubst $(ECO_RTL)/%,$(RELEASED_ECO)/rtl/%,$(eco_rtl_files))

$(ECO_BUILD)/synth.v: $(RELEASED_ECO)/rtl/applied $(call stamp,$(filter-out $(RELEASED_ECO)/%,$(released_eco_rtl_files)) tools/synth.tcl tools/tools.mk \
    flow/platform.tcl $(call sdc_of,rts_slice)) $(call sections,rts_slice,synthesis) $(STAMPS)/tools.version \
    $(BUILD)/rts_slice/synth_choices.txt
	mkdir -p $(ECO_BUILD)
	printf '%s\n' $(released_eco_rtl_files) > $(ECO_BUILD)/rtl.f
	SYNTH_LIKE=$(BUILD)/rts_slice/synth_choices.txt $(call synthesize,rts_slice,$(ECO_BUILD),$(ECO_BUILD)/rtl.f)

$(ECO_BUILD)/13_change_order.odb: $(BUILD)/rts_slice/$(last_stage).odb $(ECO_BUILD)/synth.v \
    $(call stamp,flow/change_order.tcl flow/change_order_logic.tcl tools/hooks/change_order.tcl tools/hooks/eco.tcl \
      $(COMMON_INPUTS) $(call sdc_of,rts_slice)) \
    $(call sections,rts_slice,views clock routing) $(STAMPS)/tools.version
	FLOW_BUILD=$(BUILD) CHANGE_ORDER_NETLIST=$(ECO_BUILD)/synth.v \
	  $(call layout,rts_slice,change_order,$(BUILD)/rts_slice/$(last_stage).odb,$(ECO_BUILD)/13_change_order)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/13_change_order.odb $(call stamp,flow/stream.tcl flow/gds.py flow/platform.tcl) \
    $(call sections,rts_slice,views)
	FLOW_BUILD=$(BUILD) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) tclsh flow/stream.tcl rts_slice $(ECO_BUILD)/13_change_order.def $@ \
	  > $(ECO_BUILD)/final.gds.log 2>&1

# views for the top, one corner a session, from constraints without port drivers
$(ECO_BUILD)/views/done: $(ECO_BUILD)/13_change_order.odb $(call stamp,flow/views.tcl $(COMMON_INPUTS) $(call sdc_of,rts_slice)) \
    $(call sections,rts_slice,views) $(STAMPS)/tools.version
	mkdir -p $(ECO_BUILD)/views/sdc
	for file in constraints/*.sdc; do sed '/set_driving_cell/d' $$file > $(ECO_BUILD)/views/sdc/$$(basename $$file); done
	for corner in SS TT FF; do \
	  FLOW_BUILD=$(BUILD) FLOW_CORNER=$$corner FLOW_SDC=$(ECO_BUILD)/views/sdc/rts_slice_func.sdc \
	    $(call layout,rts_slice,views,$(ECO_BUILD)/13_change_order.odb,$(ECO_BUILD)/views/$$corner) || exit 1; \
	done
	touch $@

runs/$(ECO_LEVEL)_routed.png: $(ECO_BUILD)/13_change_order.odb $(call stamp,flow/picture.tcl flow/platform.tcl flow/defaults.tcl) \
    $(call sections,rts_slice,views)
	FLOW_BUILD=$(BUILD) LEVEL=rts_slice PICTURE_DEF=$(ECO_BUILD)/13_change_order.def PICTURE_PNG=$@ PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ECO_BUILD)/picture_routed.log 2>&1

synth-$(ECO_LEVEL): $(ECO_BUILD)/synth.v
route-$(ECO_LEVEL): $(ECO_BUILD)/13_change_order.odb
gds-$(ECO_LEVEL): $(ECO_BUILD)/final.gds
views-$(ECO_LEVEL): $(ECO_BUILD)/views/done
picture-$(ECO_LEVEL): runs/$(ECO_LEVEL)_routed.png
eco-layout: route-$(ECO_LEVEL) gds-$(ECO_LEVEL) views-$(ECO_LEVEL) picture-$(ECO_LEVEL)
.PHONY: synth-$(ECO_LEVEL) route-$(ECO_LEVEL) gds-$(ECO_LEVEL) views-$(ECO_LEVEL) picture-$(ECO_LEVEL) eco-layout
