# Slice throughput at the ends of the accepted LOCK_ENTRIES range, outside
# sign-off: the bench's workload run on a copy of the RTL and the model with
# the parameter's default changed, since the bench overrides no parameter.
THROUGHPUT := build/throughput
THROUGHPUT_ENTRIES := 24 80
ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
slice_json = designs/rts_slice.json
slice_sources = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(slice_json)")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: throughput
throughput: $(foreach entries,$(THROUGHPUT_ENTRIES),$(THROUGHPUT)/$(entries)/workload.log)
	@for entries in $(THROUGHPUT_ENTRIES); do \
	  printf 'LOCK_ENTRIES %s: ' $$entries; grep -h '^FIGURE frags_per_cycle' $(THROUGHPUT)/$$entries/workload.log; \
	  grep -q '^BENCH PASS' $(THROUGHPUT)/$$entries/workload.log || { echo "LOCK_ENTRIES $$entries: workload failed"; exit 1; }; \
	done

$(THROUGHPUT)/%/workload.log: $(call stamp,$(slice_sources) tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v tb/macros/fakeram7_64x21.v)
	rm -rf $(@D) && mkdir -p $(@D)/src
	for file in $(slice_sources); do \
	  sed 's/parameter int LOCK_ENTRIES = [0-9]*/parameter int LOCK_ENTRIES = $*/' $$file > $(@D)/src/$$(basename $$file); \
	done
	$(call bench_sim,$@,rts_slice_tb,$(addprefix $(@D)/src/,$(notdir $(slice_sources))) \
	  tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v tb/macros/fakeram7_64x21.v $(ICG_MODEL) +test=workload +period_ns=0.851)
