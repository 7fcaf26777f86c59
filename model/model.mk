# protocol models, run by hand: make model

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_SECONDS := 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_NAMES :=

model_default_goal := $(.DEFAULT_GOAL)

# each constant is set on its own line of the const block, and the run stops
# when a name is not found there
model_constants = $(if $(1),$(foreach setting,$(1), \
  sed -i 's/^  $(firstword $(subst =, ,$(setting))) : .*;/  $(firstword $(subst =, ,$(setting))) : $(lastword $(subst =, ,$(setting)));/' $(2) && \
  grep -q '^  $(firstword $(subst =, ,$(setting))) : $(lastword $(subst =, ,$(setting)));' $(2) &&) true)

# $(call model_run,NAME,MODEL,THREADS,EXPECTED,CONSTANTS)
# EXPECTED is pass, or a line that the checker must print as it fails.
define model_run
MODEL_NAMES += $(1)
$(MODEL_BUILD)/$(1).log: $(MODEL_DIR)/$(2).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m
	$(call model_constants,$(5),$(MODEL_BUILD)/$(1).m)
	$(RUMUR) --quiet --threads $(3) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1; status=$$$$?; \
	if [ '$(4)' = pass ]; then \
	  [ $$$$status -eq 0 ] || { tail -40 $(MODEL_BUILD)/$(1).out; echo "model $(1): FAIL"; exit 1; }; \
	elif [ $$$$status -ne 1 ] || ! grep -qF -- '$(4)' $(MODEL_BUILD)/$(1).out; then \
	  tail -40 $(MODEL_BUILD)/$(1).out; echo "model $(1): FAIL, expected: $(4)"; exit 1; \
	fi
	@grep -h 'states, ' $(MODEL_BUILD)/$(1).out | sed 's/^[[:space:]]*/model $(1): $(if $(filter pass,$(4)),pass,fails as expected), /'
	@mv $(MODEL_BUILD)/$(1).out $$@
endef

# the design's configurations
$(eval $(call model_run,buffers,buffers,2,pass,))
$(eval $(call model_run,slice_base_deep,slice_pipe,2,pass,WAIT_BOUND=7))
$(eval $(call model_run,slice_revised_deep,slice_pipe,2,pass,REVISED=true WAIT_BOUND=7))
$(eval $(call model_run,slice_base_wide,slice_pipe,4,pass,CONTEXTS=2 FRAGMENTS=2 REST_CHECK=false))
$(eval $(call model_run,slice_revised_wide,slice_pipe,4,pass,REVISED=true CONTEXTS=2 FRAGMENTS=2 REST_CHECK=false))
$(eval $(call model_run,slice_revised_errored,slice_pipe,4,pass,REVISED=true ERRORS=true REST_CHECK=false WAIT_BOUND=7))

# The sweep candidate's wait under the design's guard of 8 cycles. Each bound
# is the smallest that holds, and the short run one cycle below it must fail.
# The ports runs take any descriptors on two ports with one context to visit,
# the contexts runs two contexts to visit on one port, and the load runs two
# contexts to visit in one tick while port 1 sends at its full rate.
bound_ports := PORTS=2 LOAD_CONTEXTS=2 FRAGMENTS=2 TIMEOUT_MAX=1 PATIENCE=8 REST_CHECK=false
bound_contexts := CONTEXTS=2 FRAGMENTS=2 TIMEOUT_MAX=1 PATIENCE=8 REST_CHECK=false
bound_load := PORTS=2 CONTEXTS=2 LOAD_CONTEXTS=2 LOAD_STREAM=true TICKS=1 FRAGMENTS=1 TIMEOUT_MAX=1 PATIENCE=8 \
  REST_CHECK=false
bound_failure := a sweep candidate goes unclaimed too long
$(eval $(call model_run,slice_base_bound_ports,slice_pipe,4,pass,$(bound_ports) WAIT_BOUND=13))
$(eval $(call model_run,slice_revised_bound_ports,slice_pipe,4,pass,$(bound_ports) REVISED=true WAIT_BOUND=13))
$(eval $(call model_run,slice_base_bound_contexts,slice_pipe,4,pass,$(bound_contexts) WAIT_BOUND=14))
$(eval $(call model_run,slice_revised_bound_contexts,slice_pipe,4,pass,$(bound_contexts) REVISED=true WAIT_BOUND=14))
$(eval $(call model_run,slice_base_bound_load,slice_pipe,4,pass,$(bound_load) WAIT_BOUND=14))
$(eval $(call model_run,slice_revised_bound_load,slice_pipe,4,pass,$(bound_load) REVISED=true WAIT_BOUND=14))
$(eval $(call model_run,slice_base_bound_ports_short,slice_pipe,4,$(bound_failure),$(bound_ports) WAIT_BOUND=12))
$(eval $(call model_run,slice_revised_bound_ports_short,slice_pipe,4,$(bound_failure),$(bound_ports) REVISED=true WAIT_BOUND=12))
$(eval $(call model_run,slice_base_bound_contexts_short,slice_pipe,4,$(bound_failure),$(bound_contexts) WAIT_BOUND=13))
$(eval $(call model_run,slice_revised_bound_contexts_short,slice_pipe,4,$(bound_failure),$(bound_contexts) REVISED=true WAIT_BOUND=13))
$(eval $(call model_run,slice_base_bound_load_short,slice_pipe,4,$(bound_failure),$(bound_load) WAIT_BOUND=13))
$(eval $(call model_run,slice_revised_bound_load_short,slice_pipe,4,$(bound_failure),$(bound_load) REVISED=true WAIT_BOUND=13))

