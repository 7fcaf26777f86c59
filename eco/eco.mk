# revised RTL, a patched copy of the frozen one

BUILD ?= build/flow
ECO_PATCH := eco/revised_policy.patch
ECO_RTL := $(BUILD)/eco/rtl
ECO_SOURCES := $(shell find rtl -type f -name '*.sv')

# $(call apply_patch,SOURCE,FOLDER,PATCH) copies SOURCE to FOLDER/rtl and
# patches it there. patch stops on a hunk that needs fuzz, so a patch that no
# longer fits its RTL fails here rather than landing in the wrong place.
define apply_patch
	rm -rf $(2)/rtl
	mkdir -p $(2)/rtl
	cp -r $(1)/. $(2)/rtl
	patch --directory=$(2) --strip=1 --fuzz=0 --forward --batch --no-backup-if-mismatch \
	  --reject-file=- < $(3) > $(2)/rtl/patch.log 2>&1 || { cat $(2)/rtl/patch.log; rm -rf $(2)/rtl; exit 1; }
	! grep -q 'offset\|fuzz' $(2)/rtl/patch.log || { cat $(2)/rtl/patch.log; rm -rf $(2)/rtl; exit 1; }
	touch $(2)/rtl/applied
endef

$(ECO_RTL)/applied: $(ECO_PATCH) $(ECO_SOURCES) eco/eco.mk
	$(call apply_patch,rtl,$(BUILD)/eco,$(ECO_PATCH))

eco-rtl: $(ECO_RTL)/applied
.PHONY: eco-rtl

