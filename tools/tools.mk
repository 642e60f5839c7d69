# Tool commands for the Makefile. Only this folder names the tools.

THREADS ?= 8

# synthesis: gatesyn reads the script, then LEVEL RTL_LIST OUT_DIR
SYNTH = THREADS=$(THREADS) gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# place and route: laypnr runs one flow script and exits
PNR = laypnr -threads $(THREADS) -no_splash -exit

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
