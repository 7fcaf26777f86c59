# continuous integration and the project's own checks: make ci
CI := build/ci
CI_RESULTS := $(CI)/results
CI_PARTITIONS := rts_slice rts_bufmgr
CI_LEVELS := $(CI_PARTITIONS) linth_rts
CI_MODES := func shift
CI_JOBS ?= 3
CI_THREADS ?= 3
PLACE_JOBS ?= 2
PLACE_THREADS ?= 4

include tools/equiv.mk

# The checks judge the last stage that the flow has, and the utilization
# from the input of its first global placement.
ci_stage = $(word 1,$(subst :, ,$(lastword $(STAGES))))
ci_stage_target = $(word 2,$(subst :, ,$(lastword $(STAGES))))
ci_start_stage = $(basename $(firstword $(foreach stage,$(STAGES),$(if $(filter gpl,$(word 2,$(subst :, ,$(stage)))),$(word 3,$(subst :, ,$(stage)))))))
# the database that a level's checks judge, and the target that makes it
ci_database = $(call final_database,$(1))
ci_target = $(if $(FINAL_DATABASE_$(1)),metal-change-$(1),$(ci_stage_target)-$(1))
# the design description of that database: the slice's metal-only change
# implements the changed copy of its RTL
FINAL_DESIGN_rts_slice := designs/rts_slice_guard.json
final_design = $(or $(FINAL_DESIGN_$(1)),$(call design_json,$(1)))
# Its proof takes the hints of the changed RTL's synthesis: with the spin's
# it ended inconclusive at its 900 s budget, with these it proves.
ci-equiv-rts_slice: EQUIV_HINTS_rts_slice = $(BUILD)/rts_slice/metal_change/hints
# the changed copies of the RTL and model that the slice's and the top's
# sign-off configurations test
FUNCTION_INPUTS_rts_slice := $(BUILD)/guard/rtl/applied
FUNCTION_INPUTS_linth_rts := $(BUILD)/guard/rtl/applied

# $(call ci_record,KEY,LOG,TEXT) after a command: pass when it exited 0
ci_record = status=$$?; { if [ $$status = 0 ]; then echo "pass $(1) $(3)"; \
  else echo "fail $(1) exit $$status: $(3), see $(2)"; fi; echo end; } > $(CI_RESULTS)/$(1).txt

# $(call ci_signoff_record,KEY,LOG[,TEXT]) records a signoff run by its
# verdict, without the list of checks that it left out
ci_signoff_record = $(call ci_record,$(1),$(2),$(3)$$(tail -1 $(2) | sed 's/; not run.*//'))

# a check session that broke off counts as a failure of its own
ci_session_end = status=$$?; if [ $$status != 0 ] || [ "$$(tail -1 $(2) 2>/dev/null)" != end ]; then \
  { echo "fail $(1) the session ended with $$status before its last test, see $(3)"; echo end; } >> $(2); fi

# $(call ci_check,LEVEL,KEY,DATABASE,NAME,SCRIPT,VARIABLES) runs a check
# script on a stage database, adding to the results of KEY
ci_check = if [ -f $(3) ]; then \
    LEVEL=$(1) FLOW_IN=$(3) FLOW_OUT=$(CI)/$(1)/$(4) FLOW_BUILD=$(BUILD) CHECK_RESULTS=$(CI_RESULTS)/$(2).txt $(6) \
      $(call session,$(CI_THREADS),$(5)) > $(CI)/$(1)/$(4).log 2>&1; \
    $(call ci_session_end,$(2),$(CI_RESULTS)/$(2).txt,$(CI)/$(1)/$(4).log); \
  else { echo "fail $(2) no $(3): the flow stopped before it"; echo end; } >> $(CI_RESULTS)/$(2).txt; fi

.PHONY: ci ci-steps ci-lock ci-place-partitions ci-place-linth_rts


