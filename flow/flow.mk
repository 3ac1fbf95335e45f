FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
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
FLOW_COMMON = flow/common.tcl $(FLOW_REPAIR_HOOK) $(FLOW_ROUTE_HOOK) $(FLOW_SETTINGS) $(FLOW_LEFS) $(FLOW_LIBS) $(FLOW_SDC)

# corners from the clock tree on, slow first; the RAMs have a typical view only
RCX_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
FLOW_CORNERS = ss tt ff
FLOW_LIBS_ss = $(FLOW_LIBS)
FLOW_LIBS_tt = $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(FLOW_MACRO_LIBS)
FLOW_LIBS_ff = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(FLOW_MACRO_LIBS)
FLOW_RCX_ss = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
FLOW_RCX_tt = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
FLOW_RCX_ff = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
FLOW_CLOCKED = $(FLOW_COMMON) $(FLOW_SHIFT_SDC) $(FLOW_LIBS_tt) $(FLOW_LIBS_ff)

export FLOW_BUILD FLOW_THREADS FLOW_NETLIST FLOW_SDC FLOW_SHIFT_SDC FLOW_SETTINGS FLOW_LEFS FLOW_LIBS FLOW_RC
export FLOW_CORNERS FLOW_LIBS_ss FLOW_LIBS_tt FLOW_LIBS_ff FLOW_RCX_ss FLOW_RCX_tt FLOW_RCX_ff

FLOW_STAGES = floorplan pins scan_swap pdn global_place scan_stitch spares detailed_place cts cts_repair \
  global_route detailed_route fill balance eco final
.PRECIOUS: $(FLOW_BUILD)/reports/%.sum
.PHONY: flow layout handoff layout-image clock-image $(FLOW_STAGES) flow-check flow-image flow-congestion FORCE

flow: detailed_place

# the whole layout, to the GDS
layout: final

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

# spare gates for metal-only fixes, held from every later repair
$(FLOW_BUILD)/spares.sum: $(FLOW_BUILD)/6_scan_stitch.def flow/spares.tcl $(FLOW_COMMON) FORCE
	$(checksum)

$(FLOW_BUILD)/6_spares.def: $(FLOW_BUILD)/spares.sum
	$(call run_stage,spares,flow/spares.tcl)

$(FLOW_BUILD)/detailed_place.sum: $(FLOW_BUILD)/6_spares.def flow/detailed_place.tcl flow/fanout_tree.tcl $(FLOW_COMMON) FORCE
	$(checksum)

$(FLOW_BUILD)/7_detailed_place.def: $(FLOW_BUILD)/detailed_place.sum
	$(call run_stage,detailed_place,flow/detailed_place.tcl)

$(FLOW_BUILD)/cts.sum: $(FLOW_BUILD)/7_detailed_place.def flow/cts.tcl flow/core_tree.tcl flow/scan_clock.tcl $(FLOW_CTS_HOOK) $(FLOW_CLOCKED) FORCE
	$(checksum)

$(FLOW_BUILD)/8_cts.def: $(FLOW_BUILD)/cts.sum
	$(call run_stage,cts,flow/cts.tcl)
	$(call run_stage,scan_clock,flow/scan_clock.tcl)

# Hold after the trees in shift, then setup and hold in the functional mode,
# whose repair comes last so that its setup stands.
$(FLOW_BUILD)/cts_repair.sum: $(FLOW_BUILD)/8_cts.def flow/repair_timing.tcl $(FLOW_CLOCKED) FORCE
	$(checksum)

$(FLOW_BUILD)/9_cts_repair.def: $(FLOW_BUILD)/cts_repair.sum
	$(call run_stage,cts_repair_shift,flow/repair_timing.tcl,FLOW_REPAIR_MODE=shift FLOW_REPAIR_FROM=8_cts FLOW_REPAIR_TO=9_cts_repair_shift)
	$(call run_stage,cts_repair_func,flow/repair_timing.tcl,FLOW_REPAIR_MODE=func FLOW_REPAIR_FROM=9_cts_repair_shift FLOW_REPAIR_TO=9_cts_repair)

$(FLOW_BUILD)/global_route.sum: $(FLOW_BUILD)/9_cts_repair.def flow/global_route.tcl $(FLOW_CLOCKED) FORCE
	$(checksum)

$(FLOW_BUILD)/10_global_route.def: $(FLOW_BUILD)/global_route.sum
	$(call run_stage,global_route,flow/global_route.tcl)

$(FLOW_BUILD)/detailed_route.sum: $(FLOW_BUILD)/10_global_route.def flow/detailed_route.tcl $(FLOW_CLOCKED) FORCE
	$(checksum)

$(FLOW_BUILD)/11_detailed_route.def: $(FLOW_BUILD)/detailed_route.sum
	$(call run_stage,detailed_route,flow/detailed_route.tcl)

$(FLOW_BUILD)/fill.sum: $(FLOW_BUILD)/11_detailed_route.def flow/fill.tcl $(FLOW_COMMON) FORCE
	$(checksum)

