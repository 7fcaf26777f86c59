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

$(ECO_BUILD)/synth.v: $(ECO_RTL)/applied $(call stamp,$(filter-out $(ECO_RTL)/%,$(eco_rtl_files)) tools/synth.tcl tools/tools.mk \
    flow/platform.tcl $(call sdc_of,rts_slice)) $(call sections,rts_slice,synthesis) $(STAMPS)/tools.version \
    $(BUILD)/rts_slice/synth_choices.txt
	mkdir -p $(ECO_BUILD)
	printf '%s\n' $(eco_rtl_files) > $(ECO_BUILD)/rtl.f
	SYNTH_LIKE=$(BUILD)/rts_slice/synth_choices.txt $(call synthesize,rts_slice,$(ECO_BUILD),$(ECO_BUILD)/rtl.f)

$(ECO_BUILD)/13_change_order.odb: $(BUILD)/rts_slice/$(last_stage).odb $(ECO_BUILD)/synth.v \
    $(call stamp,flow/change_order.tcl flow/change_order_logic.tcl tools/hooks/change_order.tcl tools/hooks/change_order_repair.tcl \
      $(COMMON_INPUTS) $(call sdc_of,rts_slice)) \
    $(call sections,rts_slice,views clock routing) $(STAMPS)/tools.version
	FLOW_BUILD=$(BUILD) CHANGE_ORDER_NETLIST=$(ECO_BUILD)/synth.v \
	  $(call layout,rts_slice,change_order,$(BUILD)/rts_slice/$(last_stage).odb,$(ECO_BUILD)/13_change_order)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/metal_change/14_metal_change.odb $(call stamp,flow/stream.tcl flow/gds.py flow/platform.tcl) \
    $(call sections,rts_slice,views)
	FLOW_BUILD=$(BUILD) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) tclsh flow/stream.tcl rts_slice $(ECO_BUILD)/metal_change/14_metal_change.def $@ \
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

runs/$(ECO_LEVEL)_routed.png: $(ECO_BUILD)/metal_change/14_metal_change.odb $(call stamp,flow/picture.tcl flow/platform.tcl flow/defaults.tcl) \
    $(call sections,rts_slice,views)
	FLOW_BUILD=$(BUILD) LEVEL=rts_slice PICTURE_DEF=$(ECO_BUILD)/metal_change/14_metal_change.def PICTURE_PNG=$@ PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ECO_BUILD)/picture_routed.log 2>&1

synth-$(ECO_LEVEL): $(ECO_BUILD)/synth.v
route-$(ECO_LEVEL): $(ECO_BUILD)/metal_change/14_metal_change.odb
gds-$(ECO_LEVEL): $(ECO_BUILD)/final.gds
views-$(ECO_LEVEL): $(ECO_BUILD)/metal_change/views/done $(ECO_BUILD)/views/done
picture-$(ECO_LEVEL): runs/$(ECO_LEVEL)_routed.png
eco-layout: route-$(ECO_LEVEL) gds-$(ECO_LEVEL) views-$(ECO_LEVEL) picture-$(ECO_LEVEL)
.PHONY: synth-$(ECO_LEVEL) route-$(ECO_LEVEL) gds-$(ECO_LEVEL) views-$(ECO_LEVEL) picture-$(ECO_LEVEL) eco-layout

# Release 1.2's change in metal alone: each revision's routed slice takes the
# changed RTL (eco/guard.mk) on pins moved between nets it already has and on
# its spare cells. The changed RTL is synthesized as the slice was, the
# change is what differs between that netlist and the synthesis of the RTL
# before it, and the patch is worked out on the routed netlist
# (flow/metal_patch.py).
METAL_START_rts_slice := $(BUILD)/rts_slice/$(last_stage)
METAL_START_rts_slice_eco := $(ECO_BUILD)/13_change_order
METAL_STAGE_rts_slice := 13_metal_change
METAL_STAGE_rts_slice_eco := 14_metal_change
METAL_RTL_rts_slice = $(patsubst rtl/%,$(BUILD)/guard/rtl/%,$(call rtl_files,rts_slice))
METAL_RTL_rts_slice_eco = $(patsubst $(ECO_RTL)/%,$(BUILD)/guard_eco/rtl/%,$(eco_rtl_files))
METAL_APPLIED_rts_slice := $(BUILD)/guard/rtl/applied
METAL_APPLIED_rts_slice_eco := $(BUILD)/guard_eco/rtl/applied
METAL_REFERENCE_rts_slice := $(BUILD)/rts_slice/synth.v
METAL_REFERENCE_rts_slice_eco := $(ECO_BUILD)/synth.v
metal_database = $(BUILD)/$(1)/metal_change/$(METAL_STAGE_$(1))

