# Hand-off views of the final layout. The timing models are written one
# corner a session, from constraints that drive no port.
HANDOFF_DIR ?= build/handoff
HANDOFF_SDC = $(FLOW_BUILD)/model_sdc/aal5_sar.func.sdc
HANDOFF_VIEWS = $(HANDOFF_DIR)/aal5_sar.gds $(HANDOFF_DIR)/aal5_sar.lef $(HANDOFF_DIR)/aal5_sar.v \
  $(HANDOFF_DIR)/aal5_sar.pins $(FLOW_CORNERS:%=$(HANDOFF_DIR)/aal5_sar_%.lib) \
  $(FLOW_CORNERS:%=$(HANDOFF_DIR)/aal5_sar_%.spef) $(HANDOFF_DIR)/aal5_sar.func.sdc $(HANDOFF_DIR)/aal5_sar.shift.sdc \
  $(HANDOFF_DIR)/constraints

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_SDC): $(FLOW_SDC) constraints/aal5_sar.common.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/aal5_sar.common.sdc > $(@D)/aal5_sar.common.sdc
	cp $(FLOW_SDC) $@

$(HANDOFF_DIR)/aal5_sar.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/aal5_sar.v: $(FLOW_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.v $@

$(HANDOFF_DIR)/aal5_sar.pins: $(FLOW_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/aal5_sar.pins $@

$(HANDOFF_DIR)/constraints: $(FLOW_SDC) $(FLOW_SHIFT_SDC) constraints/aal5_sar.common.sdc
	@mkdir -p $@
	cp $^ $@/
	@touch $@

$(HANDOFF_DIR)/aal5_sar.lef: $(FLOW_BUILD)/final.def flow/handoff.tcl
	$(call run_stage,handoff_lef,flow/handoff.tcl,HANDOFF_VIEW=lef HANDOFF_DIR=$(HANDOFF_DIR))

$(HANDOFF_DIR)/aal5_sar_%.spef: $(FLOW_BUILD)/reports/final.txt
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/parasitics/final_$*.spef $@

$(HANDOFF_DIR)/aal5_sar_%.lib: $(FLOW_BUILD)/reports/final.txt $(HANDOFF_SDC) flow/handoff.tcl
	$(call run_stage,handoff_lib_$*,flow/handoff.tcl,HANDOFF_VIEW=lib HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_DIR))

$(HANDOFF_DIR)/aal5_sar.%.sdc: $(FLOW_BUILD)/reports/final.txt flow/handoff.tcl
	$(call run_stage,handoff_sdc_$*,flow/handoff.tcl,HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_DIR=$(HANDOFF_DIR))
