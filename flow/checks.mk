# Own checks of the final dbe and dbe_pair; defaults read dbe from $(DBE_RESULTS), views from build/views/dbe/$(DBE_VARIANT), dbe_pair from build/flow_pair

ifndef DBE_RESULTS
include $(dir $(lastword $(MAKEFILE_LIST)))dbe.mk
endif

PYTHON_EXE ?= python3
CHECKS_BUILD ?= $(DBE_ROOT)/build/own-checks

# Final dbe and its views, CORNER standing for slow, typ or fast
CHECKS_DBE_ODB ?= $(DBE_RESULTS)/6_final.odb
CHECKS_DBE_NETLIST ?= $(DBE_RESULTS)/6_final.v
CHECKS_VIEWS ?= $(DBE_ROOT)/build/views/dbe/$(DBE_VARIANT)
CHECKS_VIEW_NETLIST ?= $(CHECKS_VIEWS)/dbe.v
CHECKS_VIEW_LIB ?= $(CHECKS_VIEWS)/dbe_CORNER.lib
CHECKS_VIEW_SPEF ?= $(CHECKS_VIEWS)/dbe_CORNER.spef

CHECKS_DBE_GDS ?= $(DBE_RESULTS)/6_final.gds
ANTENNA_THREADS ?= 8

# Final dbe_pair
CHECKS_PAIR_RESULTS ?= $(or $(PAIR_RESULTS),$(DBE_ROOT)/build/flow_pair/results/ihp-sg13g2/dbe_pair/base)
CHECKS_PAIR_NETLIST ?= $(CHECKS_PAIR_RESULTS)/6_final.v
CHECKS_PAIR_SPEF ?= $(CHECKS_PAIR_RESULTS)/6_final_CORNER.spef
CHECKS_PAIR_GDS ?= $(CHECKS_PAIR_RESULTS)/6_final.gds
CHECKS_PAIR_TOP ?= dbe_pair
CHECKS_PAIR_SDC ?= $(DBE_ROOT)/constraints/dbe_pair_func.sdc

OWN_CHECKS = check-final-floorplan check-antenna-gds check-scan-flush check-fourstate check-reset-crossing check-clock-tree pair-checks check-tm2-spacing check-pair-grid check-two-instance

.PHONY: own-checks $(OWN_CHECKS) check-antenna-cases

# Every check runs, and the list of failures comes at the end.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks: $(OWN_CHECKS)"

# Outline, utilization, macros, pins and scan structure of the final database
# The floorplan check of the flow is reused with the placement stage taken as done, so that it never
# reruns the flow.
check-final-floorplan:
	@test -f $(CHECKS_DBE_ODB) || { echo "FAIL $@: missing $(CHECKS_DBE_ODB)"; exit 1; }
	@DBE_CHECK_ODB=$(CHECKS_DBE_ODB) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o place check-floorplan

# Antenna ratios of the final GDS, with the metal and gates inside the SRAMs
# check_antennas leaves the SRAMs' own wires out, and the kit's deck clears a gate on a net with a diode
# anywhere, so the check runs the kit's deck with diodes credited layer by layer (scripts/antenna_gds.py).
check-antenna-gds:
	@$(PYTHON_EXE) $(DBE_ROOT)/scripts/antenna_gds.py $(CHECKS_DBE_GDS) --top dbe --build $(CHECKS_BUILD)/antenna \
	  --threads $(ANTENNA_THREADS)

# The same check on its two cases: the diode joined through Metal4 must fail, the one on Metal1 pass
check-antenna-cases:
	@mkdir -p $(CHECKS_BUILD)/antenna_cases
	@$(PYTHON_EXE) $(DBE_ROOT)/tests/cases/antenna_layouts.py --out $(CHECKS_BUILD)/antenna_cases
	@if $(PYTHON_EXE) $(DBE_ROOT)/scripts/antenna_gds.py $(CHECKS_BUILD)/antenna_cases/antenna_bad.gds \
	  --top antenna_case --build $(CHECKS_BUILD)/antenna_cases/bad --threads 2 \
	  > $(CHECKS_BUILD)/antenna_cases/bad.log 2>&1; then echo "FAIL $@: the bad case passed"; exit 1; fi
	@grep -q "^antenna_gds: Ant.b_Metal2 in antenna_case at .*, ratio 240.6" $(CHECKS_BUILD)/antenna_cases/bad.log || \
	  { cat $(CHECKS_BUILD)/antenna_cases/bad.log; echo "FAIL $@: the bad case did not fail on its Metal2 ratio"; exit 1; }
	@$(PYTHON_EXE) $(DBE_ROOT)/scripts/antenna_gds.py $(CHECKS_BUILD)/antenna_cases/antenna_good.gds \
	  --top antenna_case --build $(CHECKS_BUILD)/antenna_cases/good --threads 2 \
	  > $(CHECKS_BUILD)/antenna_cases/good.log 2>&1 || \
	  { cat $(CHECKS_BUILD)/antenna_cases/good.log; echo "FAIL $@: the good case failed"; exit 1; }
	@echo "PASS $@: the diode joined through Metal4 fails at 240.6 on Metal2, the one joined on Metal1 passes"

check-scan-flush:
	@bash $(DBE_ROOT)/scripts/scan_flush.sh --build $(CHECKS_BUILD)/scan_flush $(CHECKS_DBE_NETLIST)

# Reset of the RTL, then of the final netlist
check-fourstate:
	@bash $(DBE_ROOT)/scripts/fourstate.sh --build $(CHECKS_BUILD)/fourstate/rtl
	@test -f $(CHECKS_DBE_NETLIST) || { echo "FAIL $@: missing $(CHECKS_DBE_NETLIST)"; exit 1; }
	@bash $(DBE_ROOT)/scripts/fourstate.sh --build $(CHECKS_BUILD)/fourstate/netlist $(CHECKS_DBE_NETLIST)

# Reset crossings of the RTL, then the bad case, which must fail with its two sinks listed
RESET_CROSSING = $(PYTHON_EXE) $(DBE_ROOT)/scripts/reset_crossing.py --reset rst_n=clk --reset ring_rst_n=ring_in_clk

check-reset-crossing:
	@cd $(DBE_ROOT) && $(RESET_CROSSING) --build $(CHECKS_BUILD)/reset_crossing/rtl
	@mkdir -p $(CHECKS_BUILD)/reset_crossing
	@cd $(DBE_ROOT) && if $(RESET_CROSSING) --files tests/cases/reset_crossing_bad.sv --top reset_crossing_bad \
	  --build $(CHECKS_BUILD)/reset_crossing/bad > $(CHECKS_BUILD)/reset_crossing/bad.log 2>&1; then \
	  echo "FAIL $@: the bad case passed"; exit 1; fi
	@test "$$(grep -c '^  clk: ' $(CHECKS_BUILD)/reset_crossing/bad.log)" = 2 || \
	  { cat $(CHECKS_BUILD)/reset_crossing/bad.log; echo "FAIL $@: the bad case did not list exactly its two sinks"; exit 1; }
	@echo "PASS $@: the bad case fails with word_valid and the word gate's enable listed"

# Clock trees at every corner and mode on the final layout and the views' SPEF
# The flow's settings are written into the check's own folder, so that no run's objects change. Only a
# test case sets DBE_CLOCK_EXTRA_SDC, to read constraints of its own after the mode's SDC.
check-clock-tree:
	@mkdir -p $(CHECKS_BUILD)/clock
	@$(DBE_ORFS) OBJECTS_DIR=$(abspath $(CHECKS_BUILD))/clock vars >/dev/null
	@bash -c '. $(CHECKS_BUILD)/clock/vars.sh || exit 1; \
	  export DBE_CLOCK_ODB=$(CHECKS_DBE_ODB) DBE_CLOCK_SPEF=$(CHECKS_VIEW_SPEF); \
	  unset DBE_CLOCK_CORNER DBE_CLOCK_MODE; \
	  openroad -no_init -no_splash -threads 1 -exit $(DBE_ROOT)/scripts/clock_report.tcl' \
	  > $(CHECKS_BUILD)/clock/clock_report.log 2>&1; \
	  status=$$?; grep "^clock_report" $(CHECKS_BUILD)/clock/clock_report.log; \
	  test $$status -eq 0 || { echo "FAIL $@: see $(CHECKS_BUILD)/clock/clock_report.log"; exit 1; }

check-tm2-spacing:
	@$(PYTHON_EXE) $(DBE_ROOT)/scripts/tm2_spacing.py --top $(CHECKS_PAIR_TOP) $(CHECKS_PAIR_GDS)

# Drawing grid of the pair outside the kit SRAMs, which the kit's deck reports inside the blocks
check-pair-grid:
	@$(PYTHON_EXE) $(DBE_ROOT)/scripts/offgrid.py --top $(CHECKS_PAIR_TOP) $(CHECKS_PAIR_GDS)

# Model against flat timing of the pair, on the hand-off models from the clock pins and not on the abutment
# models that the pair is signed off with
check-two-instance:
	@command -v sta >/dev/null || { echo "FAIL $@: sta not found"; exit 1; }
	@TWO_INSTANCE_PAIR_NETLIST=$(CHECKS_PAIR_NETLIST) TWO_INSTANCE_PAIR_SPEF=$(CHECKS_PAIR_SPEF) \
	  TWO_INSTANCE_SDC=$(CHECKS_PAIR_SDC) TWO_INSTANCE_DBE_NETLIST=$(CHECKS_VIEW_NETLIST) \
	  TWO_INSTANCE_DBE_SPEF=$(CHECKS_VIEW_SPEF) TWO_INSTANCE_DBE_LIB=$(CHECKS_VIEW_LIB) \
	  TWO_INSTANCE_BUILD=$(CHECKS_BUILD)/two_instance TWO_INSTANCE_STANDIN= \
	  sta -no_init -exit $(DBE_ROOT)/scripts/two_instance.tcl