# Release 1.2's metal-only change: the guard fires in the candidate's fourth
# cycle of waiting. The same three kinds of run, and the short runs below
# each bound, under both policies.
guard4 = $(subst PATIENCE=8,PATIENCE=4,$(1))
$(eval $(call model_run,slice_base_guard4_ports,slice_pipe,4,pass,$(call guard4,$(bound_ports)) WAIT_BOUND=9))
$(eval $(call model_run,slice_revised_guard4_ports,slice_pipe,4,pass,$(call guard4,$(bound_ports)) REVISED=true WAIT_BOUND=9))
$(eval $(call model_run,slice_base_guard4_contexts,slice_pipe,4,pass,$(call guard4,$(bound_contexts)) WAIT_BOUND=10))
$(eval $(call model_run,slice_revised_guard4_contexts,slice_pipe,4,pass,$(call guard4,$(bound_contexts)) REVISED=true WAIT_BOUND=10))
$(eval $(call model_run,slice_base_guard4_load,slice_pipe,4,pass,$(call guard4,$(bound_load)) WAIT_BOUND=10))
$(eval $(call model_run,slice_revised_guard4_load,slice_pipe,4,pass,$(call guard4,$(bound_load)) REVISED=true WAIT_BOUND=10))
$(eval $(call model_run,slice_base_guard4_ports_short,slice_pipe,4,$(bound_failure),$(call guard4,$(bound_ports)) WAIT_BOUND=8))
$(eval $(call model_run,slice_revised_guard4_ports_short,slice_pipe,4,$(bound_failure),$(call guard4,$(bound_ports)) REVISED=true WAIT_BOUND=8))
$(eval $(call model_run,slice_base_guard4_contexts_short,slice_pipe,4,$(bound_failure),$(call guard4,$(bound_contexts)) WAIT_BOUND=9))
$(eval $(call model_run,slice_revised_guard4_contexts_short,slice_pipe,4,$(bound_failure),$(call guard4,$(bound_contexts)) REVISED=true WAIT_BOUND=9))
$(eval $(call model_run,slice_base_guard4_load_short,slice_pipe,4,$(bound_failure),$(call guard4,$(bound_load)) WAIT_BOUND=9))
$(eval $(call model_run,slice_revised_guard4_load_short,slice_pipe,4,$(bound_failure),$(call guard4,$(bound_load)) REVISED=true WAIT_BOUND=9))

# Release 1.0.1 held out only the candidate's port, let no guard fire while
# another was armed and wrote back in turn. Its candidate waits without bound
# in the load runs, where no claim ever issues once port 1 keeps both entries.
release_1_0_1 := GUARD_STOPS_MERGE=false GUARD_TAKES_OVER=false WRITEBACK_FOR_CANDIDATE=false
$(eval $(call model_run,slice_release_1_0_1_load,slice_pipe,4,$(bound_failure),$(bound_load) $(release_1_0_1) WAIT_BOUND=40))

# Each of these leaves out one rule that the design keeps and must fail on the
# check that the rule protects. One thread gives the same counterexample every
# time, and two buffers make the free list empty when the splice arrives.
$(eval $(call model_run,buffers_unordered_slice,buffers,1,a spliced chain has an unwritten link,LINK_FIRST=false BUFFERS=2))
$(eval $(call model_run,buffers_unordered_top,buffers,1,a spliced chain has an unwritten link,BANK_FIFO=false BUFFERS=2))
$(eval $(call model_run,slice_port_rule,slice_pipe,1,cover "a claim collides with the sweep" not hit,SAME_KEY_CLAIM=false))
$(eval $(call model_run,slice_yield_keeps_deadline,slice_pipe,1,invariant "a walk leaves no frame open past its deadline" failed,REVISED=true YIELD_DEADLINE=false))
$(eval $(call model_run,slice_early_release,slice_pipe,1,the wheel unit links a released entry,PUSH_OUTSTANDING_IN_S5=false))
$(eval $(call model_run,slice_yield_not_counted,slice_pipe,1,a sweep candidate goes unclaimed too long,REVISED=true YIELD_WAITS=false WAIT_BOUND=7))

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))
.PHONY: model

.DEFAULT_GOAL := $(model_default_goal)