# The revised policy at both ends of the accepted LOCK_ENTRIES range, outside
# sign-off: the workload and four collision runs on copies of the patched RTL,
# the model and the bench with the parameter's default changed, since the
# bench overrides no parameter. The starve run is left out, because at 24
# entries its walks outlast the bench's tick period under either policy. The
# distinct-load run brings its scan tick's successor at the specification's
# shortest interval.
ECO_ENTRIES := 24 80
ECO_ENTRIES_RUNS := workload random collide_refile yield_stream yield_lowered_timeout first_meets_expiry distinct_load
ECO_ENTRIES_BUILD := $(BUILD)/eco/entries
ECO_ICG_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_MACRO_MODELS := tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v tb/macros/fakeram7_64x21.v
eco_base_sources := $(shell $(or $(PYTHON),python3) -c 'import json; d = json.load(open("designs/rts_slice.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
eco_sources := $(patsubst rtl/slice/%,$(ECO_RTL)/slice/%,$(eco_base_sources))

$(ECO_ENTRIES_BUILD)/%/done: $(ECO_RTL)/applied $(filter-out $(ECO_RTL)/%,$(eco_sources)) $(ECO_MACRO_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)/src
	for file in $(eco_sources); do \
	  sed 's/parameter int LOCK_ENTRIES = [0-9]*/parameter int LOCK_ENTRIES = $*/' $$file > $(@D)/src/$$(basename $$file); \
	done
	for run in $(ECO_ENTRIES_RUNS); do \
	  $(call bench_sim,$(@D)/$$run.log,rts_slice_tb,+define+REVISED_POLICY $(addprefix $(@D)/src/,$(notdir $(eco_sources))) \
	    $(ECO_MACRO_MODELS) $(ECO_ICG_MODEL) +test=$$run +period_ns=0.851); \
	done
	touch $@

eco-entries: $(foreach entries,$(ECO_ENTRIES),$(ECO_ENTRIES_BUILD)/$(entries)/done)
	@status=0; for entries in $(ECO_ENTRIES); do for run in $(ECO_ENTRIES_RUNS); do \
	  log=$(ECO_ENTRIES_BUILD)/$$entries/$$run.log; \
	  printf 'LOCK_ENTRIES %s, %s: %s %s\n' $$entries $$run "$$(tail -n 20 $$log | grep -h '^BENCH' | tail -n 1)" \
	    "$$(grep -h '^FIGURE frags_per_cycle' $$log)"; \
	  tail -n 20 $$log | grep -q '^BENCH PASS' || status=1; \
	done; done; exit $$status
.PHONY: eco-entries

# The sweep under fragments on distinct contexts (review row R22): the slice
# bench's distinct_load run of both policies at five lock-table sizes, with
# tick 5 at the shortest interval of the slice chapter and at the PON frame.
# A run that misses stays in the table and fails the target.
SWEEP_LOAD := $(BUILD)/sweep_load
SWEEP_LOAD_ENTRIES := 24 32 48 64 80
SWEEP_LOAD_INTERVALS := 65536 146875
SWEEP_LOAD_POLICIES := base revised
sweep_load_sources = $(if $(filter revised,$(1)),$(eco_sources),$(eco_base_sources))
sweep_load_logs := $(foreach policy,$(SWEEP_LOAD_POLICIES),$(foreach entries,$(SWEEP_LOAD_ENTRIES), \
  $(foreach interval,$(SWEEP_LOAD_INTERVALS),$(SWEEP_LOAD)/$(policy)/$(entries)/$(interval).log)))

# $(call sweep_load_copy,POLICY,ENTRIES)
define sweep_load_copy
$(SWEEP_LOAD)/$(1)/$(2)/src/done: $(ECO_RTL)/applied $(eco_base_sources) $(ECO_MACRO_MODELS)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	for file in $(call sweep_load_sources,$(1)); do \
	  sed 's/parameter int LOCK_ENTRIES = [0-9]*/parameter int LOCK_ENTRIES = $(2)/' $$$$file > $$(@D)/$$$$(basename $$$$file); \
	done
	touch $$@
endef

# $(call sweep_load_run,POLICY,ENTRIES,INTERVAL)
define sweep_load_run
$(SWEEP_LOAD)/$(1)/$(2)/$(3).log: $(SWEEP_LOAD)/$(1)/$(2)/src/done
	-$$(call bench_sim,$$@,rts_slice_tb,$(if $(filter revised,$(1)),+define+REVISED_POLICY) \
	  $(addprefix $(SWEEP_LOAD)/$(1)/$(2)/src/,$(notdir $(call sweep_load_sources,$(1)))) \
	  $(ECO_MACRO_MODELS) $(ECO_ICG_MODEL) +test=distinct_load +period_ns=0.851 +load_tick_cycles=$(3) +visit_report)
	@grep -q '^BENCH \(PASS\|FAIL\)' $$@ || { tail -n 20 $$@; echo "$$@: the run did not end"; rm -f $$@; exit 1; }
endef

$(foreach policy,$(SWEEP_LOAD_POLICIES),$(foreach entries,$(SWEEP_LOAD_ENTRIES), \
  $(eval $(call sweep_load_copy,$(policy),$(entries))) \
  $(foreach interval,$(SWEEP_LOAD_INTERVALS),$(eval $(call sweep_load_run,$(policy),$(entries),$(interval))))))

sweep-load: $(sweep_load_logs)
	$(or $(PYTHON),python3) checks/sweep_load.py $(sweep_load_logs)
.PHONY: sweep-load

# The same load through tick 512, which cascades a full level-1 slot of
# 1,024 keys and then scans (review row R37), at both ends of the accepted
# range with tick 513 at the shortest interval, judged as tick 4 is above.
CASCADE_LOAD_ENTRIES := 24 80
CASCADE_LOAD_INTERVAL := 65536
cascade_load_logs := $(foreach policy,$(SWEEP_LOAD_POLICIES),$(foreach entries,$(CASCADE_LOAD_ENTRIES), \
  $(SWEEP_LOAD)/cascade/$(policy)/$(entries)/$(CASCADE_LOAD_INTERVAL).log))

# $(call cascade_load_run,POLICY,ENTRIES)
define cascade_load_run
$(SWEEP_LOAD)/cascade/$(1)/$(2)/$(CASCADE_LOAD_INTERVAL).log: $(SWEEP_LOAD)/$(1)/$(2)/src/done
	mkdir -p $$(@D)
	-$$(call bench_sim,$$@,rts_slice_tb,$(if $(filter revised,$(1)),+define+REVISED_POLICY) \
	  $(addprefix $(SWEEP_LOAD)/$(1)/$(2)/src/,$(notdir $(call sweep_load_sources,$(1)))) \
	  $(ECO_MACRO_MODELS) $(ECO_ICG_MODEL) +test=cascade_load +period_ns=0.851 \
	  +load_tick_cycles=$(CASCADE_LOAD_INTERVAL) +visit_report)
	@grep -q '^BENCH \(PASS\|FAIL\)' $$@ || { tail -n 20 $$@; echo "$$@: the run did not end"; rm -f $$@; exit 1; }
endef

$(foreach policy,$(SWEEP_LOAD_POLICIES),$(foreach entries,$(CASCADE_LOAD_ENTRIES), \
  $(eval $(call cascade_load_run,$(policy),$(entries)))))

cascade-load: $(cascade_load_logs)
	$(or $(PYTHON),python3) checks/sweep_load.py $(cascade_load_logs)
.PHONY: cascade-load

# The same check on edited copies of one run's log: each must be caught, and
# the unedited copy and one whose loss sits exactly at the bound must pass.
SWEEP_LOAD_FAULT_LOG := $(SWEEP_LOAD)/revised/80/65536.log

sweep-load-fault: $(SWEEP_LOAD_FAULT_LOG)
	rm -rf $(SWEEP_LOAD)/fault
	$(or $(PYTHON),python3) checks/sweep_load_fault.py $(SWEEP_LOAD_FAULT_LOG) $(SWEEP_LOAD)/fault
.PHONY: sweep-load-fault
