.DEFAULT_GOAL := all

# Runs repeat exactly only at a fixed thread count.
THREADS ?= 4

BUILD := build/flow
STAMPS := $(BUILD)/stamps
LEVELS := rts_slice rts_bufmgr linth_rts
PARTITIONS := rts_slice rts_bufmgr
# output:script:input of each layout stage, in order
STAGES := 1_floorplan:floorplan:synth.v 2_macros:macros:1_floorplan.odb 3_pins:pins:2_macros.odb \
          4_pdn:pdn:3_pins.odb 5_scan_swap:scan_swap:4_pdn.odb 6_gpl:gpl:5_scan_swap.odb \
          6_spares:spares:6_gpl.odb 7_scan_stitch:scan_stitch:6_spares.odb 8_place:place:7_scan_stitch.odb 9_cts:cts:8_place.odb \
          10_grt:grt:9_cts.odb 11_route:route:10_grt.odb \
          12_eco:eco:11_route.odb
# the last stage, whose database the views, the GDS and the checks take
last_stage = $(word 1,$(subst :, ,$(lastword $(STAGES))))
# Release 1.2's slice is its metal-only change on the spin's routed slice:
# the stages above build the spin, whose views the top's layout takes, and
# the slice's GDS and checks take the changed database.
FINAL_DATABASE_rts_slice = $(BUILD)/rts_slice/metal_change/13_metal_change
final_database = $(or $(FINAL_DATABASE_$(1)),$(BUILD)/$(1)/$(last_stage))
OPENROAD ?= openroad
PYTHON ?= python3
# a Python with KLayout's module, for the GDS
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

include tools/tools.mk

.PHONY: all place route gds views pictures early FORCE
.DELETE_ON_ERROR:

all: route views gds pictures metal-change

-include model/model.mk
-include checks/checks.mk
-include checks/throughput.mk
include checks/gate.mk
include checks/targets.mk
include checks/release.mk

# The RTL of each level is the file list of its design description.
design_json = $(if $(filter linth_rts,$(1)),design.json,$(if $(filter linth_rts_eco,$(1)),design_eco.json,designs/$(1).json))
rtl_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)) 2>/dev/null)

# Content stamps: a stamp is rewritten only when the sum of its file
# changes, so a stage reruns on new content and never on a new date.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cut -d' ' -f1 > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(STAMPS)/tools.version: FORCE
	@mkdir -p $(@D)
	@( $(TOOL_VERSIONS) ) > $@.$$$$ 2>&1; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# A settings file has a section for each stage, opened by a comment line
# after a blank line. Each stage follows only the sections that it reads.
$(STAMPS)/%.section: FORCE
	@mkdir -p $(@D)
	@awk -v want=$(lastword $(subst ., ,$*)) -f flow/section.awk flow/$(firstword $(subst ., ,$(notdir $*))).tcl | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))
sections = $(foreach section,head $(2),$(STAMPS)/settings/$(1).$(section).section $(STAMPS)/settings/defaults.$(section).section)

# the constraints that synthesis and the layout stages read, by level
COMMON_INPUTS = flow/platform.tcl flow/load.tcl flow/section.awk
SDC_rts_slice := constraints/rts_slice_func.sdc constraints/partition_func.sdc constraints/common.sdc
SDC_rts_bufmgr := constraints/rts_bufmgr_func.sdc constraints/partition_func.sdc constraints/common.sdc
SDC_linth_rts := constraints/linth_rts_func.sdc constraints/common.sdc constraints/linth_rts_bank_bits.sdc
sdc_of = $(SDC_$(1))
blocks_of = $(if $(filter linth_rts,$(1)),$(PARTITIONS))
block_views = $(foreach block,$(call blocks_of,$(1)), \
  $(call stamp,$(foreach file,$(block).lef $(block)_SS.lib $(block)_TT.lib $(block)_FF.lib $(block)_SS.insertion $(block)_FF.insertion,$(BUILD)/$(block)/views/$(file))))

section_of_floorplan = views floorplan
section_of_macros = views macro
section_of_pins = views pin
section_of_pdn = views power macro
section_of_scan_swap = views scan
section_of_gpl = views placement
section_of_spares = views spare
section_of_scan_stitch = views scan
section_of_place = views placement
section_of_cts = views placement clock
section_of_grt = views placement clock routing
section_of_route = views clock routing
section_of_eco = views clock routing

define level_rules

# synthesis
$(BUILD)/$(1)/synth.v: $(call stamp,$(call rtl_files,$(1)) tools/synth.tcl tools/tools.mk flow/platform.tcl $(call sdc_of,$(1))) \
    $(call sections,$(1),synthesis) $(STAMPS)/tools.version
	@test -n "$(call rtl_files,$(1))" || { echo "$(call design_json,$(1)) names no RTL"; exit 1; }
	mkdir -p $(BUILD)/$(1)
	printf '%s\n' $(call rtl_files,$(1)) > $(BUILD)/$(1)/rtl.f
	$(call synthesize,$(1),$(BUILD)/$(1),$(BUILD)/$(1)/rtl.f)

