# Foyaite-DBE: model, cases, bench, flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all ci model-test cases cases-check bench verify early signoff clean
all: place

include flow/dbe.mk
include flow/views.mk
include flow/dbe_pair.mk
include flow/checks.mk

# Model and generated cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/gen_pair_cases.py --out tests/cases

# The committed cases must be what the model and generator give now.
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	$(PYTHON) model/gen_pair_cases.py --out build/cases-check
	diff -r -x README.rst -x '*.tcl' -x '*.py' build/cases-check tests/cases

# Bench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) run signoff/dbe.toml --only lock,design,bench --out build/signoff/dbe-bench

verify:
	$(SIGNOFF) run signoff/dbe.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/dbe-verify
	$(SIGNOFF) run signoff/dbe_pair.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/pair-verify

# Constraints and taps of the placed design
early: place
	$(SIGNOFF) run signoff/dbe.toml --early $(DBE_RESULTS)/3_place.odb --out build/signoff/dbe-early

# Every landing
ci: model-test cases-check verify flow-ci early

# Whole sign-off: both levels to GDS, the command on each, then the project's own checks
signoff: final views pair-final
	$(SIGNOFF) run signoff/dbe.toml -j $(JOBS) -D variant=$(DBE_VARIANT); status=$$?; \
	$(SIGNOFF) run signoff/dbe_pair.toml -j $(JOBS) -D variant=$(PAIR_VARIANT) -D views=$(PAIR_DBE_VIEWS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/cases-check build/views build/views_work build/flow_pair build/own-checks