define metal_change_rules
$(BUILD)/$(1)/metal_change/synth.v: $(METAL_APPLIED_$(1)) $(call stamp,tools/synth.tcl tools/tools.mk flow/platform.tcl $(call sdc_of,rts_slice)) \
    $(call sections,rts_slice,synthesis) $(STAMPS)/tools.version $(BUILD)/rts_slice/synth_choices.txt
	mkdir -p $$(@D)
	printf '%s\n' $(METAL_RTL_$(1)) > $$(@D)/rtl.f
	SYNTH_LIKE=$(BUILD)/rts_slice/synth_choices.txt $$(call synthesize,rts_slice,$$(@D),$$(@D)/rtl.f)

$(call metal_database,$(1)).odb: $(METAL_START_$(1)).odb $(BUILD)/$(1)/metal_change/synth.v $(METAL_REFERENCE_$(1)) \
    $(call stamp,flow/metal_change.tcl flow/metal_patch.py flow/eco_patch.py $(COMMON_INPUTS) $(call sdc_of,rts_slice)) \
    $(call sections,rts_slice,views clock routing) $(STAMPS)/tools.version
	FLOW_BUILD=$(BUILD) PYTHON=$(PYTHON) METAL_CHANGE_NETLIST=$(BUILD)/$(1)/metal_change/synth.v METAL_CHANGE_REFERENCE=$(METAL_REFERENCE_$(1)) \
	  $$(call layout,rts_slice,metal_change,$(METAL_START_$(1)).odb,$(call metal_database,$(1)))

$(BUILD)/$(1)/metal_change/views/done: $(call metal_database,$(1)).odb \
    $(call stamp,flow/views.tcl $(COMMON_INPUTS) $(call sdc_of,rts_slice)) $(call sections,rts_slice,views) $(STAMPS)/tools.version
	mkdir -p $(BUILD)/$(1)/metal_change/views/sdc
	for file in constraints/*.sdc; do sed '/set_driving_cell/d' $$$$file > $(BUILD)/$(1)/metal_change/views/sdc/$$$$(basename $$$$file); done
	for corner in SS TT FF; do \
	  FLOW_BUILD=$(BUILD) FLOW_CORNER=$$$$corner FLOW_SDC=$(BUILD)/$(1)/metal_change/views/sdc/rts_slice_func.sdc \
	    $$(call layout,rts_slice,views,$(call metal_database,$(1)).odb,$(BUILD)/$(1)/metal_change/views/$$$$corner) || exit 1; \
	done
	touch $$@

# The abstract stays the spin's, so that the tops' layouts stand.
abstract-$(1): $(BUILD)/$(1)/metal_change/views/done $(BUILD)/$(1)/views/done
	@cmp $(BUILD)/$(1)/views/rts_slice.lef $(BUILD)/$(1)/metal_change/views/rts_slice.lef && \
	  echo "pass $(1).abstract the slice's abstract is the spin's, byte for byte"

synth-metal-change-$(1): $(BUILD)/$(1)/metal_change/synth.v
metal-change-$(1): $(call metal_database,$(1)).odb $(BUILD)/$(1)/metal_change/views/done
.PHONY: synth-metal-change-$(1) metal-change-$(1) abstract-$(1)
endef
$(foreach level,rts_slice rts_slice_eco,$(eval $(call metal_change_rules,$(level))))

metal-change: metal-change-rts_slice metal-change-rts_slice_eco
.PHONY: metal-change
