# Flow of dbe: OpenROAD-flow-scripts stages, each rerun only when the content of its inputs changes

DBE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
DBE_CONFIG := $(DBE_ROOT)/flow/dbe/config.mk
DBE_WORK ?= $(DBE_ROOT)/build/flow
DBE_VARIANT ?= base
DBE_DESIGN_JSON ?= $(DBE_ROOT)/designs/dbe.json
DBE_RESULTS = $(DBE_WORK)/results/ihp-sg13g2/dbe/$(DBE_VARIANT)
DBE_LOGS = $(DBE_WORK)/logs/ihp-sg13g2/dbe/$(DBE_VARIANT)

DBE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DBE_CONFIG) \
  WORK_HOME=$(DBE_WORK) FLOW_VARIANT=$(DBE_VARIANT) DBE_DESIGN_JSON=$(DBE_DESIGN_JSON) NUM_CORES=8

DBE_RTL = $(DBE_DESIGN_JSON) $(addprefix $(DBE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DBE_DESIGN_JSON) 2>/dev/null))
DBE_SDC = $(DBE_ROOT)/constraints/dbe_func.sdc
DBE_HOOKS = $(DBE_ROOT)/flow/dbe
DBE_ESTIMATES = $(DBE_HOOKS)/wire_rc.tcl $(DBE_HOOKS)/repair_cells.tcl

# Inputs of each stage
DBE_SYNTH_INPUTS = $(DBE_CONFIG) $(DBE_SDC) $(DBE_RTL)
DBE_FLOORPLAN_INPUTS = $(DBE_CONFIG) $(DBE_SDC) $(DBE_RESULTS)/1_synth.odb $(DBE_RESULTS)/1_synth.sdc \
  $(addprefix $(DBE_HOOKS)/,tracks.tcl routing_layers.tcl scan_replace.tcl supply_bands.tcl floorplan.tcl macros_fixed.tcl rows.tcl pdn.tcl)
DBE_PLACE_INPUTS = $(DBE_CONFIG) $(DBE_ESTIMATES) $(DBE_SDC) $(DBE_RESULTS)/2_floorplan.odb \
  $(addprefix $(DBE_HOOKS)/,global_place_post.tcl port_cells.tcl capture_flops.tcl tie_cells.tcl scan_stitch.tcl supplies.tcl place_repair.tcl)
DBE_PLACE_GLOBAL_INPUTS = $(DBE_CONFIG) $(DBE_HOOKS)/wire_rc.tcl $(DBE_SDC) $(DBE_RESULTS)/2_floorplan.odb \
  $(addprefix $(DBE_HOOKS)/,global_place_post.tcl port_cells.tcl capture_flops.tcl tie_cells.tcl scan_stitch.tcl)
DBE_CTS_INPUTS = $(DBE_CONFIG) $(DBE_ESTIMATES) $(DBE_SDC) $(DBE_RESULTS)/3_place.odb \
  $(addprefix $(DBE_HOOKS)/,cts.tcl clock_rule.tcl clock_balance.tcl cts_repair.tcl)
DBE_ROUTE_INPUTS = $(DBE_CONFIG) $(DBE_ESTIMATES) $(DBE_SDC) $(DBE_RESULTS)/4_cts.odb $(DBE_HOOKS)/global_route.tcl \
  $(DBE_HOOKS)/global_route_stage.tcl $(DBE_HOOKS)/detail_route_pre.tcl $(DBE_HOOKS)/macro_diodes.tcl
DBE_ECO_INPUTS = $(DBE_CONFIG) $(DBE_ESTIMATES) $(DBE_SDC) $(DBE_RESULTS)/5_route.odb $(DBE_HOOKS)/eco.tcl $(DBE_HOOKS)/extract.tcl \
  $(DBE_HOOKS)/macro_diodes.tcl
DBE_FINAL_INPUTS = $(DBE_CONFIG) $(DBE_RESULTS)/6_1_fill.odb

# Stage rule: name, stage it follows, inputs, ORFS targets, database it leaves
define dbe_stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(DBE_RESULTS)
	@exec 9>$(DBE_RESULTS)/.lock; flock -n 9 || { echo "dbe: another run holds $(DBE_RESULTS)"; exit 1; }; \
	cat $(3) >/dev/null || { echo "dbe: $(1): missing input"; exit 1; }; \
	hash=$$$$(cat $(3) | sha256sum | cut -c1-64); \
	stamp=$(DBE_RESULTS)/.$(1).hash; \
	if [ -f $(5) ] && [ -f $$$$stamp ] && [ "$$$$(cat $$$$stamp)" = "$$$$hash" ]; then \
	  echo "dbe: $(1) is up to date"; \
	else \
	  rm -f $$$$stamp $(5); \
	  start=$$$$(date +%s); \
	  $(DBE_ORFS) $(4) && test -f $(5) && echo $$$$hash > $$$$stamp || { echo "dbe: $(1) failed"; exit 1; }; \
	  echo "dbe: $(1) took $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef

$(eval $(call dbe_stage,synth,,$(DBE_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(DBE_RESULTS)/1_synth.odb))
$(eval $(call dbe_stage,floorplan,synth,$(DBE_FLOORPLAN_INPUTS),do-floorplan,$(DBE_RESULTS)/2_floorplan.odb))
# Global placement alone, with the capture flops and scan chains of its hook, for the checks of every landing.
# The whole placement stage does not start from it but runs these steps again, so that each stage keeps its
# own inputs.
$(eval $(call dbe_stage,place-global,floorplan,$(DBE_PLACE_GLOBAL_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop \
  do-3_3_place_gp,$(DBE_RESULTS)/3_3_place_gp.odb))
$(eval $(call dbe_stage,place,floorplan,$(DBE_PLACE_INPUTS),do-place,$(DBE_RESULTS)/3_place.odb))
$(eval $(call dbe_stage,cts,place,$(DBE_CTS_INPUTS),do-cts,$(DBE_RESULTS)/4_cts.odb))
# Global routing runs as the project's own step (global_route_stage.tcl), detailed routing and fill as the
# flow's. Detailed routing is most of the run and nothing else waits beside it, so the route and ECO stages
# take 12 threads; the count stays fixed, since the router's result depends on it.
$(eval $(call dbe_stage,route,cts,$(DBE_ROUTE_INPUTS),NUM_CORES=12 run RUN_SCRIPT=$(DBE_HOOKS)/global_route_stage.tcl \
  RUN_LOG_NAME_STEM=5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(DBE_RESULTS)/5_route.odb))
# The ECO script runs through the flow's 'run' target, whose status is that of a pipe, so the stage judges
# it by the database that it leaves.
$(eval $(call dbe_stage,eco,route,$(DBE_ECO_INPUTS),NUM_CORES=12 run RUN_SCRIPT=$(DBE_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco,$(DBE_RESULTS)/6_1_fill.odb))
$(eval $(call dbe_stage,final,eco,$(DBE_FINAL_INPUTS),do-6_final.sdc do-6_report do-gds,$(DBE_RESULTS)/6_final.gds))

# Checks for every landing
# Synthesis through global placement, then the placed design's constraints, macros and supplies, then the
# floorplan and scan targets. Both checks run inside the flow's environment, so they read its own settings.
# With DBE_CHECK_ODB set they judge that database as it is and run no stage, and the floorplan check then
# takes it as legalized.
DBE_CHECK_TARGET = $(or $(DBE_CHECK_ODB),$(DBE_RESULTS)/3_3_place_gp.odb)

.PHONY: flow-ci check-placed check-floorplan
flow-ci: check-placed check-floorplan

check-placed: $(if $(DBE_CHECK_ODB),,place-global)
	@rm -f $(DBE_RESULTS)/ci_checks.status
	@DBE_CHECK_ODB=$(DBE_CHECK_TARGET) $(DBE_ORFS) run RUN_SCRIPT=$(DBE_HOOKS)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	@test "$$(cat $(DBE_RESULTS)/ci_checks.status 2>/dev/null)" = pass || { echo "dbe: placed-design checks failed"; exit 1; }

check-floorplan: $(if $(DBE_CHECK_ODB),,place-global)
	@$(DBE_ORFS) vars >/dev/null
	@DBE_CHECK_ODB=$(DBE_CHECK_TARGET) DBE_CHECK_GLOBAL_PLACEMENT=$(if $(DBE_CHECK_ODB),0,1) \
	  bash -c '. $(DBE_WORK)/objects/ihp-sg13g2/dbe/$(DBE_VARIANT)/vars.sh 2>/dev/null; \
	  openroad -no_init -no_splash -threads 8 -exit $(DBE_ROOT)/scripts/check_floorplan.tcl' > $(DBE_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |check_floorplan" $(DBE_LOGS)/check_floorplan.log; \
	  test $$status -eq 0 || { echo "dbe: floorplan checks failed, see $(DBE_LOGS)/check_floorplan.log"; exit 1; }
