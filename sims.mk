# Gate-level simulations of the final netlists, run as make -f sims.mk TARGET

ifeq ($(origin SIM_GATE),undefined)
include tools/tools.mk
endif

SHARD = mbo_shard
TOP = celadon_mbo
BUILD ?= build
GATE = $(BUILD)/gate
FLOW_HOME ?= /opt/orfs/flow
SHELL = /bin/bash

SHARD_NETLIST ?= $(BUILD)/$(SHARD)/final/final.v
TOP_NETLIST ?= $(BUILD)/$(TOP)/final/final.v

# models
KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELLS = $(GATE)/cells/asap7_cells.v
CLOCK_GATE = models/ICGx1_ASAP7_75t_R.sv
SHARD_MACROS = models/fakeram_256x128.v models/fakeram7_64x256.v
TOP_MACROS = models/fakeram_256x64.v models/fakeram7_256x256.v
LIBRARIES = $(CELLS) $(CLOCK_GATE)

# scan shift
PATTERN_BITS ?= 256

# memory BIST: march, mats or both; the faulty run sticks one read bit of
# shard 2's record bank 5 (BIST_STATUS flag 40)
BIST_ALGORITHMS ?= both
STUCK_MACRO = u_shard2.g_record_bank[5].u_bank.u_macro
STUCK_FLAG = flag 40 (shard 2 record bank 5)

# four-state reset: cycles checked after the release; the bad run cuts shard 0's reset
RESET_CYCLES ?= 1000
CUT_RESET = u_shard0

.PHONY: gate-sims scan-sim-shard scan-sim-top reset-sim bist-sim scan-sim-bad-run \
	scan-sim-bad reset-sim-bad bist-sim-bad scan-trace-shard scan-trace-top \
	shard-bench shard-bench-run shard-bench-bad

gate-sims: scan-sim-shard scan-sim-top reset-sim bist-sim scan-sim-bad reset-sim-bad bist-sim-bad

# A run passes when the simulator exits with 0 and the bench printed its pass
# line; a bad-input run passes when the simulator exits with an error and the
# bench printed its own fail line, so that a crash, a missing file or a run
# stopped after SIM_TIME_LIMIT seconds fails both.
# $(1) log, $(2) simulator command, $(3) bench word (SCAN, RESET, BIST)
SIM_TIME_LIMIT ?= 1800

define good_run
	@mkdir -p $(dir $(1))
	@echo "simulation: log in $(1)"
	@start=$$(date +%s); timeout $(SIM_TIME_LIMIT) $(2) > $(1) 2>&1; status=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $(1); \
	grep -E "^(chain|reset|bist|fault|ERROR|  flag)|PASS|FAIL" $(1) | head -40; tail -1 $(1); \
	if [ $$status -eq 0 ] && grep -q "^$(3) PASS" $(1); then echo "$(3) simulation passed"; \
	else tail -8 $(1); echo "$(3) simulation failed (exit $$status)"; exit 1; fi
endef

define bad_run
	@mkdir -p $(dir $(1))
	@echo "simulation on a bad input: log in $(1)"
	@start=$$(date +%s); timeout $(SIM_TIME_LIMIT) $(2) > $(1) 2>&1; status=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $(1); \
	grep -E "^(chain|reset|bist|fault|ERROR|  flag)|PASS|FAIL" $(1) | head -12; tail -1 $(1); \
	if [ $$status -ne 0 ] && grep -q "$(3) FAIL" $(1) && ! grep -q "^$(3) PASS" $(1); then \
		echo "$(3) check failed on the bad input, as it must"; \
	else tail -8 $(1); echo "$(3) check did not fail on the bad input (exit $$status)"; exit 1; fi
endef

$(CELLS): tb/gate/cell_library.py $(CLOCK_GATE)
	$(PYTHON) tb/gate/cell_library.py --kit $(KIT_CELLS) --replace $(CLOCK_GATE) -o $@

# chain tracing, redone on every run so that it always reads the netlist named
scan-trace-shard:
	@test -f $(SHARD_NETLIST) || { echo "no shard netlist $(SHARD_NETLIST)"; exit 1; }
	$(PYTHON) scripts/scan_chains.py $(SHARD_NETLIST) --top $(SHARD) --chains 4 \
		--json $(GATE)/$(SHARD)/scan_chains.json --include $(GATE)/$(SHARD)/scan_chains.svh

scan-trace-top: scan-trace-shard
	@test -f $(TOP_NETLIST) || { echo "no top netlist $(TOP_NETLIST)"; exit 1; }
	$(PYTHON) scripts/scan_chains.py $(TOP_NETLIST) --top $(TOP) --chains 20 \
		--block $(SHARD)=$(GATE)/$(SHARD)/scan_chains.json \
		--json $(GATE)/$(TOP)/scan_chains.json --include $(GATE)/$(TOP)/scan_chains.svh

# scan shift
SCAN_SHARD = $(SIM_GATE) $(call sim_gate_options,scan_tb,$(GATE)/$(SHARD) tb/gate,,$(LIBRARIES)) \
	$(SHARD_MACROS) tb/gate/scan_tb.sv +pattern_bits=$(PATTERN_BITS)

scan-sim-shard: $(CELLS) scan-trace-shard
	$(call good_run,$(GATE)/$(SHARD)/scan.log,$(SCAN_SHARD) $(SHARD_NETLIST),SCAN)

