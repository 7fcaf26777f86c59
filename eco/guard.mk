# Release 1.2's metal-only change: the starvation guard fires after 4 cycles
# of waiting. rtl/ keeps the spin's RTL, and the patch goes onto copies of
# the RTL and of the reference model of both revisions.
GUARD_PATCH := eco/guard_wait.patch
GUARD_MODEL := model/slice/rts_slice_model.sv
GUARD := $(BUILD)/guard
GUARD_ECO := $(BUILD)/guard_eco

# $(call guard_apply,SOURCE,FOLDER) puts the model beside the copy of SOURCE
# so that one patch reaches both
define guard_apply
	rm -rf $(2)/model
	mkdir -p $(2)/model/slice
	cp $(GUARD_MODEL) $(2)/model/slice/
	$(call apply_patch,$(1),$(2),$(GUARD_PATCH))
endef

$(GUARD)/rtl/applied: $(GUARD_PATCH) $(GUARD_MODEL) $(ECO_SOURCES) eco/eco.mk eco/guard.mk
	$(call guard_apply,rtl,$(GUARD))

$(GUARD_ECO)/rtl/applied: $(ECO_RTL)/applied $(GUARD_PATCH) $(GUARD_MODEL) eco/guard.mk
	$(call guard_apply,$(ECO_RTL),$(GUARD_ECO))

guard-rtl: $(GUARD)/rtl/applied $(GUARD_ECO)/rtl/applied
.PHONY: guard-rtl

# Trials of the slice bench. A variant is the RTL and model as they are
# (before) or patched (guard); the policy picks the revision. Every point is
# a copy with the LOCK_ENTRIES default changed, as in checks/throughput.mk.
GUARD_TRIALS := $(BUILD)/guard_trials
GUARD_ENTRIES := 24 80
GUARD_POLICIES := base revised
GUARD_VARIANTS := before guard

guard_sources_in = $(patsubst model/slice/%,$(1)/model/slice/%,$(patsubst rtl/%,$(1)/rtl/%,$(eco_base_sources)))
sources_before_base = $(eco_base_sources)
sources_before_revised = $(eco_sources)
sources_guard_base = $(call guard_sources_in,$(GUARD))
sources_guard_revised = $(call guard_sources_in,$(GUARD_ECO))
ready_before_base :=
ready_before_revised := $(ECO_RTL)/applied
ready_guard_base := $(GUARD)/rtl/applied
ready_guard_revised := $(GUARD_ECO)/rtl/applied

# $(call guard_point,VARIANT,POLICY,ENTRIES)
define guard_point
$(GUARD_TRIALS)/$(1)/$(2)/$(3)/src/done: $(ready_$(1)_$(2)) $(eco_base_sources) $(ECO_MACRO_MODELS)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	for file in $(sources_$(1)_$(2)); do \
	  sed 's/parameter int LOCK_ENTRIES = [0-9]*/parameter int LOCK_ENTRIES = $(3)/' $$$$file > $$(@D)/$$$$(basename $$$$file); \
	done
	touch $$@
endef

# $(call guard_run,VARIANT,POLICY,ENTRIES,LOG,PLUSARGS) runs one case into
# LOG under the variant's folder. A failed bench still leaves its log for
# the tables, and a run that did not end leaves none.
define guard_run
$(GUARD_TRIALS)/$(1)/$(4): $(GUARD_TRIALS)/$(1)/$(2)/$(3)/src/done
	mkdir -p $$(@D)
	-$$(call bench_sim,$$@,rts_slice_tb,$(if $(filter revised,$(2)),+define+REVISED_POLICY) \
	  $(addprefix $(GUARD_TRIALS)/$(1)/$(2)/$(3)/src/,$(notdir $(sources_$(1)_$(2)))) \
	  $(ECO_MACRO_MODELS) $(ECO_ICG_MODEL) +period_ns=0.851 $(5))
	@grep -q '^BENCH \(PASS\|FAIL\)' $$@ || { tail -n 20 $$@; echo "$$@: the run did not end"; rm -f $$@; exit 1; }
