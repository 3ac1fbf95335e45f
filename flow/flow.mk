FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 6
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/aal5_sar.v)
FLOW_SDC ?= constraints/aal5_sar.func.sdc
FLOW_SHIFT_SDC ?= constraints/aal5_sar.shift.sdc
FLOW_SETTINGS ?= flow/settings.tcl
PYTHON ?= python3
PNR_RUN ?= openroad -no_init -exit
LAYOUT_VIEWER ?= openroad -no_init -exit

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
KIT_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

FLOW_MACRO_LEFS = $(SRAMS:%=$(FLOW_BUILD)/views/%.lef)
FLOW_MACRO_LIBS = $(SRAMS:%=$(FLOW_BUILD)/views/%_TT_1p8V_25C.lib)
FLOW_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_MACRO_LEFS)
FLOW_LIBS = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(FLOW_MACRO_LIBS)
FLOW_RC = $(PLATFORM_DIR)/setRC.tcl
FLOW_COMMON = flow/common.tcl $(FLOW_SETTINGS) $(FLOW_LEFS) $(FLOW_LIBS) $(FLOW_SDC)

export FLOW_BUILD FLOW_THREADS FLOW_NETLIST FLOW_SDC FLOW_SHIFT_SDC FLOW_SETTINGS FLOW_LEFS FLOW_LIBS FLOW_RC

FLOW_STAGES = floorplan pins scan_swap pdn global_place scan_stitch detailed_place
.PHONY: flow $(FLOW_STAGES) flow-check flow-image flow-congestion FORCE

flow: detailed_place

# run-time views of the SRAMs
# Their inputs get an antenna gate area, which the kit's LEF lacks, so that
# the router protects them. The 0.04 ns slew limit of the address and mask
# pins, which no cell meets, is dropped, and the constraints set the limit.
$(FLOW_BUILD)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(FLOW_BUILD)/views/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# A stage runs again only when the checksum of its inputs changes, so a
# touched but unchanged input redoes nothing.
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "$(1): $(PNR_RUN) $(2)"; start=$$(date +%s); \
	if $(3) $(PNR_RUN) $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -30 $(FLOW_BUILD)/logs/$(1).log; echo "$(1): failed, see $(FLOW_BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

$(FLOW_BUILD)/floorplan.sum: $(FLOW_NETLIST) flow/floorplan.py flow/netlist.py flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(checksum)

$(FLOW_BUILD)/1_floorplan.def: $(FLOW_BUILD)/floorplan.sum
	$(PYTHON) flow/floorplan.py --netlist $(FLOW_NETLIST) --lef $(FLOW_LEFS) --settings $(FLOW_SETTINGS) \
	  --tcl $(FLOW_BUILD)/floorplan_plan.tcl --json $(FLOW_BUILD)/floorplan.json > $(FLOW_BUILD)/floorplan.txt
	@cat $(FLOW_BUILD)/floorplan.txt
	$(call run_stage,floorplan,flow/floorplan.tcl)

$(FLOW_BUILD)/pins.sum: $(FLOW_BUILD)/1_floorplan.def flow/pins.py flow/netlist.py flow/pins.tcl $(FLOW_COMMON) FORCE
	$(checksum)

$(FLOW_BUILD)/2_pins.def: $(FLOW_BUILD)/pins.sum
	$(PYTHON) flow/pins.py --netlist $(FLOW_NETLIST) --plan $(FLOW_BUILD)/floorplan.json --lef $(FLOW_LEFS) \
	  --settings $(FLOW_SETTINGS) --tcl $(FLOW_BUILD)/pins_plan.tcl
	$(call run_stage,pins,flow/pins.tcl)

$(FLOW_BUILD)/scan_swap.sum: $(FLOW_BUILD)/2_pins.def flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(checksum)

$(FLOW_BUILD)/3_scan_swap.def: $(FLOW_BUILD)/scan_swap.sum
	$(call run_stage,scan_swap,flow/scan_swap.tcl)

$(FLOW_BUILD)/pdn.sum: $(FLOW_BUILD)/3_scan_swap.def flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(checksum)

$(FLOW_BUILD)/4_pdn.def: $(FLOW_BUILD)/pdn.sum
	$(call run_stage,pdn,flow/pdn.tcl)

$(FLOW_BUILD)/global_place.sum: $(FLOW_BUILD)/4_pdn.def flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(checksum)

$(FLOW_BUILD)/5_global_place.def: $(FLOW_BUILD)/global_place.sum
	$(call run_stage,global_place,flow/global_place.tcl)

$(FLOW_BUILD)/scan_stitch.sum: $(FLOW_BUILD)/5_global_place.def flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(checksum)

$(FLOW_BUILD)/6_scan_stitch.def: $(FLOW_BUILD)/scan_stitch.sum
	$(call run_stage,scan_stitch,flow/scan_stitch.tcl)

$(FLOW_BUILD)/detailed_place.sum: $(FLOW_BUILD)/6_scan_stitch.def flow/detailed_place.tcl $(FLOW_COMMON) FORCE
	$(checksum)

$(FLOW_BUILD)/7_detailed_place.def: $(FLOW_BUILD)/detailed_place.sum
	$(call run_stage,detailed_place,flow/detailed_place.tcl)

# placed timing of each mode
$(FLOW_BUILD)/timing.sum: $(FLOW_BUILD)/7_detailed_place.def flow/report_timing.tcl $(FLOW_SHIFT_SDC) $(FLOW_COMMON) FORCE
	$(checksum)

$(FLOW_BUILD)/reports/timing.txt: $(FLOW_BUILD)/timing.sum
	$(call run_stage,timing_func,flow/report_timing.tcl,FLOW_REPORT_MODE=func FLOW_REPORT_SDC=$(FLOW_SDC))
	$(call run_stage,timing_shift,flow/report_timing.tcl,FLOW_REPORT_MODE=shift FLOW_REPORT_SDC=$(FLOW_SHIFT_SDC))
	cat $(FLOW_BUILD)/reports/timing_func.txt $(FLOW_BUILD)/reports/timing_shift.txt > $@
	@cat $@

floorplan: $(FLOW_BUILD)/1_floorplan.def
pins: $(FLOW_BUILD)/2_pins.def
scan_swap: $(FLOW_BUILD)/3_scan_swap.def
pdn: $(FLOW_BUILD)/4_pdn.def
global_place: $(FLOW_BUILD)/5_global_place.def
scan_stitch: $(FLOW_BUILD)/6_scan_stitch.def
detailed_place: $(FLOW_BUILD)/7_detailed_place.def $(FLOW_BUILD)/reports/timing.txt

flow-check: $(FLOW_BUILD)/7_detailed_place.def $(FLOW_BUILD)/reports/timing.txt
	$(PYTHON) checks/floorplan_check.py --build $(FLOW_BUILD) --settings $(FLOW_SETTINGS) --lef $(FLOW_LEFS)

flow-image: $(FLOW_BUILD)/7_detailed_place.def
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE_DEF=$< FLOW_IMAGE=doc/images/placed.png \
	  $(LAYOUT_VIEWER) flow/placed_image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1

flow-congestion: $(FLOW_BUILD)/7_detailed_place.def
	$(call run_stage,congestion,flow/congestion.tcl)
	@cat $(FLOW_BUILD)/reports/congestion.txt

FORCE:
