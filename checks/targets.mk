# checks across the levels that the sign-off command does not make:
# flat timing at both corners, the SLVT share and the SRAM power
FLAT := build/flat
FLAT_RESULTS ?= $(FLAT)/results
FLAT_THREADS ?= 4
FLAT_CORNERS := SS FF
FLAT_SDC ?= constraints/linth_rts_func.sdc
SIGNOFF_OUT ?= build/signoff

# By default every input is a whole sign-off run's. FLAT_STAGE=8_place (or
# another stage) takes the netlists of that stage's databases instead,
# without parasitics and with ideal clocks unless told otherwise.
FLAT_STAGE ?=
ifeq ($(FLAT_STAGE),)
FLAT_PARASITICS ?= spef
FLAT_CLOCKS ?= propagated
$(foreach level,$(LEVELS),$(eval FLAT_NETLIST_$(level) ?= $(SIGNOFF_OUT)/$(level)/layout/final.v))
else
FLAT_PARASITICS ?= none
FLAT_CLOCKS ?= ideal
$(foreach level,$(LEVELS),$(eval FLAT_NETLIST_$(level) ?= $(FLAT)/$(FLAT_STAGE)/$(level).v))
endif
$(foreach level,$(LEVELS),$(foreach corner,$(FLAT_CORNERS), \
  $(eval FLAT_SPEF_$(level)_$(corner) ?= $(SIGNOFF_OUT)/$(level)/parasitics/$(corner).spef)))
$(foreach level,$(LEVELS),$(eval POWER_TABLE_$(level) ?= $(SIGNOFF_OUT)/$(level)/power/instances.tsv))

# Each check first records its results without stopping make, so that every
# check runs, and the targets then judge them: a check fails unless it
# exited 0, ran to its last line and found nothing to fail.
judge = for name in $(1); do \
  grep -v '^end$$' $(FLAT_RESULTS)/$$name.txt 2>/dev/null; \
  if [ "$$(cat $(FLAT)/$$name.status 2>/dev/null)" != 0 ] || [ "$$(tail -1 $(FLAT_RESULTS)/$$name.txt 2>/dev/null)" != end ] || \
    grep -q '^fail' $(FLAT_RESULTS)/$$name.txt; then echo "$$name failed, see $(FLAT)/$$name.log"; status=1; fi; \
  done; exit $${status:-0}

# $(call record,NAME,COMMAND) runs a check with its results in NAME.txt
record = mkdir -p $(FLAT_RESULTS); rm -f $(FLAT_RESULTS)/$(1).txt; \
  CHECK_RESULTS=$(FLAT_RESULTS)/$(1).txt $(2) > $(FLAT)/$(1).log 2>&1; echo $$? > $(FLAT)/$(1).status

stage_netlists = $(if $(FLAT_STAGE),$(foreach level,$(LEVELS),$(FLAT_NETLIST_$(level))))
flat_timing_names = $(addprefix flat_timing_,$(FLAT_CORNERS))

.PHONY: targets flat-timing slvt sram-power $(addprefix flat-timing-,$(FLAT_CORNERS)) \
  $(addprefix record-,$(flat_timing_names) slvt sram_power)

targets: $(addprefix record-,$(flat_timing_names) slvt sram_power)
	@$(call judge,$(flat_timing_names) slvt sram_power)

flat-timing: $(addprefix record-,$(flat_timing_names))
	@$(call judge,$(flat_timing_names))

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%: record-flat_timing_%
	@$(call judge,flat_timing_$*)

slvt: record-slvt
	@$(call judge,slvt)

sram-power: record-sram_power
	@$(call judge,sram_power)

$(addprefix record-,$(flat_timing_names)): record-flat_timing_%: $(stage_netlists)
	@$(call record,flat_timing_$*,FLAT_CORNER=$* FLAT_TOP=linth_rts FLAT_PARTITIONS="$(PARTITIONS)" FLAT_SDC=$(FLAT_SDC) \
	  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORT=$(FLAT)/timing_$*.txt \
	  $(foreach level,$(LEVELS),FLAT_NETLIST_$(level)=$(FLAT_NETLIST_$(level)) FLAT_SPEF_$(level)=$(FLAT_SPEF_$(level)_$*)) \
	  $(call session,$(FLAT_THREADS),checks/flat_timing.tcl))

record-slvt: $(stage_netlists)
	@$(call record,slvt,SLVT_TOP=linth_rts SLVT_PARTITIONS="$(PARTITIONS)" SLVT_REPORT=$(FLAT)/slvt.txt \
	  $(foreach level,$(LEVELS),SLVT_NETLIST_$(level)=$(FLAT_NETLIST_$(level))) tclsh checks/slvt.tcl)

record-sram_power:
	@$(call record,sram_power,POWER_TOP=linth_rts POWER_PARTITIONS="$(PARTITIONS)" POWER_REPORT=$(FLAT)/sram_power.txt \
	  $(foreach level,$(LEVELS),POWER_TABLE_$(level)=$(POWER_TABLE_$(level))) tclsh checks/sram_power.tcl)

# A stage's netlist without taps and fill is written again when its database
# is newer. It names the database but does not depend on it, so that a check
# never starts the layout flow.
ifneq ($(FLAT_STAGE),)
$(FLAT)/$(FLAT_STAGE)/%.v: FORCE
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(BUILD)/$*/$(FLAT_STAGE).odb -nt $@ ]; then \
	  $(call stage_netlist,$*,$(BUILD)/$*/$(FLAT_STAGE).odb,$@) || { rm -f $@; echo "no netlist, see $(basename $@).log"; exit 1; }; fi
endif
