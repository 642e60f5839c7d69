# Landing checks: the sign-off command on the sources, the flow at full size
# through detailed routing at each level, the flow's own checks and the
# equivalence of each level's last netlist, the early sign-off on both routed
# layouts, coverage, and the project's own layout checks. Every step runs even
# when an earlier one fails, and the summary line counts them. Steps of one
# group run side by side.

CHECK_OUT = $(BUILD)/check
CHECK_GROUP_1 = flow-shard signoff-shard signoff-top coverage shard-bench
CHECK_GROUP_2 = flow-top early-shard flow-check-shard equiv-shard layout-shard accept-rate amend-rate accept-levels
CHECK_GROUP_3 = early-top flow-check-top equiv-top layout-top slvt-share
CHECK_STEPS = $(CHECK_GROUP_1) $(CHECK_GROUP_2) $(CHECK_GROUP_3)

.PHONY: check model check-group $(CHECK_STEPS:%=check-step-%)

# A failing step of the project's own checks whose name is listed in
# signoff/pending is an open item, not a failure; the sign-off command reads
# that list itself.
check:
	@mkdir -p $(CHECK_OUT); rm -f $(CHECK_OUT)/*.result
	@$(MAKE) --no-print-directory check-group STEPS="$(CHECK_GROUP_1)"
	@$(MAKE) --no-print-directory check-group STEPS="$(CHECK_GROUP_2)"
	@$(MAKE) --no-print-directory check-group STEPS="$(CHECK_GROUP_3)"
	@for step in $(CHECK_STEPS); do \
		printf '%s %s\n' "$$(tr a-z A-Z < $(CHECK_OUT)/$$step.result)" "$$step"; \
	done
	@open=$$(grep -l open $(CHECK_OUT)/*.result | wc -l); \
	passed=$$(grep -l pass $(CHECK_OUT)/*.result | wc -l); failed=$$(grep -l fail $(CHECK_OUT)/*.result | wc -l); \
	echo "open items: $$open (listed in signoff/pending)"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 && test $$((passed + open)) -eq $(words $(CHECK_STEPS))

check-group:
	@for step in $(STEPS); do \
		( start=$$(date +%s); \
		if $(MAKE) --no-print-directory check-step-$$step > $(CHECK_OUT)/$$step.log 2>&1; then result=pass; \
		elif grep -q "^$$step[[:space:]]" signoff/pending 2>/dev/null; then result=open; \
		else result=fail; fi; \
		echo $$result > $(CHECK_OUT)/$$step.result; \
		printf '%s %s (%d s)\n' "$$(echo $$result | tr a-z A-Z)" "$$step" $$(( $$(date +%s) - start )); \
		if [ $$result != pass ]; then tail -25 $(CHECK_OUT)/$$step.log; fi ) & \
	done; wait

# the flow at full size, through detailed routing and the ECO at each level;
# the shard's steps run beside the top's flow once the shard's views exist
check-step-flow-shard:
	$(MAKE) --no-print-directory final-shard abstract-shard

check-step-flow-top:
	$(MAKE) --no-print-directory final-top

# sign-off on the sources: lock, design.json and the bench on the RTL; the
# top's run judges no power, so it needs no feed points from the flow
check-step-signoff-shard:
	signoff run signoff/$(SHARD).toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci_$(SHARD)

check-step-signoff-top:
	signoff run signoff/$(TOP).toml --only lock,design,bench -j 4 -D bump_sources=signoff/no_feed_points.toml \
		--out $(BUILD)/signoff/ci_$(TOP)

check-step-coverage:
	$(MAKE) --no-print-directory coverage

# after the coverage step, whose bench model they run
check-step-accept-rate:
	$(MAKE) --no-print-directory accept-rate

check-step-amend-rate:
	$(MAKE) --no-print-directory amend-rate

check-step-accept-levels:
	$(MAKE) --no-print-directory accept-levels

# the shard's own bench at two engine counts, and once on a bad input
check-step-shard-bench:
	$(MAKE) --no-print-directory shard-bench shard-bench-bad

# constraints and taps on the routed layouts; the configurations name the
# run-time SRAM views
check-step-early-shard:
	$(MAKE) --no-print-directory macro-views
	signoff run signoff/$(SHARD).toml --early $(BUILD)/$(SHARD)/final/final.def -j 4 --out $(BUILD)/signoff/ci_$(SHARD)_early

check-step-early-top:
	$(MAKE) --no-print-directory macro-views
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/final/final.def -j 4 --out $(BUILD)/signoff/ci_$(TOP)_early

# the flow's own checks on each routed level, and the last netlists against the RTL
check-step-flow-check-shard:
	$(MAKE) --no-print-directory flow-check-shard

check-step-flow-check-top:
	$(MAKE) --no-print-directory flow-check-top

check-step-equiv-shard:
	$(MAKE) --no-print-directory equiv-shard

check-step-equiv-top:
	$(MAKE) --no-print-directory equiv-top

# floorplan and scan targets of the routed layouts and the flow settings
check-step-layout-shard:
	$(PYTHON) scripts/check_layout.py --level $(SHARD) --def $(BUILD)/$(SHARD)/final/final.def

check-step-layout-top:
	$(PYTHON) scripts/check_layout.py --level $(TOP) --def $(BUILD)/$(TOP)/final/final.def

check-step-slvt-share:
	$(PYTHON) scripts/slvt_share.py --max 28 $(BUILD)/$(SHARD)/synth/synth.v $(BUILD)/$(SHARD)/final/final.def \
		$(BUILD)/$(TOP)/synth/synth.v $(BUILD)/$(TOP)/final/final.def

# Murphi models, outside CI
model:
	$(MAKE) -C model
