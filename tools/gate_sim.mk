# the simulator: gate-level and RTL runs of tb/gate
POPPY ?= poppy
GATE_THREADS ?= 4

# /usr/bin/time adds run time and peak memory where it is installed
gate_usage = $(if $(wildcard /usr/bin/time),/usr/bin/time -o $(1)/usage.txt -f "%e s and %M KB of memory")

# $(call gate_sim,FOLDER,TOP) compiles and runs the files of FOLDER/files.f,
# with FOLDER as include path, four-state from unknown registers and
# memories, with no delays. The log is FOLDER/sim.log and the exit code
# FOLDER/status, nonzero on $error.
gate_sim = rm -f $(1)/status $(1)/usage.txt; \
  $(call gate_usage,$(1)) $(POPPY) sim -f $(1)/files.f -I $(1) --top $(2) --timescale 1ns/1ps -nospecify \
    --threads $(GATE_THREADS) > $(1)/sim.log 2>&1; echo $$? > $(1)/status

# $(call bench_sim,LOG,TOP,ARGUMENTS) compiles and runs a bench from its
# sources at once; ARGUMENTS holds the files, defines and plusargs
bench_sim = $(POPPY) sim --top $(2) --timescale 1ns/1ps --threads $(GATE_THREADS) $(3) > $(1) 2>&1