synth-$(1): $(BUILD)/$(1)/synth.v
.PHONY: synth-$(1)

place-$(1): $(BUILD)/$(1)/8_place.odb
picture-$(1): runs/$(1)_placed.png runs/$(1)_routed.png
early-$(1): $(BUILD)/$(1)/8_place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/8_place.def --out $(BUILD)/signoff/$(1).early
.PHONY: place-$(1) picture-$(1) early-$(1)

gds-$(1): $(BUILD)/$(1)/final.gds
.PHONY: gds-$(1)

$(BUILD)/$(1)/final.gds: $(call final_database,$(1)).odb $(call stamp,flow/stream.tcl flow/gds.py flow/platform.tcl) \
    $(call sections,$(1),views) $(foreach block,$(call blocks_of,$(1)),$(call stamp,$(BUILD)/$(block)/final.gds))
	FLOW_BUILD=$(BUILD) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) tclsh flow/stream.tcl $(1) $(call final_database,$(1)).def $$@ > $(BUILD)/$(1)/final.gds.log 2>&1

$(STAMPS)/$(BUILD)/$(1)/final.gds.sha: $(BUILD)/$(1)/final.gds

runs/$(1)_routed.png: $(call final_database,$(1)).odb $(call stamp,flow/picture.tcl flow/platform.tcl flow/defaults.tcl) \
    $(call sections,$(1),views)
	FLOW_BUILD=$(BUILD) LEVEL=$(1) PICTURE_DEF=$(call final_database,$(1)).def PICTURE_PNG=$$@ PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture_routed.log 2>&1

runs/$(1)_placed.png: $(BUILD)/$(1)/8_place.odb $(call stamp,flow/picture.tcl flow/platform.tcl flow/defaults.tcl) \
    $(call sections,$(1),views)
	FLOW_BUILD=$(BUILD) LEVEL=$(1) PICTURE_DEF=$(BUILD)/$(1)/8_place.def PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

endef

# layout stages, each from the database of the one before:
# $(call stage_rule,LEVEL,OUTPUT,SCRIPT,INPUT)
define stage_rule
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(4) \
    $(call stamp,flow/$(3).tcl $(wildcard tools/hooks/$(3).tcl) $(COMMON_INPUTS) $(call sdc_of,$(1))) \
    $(call sections,$(1),$(section_of_$(3))) $(call block_views,$(1)) $(STAMPS)/tools.version
	FLOW_BUILD=$(BUILD) $(call layout,$(1),$(3),$(BUILD)/$(1)/$(4),$(BUILD)/$(1)/$(2))
$(3)-$(1): $(BUILD)/$(1)/$(2).odb
.PHONY: $(3)-$(1)
endef

# views that a partition hands to the top: one corner a session, from
# constraints without port drivers
define views_rules
$(BUILD)/$(1)/views/done: $(BUILD)/$(1)/$(last_stage).odb $(call stamp,flow/views.tcl $(COMMON_INPUTS) $(call sdc_of,$(1))) \
    $(call sections,$(1),views) $(STAMPS)/tools.version
	mkdir -p $(BUILD)/$(1)/views/sdc
	for file in constraints/*.sdc; do sed '/set_driving_cell/d' $$$$file > $(BUILD)/$(1)/views/sdc/$$$$(basename $$$$file); done
	for corner in SS TT FF; do \
	  FLOW_BUILD=$(BUILD) FLOW_CORNER=$$$$corner FLOW_SDC=$(BUILD)/$(1)/views/sdc/$(1)_func.sdc \
	    $(call layout,$(1),views,$(BUILD)/$(1)/$(last_stage).odb,$(BUILD)/$(1)/views/$$$$corner) || exit 1; \
	done
	touch $$@
$(foreach file,$(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1)_SS.insertion $(1)_FF.insertion,$(BUILD)/$(1)/views/$(file)): $(BUILD)/$(1)/views/done
$(foreach file,$(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1)_SS.insertion $(1)_FF.insertion,$(STAMPS)/$(BUILD)/$(1)/views/$(file).sha): $(BUILD)/$(1)/views/done
views-$(1): $(BUILD)/$(1)/views/done
.PHONY: views-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES), \
  $(eval $(call stage_rule,$(level),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage)))))))
$(foreach level,$(PARTITIONS),$(eval $(call views_rules,$(level))))

place: $(foreach level,$(LEVELS),place-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
views: $(foreach level,$(PARTITIONS),views-$(level))
pictures: $(foreach level,$(LEVELS),picture-$(level))
early: $(foreach level,$(LEVELS),early-$(level))

FORCE:

# the change order's revision, whose rules use the stamps and stages above
include eco/eco.mk
include eco/layout.mk
include eco/revision.mk
include eco/guard.mk
