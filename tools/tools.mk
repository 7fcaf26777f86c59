# synthesis, the router tool, the simulator and the equivalence checker
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version

# $(call synthesize,LEVEL,FOLDER,FILE_LIST)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(THREADS) $(3) > $(2)/synth.log 2>&1

# $(call layout,LEVEL,STAGE,INPUT,OUTPUT) runs flow/STAGE.tcl on INPUT and
# saves OUTPUT.odb and OUTPUT.def; extra variables go before the call
layout = LEVEL=$(1) FLOW_IN=$(3) FLOW_OUT=$(4) $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/$(2).tcl > $(4).log 2>&1

# $(call session,THREADS,SCRIPT) runs an OpenROAD Tcl script in the router tool
session = $(LAYPNR) -exit -no_splash -threads $(1) $(2)

# the commands of synthesis, layout, simulation and equivalence, for CI
.PHONY: ci-tools
ci-tools:
	@echo $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)
