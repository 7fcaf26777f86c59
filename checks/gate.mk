# gate-level simulations of every level
GATE := build/gate
GATE_LEVELS := rts_slice rts_bufmgr linth_rts
GATE_STAGE ?= $(last_stage)

include tools/gate_sim.mk
ifndef stage_netlist
include tools/equiv.mk
endif

# the levels whose netlists make up each simulated design
GATE_DESIGN_rts_slice := rts_slice
GATE_DESIGN_rts_bufmgr := rts_bufmgr
GATE_DESIGN_linth_rts := linth_rts rts_slice rts_bufmgr

# Each level's netlist is written from the database of the flow's last stage,
# or of another with GATE_STAGE=8_place (say); GATE_STAGE=final takes
# build/flow/LEVEL/final.v. Its chains are those that the stitch reported.
gate_netlist = $(if $(filter final,$(GATE_STAGE)),$(BUILD)/$(1)/final.v,$(GATE)/netlist/$(1).$(GATE_STAGE).v)
$(foreach level,$(GATE_LEVELS),$(eval GATE_NETLIST_$(level) ?= $$(call gate_netlist,$(level))))
$(foreach level,$(GATE_LEVELS),$(eval GATE_CHAINS_$(level) ?= $$(BUILD)/$(level)/7_scan_stitch.log))

gate_netlists = $(foreach level,$(GATE_DESIGN_$(1)),$(GATE_NETLIST_$(level)))

# the slice of release 1.2 is its metal-only change's database, whose chains
# are the spin's
ifeq ($(GATE_STAGE),$(last_stage))
GATE_NETLIST_rts_slice ?= $(GATE)/netlist/rts_slice.metal_change/13_metal_change.v
endif

# The change order's levels keep their modules' names: the revised slice's
# netlist is its change-order stage's, with that stage's chain report, and
# the revised top's is the base top's.
GATE_ECO_LEVELS := rts_slice_eco linth_rts_eco
GATE_MODULE_rts_slice_eco := rts_slice
GATE_MODULE_linth_rts_eco := linth_rts
GATE_DESIGN_rts_slice_eco := rts_slice_eco
GATE_DESIGN_linth_rts_eco := linth_rts_eco rts_slice_eco rts_bufmgr
GATE_NETLIST_rts_slice_eco ?= $(GATE)/netlist/rts_slice_eco.metal_change/14_metal_change.v
GATE_NETLIST_linth_rts_eco ?= $(GATE_NETLIST_linth_rts)
GATE_CHAINS_rts_slice_eco ?= $(BUILD)/rts_slice_eco/13_change_order.log
GATE_CHAINS_linth_rts_eco ?= $(GATE_CHAINS_linth_rts)
gate_module = $(or $(GATE_MODULE_$(1)),$(1))

# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so they get renamed copies.
GATE_CELLS := $(GATE)/cells/asap7_cells.v
GATE_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MACROS := $(wildcard tb/macros/*.v)

$(GATE_CELLS):
	@test -d "$(GATE_CELL_MODELS)" || { echo "no ASAP7 cell models in $(GATE_CELL_MODELS)"; exit 1; }
	mkdir -p $(@D)
	for vt in R L SL; do \
	  for group in AO INVBUF OA SEQ SIMPLE; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(GATE_CELL_MODELS)/asap7sc7p5t_$${group}_RVT_*.v || exit 1; \
	  done; \
	done > $@.tmp && mv $@.tmp $@

# a stage's netlist, rewritten when its database is newer
$(GATE)/netlist/%.v: FORCE
	@mkdir -p $(@D)
	@database=$(BUILD)/$(word 1,$(subst ., ,$*))/$(word 2,$(subst ., ,$*)).odb; \
	test -f $$database || { echo "no database $$database"; exit 1; }; \
	if [ ! -f $@ ] || [ $$database -nt $@ ]; then \
	  $(call stage_netlist,$(word 1,$(subst ., ,$*)),$(BUILD)/$(word 1,$(subst ., ,$*))/$(word 2,$(subst ., ,$*)).odb,$@) \
	    || { echo "writing $@ failed, see $(basename $@).log"; exit 1; }; \
	fi

# every input of a run must exist: a missing one fails the run
gate_inputs = for file in $(1); do test -f $$file || { echo "missing input $$file"; exit 1; }; done

# $(call gate_verdict,FOLDER,WORD,LABEL) passes on exit 0 with the
# harness's own closing PASS line, and prints the failures
gate_verdict = grep -h "^ERROR" $(1)/sim.log | head -20; \
  verdict=$$(grep -h "^$(2) \(PASS\|FAIL\)" $(1)/sim.log || echo "$(2) FAIL: no verdict, see $(1)/sim.log"); \
  echo "$(3): $$verdict ($$(tail -1 $(1)/usage.txt 2>/dev/null))"; \
  test "$$(cat $(1)/status)" = 0 && grep -q "^$(2) PASS" $(1)/sim.log

# $(call gate_harness,LEVEL,FOLDER) writes the chain table and the harness
# includes from the level's netlists and stitch reports
gate_harness = rm -rf $(2) && mkdir -p $(2) && \
  $(PYTHON) tb/gate/harness.py level $(call gate_module,$(1)) $(2) && \
  $(PYTHON) tb/gate/harness.py chains $(call gate_module,$(1)) $(2) \
    $(foreach level,$(GATE_DESIGN_$(1)),--netlist $(call gate_module,$(level))=$(GATE_NETLIST_$(level)) \
      --report $(call gate_module,$(level))=$(GATE_CHAINS_$(level))) \
    > $(2)/chains.log

define gate_rules
.PHONY: scan-shift-$(1) xstate-$(1) xstate-netlist-$(1) xstate-rtl-$(1)

scan-shift-$(1): $(GATE_CELLS) $(filter $(GATE)/%,$(call gate_netlists,$(1)))
	@$$(call gate_inputs,$$(call gate_netlists,$(1)) $$(foreach level,$$(GATE_DESIGN_$(1)),$$(GATE_CHAINS_$(level))))
	@$$(call gate_harness,$(1),$$(GATE)/$(1)/scan) || { echo "SCAN SHIFT FAIL: no harness, see $$(GATE)/$(1)/scan"; exit 1; }
	@tail -1 $$(GATE)/$(1)/scan/chains.log
	@printf '%s\n' $$(GATE_CELLS) $$(GATE_MACROS) $$(call gate_netlists,$(1)) tb/gate/scan_shift_tb.sv > $$(GATE)/$(1)/scan/files.f
	@$$(call gate_sim,$$(GATE)/$(1)/scan,scan_shift_tb)
	@$$(call gate_verdict,$$(GATE)/$(1)/scan,SCAN SHIFT,$(1) netlist)

xstate-netlist-$(1): $(GATE_CELLS) $(filter $(GATE)/%,$(call gate_netlists,$(1)))
	@$$(call gate_inputs,$$(call gate_netlists,$(1)))
	@rm -rf $$(GATE)/$(1)/xstate_netlist && mkdir -p $$(GATE)/$(1)/xstate_netlist
	@$$(PYTHON) tb/gate/harness.py level $$(call gate_module,$(1)) $$(GATE)/$(1)/xstate_netlist
	@printf '%s\n' $$(GATE_CELLS) $$(GATE_MACROS) $$(call gate_netlists,$(1)) tb/gate/xstate_tb.sv > $$(GATE)/$(1)/xstate_netlist/files.f
	@$$(call gate_sim,$$(GATE)/$(1)/xstate_netlist,xstate_tb)
	@$$(call gate_verdict,$$(GATE)/$(1)/xstate_netlist,XSTATE,$(1) netlist)

xstate-rtl-$(1): $(GATE_CELLS)
	@rm -rf $$(GATE)/$(1)/xstate_rtl && mkdir -p $$(GATE)/$(1)/xstate_rtl
	@$$(PYTHON) tb/gate/harness.py level $$(call gate_module,$(1)) $$(GATE)/$(1)/xstate_rtl
	@printf '%s\n' $$(GATE_CELLS) $$(GATE_MACROS) $$(call rtl_files,$(1)) tb/gate/xstate_tb.sv > $$(GATE)/$(1)/xstate_rtl/files.f
	@$$(call gate_sim,$$(GATE)/$(1)/xstate_rtl,xstate_tb)
	@$$(call gate_verdict,$$(GATE)/$(1)/xstate_rtl,XSTATE,$(1) RTL)

# the netlist and the RTL, which must both pass
xstate-$(1): xstate-netlist-$(1) xstate-rtl-$(1)
endef

$(foreach level,$(GATE_LEVELS) $(GATE_ECO_LEVELS),$(eval $(call gate_rules,$(level))))

# The scan shift must fail on a slice netlist with a broken chain: one scan
# input cut open, two swapped at the same place (the lengths hold, only the
# data differ) and two swapped at different places (the lengths change).
# Each fault is given as cut:CHAIN:FLOP or swap:CHAIN:FLOP:CHAIN:FLOP, with
# flops counted from scan_in. The target passes when every broken copy
# fails on exactly its broken chains.
GATE_FAULT_LEVEL := rts_slice
GATE_FAULTS ?= cut:5:400 swap:2:300:9:300 swap:3:200:11:600

.PHONY: scan-shift-fault gate
scan-shift-fault: $(GATE_CELLS) $(filter $(GATE)/%,$(GATE_NETLIST_$(GATE_FAULT_LEVEL)))
	@$(call gate_inputs,$(GATE_NETLIST_$(GATE_FAULT_LEVEL)) $(GATE_CHAINS_$(GATE_FAULT_LEVEL)))
	@$(call gate_harness,$(GATE_FAULT_LEVEL),$(GATE)/fault/harness) || { echo "no harness, see $(GATE)/fault/harness"; exit 1; }
	@status=0; \
	for fault in $(GATE_FAULTS); do \
	  folder=$(GATE)/fault/$$(echo $$fault | tr : _); rm -rf $$folder; mkdir -p $$folder; \
	  cp $(GATE)/fault/harness/*.svh $$folder/; \
	  $(PYTHON) tb/gate/break_chain.py $(GATE_NETLIST_$(GATE_FAULT_LEVEL)) $(GATE_FAULT_LEVEL) $$fault $$folder/netlist.v \
	    > $$folder/fault.txt || { echo "$$fault: no broken copy"; cat $$folder/fault.txt; status=1; continue; }; \
	  printf '%s\n' $(GATE_CELLS) $(GATE_MACROS) $$folder/netlist.v tb/gate/scan_shift_tb.sv > $$folder/files.f; \
	  $(call gate_sim,$$folder,scan_shift_tb); \
	  broken=$$(sed -n 's/^broken chains: //p' $$folder/fault.txt | tr ' ' '\n' | sort -n | xargs); \
	  failed=$$(sed -n 's/.*chain \([0-9]*\): FAIL.*/\1/p' $$folder/sim.log | sort -n | xargs); \
	  if [ "$$(cat $$folder/status)" != 0 ] && grep -q "^SCAN SHIFT FAIL" $$folder/sim.log && [ "$$failed" = "$$broken" ]; then \
	    echo "$$fault: caught, chains $$failed fail"; \
	  else \
	    echo "$$fault: NOT caught as expected (chains broken: $$broken, failed: $${failed:-none}), see $$folder/sim.log"; status=1; \
	  fi; \
	  grep -h "^ERROR" $$folder/sim.log | sed 's/^/  /'; \
	done; \
	exit $$status

# every check, one at a time unless make is given -j; -k runs them all past
# a failure
gate: $(foreach level,$(GATE_LEVELS),scan-shift-$(level) xstate-$(level)) scan-shift-fault