$(FLOW_BUILD)/12_fill.def: $(FLOW_BUILD)/fill.sum
	$(call run_stage,fill,flow/fill.tcl)

# Routed stages are extracted by the open timer's extractor, whose parasitics
# are those that sign-off reads; the router's own extractor read clock arcs
# 1 to 5% slower (runs/timer_correlation.rst). The three corners run side by
# side.
EXTRACT_RUN ?= openroad -no_init -exit -threads 1
export EXTRACT_RUN
EXTRACT_STAGES = 12_fill 12_balance 13_eco_shift final

define extract_stage
$(FLOW_BUILD)/parasitics/$(1).done: $(FLOW_BUILD)/$(1).def flow/extract.tcl $(FLOW_SETTINGS) $(FLOW_RCX_ss) $(FLOW_RCX_tt) $(FLOW_RCX_ff)
	@mkdir -p $$(@D) $(FLOW_BUILD)/logs
	@echo "extract $(1): $(EXTRACT_RUN) flow/extract.tcl"
	@for corner in $(FLOW_CORNERS); do \
	  case $$$$corner in ss) rules=$(FLOW_RCX_ss);; tt) rules=$(FLOW_RCX_tt);; ff) rules=$(FLOW_RCX_ff);; esac; \
	  EXTRACT_DEF=$$< EXTRACT_RULES=$$$$rules EXTRACT_SPEF=$$(@D)/$(1)_$$$$corner.spef \
	    $(EXTRACT_RUN) flow/extract.tcl > $(FLOW_BUILD)/logs/extract_$(1)_$$$$corner.log 2>&1 & \
	done; \
	failed=0; for job in $$$$(jobs -p); do wait $$$$job || failed=1; done; \
	for corner in $(FLOW_CORNERS); do \
	  test -s $$(@D)/$(1)_$$$$corner.spef || { tail -20 $(FLOW_BUILD)/logs/extract_$(1)_$$$$corner.log; failed=1; }; \
	done; \
	if [ $$$$failed = 1 ]; then echo "extract $(1): failed"; exit 1; fi
	@cd $$(@D) && sha256sum $(FLOW_CORNERS:%=$(1)_%.spef) > $$(@F)
endef
$(foreach stage,$(EXTRACT_STAGES),$(eval $(call extract_stage,$(stage))))

# The core tree's late leaves give back delay cells on the extracted routes.
$(FLOW_BUILD)/balance.sum: $(FLOW_BUILD)/12_fill.def $(FLOW_BUILD)/parasitics/12_fill.done flow/balance.tcl $(FLOW_CLOCKED) FORCE
	$(checksum)

$(FLOW_BUILD)/12_balance.def: $(FLOW_BUILD)/balance.sum
	$(call run_stage,balance,flow/balance.tcl)

# The ECO repairs what extraction shows on the routed design, in each mode,
# and copies the layout through when there is nothing to repair. It extracts
# and times each round of its own routes as the extraction above does, and
# fails when setup or hold is still negative after the last round.
FLOW_ECO_INPUTS = flow/eco.tcl flow/extract.tcl $(FLOW_RCX_ss) $(FLOW_RCX_tt) $(FLOW_RCX_ff) $(FLOW_CLOCKED)

$(FLOW_BUILD)/eco_shift.sum: $(FLOW_BUILD)/12_balance.def $(FLOW_BUILD)/parasitics/12_balance.done $(FLOW_ECO_INPUTS) FORCE
	$(checksum)

$(FLOW_BUILD)/13_eco_shift.def: $(FLOW_BUILD)/eco_shift.sum
	$(call run_stage,eco_shift,flow/eco.tcl,FLOW_ECO_MODE=shift FLOW_ECO_FROM=12_balance FLOW_ECO_TO=13_eco_shift)

$(FLOW_BUILD)/eco.sum: $(FLOW_BUILD)/13_eco_shift.def $(FLOW_BUILD)/parasitics/13_eco_shift.done $(FLOW_ECO_INPUTS) FORCE
	$(checksum)

$(FLOW_BUILD)/13_eco.def: $(FLOW_BUILD)/eco.sum
	$(call run_stage,eco_func,flow/eco.tcl,FLOW_ECO_MODE=func FLOW_ECO_FROM=13_eco_shift FLOW_ECO_TO=13_eco)

$(FLOW_BUILD)/final.sum: $(FLOW_BUILD)/13_eco.def flow/final.tcl $(FLOW_COMMON) FORCE
	$(checksum)

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.sum
	$(call run_stage,final,flow/final.tcl)

# GDS of the final layout with the cells' and macros' own layouts
GDS_VIEWER ?= klayout
FLOW_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)

$(FLOW_BUILD)/gds.sum: $(FLOW_BUILD)/final.def flow/merge_gds.py $(FLOW_GDS) FORCE
	$(checksum)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.sum
	$(GDS_VIEWER) -zz -r flow/merge_gds.py -rd design=$(FLOW_BUILD)/final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(FLOW_LEFS)" -rd gds="$(FLOW_GDS)" > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1)
	@tail -1 $(FLOW_BUILD)/logs/gds.log

