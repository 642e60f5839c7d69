# Side checks of the finished levels, beside the sign-off command

ifndef PNR
include tools/tools.mk
endif

SHARD ?= mbo_shard
TOP ?= celadon_mbo
BUILD ?= build
SIDE = $(BUILD)/side
SIGNOFF_OUT ?= $(BUILD)/signoff
CASES = tests/cases

# the final views of both levels; a placed layout can stand in with IDEAL_CLOCKS=1
SHARD_NETLIST ?= $(BUILD)/$(SHARD)/final/final.v
SHARD_DEF ?= $(BUILD)/$(SHARD)/final/final.def
SHARD_SPEF ?= $(BUILD)/$(SHARD)/final/final.spef
SHARD_DB ?= $(BUILD)/$(SHARD)/final/final.odb
TOP_NETLIST ?= $(BUILD)/$(TOP)/final/final.v
TOP_DEF ?= $(BUILD)/$(TOP)/final/final.def
# The top's SPEF is sign-off's extraction at SS (its parasitics folder), which
# the slow and the fast sessions both read, and the flow's own where sign-off
# has not run. The flow extracts a route with shorts only with its faults
# allowed, and it saw the clock runs over the shards at 129 ps where
# sign-off's extraction gives 249 (run top-cx).
TOP_FLOW_SPEF = $(BUILD)/$(TOP)/final/final.spef
TOP_SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/$(TOP)/parasitics/SS.spef
TOP_SPEF ?= $(if $(wildcard $(TOP_SIGNOFF_SPEF)),$(TOP_SIGNOFF_SPEF),$(TOP_FLOW_SPEF))
TOP_DB ?= $(BUILD)/$(TOP)/final/final.odb
IDEAL_CLOCKS ?= 0

VIEWS ?= $(BUILD)/views
SLVT_MAX = 28

.PHONY: side-checks flat-timing level-report level-utilization level-slvt level-port-skew ir-sum macro-views \
	side-checks-bad flat-timing-bad level-report-bad level-utilization-bad level-slvt-bad level-port-skew-bad \
	ir-sum-bad macro-views-bad

# Each check of a group runs even when one before it fails.
side-checks:
	@status=0; for check in macro-views flat-timing level-report ir-sum; do \
		$(MAKE) --no-print-directory -f checks.mk $$check || status=1; done; exit $$status

side-checks-bad:
	@status=0; for check in macro-views-bad flat-timing-bad level-report-bad ir-sum-bad; do \
		$(MAKE) --no-print-directory -f checks.mk $$check || status=1; done; exit $$status

# flat timing: every mode of the top, slow and fast corner, a session each
flat-timing:
	$(PYTHON) scripts/flat_timing.py --tool "$(PNR)" --out $(SIDE)/flat_timing \
		--top-netlist $(TOP_NETLIST) --shard-netlist $(SHARD_NETLIST) --top-spef $(TOP_SPEF) --shard-spef $(SHARD_SPEF) \
		$(if $(filter 1,$(IDEAL_CLOCKS)),--ideal-clocks)

# utilization, SLVT share and port register skew of each level
level-report:
	@status=0; for check in level-utilization level-slvt level-port-skew; do \
		$(MAKE) --no-print-directory -f checks.mk $$check || status=1; done; exit $$status

level-utilization:
	@status=0; \
	$(PYTHON) scripts/level_report.py utilization --level $(SHARD) --def $(SHARD_DEF) || status=1; \
	$(PYTHON) scripts/level_report.py utilization --level $(TOP) --def $(TOP_DEF) || status=1; \
	exit $$status

level-slvt:
	@status=0; \
	$(PYTHON) scripts/level_report.py slvt --level $(SHARD) --max $(SLVT_MAX) $(SHARD_NETLIST) $(SHARD_DEF) || status=1; \
	$(PYTHON) scripts/level_report.py slvt --level $(TOP) --max $(SLVT_MAX) $(TOP_NETLIST) $(TOP_DEF) || status=1; \
	exit $$status

# $(1) level, $(2) layout, $(3) SPEF, $(4) output folder; one session a corner
define port_skew
	mkdir -p $(4); \
	for corner in SS FF; do \
		rm -f $(4)/$(1)_$$corner.tsv; \
		SKEW_LEVEL=$(1) SKEW_CORNER=$$corner SKEW_LAYOUT=$(2) SKEW_SPEF=$(3) SKEW_IDEAL_CLOCKS=$(IDEAL_CLOCKS) \
			SKEW_OUT=$(4)/$(1)_$$corner.tsv $(PNR) scripts/port_skew.tcl > $(4)/$(1)_$$corner.log 2>&1 \
			|| { tail -5 $(4)/$(1)_$$corner.log; echo "port skew of $(1) at $$corner did not finish"; }; \
	done; \
	$(PYTHON) scripts/level_report.py port-skew --level $(1) $(4)/$(1)_SS.tsv $(4)/$(1)_FF.tsv
endef

level-port-skew:
	@status=0; \
	{ $(call port_skew,$(SHARD),$(SHARD_DB),$(SHARD_SPEF),$(SIDE)/port_skew); } || status=1; \
	{ $(call port_skew,$(TOP),$(TOP_DB),$(TOP_SPEF),$(SIDE)/port_skew); } || status=1; \
	exit $$status

# static IR drop of both levels' sign-off runs, added per rail
IR_SHARD_REPORT ?= $(SIGNOFF_OUT)/$(SHARD)/report.json
IR_TOP_REPORT ?= $(SIGNOFF_OUT)/$(TOP)/report.json
ir-sum:
	$(PYTHON) scripts/ir_sum.py --shard $(IR_SHARD_REPORT) --top $(IR_TOP_REPORT)

# SRAM Liberty views without their own power, for sign-off's [[macro]] lib
macro-views:
	$(PYTHON) scripts/macro_views.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(VIEWS)

# Bad inputs: each check must fail on its case, and for the reason given.
# $(1) case name, $(2) command, $(3) text that the failure must print
define expect_failure
	@mkdir -p $(SIDE)/cases
	@if { $(2); } > $(SIDE)/cases/$(1).log 2>&1; then \
		tail -20 $(SIDE)/cases/$(1).log; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q -e '$(3)' $(SIDE)/cases/$(1).log || { \
		tail -20 $(SIDE)/cases/$(1).log; echo "$(1): the check failed, but not with '$(3)'"; exit 1; }
	@echo "$(1): fails as it should ($(3))"
endef

FLAT_BAD = $(CASES)/flat_timing_bad
flat-timing-bad:
	$(call expect_failure,flat_timing_bad,$(PYTHON) scripts/flat_timing.py --tool "$(PNR)" \
		--out $(SIDE)/cases/flat_timing_bad --top-netlist $(FLAT_BAD)/celadon_mbo.v \
		--shard-netlist $(FLAT_BAD)/mbo_shard.v --top-spef $(FLAT_BAD)/celadon_mbo.spef \
		--shard-spef $(FLAT_BAD)/mbo_shard.spef,MISS func SS: setup slack)

level-report-bad:
	@status=0; for check in level-utilization-bad level-slvt-bad level-port-skew-bad; do \
		$(MAKE) --no-print-directory -f checks.mk $$check || status=1; done; exit $$status

LEVEL_BAD = $(CASES)/level_report_bad
level-utilization-bad:
	$(call expect_failure,utilization_bad,$(PYTHON) scripts/level_report.py utilization --level $(SHARD) \
		--def $(LEVEL_BAD)/mbo_shard.def,is outside 60 to 70%)

level-slvt-bad:
	$(call expect_failure,slvt_bad,$(PYTHON) scripts/level_report.py slvt --level $(SHARD) --max $(SLVT_MAX) \
		$(CASES)/slvt_bad/slvt_heavy.v,over $(SLVT_MAX)%)

level-port-skew-bad:
	$(call expect_failure,port_skew_bad,$(call port_skew,$(SHARD),$(LEVEL_BAD)/mbo_shard.def,$(LEVEL_BAD)/mbo_shard.spef,$(SIDE)/cases/port_skew_bad),ret_credit reaches no register)

IR_CASES = $(CASES)/ir_sum
ir-sum-bad:
	$(PYTHON) scripts/ir_sum.py --shard $(IR_CASES)/mbo_shard.json --top $(IR_CASES)/celadon_mbo.json
	$(call expect_failure,ir_sum_high,$(PYTHON) scripts/ir_sum.py --shard $(IR_CASES)/mbo_shard.json \
		--top $(IR_CASES)/celadon_mbo_high.json,VDD .* over)
	$(call expect_failure,ir_sum_no_vss,$(PYTHON) scripts/ir_sum.py --shard $(IR_CASES)/mbo_shard.json \
		--top $(IR_CASES)/celadon_mbo_no_vss.json,has no drop for VSS)

macro-views-bad:
	$(call expect_failure,macro_views_bad,$(PYTHON) scripts/macro_views.py --lib-dir $(CASES)/macro_views_bad \
		--macro fakeram_256x128 --out $(SIDE)/cases/views,not closed)