endef

# the eco-entries set with the latency case and the guard's load case
GUARD_CASES := $(sort $(ECO_ENTRIES_RUNS) latency takeover_load guard_held_key)

$(foreach variant,$(GUARD_VARIANTS),$(foreach policy,$(GUARD_POLICIES),$(foreach entries,$(SWEEP_LOAD_ENTRIES), \
  $(eval $(call guard_point,$(variant),$(policy),$(entries))))))
$(foreach variant,$(GUARD_VARIANTS),$(foreach policy,$(GUARD_POLICIES),$(foreach entries,$(GUARD_ENTRIES), \
  $(foreach case,$(GUARD_CASES), \
    $(eval $(call guard_run,$(variant),$(policy),$(entries),$(policy)/$(entries)/$(case).log,+test=$(case)))))))

guard_logs = $(foreach policy,$(GUARD_POLICIES),$(foreach entries,$(GUARD_ENTRIES), \
  $(foreach case,$(2),$(GUARD_TRIALS)/$(1)/$(policy)/$(entries)/$(case).log)))

# one line a run: its verdict and the figures named, with a missing figure
# shown as missing
guard_table = for log in $(1); do \
	  printf '%s: %s' $$log "$$(tail -n 20 $$log | grep -h '^BENCH' | tail -n 1)"; \
	  for figure in $(2); do printf ', %s %s' $$figure "$$(grep -h "^FIGURE $$figure " $$log | cut -d' ' -f3 | grep . || echo missing)"; done; \
	  echo; \
	done

# Throughput and link latency of the patched copies. A workload under 0.99
# fragments a cycle or a link write later than 7 cycles fails.
guard-throughput: $(call guard_logs,guard,workload latency)
	@$(call guard_table,$(filter %workload.log,$^),frags_per_cycle)
	@$(call guard_table,$(filter %latency.log,$^),link_latency_cycles)
	@status=0; for log in $^; do \
	  tail -n 20 $$log | grep -q '^BENCH PASS' || status=1; \
	  case $$log in \
	    *workload.log) awk '/^FIGURE frags_per_cycle / { found = 1; if ($$3 < 0.99) bad = 1 } END { exit !found || bad }' $$log || status=1;; \
	    *latency.log) awk '/^FIGURE link_latency_cycles / { found = 1; if ($$3 > 7) bad = 1 } END { exit !found || bad }' $$log || status=1;; \
	  esac; \
	done; exit $$status

guard-entries: $(call guard_logs,guard,$(ECO_ENTRIES_RUNS))
	@$(call guard_table,$^,)
	@status=0; for log in $^; do tail -n 20 $$log | grep -q '^BENCH PASS' || status=1; done; exit $$status

# Review row R38: the merge cycles that guards cost, before and after the
# patch, on the sustained workload and on the takeover load's scan tick.
guard-cost: $(foreach variant,$(GUARD_VARIANTS),$(call guard_logs,$(variant),workload takeover_load))
	@$(call guard_table,$(filter %workload.log,$^),frags_per_cycle guard_fires guard_stop_cycles guard_hold_cycles)
	@$(call guard_table,$(filter %takeover_load.log,$^),scan_tick_work_cycles scan_tick_frags_per_cycle \
	  scan_tick_guard_fires scan_tick_guard_stop_cycles scan_tick_guard_hold_cycles)
	@status=0; for log in $^; do \
	  tail -n 20 $$log | grep -q '^BENCH PASS' || status=1; \
	  grep -q '^FIGURE \(scan_tick_\)\?guard_stop_cycles ' $$log || status=1; \
	done; exit $$status

# The pipeline model's counterexample at the guard's bound, as a bench case,
# on the RTL as it is and on the patched copies
guard-held-key: $(foreach variant,$(GUARD_VARIANTS),$(call guard_logs,$(variant),guard_held_key))
	@for log in $^; do printf '%s: %s: %s\n' $$log "$$(grep -h '^round' $$log | tr '\n' ' ')" \
	  "$$(tail -n 20 $$log | grep -h '^BENCH' | tail -n 1)"; done
	@status=0; for log in $^; do tail -n 20 $$log | grep -q '^BENCH PASS' || status=1; done; exit $$status

