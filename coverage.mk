# Line and branch coverage of the RTL over every bench run of design.json

COVERAGE_OUT = $(BUILD)/coverage
COVERAGE_MODEL = $(COVERAGE_OUT)/model
COVERAGE_LIST = $(COVERAGE_OUT)/files.f
COVERAGE_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
COVERAGE_MODELS = $(sort $(wildcard models/*.v models/*.sv))
COVERAGE_MIN = 90
COVERAGE_CASES = $(sort $(wildcard tests/cases/coverage_*))

# The sign-off command's design check rejects a bench that binds into the design, so
# the shard's assertions join only this build and stay out of design.json.
COVERAGE_CHECKS = tb/shard_checks.sv

# Two packages and the clock gate's wrapper hold no procedure and no branch
# that runs in simulation. The reason for each is in *Celadon-MBO RTL coverage*.
COVERAGE_NO_POINTS = rtl/mbo_pkg.sv rtl/shard_pkg.sv rtl/mbo_clock_gate.sv

.PHONY: coverage coverage-build coverage-bad accept-rate amend-rate accept-levels

# The rate runs of CI start side by side and each remakes the list, so each writes
# a file of its own and renames it into place.
$(COVERAGE_LIST): FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; $(PYTHON) scripts/coverage.py files --design design.json $(COVERAGE_MODELS:%=--model %) \
		$(COVERAGE_CHECKS:%=--check %) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

coverage-build: $(COVERAGE_LIST)
	$(call stage,$(COVERAGE_OUT)/stamps/build,$(COVERAGE_LIST) $(shell cat $(COVERAGE_LIST)) tools/tools.mk,\
		$(COVERAGE_BUILD),$(COVERAGE_OUT)/logs/build.log)

coverage: coverage-build
	$(PYTHON) scripts/coverage.py run --design design.json --binary $(COVERAGE_BINARY) \
		--data-arg '$(COVERAGE_DATA_ARG)' --out $(COVERAGE_OUT)/runs --jobs $(COVERAGE_THREADS)
	@$(PYTHON) scripts/coverage.py report --design design.json --runs $(COVERAGE_OUT)/runs --min $(COVERAGE_MIN) \
		--no-points $(COVERAGE_NO_POINTS) --uncovered $(COVERAGE_OUT)/uncovered.txt > $(COVERAGE_OUT)/report.txt; \
	status=$$?; cat $(COVERAGE_OUT)/report.txt; exit $$status

# the report on each bad case must fail, and with the reason the case expects
coverage-bad:
	@mkdir -p $(COVERAGE_OUT)/cases
	@test -n "$(COVERAGE_CASES)" || { echo "no coverage cases in tests/cases"; exit 1; }
	@for case in $(COVERAGE_CASES); do \
		out=$(COVERAGE_OUT)/cases/$$(basename $$case).txt; expected="$$(cat $$case/expected)"; \
		if $(PYTHON) scripts/coverage.py report --design $$case/design.json --runs $$case/runs \
			--min $(COVERAGE_MIN) > $$out 2>&1; then \
			echo "FAIL $$case: the report passed"; exit 1; \
		fi; \
		if ! grep -qF "$$expected" $$out; then \
			echo "FAIL $$case: the report failed without \"$$expected\""; cat $$out; exit 1; \
		fi; \
		echo "$$case: $$(grep -F "$$expected" $$out | head -1)"; \
	done

# The shard's event rate on accepts alone, a run of the bench kept out of the
# twelve that sign-off repeats; it passes only on the bench's pass line
accept-rate: coverage-build
	@mkdir -p $(COVERAGE_OUT)/accept_rate
	@$(COVERAGE_BINARY) +test=accept_rate +period_ns=0.833 $(COVERAGE_DATA_ARG)$(COVERAGE_OUT)/accept_rate/coverage.dat \
		> $(COVERAGE_OUT)/accept_rate/run.log 2>&1; \
	grep "^FIGURE\|^ERROR" $(COVERAGE_OUT)/accept_rate/run.log; \
	test "$$(grep '^BENCH' $(COVERAGE_OUT)/accept_rate/run.log | tail -1)" = "BENCH PASS" || \
	{ echo "accept-rate: $$(grep '^BENCH' $(COVERAGE_OUT)/accept_rate/run.log || echo 'no bench result line')"; exit 1; }

# Runs of the bench outside the twelve, each with its own folder: $(1) is the case. They
# print the case's figures and errors, and pass only on the bench's last result line.
# The model writes its counts into the run's folder, not into the project's root.
define bench_case
	@mkdir -p $(COVERAGE_OUT)/$(1)
	@$(COVERAGE_BINARY) +test=$(1) +period_ns=0.833 $(COVERAGE_DATA_ARG)$(COVERAGE_OUT)/$(1)/coverage.dat \
		> $(COVERAGE_OUT)/$(1)/run.log 2>&1; \
	grep "^FIGURE\|^ERROR" $(COVERAGE_OUT)/$(1)/run.log; \
	test "$$(grep '^BENCH' $(COVERAGE_OUT)/$(1)/run.log | tail -1)" = "BENCH PASS" || \
	{ echo "$@: $$(grep '^BENCH' $(COVERAGE_OUT)/$(1)/run.log || echo 'no bench result line')"; exit 1; }
endef

# the shard's event rate on amends and cancels over a book at rest
amend-rate: coverage-build
	$(call bench_case,amend_rate)

# the shard's event rate on accepts alone over 1 to 1,024 levels and over several draws
accept-levels: coverage-build
	$(call bench_case,accept_levels)
