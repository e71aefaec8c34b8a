# Foyaite-DBE: model, cases, bench, flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all ci model-test cases cases-check bench integrator-test verify early signoff clean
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
	$(PYTHON) model/gen_integrator_cases.py --out tests/cases

# The committed cases must be what the model and generator give now.
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	$(PYTHON) model/gen_pair_cases.py --out build/cases-check
	$(PYTHON) model/gen_integrator_cases.py --out build/cases-check
	diff -r -x README.rst -x '*.tcl' -x '*.py' -x '*.sdc' -x '*.sv' build/cases-check tests/cases

# Bench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) run signoff/dbe.toml --only lock,design,bench --out build/signoff/dbe-bench

# Integrator sums near 2^48 - 1, preloaded into the memory model, which no bench run of the block reaches
INTEGRATOR_BUILD ?= build/integrator-test
KIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

integrator-test:
	@test -n "$(PDK_ROOT)" || { echo "FAIL integrator-test: PDK_ROOT is not set"; exit 1; }
	mkdir -p $(INTEGRATOR_BUILD)
	iverilog -g2012 -DFUNCTIONAL -s integrator_tb -o $(INTEGRATOR_BUILD)/integrator_tb.vvp \
	  tb/integrator_tb.sv rtl/clock_gate.sv rtl/sram_1p_64x64.sv rtl/integrator.sv \
	  $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(KIT_CELL_MODELS)/sg13g2_udp.v > $(INTEGRATOR_BUILD)/compile.log 2>&1 \
	  || { grep -v sorry $(INTEGRATOR_BUILD)/compile.log; exit 1; }
	vvp -n $(INTEGRATOR_BUILD)/integrator_tb.vvp > $(INTEGRATOR_BUILD)/run.log
	@grep -v WARNING $(INTEGRATOR_BUILD)/run.log
	@test "$$(tail -n 1 $(INTEGRATOR_BUILD)/run.log)" = "BENCH PASS"

verify:
	$(SIGNOFF) run signoff/dbe.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/dbe-verify
	$(SIGNOFF) run signoff/dbe_pair.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/pair-verify

# Constraints and taps of dbe after global placement, constraints of dbe_pair on its synthesized netlist
early: place-global pair-synth-early
	status=0; \
	$(SIGNOFF) run signoff/dbe.toml --early $(DBE_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/dbe-early || status=1; \
	$(SIGNOFF) run signoff/dbe_pair.toml --early $(PAIR_EARLY_NETLIST) -j $(JOBS) --out build/signoff/pair-early || status=1; \
	exit $$status

# Every landing
ci: model-test cases-check integrator-test check-reset-crossing check-antenna-cases verify flow-ci early

# Whole sign-off: both levels to GDS, the command on each, then the project's own checks
# The kit's DRC of dbe runs for hours on one thread, so dbe's run starts as soon as its layout exists, and the
# views, the pair's layout and the own checks go on beside it. The pair's run waits for dbe's, whose verdict
# its levels check reads.
SIGNOFF_DBE_LOG = build/signoff-dbe.log

signoff: final
	@mkdir -p build; status=0; \
	echo "signoff: dbe runs in the background, log $(SIGNOFF_DBE_LOG)"; \
	$(SIGNOFF) run signoff/dbe.toml -j $(JOBS) -D variant=$(DBE_VARIANT) > $(SIGNOFF_DBE_LOG) 2>&1 & dbe=$$!; \
	if $(MAKE) --no-print-directory views pair-final; then \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	else \
	  status=1; \
	fi; \
	wait $$dbe || status=1; \
	cat $(SIGNOFF_DBE_LOG); \
	$(SIGNOFF) run signoff/dbe_pair.toml -j $(JOBS) -D variant=$(PAIR_VARIANT) -D views=$(PAIR_DBE_VIEWS) || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/cases-check build/views build/views_work build/flow_pair build/own-checks