.PHONY: guard-throughput guard-entries guard-cost guard-held-key

# make sweep-load and make cascade-load on the patched copies, judged by the
# same check
guard_sweep_logs := $(foreach policy,$(SWEEP_LOAD_POLICIES),$(foreach entries,$(SWEEP_LOAD_ENTRIES), \
  $(foreach interval,$(SWEEP_LOAD_INTERVALS),$(GUARD_TRIALS)/guard/$(policy)/$(entries)/$(interval).log)))
guard_cascade_logs := $(foreach policy,$(SWEEP_LOAD_POLICIES),$(foreach entries,$(CASCADE_LOAD_ENTRIES), \
  $(GUARD_TRIALS)/guard/cascade/$(policy)/$(entries)/$(CASCADE_LOAD_INTERVAL).log))

$(foreach policy,$(SWEEP_LOAD_POLICIES),$(foreach entries,$(SWEEP_LOAD_ENTRIES),$(foreach interval,$(SWEEP_LOAD_INTERVALS), \
  $(eval $(call guard_run,guard,$(policy),$(entries),$(policy)/$(entries)/$(interval).log, \
    +test=distinct_load +load_tick_cycles=$(interval) +visit_report)))))
$(foreach policy,$(SWEEP_LOAD_POLICIES),$(foreach entries,$(CASCADE_LOAD_ENTRIES), \
  $(eval $(call guard_run,guard,$(policy),$(entries),cascade/$(policy)/$(entries)/$(CASCADE_LOAD_INTERVAL).log, \
    +test=cascade_load +load_tick_cycles=$(CASCADE_LOAD_INTERVAL) +visit_report))))

guard-sweep-load: $(guard_sweep_logs)
	$(or $(PYTHON),python3) checks/sweep_load.py $(guard_sweep_logs)

guard-cascade-load: $(guard_cascade_logs)
	$(or $(PYTHON),python3) checks/sweep_load.py $(guard_cascade_logs)

.PHONY: guard-sweep-load guard-cascade-load

