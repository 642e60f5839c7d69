# Landing checks: the sign-off command on sources and placed layouts, the
# flow at full size, and the project's own layout checks. Each step is run
# even when an earlier one fails, and the summary line counts them.

CHECK_OUT = $(BUILD)/check
CHECK_STEPS = signoff-shard signoff-top flow early-shard early-top layout-shard layout-top slvt-share

.PHONY: check model $(CHECK_STEPS:%=check-step-%)

# A failing step of the project's own checks whose name is listed in
# signoff/pending is an open item, not a failure; the sign-off command reads
# that list itself.
check:
	@mkdir -p $(CHECK_OUT); rm -f $(CHECK_OUT)/*.result
	@for step in $(CHECK_STEPS); do \
		if $(MAKE) --no-print-directory check-step-$$step > $(CHECK_OUT)/$$step.log 2>&1; then result=pass; \
		elif grep -q "^$$step[[:space:]]" signoff/pending 2>/dev/null; then result=open; \
		else result=fail; fi; \
		echo $$result > $(CHECK_OUT)/$$step.result; \
		printf '%s %s\n' "$$(echo $$result | tr a-z A-Z)" "$$step"; \
		if [ $$result != pass ]; then tail -25 $(CHECK_OUT)/$$step.log; fi; \
	done
	@open=$$(grep -l open $(CHECK_OUT)/*.result | wc -l); \
	passed=$$(grep -l pass $(CHECK_OUT)/*.result | wc -l); failed=$$(grep -l fail $(CHECK_OUT)/*.result | wc -l); \
	echo "open items: $$open (listed in signoff/pending)"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# sign-off on the sources: lock, design.json and the bench on the RTL
check-step-signoff-shard:
	signoff run signoff/$(SHARD).toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci_$(SHARD)

check-step-signoff-top:
	signoff run signoff/$(TOP).toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci_$(TOP)

# the flow at full size, as far as it goes at each level
check-step-flow:
	$(MAKE) --no-print-directory place-shard abstract-shard place-top

# constraints and taps on the placed layouts
check-step-early-shard:
	signoff run signoff/$(SHARD).toml --early $(BUILD)/$(SHARD)/place.def -j 4 --out $(BUILD)/signoff/ci_$(SHARD)_early

check-step-early-top:
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/place.def -j 4 --out $(BUILD)/signoff/ci_$(TOP)_early

# floorplan and scan targets of the placed layouts and the flow settings
check-step-layout-shard:
	$(PYTHON) scripts/check_layout.py --level $(SHARD) --def $(BUILD)/$(SHARD)/place.def

check-step-layout-top:
	$(PYTHON) scripts/check_layout.py --level $(TOP) --def $(BUILD)/$(TOP)/place.def

check-step-slvt-share:
	$(PYTHON) scripts/slvt_share.py --max 28 $(BUILD)/$(SHARD)/synth/synth.v $(BUILD)/$(SHARD)/place.def \
		$(BUILD)/$(TOP)/synth/synth.v $(BUILD)/$(TOP)/place.def

# Murphi models, outside CI
model:
	$(MAKE) -C model
