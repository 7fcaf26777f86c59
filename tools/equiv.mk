# equivalence of each level's netlists with its RTL, by eqcheck
EQUIV_DIR ?= build/ci/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900

# the slice registers rst_n at its boundary, so its proof starts from reset
EQUIV_RESET_rts_slice ?= rst_n

# the hints of the synthesis that made the netlist's logic
equiv_hints = $(or $(EQUIV_HINTS_$(1)),$(BUILD)/$(1)/hints)

# $(call prove,LEVEL,NETLIST,NAME[,DESIGN]) leaves the exit code of eqcheck
# in $(EQUIV_DIR)/LEVEL.NAME/status, 0 only for a proof; DESIGN is the
# design description whose RTL it takes, the level's own by default
prove = rm -rf $(EQUIV_DIR)/$(1).$(3) && mkdir -p $(EQUIV_DIR)/$(1).$(3) && \
  if GATESYN=$(GATESYN) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_RESET=$(EQUIV_RESET_$(1)) \
      tclsh tools/equiv.tcl $(1) $(or $(4),$(call design_json,$(1))) $(2) $(call equiv_hints,$(1)) $(EQUIV_DIR)/$(1).$(3) \
      > $(EQUIV_DIR)/$(1).$(3)/prepare.log 2>&1; then \
    ( cd "$$(cd $(EQUIV_DIR)/$(1).$(3) && pwd -P)" && $(EQCHECK) --config job.yaml > proof.out 2>&1; echo $$? > status ); \
  else \
    echo "Verdict: no job, see prepare.log" > $(EQUIV_DIR)/$(1).$(3)/proof.out; echo 5 > $(EQUIV_DIR)/$(1).$(3)/status; \
  fi

# the verdict of a proof, with its exit code
proof_verdict = grep -h "Verdict:" $(EQUIV_DIR)/$(1).$(2)/proof.out | tail -1 | sed 's/.*Verdict: //'; \
  exit $$(cat $(EQUIV_DIR)/$(1).$(2)/status)

# the netlist of a stage database, without taps and fill
# $(call stage_netlist,LEVEL,DATABASE,NETLIST)
stage_netlist = LEVEL=$(1) FLOW_IN=$(2) FLOW_OUT=$(basename $(3)) FLOW_BUILD=$(BUILD) NETLIST=$(3) \
  $(LAYPNR) -exit -no_splash -threads $(EQUIV_THREADS) checks/write_netlist.tcl > $(basename $(3)).log 2>&1

# equiv-synth-LEVEL proves the synthesized netlist, equiv-place-LEVEL the
# placed one
define equiv_rules
equiv-synth-$(1): synth-$(1)
	@$$(call prove,$(1),$$(BUILD)/$(1)/synth.v,synth)
	@$$(call proof_verdict,$(1),synth)

equiv-place-$(1): place-$(1)
	@mkdir -p $$(EQUIV_DIR)
	$$(call stage_netlist,$(1),$$(BUILD)/$(1)/8_place.odb,$$(EQUIV_DIR)/$(1).8_place.v)
	@$$(call prove,$(1),$$(EQUIV_DIR)/$(1).8_place.v,place)
	@$$(call proof_verdict,$(1),place)

.PHONY: equiv-synth-$(1) equiv-place-$(1)
endef
$(foreach level,rts_slice rts_bufmgr linth_rts,$(eval $(call equiv_rules,$(level))))