# The top bench's sustained workload on each revision's patched copy, at
# the design's size. The revised top is the base top's file list with the
# revised copy's RTL and the policy's define, as design_eco.json lists it.
GUARD_TOP_MACRO_MODELS := $(ECO_MACRO_MODELS) tb/macros/fakeregfile_128x64.v
guard_top_base := $(shell $(or $(PYTHON),python3) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
guard_top_sources = $(patsubst model/slice/%,$(1)/model/slice/%,$(patsubst rtl/%,$(1)/rtl/%,$(guard_top_base)))

# $(call guard_top_run,POLICY,FOLDER)
define guard_top_run
$(GUARD_TRIALS)/top/$(1)/workload.log: $(2)/rtl/applied $(guard_top_base) $(GUARD_TOP_MACRO_MODELS)
	mkdir -p $$(@D)
	-$$(call bench_sim,$$@,linth_rts_tb,$(if $(filter revised,$(1)),+define+REVISED_POLICY) \
	  $(call guard_top_sources,$(2)) $(GUARD_TOP_MACRO_MODELS) $(ECO_ICG_MODEL) +period_ns=0.851 +test=workload)
	@grep -q '^BENCH \(PASS\|FAIL\)' $$@ || { tail -n 20 $$@; echo "$$@: the run did not end"; rm -f $$@; exit 1; }
endef

$(eval $(call guard_top_run,base,$(GUARD)))
$(eval $(call guard_top_run,revised,$(GUARD_ECO)))

guard-top: $(GUARD_TRIALS)/top/base/workload.log $(GUARD_TRIALS)/top/revised/workload.log
	@$(call guard_table,$^,frags_per_cycle)
	@status=0; for log in $^; do \
	  tail -n 20 $$log | grep -q '^BENCH PASS' || status=1; \
	  awk '/^FIGURE frags_per_cycle / { found = 1; if ($$3 < 3.96) bad = 1 } END { exit !found || bad }' $$log || status=1; \
	done; exit $$status
.PHONY: guard-top

# The whole bench lists of both benches, as the design descriptions give
# them, at the design's size: on the patched copies, and on the RTL and model
# as they are, which shows that the figures added to the benches change no
# verdict of the spin.
guard_bench_lines = $(shell $(or $(PYTHON),python3) -c 'import json, sys; print(" ".join(line.replace(" ", "@").replace(",", "%") for line in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
eco_top_base := $(shell $(or $(PYTHON),python3) -c 'import json; d = json.load(open("design_eco.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
bench_files_before_base_rts_slice_tb = $(sources_before_base)
bench_files_before_revised_rts_slice_tb = $(sources_before_revised)
bench_files_guard_base_rts_slice_tb = $(sources_guard_base)
bench_files_guard_revised_rts_slice_tb = $(sources_guard_revised)
bench_files_before_base_linth_rts_tb = $(guard_top_base)
bench_files_before_revised_linth_rts_tb = $(eco_top_base)
bench_files_guard_base_linth_rts_tb = $(call guard_top_sources,$(GUARD))
bench_files_guard_revised_linth_rts_tb = $(call guard_top_sources,$(GUARD_ECO))
bench_json_base_rts_slice_tb := designs/rts_slice.json
bench_json_revised_rts_slice_tb := designs/rts_slice_eco.json
bench_json_base_linth_rts_tb := design.json
bench_json_revised_linth_rts_tb := design_eco.json

guard_comma := ,

# $(call guard_bench_run,VARIANT,POLICY,TOP,NUMBER,PLUSARGS), with the
# plusargs' spaces and commas carried as @ and %
define guard_bench_run
$(GUARD_TRIALS)/bench/$(1)/$(2)/$(3)_$(4).log: $(ready_$(1)_$(2)) $(bench_files_before_base_$(3)) $(GUARD_TOP_MACRO_MODELS)
	mkdir -p $$(@D)
	-$$(call bench_sim,$$@,$(3),$(if $(filter revised,$(2)),+define+REVISED_POLICY) $(bench_files_$(1)_$(2)_$(3)) \
	  $(GUARD_TOP_MACRO_MODELS) $(ECO_ICG_MODEL) +period_ns=0.851 $(subst %,$$(guard_comma),$(subst @, ,$(5))))
	@grep -q '^BENCH \(PASS\|FAIL\)' $$@ || { tail -n 20 $$@; echo "$$@: the run did not end"; rm -f $$@; exit 1; }
guard_bench_logs_$(1) += $(GUARD_TRIALS)/bench/$(1)/$(2)/$(3)_$(4).log
endef

$(foreach policy,$(GUARD_POLICIES),$(foreach top,rts_slice_tb linth_rts_tb, \
  $(eval bench_lines_$(policy)_$(top) := $(call guard_bench_lines,$(bench_json_$(policy)_$(top))))))
$(foreach variant,$(GUARD_VARIANTS),$(foreach policy,$(GUARD_POLICIES),$(foreach top,rts_slice_tb linth_rts_tb, \
  $(foreach line,$(bench_lines_$(policy)_$(top)), \
    $(eval $(call guard_bench_run,$(variant),$(policy),$(top),$(words $(guard_bench_logs_$(variant))),$(line)))))))

guard-bench: $(guard_bench_logs_guard)
	@status=0; for log in $^; do printf '%s: %s\n' $$log "$$(tail -n 20 $$log | grep -h '^BENCH' | tail -n 1)"; \
	  tail -n 20 $$log | grep -q '^BENCH PASS' || status=1; done; exit $$status

guard-bench-before: $(guard_bench_logs_before)
	@status=0; for log in $^; do printf '%s: %s\n' $$log "$$(tail -n 20 $$log | grep -h '^BENCH' | tail -n 1)"; \
	  tail -n 20 $$log | grep -q '^BENCH PASS' || status=1; done; exit $$status
.PHONY: guard-bench guard-bench-before