ci:
	@rm -rf $(CI_RESULTS) $(CI)/placed
	@mkdir -p $(CI_RESULTS) $(CI)/placed
	-@$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-steps
	@tclsh checks/summary.tcl $(CI_RESULTS) signoff/pending

# The longest steps start first: the placements, which the top's waits
# for, and the top's function run, whose mutants repeat a long testbench.
ci-steps: ci-place-partitions ci-place-linth_rts ci-function-linth_rts \
  $(foreach level,$(CI_PARTITIONS),ci-function-$(level)) ci-lock \
  $(foreach step,flow early equiv floorplan gate clocks,$(foreach level,$(CI_LEVELS),ci-$(step)-$(level))) ci-gate-fault \
  ci-sweep-load-fault ci-reset-fanout ci-reset-release

ci-lock:
	@signoff lock > $(CI)/lock.log 2>&1; $(call ci_record,project.lock,$(CI)/lock.log,$$(tail -1 $(CI)/lock.log))

# The partitions are placed by one make, two at a time, so that the stamps
# they share are written once. Each level that gets through leaves a mark.
ci-place-partitions:
	@$(MAKE) --no-print-directory -k -j $(PLACE_JOBS) THREADS=$(PLACE_THREADS) $(foreach level,$(CI_PARTITIONS),ci-placed-$(level)) \
	  > $(CI)/place_partitions.log 2>&1; \
	for level in $(CI_PARTITIONS); do \
	  last=$$(ls -t $(BUILD)/$$level/*.odb 2>/dev/null | head -1); test -f $(CI)/placed/$$level; \
	  $(call ci_record,$$level.place,$(CI)/place_partitions.log,flow to $(ci_stage): last database $${last:-none}); \
	done

ci-place-linth_rts: ci-place-partitions
	@$(MAKE) --no-print-directory -k -j $(PLACE_JOBS) THREADS=$(PLACE_THREADS) ci-placed-linth_rts > $(CI)/place_linth_rts.log 2>&1; \
	last=$$(ls -t $(BUILD)/linth_rts/*.odb 2>/dev/null | head -1); test -f $(CI)/placed/linth_rts; \
	$(call ci_record,linth_rts.place,$(CI)/place_linth_rts.log,flow to $(ci_stage): last database $${last:-none})

define ci_level_rules
.PHONY: ci-placed-$(1) ci-function-$(1) ci-early-$(1) ci-flow-$(1) ci-equiv-$(1) ci-floorplan-$(1) ci-gate-$(1) ci-clocks-$(1) clock-report-$(1)

# insertion delay and skew of the level's own tree, at SS and FF
ci-clocks-$(1): $(2)
	@rm -f $$(CI_RESULTS)/$(1).clocks.txt; mkdir -p $$(CI)/$(1); \
	for corner in SS FF; do \
	  $$(call ci_check,$(1),$(1).clocks,$$(call ci_database,$(1)).odb,clocks_$$$$corner,checks/clock_report.tcl,FLOW_CORNER=$$$$corner CLOCK_REPORT=$$(CI)/$(1)/clock_report_$$$$corner.txt); \
	done

clock-report-$(1):
	@mkdir -p $$(CI)/$(1); rm -f $$(CI)/$(1)/clocks.txt; \
	for corner in SS FF; do \
	  LEVEL=$(1) FLOW_IN=$$(call ci_database,$(1)).odb FLOW_OUT=$$(CI)/$(1)/clocks_$$$$corner FLOW_BUILD=$$(BUILD) FLOW_CORNER=$$$$corner \
	    CHECK_RESULTS=$$(CI)/$(1)/clocks.txt CLOCK_REPORT=$$(CI)/$(1)/clock_report_$$$$corner.txt \
	    $$(call session,$$(CI_THREADS),checks/clock_report.tcl) > $$(CI)/$(1)/clocks_$$$$corner.log 2>&1 || exit 1; \
	done; cat $$(CI)/$(1)/clock_report_SS.txt $$(CI)/$(1)/clock_report_FF.txt; ! grep -q '^fail' $$(CI)/$(1)/clocks.txt

ci-placed-$(1): $$(call ci_target,$(1))
	@touch $$(CI)/placed/$(1)

# lock, design, bench, coverage and mutants from the sources
ci-function-$(1): $(FUNCTION_INPUTS_$(1))
	@signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out $$(CI)/$(1).function -j $$(CI_THREADS) \
	  > $$(CI)/$(1).function.log 2>&1; $$(call ci_signoff_record,$(1).function,$$(CI)/$(1).function.log)

# Constraints and taps on the placed layout, after the level's other run.
# A level that the flow could not place is judged on its synthesized netlist.
ci-early-$(1): ci-function-$(1) $(2)
	@input=$$(call ci_database,$(1)).def; \
	if [ ! -f $$(CI)/placed/$(1) ] && [ -f $$(BUILD)/$(1)/synth.v ]; then input=$$(BUILD)/$(1)/synth.v; fi; \
	signoff run signoff/$(1).toml --early $$$$input --out $$(CI)/$(1).early -j $$(CI_THREADS) > $$(CI)/$(1).early.log 2>&1; \
	$$(call ci_signoff_record,$(1).early,$$(CI)/$(1).early.log,on $$$$input: )

# constraints, slack, macros, supply, placement and routing, each mode on its own
ci-flow-$(1): $(2)
	@rm -f $$(CI_RESULTS)/$(1).flow_check.txt; mkdir -p $$(CI)/$(1); design=1; \
	for mode in $$(CI_MODES); do \
	  $$(call ci_check,$(1),$(1).flow_check,$$(call ci_database,$(1)).odb,flow_$$$$mode,checks/flow_check.tcl,CHECK_MODE=$$$$mode CHECK_DESIGN=$$$$design); \
	  design=0; \
	done

# floorplan and scan targets: utilization before global placement, the rest placed
ci-floorplan-$(1): $(2)
	@rm -f $$(CI_RESULTS)/$(1).floorplan.txt; mkdir -p $$(CI)/$(1); \
	$$(call ci_check,$(1),$(1).floorplan,$$(BUILD)/$(1)/$$(ci_start_stage).odb,floorplan_start,checks/floorplan.tcl,FLOORPLAN_STAGE=start); \
	$$(call ci_check,$(1),$(1).floorplan,$$(call ci_database,$(1)).odb,floorplan_placed,checks/floorplan.tcl,FLOORPLAN_STAGE=placed)

# The last netlist of the flow against the RTL: the placed one where the
# level was placed, else the synthesized one.
ci-equiv-$(1): $(2)
	@mkdir -p $$(EQUIV_DIR); \
	if [ -f $$(CI)/placed/$(1) ]; then \
	  rm -f $$(EQUIV_DIR)/$(1).$$(ci_stage).v; \
	  $$(call stage_netlist,$(1),$$(call ci_database,$(1)).odb,$$(EQUIV_DIR)/$(1).$$(ci_stage).v); \
	  netlist=$$(EQUIV_DIR)/$(1).$$(ci_stage).v; name=$$(ci_stage); design=$$(call final_design,$(1)); \
	else netlist=$$(BUILD)/$(1)/synth.v; name=synth; design=$$(call design_json,$(1)); fi; \
	if [ -f $$$$netlist ]; then \
	  $$(call prove,$(1),$$$$netlist,$$$$name,$$$$design); \
	  ( $$(call proof_verdict,$(1),$$$$name) ) > $$(EQUIV_DIR)/$(1).verdict; \
	  $$(call ci_record,$(1).equiv,$$(EQUIV_DIR)/$(1).$$$$name/proof.out,$$$$name netlist $$$$(sed 's/:.*//' $$(EQUIV_DIR)/$(1).verdict)); \
	else \
	  false; $$(call ci_record,$(1).equiv,$$(CI)/place_*.log,no netlist to prove: $$$$netlist is missing); \
	fi

# scan shift through every chain and the four-state run from reset, on the
# netlists of the last stage; a level whose flow stopped early fails them.
# The levels run one after another, since they share netlists and models.
ci-gate-$(1): $(2) $(3)
	@mkdir -p $$(CI)/$(1); \
	$$(MAKE) --no-print-directory scan-shift-$(1) > $$(CI)/$(1)/scan_shift.log 2>&1; \
	$$(call ci_record,$(1).scan_shift,$$(CI)/$(1)/scan_shift.log,$$$$(tail -1 $$(CI)/$(1)/scan_shift.log)); \
	$$(MAKE) --no-print-directory xstate-$(1) > $$(CI)/$(1)/xstate.log 2>&1; \
	$$(call ci_record,$(1).xstate,$$(CI)/$(1)/xstate.log,$$$$(grep -h 'XSTATE' $$(CI)/$(1)/xstate.log | tr '\n' ' '))
endef

$(eval $(call ci_level_rules,rts_slice,ci-place-partitions))
$(eval $(call ci_level_rules,rts_bufmgr,ci-place-partitions,ci-gate-rts_slice))
$(eval $(call ci_level_rules,linth_rts,ci-place-linth_rts,ci-gate-fault))

# the scan shift must fail on slice netlists with broken chains
.PHONY: ci-gate-fault
ci-gate-fault: ci-gate-rts_bufmgr
	@$(MAKE) --no-print-directory scan-shift-fault > $(CI)/scan_shift_fault.log 2>&1; \
	$(call ci_record,rts_slice.scan_shift_fault,$(CI)/scan_shift_fault.log,$$(grep -c ': caught' $(CI)/scan_shift_fault.log) broken copies caught)

# The ring side's copy of the core reset is asserted asynchronously, so it
# may reach only the handshake registers that it resets and the first stage
# of the synchronizer that takes the answers' copy from it. The crossing check
# stops at the reset_sync that makes the copy and does not see its loads.
RESET_COPY_NET := u_resets.u_core_on_ring_reset.bypassed
RESET_COPY_LOADS := ^(u_ring_side[.](pending|ring_request|response_ready|u_acknowledge_sync[.]stage[12])|u_resets[.]u_core_on_ring_sync[.]stage1)[$$]

.PHONY: ci-reset-fanout
ci-reset-fanout: ci-place-linth_rts
	@$(PYTHON) checks/reset_fanout.py $(BUILD)/linth_rts/synth.v $(RESET_COPY_NET) '$(RESET_COPY_LOADS)' \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  > $(CI)/reset_fanout.log 2>&1; \
	$(call ci_record,linth_rts.reset_fanout,$(CI)/reset_fanout.log,$$(sed -n 's/^[a-z]* reset_fanout //p' $(CI)/reset_fanout.log))

# The ring side's two copies of the core reset are released one ring_clk edge
# late in turn, as a release inside an edge's window may resolve, with a
# request for this node at each edge around the release. The bench forces
# registers by their RTL names, so it runs on the RTL alone.
RESET_RELEASE := $(CI)/reset_release

.PHONY: reset-release ci-reset-release
reset-release:
	@rm -rf $(RESET_RELEASE) && mkdir -p $(RESET_RELEASE)
	@$(call bench_sim,$(RESET_RELEASE)/sim.log,reset_release_tb,tb/linth_rts_tb_pkg.sv $(call rtl_files,linth_rts) \
	  $(GATE_MACROS) $(ECO_ICG_MODEL) tb/reset_release_tb.sv); status=$$?; \
	grep -h "^RESET RELEASE \(PASS\|FAIL\)" $(RESET_RELEASE)/sim.log || echo "RESET RELEASE FAIL: no verdict, see $(RESET_RELEASE)/sim.log"; \
	test $$status = 0 && grep -q "^RESET RELEASE PASS" $(RESET_RELEASE)/sim.log

ci-reset-release:
	@$(MAKE) --no-print-directory reset-release > $(CI)/reset_release.log 2>&1; \
	$(call ci_record,linth_rts.reset_release,$(CI)/reset_release.log,$$(grep -h '^RESET RELEASE' $(CI)/reset_release.log | tail -1))

# the sweep-load check must fail on edited copies of one run's log
.PHONY: ci-sweep-load-fault
ci-sweep-load-fault:
	@$(MAKE) --no-print-directory sweep-load-fault > $(CI)/sweep_load_fault.log 2>&1; \
	$(call ci_record,rts_slice.sweep_load_fault,$(CI)/sweep_load_fault.log,$$(grep -c ': caught' $(CI)/sweep_load_fault.log) edited logs caught)

# The floorplan check must pass the spare items on a level's last database
# and fail them on copies with one fault in a spare cluster, written by
# checks/floorplan_fault.tcl. Each entry is FAULT:ITEM, the item that the
# fault must fail.
FLOORPLAN_FAULT_LEVEL ?= rts_bufmgr
FLOORPLAN_FAULTS := cluster:spare_distance cell:spares flop:spare_flops enable:spare_flops clock:spare_flops data:spare_flops
FLOORPLAN_FAULT_DIR = $(CI)/floorplan_fault

.PHONY: floorplan-fault
floorplan-fault:
	@mkdir -p $(FLOORPLAN_FAULT_DIR); status=0; level=$(FLOORPLAN_FAULT_LEVEL); \
	database=$(call ci_database,$(FLOORPLAN_FAULT_LEVEL)).odb; \
	test -f $$database || { echo "no $$database"; exit 1; }; \
	for entry in clean:spare $(FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry#*:}; copy=$$database; \
	  results=$(FLOORPLAN_FAULT_DIR)/$$fault.txt; rm -f $$results; \
	  if [ $$fault != clean ]; then \
	    copy=$(FLOORPLAN_FAULT_DIR)/$$fault; \
	    LEVEL=$$level FLOW_IN=$$database FLOW_OUT=$$copy FLOW_BUILD=$(BUILD) FLOORPLAN_FAULT=$$fault \
	      $(call session,$(CI_THREADS),checks/floorplan_fault.tcl) > $$copy.log 2>&1 && test -f $$copy.odb \
	      || { echo "$$fault: no damaged copy, see $$copy.log"; status=1; continue; }; \
	    copy=$$copy.odb; \
	  fi; \
	  LEVEL=$$level FLOW_IN=$$copy FLOW_OUT=$(FLOORPLAN_FAULT_DIR)/$$fault.check FLOW_BUILD=$(BUILD) CHECK_RESULTS=$$results \
	    FLOORPLAN_STAGE=placed $(call session,$(CI_THREADS),checks/floorplan.tcl) > $(FLOORPLAN_FAULT_DIR)/$$fault.check.log 2>&1; \
	  if [ "$$(tail -1 $$results 2>/dev/null)" != end ]; then \
	    echo "$$fault: the check broke off, see $(FLOORPLAN_FAULT_DIR)/$$fault.check.log"; status=1; \
	  elif [ $$fault = clean ]; then \
	    grep "^[a-z]* $$level\.spare" $$results; \
	    if grep -q "^fail $$level\.spare" $$results; then echo "$$fault: a spare item fails"; status=1; \
	    else echo "$$fault: spare items pass"; fi; \
	  else \
	    grep "^fail " $$results; \
	    if grep -q "^fail $$level\.$$item " $$results; then echo "$$fault: caught, $$level.$$item fails"; \
	    else echo "$$fault: NOT caught, $$level.$$item passes"; status=1; fi; \
	  fi; \
	done; exit $$status
