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

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/sweep_share/14_sweep_share.odb $(call stamp,flow/stream.tcl flow/gds.py flow/platform.tcl) \
    $(call sections,rts_slice,views)
	FLOW_BUILD=$(BUILD) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) tclsh flow/stream.tcl rts_slice $(ECO_BUILD)/sweep_share/14_sweep_share.def $@ \
	  > $(ECO_BUILD)/final.gds.log 2>&1

# the released revised slice's views, one corner a session, from constraints
# without port drivers
$(ECO_BUILD)/views/done: $(ECO_BUILD)/13_change_order.odb $(call stamp,flow/views.tcl $(COMMON_INPUTS) $(call sdc_of,rts_slice)) \
    $(call sections,rts_slice,views) $(STAMPS)/tools.version
	mkdir -p $(ECO_BUILD)/views/sdc
	for file in constraints/*.sdc; do sed '/set_driving_cell/d' $$file > $(ECO_BUILD)/views/sdc/$$(basename $$file); done
	for corner in SS TT FF; do \
	  FLOW_BUILD=$(BUILD) FLOW_CORNER=$$corner FLOW_SDC=$(ECO_BUILD)/views/sdc/rts_slice_func.sdc \
	    $(call layout,rts_slice,views,$(ECO_BUILD)/13_change_order.odb,$(ECO_BUILD)/views/$$corner) || exit 1; \
	done
	touch $@

runs/$(ECO_LEVEL)_routed.png: $(ECO_BUILD)/sweep_share/14_sweep_share.odb $(call stamp,flow/picture.tcl flow/platform.tcl flow/defaults.tcl) \
    $(call sections,rts_slice,views)
	FLOW_BUILD=$(BUILD) LEVEL=rts_slice PICTURE_DEF=$(ECO_BUILD)/sweep_share/14_sweep_share.def PICTURE_PNG=$@ PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ECO_BUILD)/picture_routed.log 2>&1

synth-$(ECO_LEVEL): $(ECO_BUILD)/synth.v
route-$(ECO_LEVEL): $(ECO_BUILD)/sweep_share/14_sweep_share.odb
gds-$(ECO_LEVEL): $(ECO_BUILD)/final.gds
views-$(ECO_LEVEL): $(ECO_BUILD)/sweep_share/views/done $(ECO_BUILD)/views/done
picture-$(ECO_LEVEL): runs/$(ECO_LEVEL)_routed.png
eco-layout: route-$(ECO_LEVEL) gds-$(ECO_LEVEL) views-$(ECO_LEVEL) picture-$(ECO_LEVEL)
.PHONY: synth-$(ECO_LEVEL) route-$(ECO_LEVEL) gds-$(ECO_LEVEL) views-$(ECO_LEVEL) picture-$(ECO_LEVEL) eco-layout

# Release 1.1, the sweep's share of the lock table: each revision's released
# slice takes the new RTL as a change order of its own. The new netlist is
# synthesized as the base slice was, and only the logic that differs is
# patched onto the routed slice (flow/eco_patch.py).
SWEEP_SHARE_START_rts_slice := $(BUILD)/rts_slice/$(last_stage)
SWEEP_SHARE_START_rts_slice_eco := $(ECO_BUILD)/13_change_order
SWEEP_SHARE_STAGE_rts_slice := 13_sweep_share
SWEEP_SHARE_STAGE_rts_slice_eco := 14_sweep_share
SWEEP_SHARE_RTL_rts_slice = $(call rtl_files,rts_slice)
SWEEP_SHARE_RTL_rts_slice_eco = $(eco_rtl_files)
sweep_share_database = $(BUILD)/$(1)/sweep_share/$(SWEEP_SHARE_STAGE_$(1))

define sweep_share_rules
$(BUILD)/$(1)/sweep_share/synth.v: $(ECO_RTL)/applied $(call stamp,$(filter-out $(ECO_RTL)/%,$(SWEEP_SHARE_RTL_$(1))) tools/synth.tcl \
    tools/tools.mk flow/platform.tcl $(call sdc_of,rts_slice)) $(call sections,rts_slice,synthesis) $(STAMPS)/tools.version \
    $(BUILD)/rts_slice/synth_choices.txt
	mkdir -p $$(@D)
	printf '%s\n' $(SWEEP_SHARE_RTL_$(1)) > $$(@D)/rtl.f
	SYNTH_LIKE=$(BUILD)/rts_slice/synth_choices.txt $$(call synthesize,rts_slice,$$(@D),$$(@D)/rtl.f)

$(call sweep_share_database,$(1)).odb: $(SWEEP_SHARE_START_$(1)).odb $(BUILD)/$(1)/sweep_share/synth.v \
    $(call stamp,flow/change_order.tcl flow/change_order_logic.tcl flow/eco_patch.py tools/hooks/change_order.tcl tools/hooks/eco.tcl \
      $(COMMON_INPUTS) $(call sdc_of,rts_slice)) \
    $(call sections,rts_slice,views clock routing) $(STAMPS)/tools.version
	FLOW_BUILD=$(BUILD) PYTHON=$(PYTHON) CHANGE_ORDER_NETLIST=$(BUILD)/$(1)/sweep_share/synth.v CHANGE_ORDER_PATCH=sweep_share \
	  $$(call layout,rts_slice,change_order,$(SWEEP_SHARE_START_$(1)).odb,$(call sweep_share_database,$(1)))

$(BUILD)/$(1)/sweep_share/views/done: $(call sweep_share_database,$(1)).odb \
    $(call stamp,flow/views.tcl $(COMMON_INPUTS) $(call sdc_of,rts_slice)) $(call sections,rts_slice,views) $(STAMPS)/tools.version
	mkdir -p $(BUILD)/$(1)/sweep_share/views/sdc
	for file in constraints/*.sdc; do sed '/set_driving_cell/d' $$$$file > $(BUILD)/$(1)/sweep_share/views/sdc/$$$$(basename $$$$file); done
	for corner in SS TT FF; do \
	  FLOW_BUILD=$(BUILD) FLOW_CORNER=$$$$corner FLOW_SDC=$(BUILD)/$(1)/sweep_share/views/sdc/rts_slice_func.sdc \
	    $$(call layout,rts_slice,views,$(call sweep_share_database,$(1)).odb,$(BUILD)/$(1)/sweep_share/views/$$$$corner) || exit 1; \
	done
	touch $$@

# The abstract is the released slice's, so that the tops' layouts stand.
abstract-$(1): $(BUILD)/$(1)/sweep_share/views/done $(BUILD)/$(1)/views/done
	@cmp $(BUILD)/$(1)/views/rts_slice.lef $(BUILD)/$(1)/sweep_share/views/rts_slice.lef && \
	  echo "pass $(1).abstract the slice's abstract is release 1.0.1's, byte for byte"

synth-sweep-share-$(1): $(BUILD)/$(1)/sweep_share/synth.v
sweep-share-$(1): $(call sweep_share_database,$(1)).odb $(BUILD)/$(1)/sweep_share/views/done
.PHONY: synth-sweep-share-$(1) sweep-share-$(1) abstract-$(1)
endef
$(foreach level,rts_slice rts_slice_eco,$(eval $(call sweep_share_rules,$(level))))

sweep-share: sweep-share-rts_slice sweep-share-rts_slice_eco
.PHONY: sweep-share
