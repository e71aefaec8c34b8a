# Hand-off views of dbe: abstract LEF, Liberty at three corners, netlist, SDC, SPEF and GDS, each stamped with
# the run (DBE_VARIANT) and the commit that wrote it, and the abutment models that dbe_pair is built and signed
# off with

DBE_VIEWS_SOURCE ?= 6_final
DBE_VIEWS_DIR ?= $(DBE_ROOT)/build/views/dbe/$(DBE_VARIANT)
DBE_VIEWS_WORK ?= $(DBE_ROOT)/build/views_work
DBE_VIEWS_SCRIPTS = $(DBE_ROOT)/flow/views
DBE_VIEWS_ODB = $(DBE_RESULTS)/$(DBE_VIEWS_SOURCE).odb
DBE_VIEWS_ENV = $(DBE_VIEWS_WORK)/objects/ihp-sg13g2/dbe/$(DBE_VARIANT)/vars.sh
DBE_VIEWS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

# The flow's settings, written by the flow itself into a work folder of the views
$(DBE_VIEWS_ENV): $(DBE_CONFIG)
	@$(DBE_ORFS) WORK_HOME=$(DBE_VIEWS_WORK) NUM_CORES=4 vars >/dev/null

# Stage rule: name, inputs, commands, file it leaves
define views_stage
.PHONY: views-$(1)
views-$(1): $(DBE_VIEWS_ENV)
	@mkdir -p $(DBE_VIEWS_DIR)
	@exec 9>$(DBE_VIEWS_DIR)/.lock; flock -n 9 || { echo "views: another run holds $(DBE_VIEWS_DIR)"; exit 1; }; \
	cat $(2) >/dev/null || { echo "views: $(1): missing input"; exit 1; }; \
	hash=$$$$(cat $(2) | sha256sum | cut -c1-64); \
	stamp=$(DBE_VIEWS_DIR)/.$(1).hash; \
	if [ -f $(4) ] && [ -f $$$$stamp ] && [ "$$$$(cat $$$$stamp)" = "$$$$hash" ]; then \
	  echo "views: $(1) is up to date"; \
	else \
	  rm -f $$$$stamp; \
	  start=$$$$(date +%s); \
	  bash -c '. $(DBE_VIEWS_ENV) && set -o pipefail && $(3)' > $(DBE_VIEWS_DIR)/$(1).log 2>&1 \
	    && echo $$$$hash > $$$$stamp || { tail -20 $(DBE_VIEWS_DIR)/$(1).log; echo "views: $(1) failed, see $(DBE_VIEWS_DIR)/$(1).log"; exit 1; }; \
	  echo "views: $(1) took $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef

# Inputs of each stage
DBE_VIEWS_STAMP = $(DBE_VIEWS_SCRIPTS)/stamp.tcl
DBE_VIEWS_EXPORT_INPUTS = $(DBE_VIEWS_ODB) $(DBE_RESULTS)/$(DBE_VIEWS_SOURCE).sdc $(DBE_VIEWS_SCRIPTS)/export.tcl \
  $(DBE_VIEWS_STAMP)
DBE_VIEWS_SDC_INPUTS = $(DBE_VIEWS_ODB) $(DBE_VIEWS_DIR)/.export.hash $(DBE_ROOT)/constraints/dbe_$(1).sdc \
  $(DBE_VIEWS_SCRIPTS)/constraints.tcl $(DBE_VIEWS_STAMP)
DBE_VIEWS_MODEL_INPUTS = $(DBE_VIEWS_ODB) $(DBE_VIEWS_DIR)/dbe_abutment.sdc $(DBE_VIEWS_DIR)/.export.hash \
  $(DBE_VIEWS_DIR)/dbe_func.sdc $(DBE_VIEWS_DIR)/.sdc-func.hash $(DBE_VIEWS_SCRIPTS)/timing_model.tcl \
  $(DBE_VIEWS_STAMP)
DBE_VIEWS_LEF_INPUTS = $(DBE_VIEWS_ODB) $(DBE_VIEWS_ENV) $(DBE_VIEWS_SCRIPTS)/abstract.tcl $(DBE_VIEWS_STAMP)
DBE_VIEWS_GDS_INPUTS = $(DBE_VIEWS_DIR)/dbe.def $(DBE_VIEWS_DIR)/.export.hash $(DBE_VIEWS_STAMP)

# Environment of each OpenROAD session
DBE_VIEWS_SESSION = VIEWS_SOURCE=$(DBE_RESULTS)/$(DBE_VIEWS_SOURCE) VIEWS_DIR=$(DBE_VIEWS_DIR) VIEWS_RUN=$(DBE_VARIANT)
DBE_VIEWS_MODE = $(DBE_VIEWS_SESSION) VIEWS_MODE=$(1) VIEWS_SDC=$(DBE_ROOT)/constraints/dbe_$(1).sdc \
  VIEWS_LIBS="$$$$SLOW_LIB_FILES" $(DBE_VIEWS_OPENROAD) $(DBE_VIEWS_SCRIPTS)/constraints.tcl
DBE_VIEWS_CORNER = $(DBE_VIEWS_SESSION) VIEWS_CORNER=$(1) VIEWS_LIBS="$$$$$(2)" VIEWS_MODEL=$(3) \
  $(DBE_VIEWS_OPENROAD) $(DBE_VIEWS_SCRIPTS)/timing_model.tcl

