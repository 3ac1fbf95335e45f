# Hand-off views of the final layout. The timing models are written one
# corner a session, from constraints that drive no port.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(FLOW_BUILD)/handoff
HANDOFF_SDC = $(HANDOFF_WORK)/model_sdc/aal5_sar.func.sdc
HANDOFF_CONSTRAINTS = aal5_sar.func.sdc aal5_sar.shift.sdc
HANDOFF_VIEWS = $(HANDOFF_DIR)/aal5_sar.gds $(HANDOFF_DIR)/aal5_sar.lef \
  $(HANDOFF_DIR)/aal5_sar.v $(HANDOFF_DIR)/aal5_sar_pg.v $(HANDOFF_DIR)/aal5_sar.pins \
  $(FLOW_CORNERS:%=$(HANDOFF_DIR)/aal5_sar_%.lib) $(FLOW_CORNERS:%=$(HANDOFF_DIR)/aal5_sar_%.spef) \
  $(HANDOFF_CONSTRAINTS:%=$(HANDOFF_DIR)/%)
HANDOFF_PYTHON = $(PYTHON) flow/handoff_views.py

.PHONY: handoff-check

handoff: $(HANDOFF_VIEWS)

# layout
$(HANDOFF_DIR)/aal5_sar.gds: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def flow/handoff_views.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) gds --def $(FLOW_BUILD)/final.def --gds $(FLOW_BUILD)/final.gds --out $@

$(HANDOFF_DIR)/aal5_sar.pins: $(FLOW_BUILD)/final.def flow/handoff_views.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) pins --def $< --out $@

$(HANDOFF_DIR)/aal5_sar.lef: $(FLOW_BUILD)/final.def flow/handoff.tcl flow/handoff_views.py
	@mkdir -p $(@D)
	$(call run_stage,handoff_lef,flow/handoff.tcl,HANDOFF_VIEW=lef HANDOFF_WORK=$(HANDOFF_WORK))
	$(HANDOFF_PYTHON) lef --abstract $(HANDOFF_WORK)/aal5_sar.lef --grid $(HANDOFF_WORK)/grid.txt --out $@

# netlists, written by the final stage with the DEF
$(HANDOFF_DIR)/aal5_sar.v: $(FLOW_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.v $@

$(HANDOFF_DIR)/aal5_sar_pg.v: $(FLOW_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final_pg.v $@

# parasitics of the final layout, extracted with each corner's rules
$(HANDOFF_DIR)/aal5_sar_%.spef: $(FLOW_BUILD)/parasitics/final.done
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/parasitics/final_$*.spef $@

# timing models
$(HANDOFF_SDC): $(FLOW_SDC) constraints/aal5_sar.common.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/aal5_sar.common.sdc > $(@D)/aal5_sar.common.sdc
	cp $(FLOW_SDC) $@

$(HANDOFF_DIR)/aal5_sar_%.lib: $(FLOW_BUILD)/parasitics/final.done $(HANDOFF_SDC) flow/handoff.tcl flow/handoff_views.py
	@mkdir -p $(@D)
	$(call run_stage,handoff_lib_$*,flow/handoff.tcl,HANDOFF_VIEW=lib HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_WORK=$(HANDOFF_WORK))
	$(HANDOFF_PYTHON) lib --model $(HANDOFF_WORK)/aal5_sar_$*.lib --out $@

# Constraints of each mode in one file of plain SDC: the common part is
# written in place, and each port budget names the register that
# at_mean_arrival picks on the final layout at every corner.
$(HANDOFF_DIR)/aal5_sar.%.sdc: constraints/aal5_sar.%.sdc constraints/aal5_sar.common.sdc \
  $(FLOW_BUILD)/parasitics/final.done flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call run_stage,handoff_sdc_$*,flow/handoff_sdc.tcl,HANDOFF_MODE_SDC=$< HANDOFF_OUT=$@)
	@grep "^handoff sdc" $(FLOW_BUILD)/logs/handoff_sdc_$*.log

# Every view is read back once by the open tools, which wrote none of them.
HANDOFF_READER ?= openroad -no_init -no_splash -exit -threads 4

handoff-check:
	$(PYTHON) checks/handoff_check.py --dir $(HANDOFF_DIR) --reader "$(HANDOFF_READER)" \
	  --tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lefs $(FLOW_LEFS) \
	  --cell-libs $(KIT_LIB_DIR) --macro-libs $(FLOW_MACRO_LIBS) --work $(HANDOFF_DIR)/readback