# Timing of a stage in each mode, one corner a session. Before the trees
# only the slow corner means anything.
report_corners = $(if $(filter 7_%,$(1)),ss,$(FLOW_CORNERS))

$(FLOW_BUILD)/reports/final.sum: $(FLOW_BUILD)/parasitics/final.done

$(FLOW_BUILD)/reports/%.sum: $(FLOW_BUILD)/%.def flow/report_timing.tcl $(FLOW_CLOCKED) FORCE
	$(checksum)

$(FLOW_BUILD)/reports/%.txt: $(FLOW_BUILD)/reports/%.sum
	@mkdir -p $(FLOW_BUILD)/logs
	@for mode in func shift; do for corner in $(call report_corners,$*); do \
	  log=$(FLOW_BUILD)/logs/report_$*_$${mode}_$$corner.log; \
	  FLOW_REPORT_STAGE=$* FLOW_REPORT_MODE=$$mode FLOW_REPORT_CORNER=$$corner \
	    $(PNR_RUN) flow/report_timing.tcl > $$log 2>&1 || { tail -20 $$log; echo "report $*: failed, see $$log"; exit 1; }; \
	done; done
	@awk 'FNR > 1 || NR == 1' $(FLOW_BUILD)/reports/$*/timing_*.txt > $@
	@if ls $(FLOW_BUILD)/reports/$*/clocks_*.txt > /dev/null 2>&1; then \
	  echo >> $@; awk 'FNR > 1 || NR == 1' $(FLOW_BUILD)/reports/$*/clocks_*.txt >> $@; fi
	@cat $@

floorplan: $(FLOW_BUILD)/1_floorplan.def
pins: $(FLOW_BUILD)/2_pins.def
scan_swap: $(FLOW_BUILD)/3_scan_swap.def
pdn: $(FLOW_BUILD)/4_pdn.def
global_place: $(FLOW_BUILD)/5_global_place.def
scan_stitch: $(FLOW_BUILD)/6_scan_stitch.def
spares: $(FLOW_BUILD)/6_spares.def
detailed_place: $(FLOW_BUILD)/7_detailed_place.def $(FLOW_BUILD)/reports/7_detailed_place.txt
cts: $(FLOW_BUILD)/8_cts.def $(FLOW_BUILD)/reports/8_cts.txt
cts_repair: $(FLOW_BUILD)/9_cts_repair.def $(FLOW_BUILD)/reports/9_cts_repair.txt
global_route: $(FLOW_BUILD)/10_global_route.def $(FLOW_BUILD)/reports/10_global_route.txt
detailed_route: $(FLOW_BUILD)/11_detailed_route.def
fill: $(FLOW_BUILD)/12_fill.def
balance: $(FLOW_BUILD)/12_balance.def
eco: $(FLOW_BUILD)/13_eco.def
final: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/reports/final.txt final-slack

flow-check: $(FLOW_BUILD)/7_detailed_place.def $(FLOW_BUILD)/reports/7_detailed_place.txt
	$(PYTHON) checks/floorplan_check.py --build $(FLOW_BUILD) --settings $(FLOW_SETTINGS) --lef $(FLOW_LEFS)

flow-image: $(FLOW_BUILD)/7_detailed_place.def
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE_DEF=$< FLOW_IMAGE=doc/images/placed.png \
	  $(LAYOUT_VIEWER) flow/placed_image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1

layout-image: $(FLOW_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE_DEF=$< FLOW_IMAGE=doc/images/routed.png \
	  $(LAYOUT_VIEWER) flow/routed_image.tcl > $(FLOW_BUILD)/logs/routed_image.log 2>&1

# the core trunk and its taps, drawn by KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

clock-image: $(FLOW_BUILD)/final.def
	$(KLAYOUT_PYTHON) flow/clock_image.py $< "$(FLOW_LEFS)" doc/images/clock_tree.png

flow-congestion: $(FLOW_BUILD)/7_detailed_place.def
	$(call run_stage,congestion,flow/congestion.tcl)
	@cat $(FLOW_BUILD)/reports/congestion.txt

include flow/handoff.mk

FORCE:

# The final layout must have no negative setup, hold, recovery or removal
# slack in either mode at any corner, since the functional ECO can move cells
# that only shift times.
FINAL_REPORT ?= $(FLOW_BUILD)/reports/final.txt
.PHONY: final-slack

final-slack: $(FINAL_REPORT)
	@awk '/^group/ { table = 1; next } table && NF == 0 { exit } \
	  table { rows++; for (column = 5; column <= 8; column++) if ($$column != "-" && $$column + 0 < 0) { bad++; print "negative slack: " $$0 } } \
	  END { if (rows == 0) { print "final-slack: no slack table in $<"; exit 1 } \
	        if (bad) { print "final-slack: " bad " negative figures in $<"; exit 1 } \
	        print "final-slack: " rows " groups, none negative" }' $<