# The GDS of the final stage is the flow's own. Any other stage is streamed here from its DEF, with the
# technology's LEF paths taken from the DEF's folder. Either way the run and commit go into dbe.gds.txt.
DBE_VIEWS_STREAM = if [ -f $(DBE_RESULTS)/$(DBE_VIEWS_SOURCE).gds ]; then \
    cp $(DBE_RESULTS)/$(DBE_VIEWS_SOURCE).gds $(DBE_VIEWS_DIR)/dbe.gds; \
  else \
    $$$$PYTHON_EXE $$$$UTILS_DIR/generate_klayout_tech.py --template $$$$PLATFORM_DIR/sg13g2.lyt \
      --output $(DBE_VIEWS_DIR)/klayout.lyt --lef-files $$$$TECH_LEF $$$$SC_LEF $$$$ADDITIONAL_LEFS \
      --reference-dir $(DBE_VIEWS_DIR) --map-files $$$$PLATFORM_DIR/sg13g2.map && \
    klayout -zz -rd design_name=dbe -rd in_def=$(DBE_VIEWS_DIR)/dbe.def -rd in_files="$$$$GDS_FILES" \
      -rd seal_file= -rd out_file=$(DBE_VIEWS_DIR)/dbe.gds -rd tech_file=$(DBE_VIEWS_DIR)/klayout.lyt \
      -rd layer_map=$$$$PLATFORM_DIR/sg13g2.map -r $$$$UTILS_DIR/def2stream.py; \
  fi && tclsh $(DBE_VIEWS_STAMP) $(DBE_VARIANT) $(DBE_VIEWS_DIR)/dbe.gds

$(eval $(call views_stage,export,$(DBE_VIEWS_EXPORT_INPUTS),$(DBE_VIEWS_SESSION) \
  $(DBE_VIEWS_OPENROAD) $(DBE_VIEWS_SCRIPTS)/export.tcl,$(DBE_VIEWS_DIR)/dbe.v))

# Hand-off constraints by mode, as sign-off reads them
$(eval $(call views_stage,sdc-func,$(call DBE_VIEWS_SDC_INPUTS,func),$(call DBE_VIEWS_MODE,func),$(DBE_VIEWS_DIR)/dbe_func.sdc))
$(eval $(call views_stage,sdc-shift,$(call DBE_VIEWS_SDC_INPUTS,shift),$(call DBE_VIEWS_MODE,shift),$(DBE_VIEWS_DIR)/dbe_shift.sdc))

# Hand-off models, from the clock pins, then the abutment models of dbe_pair, from the registers' mean clk
# arrival. The pair's sign-off counts its chained budgets from that arrival but sees no register inside a
# copy, so the pair takes the abutment models and the chip takes the hand-off ones.
$(eval $(call views_stage,slow,$(DBE_VIEWS_MODEL_INPUTS),$(call DBE_VIEWS_CORNER,slow,SLOW_LIB_FILES,handoff),$(DBE_VIEWS_DIR)/dbe_slow.lib))
$(eval $(call views_stage,typ,$(DBE_VIEWS_MODEL_INPUTS),$(call DBE_VIEWS_CORNER,typ,TYP_LIB_FILES,handoff),$(DBE_VIEWS_DIR)/dbe_typ.lib))
$(eval $(call views_stage,fast,$(DBE_VIEWS_MODEL_INPUTS),$(call DBE_VIEWS_CORNER,fast,FAST_LIB_FILES,handoff),$(DBE_VIEWS_DIR)/dbe_fast.lib))
$(eval $(call views_stage,abutment-slow,$(DBE_VIEWS_MODEL_INPUTS),$(call DBE_VIEWS_CORNER,slow,SLOW_LIB_FILES,abutment),$(DBE_VIEWS_DIR)/dbe_abutment_slow.lib))
$(eval $(call views_stage,abutment-typ,$(DBE_VIEWS_MODEL_INPUTS),$(call DBE_VIEWS_CORNER,typ,TYP_LIB_FILES,abutment),$(DBE_VIEWS_DIR)/dbe_abutment_typ.lib))
$(eval $(call views_stage,abutment-fast,$(DBE_VIEWS_MODEL_INPUTS),$(call DBE_VIEWS_CORNER,fast,FAST_LIB_FILES,abutment),$(DBE_VIEWS_DIR)/dbe_abutment_fast.lib))

$(eval $(call views_stage,lef,$(DBE_VIEWS_LEF_INPUTS),$(DBE_VIEWS_SESSION) \
  $(DBE_VIEWS_OPENROAD) $(DBE_VIEWS_SCRIPTS)/abstract.tcl,$(DBE_VIEWS_DIR)/dbe.lef))
$(eval $(call views_stage,gds,$(DBE_VIEWS_GDS_INPUTS),$(DBE_VIEWS_STREAM),$(DBE_VIEWS_DIR)/dbe.gds))

# The default source is the final database, which the flow builds first. Any other stage must exist.
views-export: $(if $(filter 6_final,$(DBE_VIEWS_SOURCE)),final)

# One session at a time, since each holds the whole block
views-sdc-func: views-export
views-sdc-shift: views-sdc-func
views-slow: views-sdc-shift
views-typ: views-slow
views-fast: views-typ
views-abutment-slow: views-fast
views-abutment-typ: views-abutment-slow
views-abutment-fast: views-abutment-typ
views-lef: views-abutment-fast
views-gds: views-lef

.PHONY: views
views: views-gds
