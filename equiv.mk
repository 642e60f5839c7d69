# Equivalence of each level's last netlist to the RTL, and the flow's own
# checks on a saved stage (STAGE, final by default). Both need the Makefile's
# synthesis, so run them from it: make -f Makefile -f equiv.mk TARGET, or
# include this file there.

ifndef EQUIV_RUN
include tools/tools.mk
endif

SHARD ?= mbo_shard
TOP ?= celadon_mbo
BUILD ?= build
STAGE ?= final

.PHONY: equiv-shard equiv-top equiv-bad flow-check-shard flow-check-top flow-check-bad

# equivalence: NETLIST names another netlist of the level, such as a placed one
EQUIV_OUT = $(BUILD)/equiv

define equiv_level
	$(EQUIV_RUN) --level $(1) --netlist $(or $(NETLIST),$(BUILD)/$(1)/final/final.v) \
		--rtl-list $(BUILD)/$(1)/synth/rtl.f --stages $(BUILD)/$(1)/synth/stages --run $(EQUIV_OUT)/$(1)
endef

equiv-shard: $(BUILD)/$(SHARD)/synth/rtl.f
	$(call equiv_level,$(SHARD))

equiv-top: $(BUILD)/$(TOP)/synth/rtl.f
	$(call equiv_level,$(TOP))

# One gate of the top's netlist (the synthesized one unless NETLIST is given)
# changes its function; only a proven difference, exit 1, passes.
BAD_NETLIST = $(EQUIV_OUT)/bad/changed.v

equiv-bad: $(BUILD)/$(TOP)/synth/rtl.f
	@mkdir -p $(dir $(BAD_NETLIST))
	$(PYTHON) tests/cases/equiv_gate_changed/change_gate.py $(or $(NETLIST),$(BUILD)/$(TOP)/synth/synth.v) $(BAD_NETLIST)
	@code=0; $(EQUIV_RUN) --level $(TOP) --netlist $(BAD_NETLIST) --rtl-list $(BUILD)/$(TOP)/synth/rtl.f \
		--stages $(BUILD)/$(TOP)/synth/stages --run $(EQUIV_OUT)/bad/run || code=$$?; \
	if [ $$code -eq 1 ]; then echo "equiv-bad: the changed gate was found (exit 1)"; \
	else echo "equiv-bad: exit $$code, where a difference (exit 1) was expected"; exit 1; fi

# flow checks of a saved stage: the layout, then each mode
flow-check-shard flow-check-top flow-check-bad: THREADS = $(CHECK_THREADS)
FLOW_CHECK = $(PYTHON) scripts/flow_checks.py --pnr "$(PNR)"

flow-check-shard:
	$(FLOW_CHECK) --level $(SHARD) --stage $(STAGE) --out $(BUILD)/$(SHARD)/checks/$(STAGE)

flow-check-top:
	$(FLOW_CHECK) --level $(TOP) --stage $(STAGE) --out $(BUILD)/$(TOP)/checks/$(STAGE)

# Each case passes only if the check fails with the lines in its expected.txt.
# They run on the shard's saved STAGE.
CASES = tests/cases
CASE_OUT = $(BUILD)/flowcheck_cases
SHARD_DB = $(if $(filter final,$(STAGE)),$(BUILD)/$(SHARD)/final.odb,$(BUILD)/$(SHARD)/$(STAGE).odb)

flow-check-bad:
	@rm -rf $(CASE_OUT); mkdir -p $(CASE_OUT)
	@failed=0; \
	$(FLOW_CHECK) --level $(SHARD) --stage $(STAGE) --modes-only --out $(CASE_OUT)/missing_port \
		--sdc $(CASES)/flowcheck_missing_port/tiny.sdc --expect $(CASES)/flowcheck_missing_port/expected.txt \
		|| failed=$$((failed + 1)); \
	$(FLOW_CHECK) --level $(SHARD) --stage $(STAGE) --modes-only --out $(CASE_OUT)/pending_without_key \
		--sdc $(CASES)/flowcheck_pending_without_key/fast.sdc --pending $(CASES)/flowcheck_pending_without_key/pending \
		--expect $(CASES)/flowcheck_pending_without_key/expected.txt || failed=$$((failed + 1)); \
	$(FLOW_CHECK) --level $(SHARD) --stage $(STAGE) --out $(CASE_OUT)/missing_files \
		--db $(CASE_OUT)/missing_files/none.odb --drc $(CASE_OUT)/missing_files/none_drc.rpt \
		--sdc $(CASES)/flowcheck_missing_files/absent.sdc \
		--expect $(CASES)/flowcheck_missing_files/expected.txt || failed=$$((failed + 1)); \
	mkdir -p $(CASE_OUT)/broken_layout; \
	BREAK_FROM=$(SHARD_DB) BREAK_TO=$(CASE_OUT)/broken_layout/broken.odb \
		$(PNR) $(CASES)/flowcheck_broken_layout/break.tcl > $(CASE_OUT)/broken_layout/break.log 2>&1 \
		|| echo "flow-check-bad: the broken copy of $(SHARD_DB) was not written"; \
	$(FLOW_CHECK) --level $(SHARD) --stage $(STAGE) --layout-only --out $(CASE_OUT)/broken_layout \
		--db $(CASE_OUT)/broken_layout/broken.odb --drc $(CASES)/flowcheck_broken_layout/drc.rpt \
		--expect $(CASES)/flowcheck_broken_layout/expected.txt || failed=$$((failed + 1)); \
	$(FLOW_CHECK) --level $(SHARD) --stage $(STAGE) --modes-only --out $(CASE_OUT)/listed_slack \
		--sdc $(CASES)/flowcheck_pending_without_key/fast.sdc --pending $(CASES)/flowcheck_listed_figures/pending \
		--expect $(CASES)/flowcheck_listed_figures/expected_slack.txt || failed=$$((failed + 1)); \
	$(FLOW_CHECK) --level $(SHARD) --stage $(STAGE) --layout-only --out $(CASE_OUT)/listed_route \
		--drc $(CASES)/flowcheck_broken_layout/drc.rpt --pending $(CASES)/flowcheck_listed_figures/pending \
		--expect $(CASES)/flowcheck_listed_figures/expected_route.txt || failed=$$((failed + 1)); \
	echo "flow-check-bad: $$failed of 6 cases did not fail as expected"; test $$failed -eq 0
