# Tool commands for the Makefile. Only this folder names the tools.

THREADS ?= 8

# synthesis: gatesyn reads the script, then LEVEL RTL_LIST OUT_DIR
SYNTH = THREADS=$(THREADS) gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# place and route: laypnr runs one flow script and exits, with the hooks of
# tools/pnr_hooks.tcl
FLOW_HOOKS = tools/pnr_hooks.tcl
PNR = env FLOW_HOOKS=$(FLOW_HOOKS) laypnr -threads $(THREADS) -no_splash -exit

# simulation and equivalence
SIM = poppy sim
EQUIV = eqcheck

PYTHON ?= python3

# one shard unit synthesized alone against port budgets of 200 ps
UNIT_SYNTH = THREADS=$(THREADS) gatesyn tools/unit_synth.tcl

# gate-level simulation of netlists: no specify blocks, so every cell is zero
# delay, and units for the models and netlists that set none
SIM_THREADS ?= 4
SIM_GATE = $(SIM) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS)

# $(call sim_gate_options,TOP,INCLUDE_DIRS,DEFINES,CELL_LIBRARIES)
sim_gate_options = --top $(1) $(addprefix -I ,$(2)) $(addprefix -D ,$(3)) $(addprefix -v ,$(4))

# RTL benches run by sims.mk, with the same options less -nospecify
SIM_RTL = $(SIM) --timescale 1ns/1ps --threads $(SIM_THREADS)

# $(call sim_parameters,NAME=VALUE ...) sets parameters of the bench's top
sim_parameters = $(addprefix -G ,$(1))

# RTL coverage. poppy verilate takes --coverage-line but builds no counts
# ("%Warning-PVCOVER: counts of coverage are not built: the file is written
# without points", poppy 2026-12-14), so this build runs Verilator itself.
# coverage.mk sets the top, the build folder and the file list. C++ at -O1
# builds in about 3 minutes where the default -Os took 4.2, and runs no slower.
COVERAGE_THREADS ?= 4
COVERAGE_BUILD = verilator --binary --timing --coverage-line -Wno-fatal -j $(COVERAGE_THREADS) \
	-MAKEFLAGS OPT_FAST=-O1 --top-module $(COVERAGE_TOP) --Mdir $(COVERAGE_MODEL) -o bench -f $(COVERAGE_LIST)
COVERAGE_BINARY = $(COVERAGE_MODEL)/bench
# a run writes its counts to the file named after this plusarg
COVERAGE_DATA_ARG = +verilator+coverage+file+

# flow checks (PNR at CHECK_THREADS) and equivalence, four threads each, so
# that they can run beside a layout run
CHECK_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_RUN = $(PYTHON) tools/equiv/equiv.py --threads $(EQUIV_THREADS)
