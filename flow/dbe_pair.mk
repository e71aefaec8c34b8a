# Flow of dbe_pair: OpenROAD-flow-scripts stages on the hardened dbe, each rerun only when the content of
# its inputs changes

PAIR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PAIR_CONFIG := $(PAIR_ROOT)/flow/dbe_pair/config.mk
PAIR_WORK ?= $(PAIR_ROOT)/build/flow_pair
PAIR_VARIANT ?= base
PAIR_RESULTS = $(PAIR_WORK)/results/ihp-sg13g2/dbe_pair/$(PAIR_VARIANT)
PAIR_LOGS = $(PAIR_WORK)/logs/ihp-sg13g2/dbe_pair/$(PAIR_VARIANT)
PAIR_REPORTS = $(PAIR_WORK)/reports/ihp-sg13g2/dbe_pair/$(PAIR_VARIANT)

# Views of dbe, those that flow/views.mk writes unless named
PAIR_DBE_VIEWS ?= $(or $(DBE_VIEWS_DIR),$(PAIR_ROOT)/build/views/dbe/$(or $(DBE_VARIANT),base))

PAIR_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PAIR_CONFIG) \
  WORK_HOME=$(PAIR_WORK) FLOW_VARIANT=$(PAIR_VARIANT) PAIR_DBE_VIEWS=$(PAIR_DBE_VIEWS) NUM_CORES=4

PAIR_SDC = $(PAIR_ROOT)/constraints/dbe_pair_func.sdc
PAIR_HOOKS = $(PAIR_ROOT)/flow/dbe_pair
# The pair is timed on the abutment models, whose clk arcs count from the mean clock arrival at the copies'
# registers as the pair's chained budgets do. The hand-off models count from the clk pin.
PAIR_VIEWS = $(addprefix $(PAIR_DBE_VIEWS)/,dbe.lef dbe_abutment_typ.lib dbe_abutment_slow.lib dbe_abutment_fast.lib)

# Inputs of each stage
PAIR_SYNTH_INPUTS = $(PAIR_CONFIG) $(PAIR_SDC) $(PAIR_ROOT)/rtl/dbe_pair.sv $(PAIR_VIEWS)
PAIR_FLOORPLAN_INPUTS = $(PAIR_CONFIG) $(PAIR_SDC) $(PAIR_RESULTS)/1_synth.odb $(PAIR_RESULTS)/1_synth.sdc \
  $(addprefix $(PAIR_HOOKS)/,tracks.tcl routing_layers.tcl floorplan.tcl macros_fixed.tcl rows.tcl pdn.tcl \
  clock_feeds.tcl)
PAIR_PLACE_INPUTS = $(PAIR_CONFIG) $(PAIR_SDC) $(PAIR_RESULTS)/2_floorplan.odb
PAIR_CTS_INPUTS = $(PAIR_CONFIG) $(PAIR_SDC) $(PAIR_RESULTS)/3_place.odb $(PAIR_HOOKS)/cts_repair.tcl
PAIR_ROUTE_INPUTS = $(PAIR_CONFIG) $(PAIR_SDC) $(PAIR_RESULTS)/4_cts.odb $(PAIR_HOOKS)/abutment.tcl
PAIR_FINAL_INPUTS = $(PAIR_CONFIG) $(PAIR_RESULTS)/5_route.odb $(PAIR_DBE_VIEWS)/dbe.gds $(PAIR_HOOKS)/parasitics.tcl

# Stage rule: name, stage it follows, inputs, ORFS targets, file it leaves
# The flow's 'run' target returns the status of a pipe, so a stage is judged by the file that it leaves.
define pair_stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(PAIR_RESULTS)
	@exec 9>$(PAIR_RESULTS)/.lock; flock -n 9 || { echo "dbe_pair: another run holds $(PAIR_RESULTS)"; exit 1; }; \
	cat $(3) >/dev/null || { echo "dbe_pair: $(1): missing input"; exit 1; }; \
	hash=$$$$(cat $(3) | sha256sum | cut -c1-64); \
	stamp=$(PAIR_RESULTS)/.$(1).hash; \
	if [ -f $(5) ] && [ -f $$$$stamp ] && [ "$$$$(cat $$$$stamp)" = "$$$$hash" ]; then \
	  echo "dbe_pair: $(1) is up to date"; \
	else \
	  rm -f $$$$stamp $(5); \
	  start=$$$$(date +%s); \
	  $(PAIR_ORFS) $(4) && test -f $(5) && echo $$$$hash > $$$$stamp || { echo "dbe_pair: $(1) failed"; exit 1; }; \
	  echo "dbe_pair: $(1) took $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef

$(eval $(call pair_stage,pair-synth,,$(PAIR_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(PAIR_RESULTS)/1_synth.odb))
$(eval $(call pair_stage,pair-floorplan,pair-synth,$(PAIR_FLOORPLAN_INPUTS),do-floorplan,$(PAIR_RESULTS)/2_floorplan.odb))
$(eval $(call pair_stage,pair-place,pair-floorplan,$(PAIR_PLACE_INPUTS),do-place,$(PAIR_RESULTS)/3_place.odb))
$(eval $(call pair_stage,pair-cts,pair-place,$(PAIR_CTS_INPUTS),do-cts,$(PAIR_RESULTS)/4_cts.odb))
$(eval $(call pair_stage,pair-route,pair-cts,$(PAIR_ROUTE_INPUTS),do-route,$(PAIR_RESULTS)/5_route.odb))
$(eval $(call pair_stage,pair-final,pair-route,$(PAIR_FINAL_INPUTS),do-finish do-gds run \
  RUN_SCRIPT=$(PAIR_HOOKS)/parasitics.tcl RUN_LOG_NAME_STEM=6_parasitics,$(PAIR_RESULTS)/6_final_fast.spef))

# Balance of the clk feed to the two blocks in the final layout
.PHONY: pair-checks
pair-checks: pair-final
	@status=0; \
	for check in clock_report; do \
	  $(PAIR_ORFS) run RUN_SCRIPT=$(PAIR_HOOKS)/$$check.tcl RUN_LOG_NAME_STEM=$$check >/dev/null 2>&1; \
	  grep -E "^(PASS|FAIL) " $(PAIR_LOGS)/$$check.log || echo "FAIL $$check: no verdict, see $(PAIR_LOGS)/$$check.log"; \
	  grep -q "^PASS " $(PAIR_LOGS)/$$check.log || status=1; \
	done; \
	exit $$status

# Synthesized netlist for the early run of every landing, made without the views of dbe
# The flow's synthesis reads dbe's RTL as a black box in place of its Liberty view, with dbe's SRAMs as
# Liberty cells so that the RTL elaborates. The black box carries dbe's default LANES onto both instances,
# which the timer's netlist reader does not take. It is removed again, since dbe_pair overrides no parameter.
PAIR_EARLY_RESULTS = $(PAIR_WORK)/results/ihp-sg13g2/dbe_pair/early
PAIR_EARLY_NETLIST = $(PAIR_EARLY_RESULTS)/synth.v
PAIR_EARLY_RTL = $(PAIR_ROOT)/designs/dbe_pair.json $(addprefix $(PAIR_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PAIR_ROOT)/designs/dbe_pair.json 2>/dev/null))
PAIR_EARLY_SRAMS = $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
PAIR_EARLY_INPUTS = $(PAIR_CONFIG) $(PAIR_SDC) $(PAIR_EARLY_RTL) $(PAIR_EARLY_SRAMS)

.PHONY: pair-synth-early
pair-synth-early:
	@mkdir -p $(PAIR_EARLY_RESULTS)
	@exec 9>$(PAIR_EARLY_RESULTS)/.lock; flock -n 9 || { echo "dbe_pair: another run holds $(PAIR_EARLY_RESULTS)"; exit 1; }; \
	cat $(PAIR_EARLY_INPUTS) >/dev/null || { echo "dbe_pair: pair-synth-early: missing input"; exit 1; }; \
	hash=$$(cat $(PAIR_EARLY_INPUTS) | sha256sum | cut -c1-64); \
	stamp=$(PAIR_EARLY_RESULTS)/.pair-synth-early.hash; \
	if [ -f $(PAIR_EARLY_NETLIST) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "dbe_pair: pair-synth-early is up to date"; \
	else \
	  rm -f $$stamp $(PAIR_EARLY_NETLIST) $(PAIR_EARLY_RESULTS)/1_2_yosys.v; \
	  $(PAIR_ORFS) FLOW_VARIANT=early VERILOG_FILES="$(filter %.sv,$(PAIR_EARLY_RTL))" SYNTH_BLACKBOXES=dbe \
	    ADDITIONAL_LIBS="$(PAIR_EARLY_SRAMS)" ADDITIONAL_TYP_LIBS="$(PAIR_EARLY_SRAMS)" ADDITIONAL_LEFS= \
	    do-yosys-canonicalize do-yosys \
	  && yosys -q -p "read_verilog $(PAIR_EARLY_RESULTS)/1_2_yosys.v; setparam -unset LANES t:dbe; \
	    write_verilog -noattr $(PAIR_EARLY_NETLIST)" \
	  && grep -q "^ *dbe u_dbe1 " $(PAIR_EARLY_NETLIST) && echo $$hash > $$stamp \
	  || { echo "dbe_pair: pair-synth-early failed"; exit 1; }; \
	fi