scan-sim-top: $(CELLS) scan-trace-top
	$(call good_run,$(GATE)/$(TOP)/scan.log,$(SIM_GATE) \
		$(call sim_gate_options,scan_tb,$(GATE)/$(TOP) tb/gate,SCAN_TOP,$(LIBRARIES)) \
		$(SHARD_MACROS) $(TOP_MACROS) $(SHARD_NETLIST) $(TOP_NETLIST) tb/gate/scan_tb.sv \
		+pattern_bits=$(PATTERN_BITS),SCAN)

# Each faulty copy of the shard netlist runs against the chains traced on the
# real one: outputs 0 and 1 swapped, one chain cut, one flop left out.
SCAN_FAULTS = swap cut skip

scan-sim-bad: $(CELLS) scan-trace-shard
	@for fault in $(SCAN_FAULTS); do \
		$(PYTHON) tests/cases/scan_bad/break_chains.py $(SHARD_NETLIST) --fault $$fault \
			-o $(GATE)/scan_bad/$$fault.v || exit 1; \
		$(MAKE) --no-print-directory -f sims.mk scan-sim-bad-run FAULT=$$fault || exit 1; \
	done

scan-sim-bad-run:
	$(call bad_run,$(GATE)/scan_bad/$(FAULT).log,$(SCAN_SHARD) $(GATE)/scan_bad/$(FAULT).v,SCAN)

# four-state reset
RESET_SIM = $(SIM_GATE) $(call sim_gate_options,reset_tb,tb/gate,,$(LIBRARIES)) \
	$(SHARD_MACROS) $(TOP_MACROS) $(SHARD_NETLIST) tb/gate/reset_tb.sv +check_cycles=$(RESET_CYCLES)

reset-sim: $(CELLS)
	$(call good_run,$(GATE)/reset/reset.log,$(RESET_SIM) $(TOP_NETLIST),RESET)

reset-sim-bad: $(CELLS)
	$(PYTHON) tb/gate/tie_pin.py $(TOP_NETLIST) --instance $(CUT_RESET) --pin rst_n --value "1'b1" \
		-o $(GATE)/reset_bad/$(TOP).v
	$(call bad_run,$(GATE)/reset_bad/reset.log,$(RESET_SIM) $(GATE)/reset_bad/$(TOP).v,RESET)

# memory BIST through the TAP
BIST_SIM = $(SIM_GATE) $(call sim_gate_options,bist_tb,tb/gate,,$(LIBRARIES)) \
	$(SHARD_NETLIST) $(TOP_NETLIST) tb/gate/bist_tb.sv +algorithms=$(BIST_ALGORITHMS)

bist-sim: $(CELLS)
	$(call good_run,$(GATE)/bist/bist.log,$(BIST_SIM) $(SHARD_MACROS) $(TOP_MACROS),BIST)

bist-sim-bad: $(CELLS)
	$(PYTHON) tb/gate/faulty_sram.py models/fakeram_256x128.v -o $(GATE)/bist_bad/fakeram_256x128.v
	$(call bad_run,$(GATE)/bist_bad/bist.log,$(BIST_SIM) $(GATE)/bist_bad/fakeram_256x128.v \
		$(filter-out models/fakeram_256x128.v,$(SHARD_MACROS)) $(TOP_MACROS) '+stuck_macro=$(STUCK_MACRO)',BIST)
	@runs=$$(grep -c "done after" $(GATE)/bist_bad/bist.log); \
	hits=$$(grep -c "^  $(STUCK_FLAG) is 1" $(GATE)/bist_bad/bist.log); \
	others=$$(grep "^  flag" $(GATE)/bist_bad/bist.log | grep -vc "$(STUCK_FLAG)"); \
	if [ $$runs -eq 0 ] || [ $$hits -ne $$runs ] || [ $$others -ne 0 ]; then \
		echo "the fail flags do not name the faulty macro alone in each of $$runs runs"; exit 1; fi

# RTL bench of the shard alone, once for each walk engine count. Every count
# runs even after one fails. The bad run expects one delete more in every
# sweep, at a count that passes, over every 16th start place.
SHARD_BENCH_ENGINES ?= 7 2
SHARD_BENCH_BAD_ENGINES ?= 2
SHARD_BENCH_TIME_LIMIT ?= 300
SHARD_BENCH_LOGS = $(BUILD)/shard_bench
SHARD_BENCH_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/mbo_shard.json"))["files"]))')
SHARD_BENCH = $(SIM_RTL) $(call sim_gate_options,mbo_shard_tb,,,) $(SHARD_BENCH_RTL) $(SHARD_MACROS) \
	$(CLOCK_GATE) tb/mbo_ref.sv tb/mbo_shard_tb.sv

shard-bench-run shard-bench-bad: SIM_TIME_LIMIT = $(SHARD_BENCH_TIME_LIMIT)

shard-bench:
	@status=0; for engines in $(SHARD_BENCH_ENGINES); do \
		$(MAKE) --no-print-directory -f sims.mk shard-bench-run ENGINES=$$engines || status=1; \
	done; exit $$status

shard-bench-run:
	$(call good_run,$(SHARD_BENCH_LOGS)/engines_$(ENGINES).log,$(SHARD_BENCH) \
		$(call sim_parameters,WALK_ENGINES=$(ENGINES)),SHARD)

shard-bench-bad:
	$(call bad_run,$(SHARD_BENCH_LOGS)/bad.log,$(SHARD_BENCH) \
		$(call sim_parameters,WALK_ENGINES=$(SHARD_BENCH_BAD_ENGINES)) +extra_deletes=1 +place_step=16,SHARD)
