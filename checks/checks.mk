CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 3
FLOW_BUILD ?= build/flow
PYTHON ?= python3

CELL_MODELS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS ?= tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

CHECK_TARGETS = check-scan-shift check-reset-x check-clock-tree check-hold-account
.PHONY: checks $(CHECK_TARGETS)

checks: $(CHECK_TARGETS)

# the simulator takes every thread, the timing sessions one each, side by side
check-scan-shift check-reset-x: TOOL_THREADS = $(CHECK_THREADS)
check-clock-tree check-hold-account clock-trace gate-enables: TOOL_THREADS = 1

# The newest result of the layout flow is the final one, or else that of the
# highest numbered stage, the newest of a stage that wrote several.
newest_stage = $(shell cd $(FLOW_BUILD) 2>/dev/null && ls -tr [0-9]*_*.$(1) 2>/dev/null | sort -n -s | tail -1)
flow_netlist = $(or $(wildcard $(FLOW_BUILD)/final.v),$(addprefix $(FLOW_BUILD)/,$(call newest_stage,v)))
clocked_layout = $(or $(wildcard $(FLOW_BUILD)/final.def),\
  $(if $(wildcard $(FLOW_BUILD)/*cts*.def),$(addprefix $(FLOW_BUILD)/,$(call newest_stage,def))))

# scan shift through every chain
SCAN_NETLIST ?= $(flow_netlist)
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt

check-scan-shift:
	$(PYTHON) checks/scan_shift.py --netlist "$(SCAN_NETLIST)" --chains $(SCAN_CHAINS) \
	  --simulator "$(SIM_RUN)" --cells $(CELL_MODELS) --models $(SRAM_MODELS) \
	  --log $(CHECKS_BUILD)/scan_shift/simulation.log

# four-state reset, on the RTL or a copy of it, and on a netlist when one is given
RESET_X_RTL_DIR ?=
RESET_X_NETLIST ?=
reset_x_run = $(PYTHON) checks/reset_x.py --simulator "$(SIM_RUN)" --cells $(CELL_MODELS) --models $(SRAM_MODELS)

check-reset-x:
	$(reset_x_run) $(if $(RESET_X_RTL_DIR),--rtl-dir $(RESET_X_RTL_DIR)) --log $(CHECKS_BUILD)/reset_x/rtl.log
	$(if $(RESET_X_NETLIST),$(reset_x_run) --netlist $(RESET_X_NETLIST) --log $(CHECKS_BUILD)/reset_x/netlist.log)

# clock trees at every corner, on the newest layout once the trees are built
CLOCK_DEF ?= $(clocked_layout)
CLOCK_SPEF_DIR ?=
EXTRACTION_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane

check-clock-tree: $(FLOW_MACRO_LEFS) $(FLOW_MACRO_LIBS)
	$(PYTHON) checks/clock_tree.py --def "$(CLOCK_DEF)" --pnr "$(STA_RUN)" --jobs $(CHECK_THREADS) \
	  --lefs $(FLOW_LEFS) --cell-libs $(KIT_LIB_DIR) --macro-libs $(FLOW_MACRO_LIBS) \
	  --func-sdc $(FLOW_SDC) --shift-sdc $(FLOW_SHIFT_SDC) --rc $(FLOW_RC) --rules $(EXTRACTION_RULES) \
	  $(if $(CLOCK_SPEF_DIR),--spef-dir $(CLOCK_SPEF_DIR)) --out $(CHECKS_BUILD)/clock_tree

# Hold cells by cause, corner and mode, on the same layout. The sessions run
# in OpenROAD itself, which extracts each corner of a routed layout with the
# via resistances that sign-off sets.
HOLD_DEF ?= $(clocked_layout)
HOLD_TIMER ?= openroad -no_init -no_splash -exit -threads 1

check-hold-account: $(FLOW_MACRO_LEFS) $(FLOW_MACRO_LIBS)
	$(PYTHON) checks/hold_account.py --def "$(HOLD_DEF)" --pnr "$(HOLD_TIMER)" --extractor "$(HOLD_TIMER)" \
	  --jobs $(CHECK_THREADS) --lefs $(FLOW_LEFS) --cell-libs $(KIT_LIB_DIR) --macro-libs $(FLOW_MACRO_LIBS) \
	  --func-sdc $(FLOW_SDC) --shift-sdc $(FLOW_SHIFT_SDC) --rc $(FLOW_RC) --rules $(EXTRACTION_RULES) \
	  $(if $(CLOCK_SPEF_DIR),--spef-dir $(CLOCK_SPEF_DIR)) --chains $(SCAN_CHAINS) --out $(CHECKS_BUILD)/hold_account

# cells and area by class, from synthesis to the final layout, and the nets
# that took the placement's buffers
CELL_COUNT_DEFS ?= $(wildcard $(FLOW_BUILD)/7_detailed_place.def $(FLOW_BUILD)/final.def)
# the release's limits on the final layout, taps left out of the area
MAX_REPAIR_BUFFERS ?= 13000
MAX_CELL_AREA ?= 700000
# Every spare cell keeps its master and its tie, and stays within this many
# um of where the spare stage put it. A spare that a metal change took has
# the connections of its change list instead.
SPARE_CELLS ?= $(FLOW_BUILD)/spare_cells.txt
MAX_SPARE_MOVE ?= 50
.PHONY: cell-count

cell-count: $(FLOW_MACRO_LEFS)
	$(PYTHON) checks/cell_count.py --netlist $(FLOW_NETLIST) --lefs $(FLOW_LEFS) --def $(CELL_COUNT_DEFS) \
	  --trace $(FLOW_BUILD)/7_detailed_place.def --out $(CHECKS_BUILD)/cell_count \
	  --max-buffers $(MAX_REPAIR_BUFFERS) --max-area $(MAX_CELL_AREA) \
	  --spares $(SPARE_CELLS) --max-spare-move $(MAX_SPARE_MOVE) $(if $(SPARES_USED),--spares-used $(SPARES_USED))

# The clock trunk and branch nets on met1 and met2 beyond their pins' reach,
# net by net, from the final DEF. Beyond a few um the router has left the
# trunk layers.
TRUNK_LOW_LIMIT ?= 10
TRUNK_LOW_TOTAL ?= 50
.PHONY: trunk-layers power-classes

trunk-layers: $(FLOW_MACRO_LEFS)
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) checks/trunk_layers.py --def $(FLOW_BUILD)/final.def --lefs $(FLOW_LEFS) --limit $(TRUNK_LOW_LIMIT) \
	  --total-limit $(TRUNK_LOW_TOTAL) --out $(CHECKS_BUILD)/trunk_layers.tsv

# power of the workload window by class, from a sign-off run's own figures
POWER_RUN ?= build/signoff/aal5_sar
# the power that release 1.5 must stay under
MAX_POWER_MW ?= 103.0

power-classes: $(FLOW_MACRO_LEFS)
	$(PYTHON) checks/power_classes.py --netlist $(FLOW_NETLIST) --lefs $(FLOW_LEFS) --run $(POWER_RUN) \
	  --max-total $(MAX_POWER_MW)

# stage by stage trace of each clock's latest paths at ss, on the final
# layout as the clock-tree check reads it, or with TRACE_STAGE on a flow stage
# with the flow's own wires (the balancing's global-route estimates at
# 10_global_route)
TRACE_STAGE ?=
TRACE_COUNT ?= 3
.PHONY: clock-trace

clock-trace: $(FLOW_MACRO_LEFS) $(FLOW_MACRO_LIBS)
	$(PYTHON) flow/clock_trace.py --def "$(CLOCK_DEF)" --pnr "$(STA_RUN)" --count $(TRACE_COUNT) \
	  $(if $(TRACE_EARLIEST),--earliest $(TRACE_EARLIEST)) $(if $(TRACE_CLOCKS),--clocks $(TRACE_CLOCKS)) \
	  $(if $(TRACE_STAGE),--stage $(TRACE_STAGE)) \
	  --lefs $(FLOW_LEFS) --cell-libs $(KIT_LIB_DIR) --macro-libs $(FLOW_MACRO_LIBS) \
	  --func-sdc $(FLOW_SDC) --shift-sdc $(FLOW_SHIFT_SDC) --rc $(FLOW_RC) --rules $(EXTRACTION_RULES) \
	  $(if $(CLOCK_SPEF_DIR),--spef-dir $(CLOCK_SPEF_DIR)) --out $(CHECKS_BUILD)/clock_trace$(if $(TRACE_STAGE),_$(TRACE_STAGE))

# setup and hold at the clock gates' enable and scan-enable pins, both modes
# and every corner, on the same layout as the clock-tree check
.PHONY: gate-enables

gate-enables: $(FLOW_MACRO_LEFS) $(FLOW_MACRO_LIBS)
	$(PYTHON) flow/gate_enable.py --def "$(CLOCK_DEF)" --pnr "$(STA_RUN)" --jobs $(CHECK_THREADS) \
	  --lefs $(FLOW_LEFS) --cell-libs $(KIT_LIB_DIR) --macro-libs $(FLOW_MACRO_LIBS) \
	  --func-sdc $(FLOW_SDC) --shift-sdc $(FLOW_SHIFT_SDC) --rc $(FLOW_RC) --rules $(EXTRACTION_RULES) \
	  $(if $(CLOCK_SPEF_DIR),--spef-dir $(CLOCK_SPEF_DIR)) --out $(CHECKS_BUILD)/gate_enables

# floor of the core insertion and of scan_clk's shift insertion at ss for the
# clock tree structures of the floorplan document, from the placement before
# the trees and the routed layout, with the routed clock wires' capacitance
# where the layout was extracted; the scan clock's floor takes each tree as
# built from its root from a timing session on the extracted layout
CLOCK_FLOOR_SPEF ?= $(wildcard $(FLOW_BUILD)/parasitics/final_ss.spef)
.PHONY: clock-floor

clock-floor: $(FLOW_MACRO_LEFS) $(FLOW_MACRO_LIBS)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) flow/clock_floor.py \
	  --placed $(FLOW_BUILD)/7_detailed_place.def --routed $(FLOW_BUILD)/final.def --lefs $(FLOW_LEFS) \
	  --liberty $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib --macro-libs $(FLOW_MACRO_LIBS) \
	  --rules $(FLOW_RCX_ss) --rc $(FLOW_RC) --settings $(FLOW_SETTINGS) \
	  $(if $(CLOCK_FLOOR_SPEF),--spef $(CLOCK_FLOOR_SPEF)) --out $(CHECKS_BUILD)/clock_floor/floor.txt
	@test -n "$(CLOCK_FLOOR_SPEF)" || { echo "clock-floor: the scan clock floor needs $(FLOW_BUILD)/parasitics/final_ss.spef"; exit 1; }
	FLOOR_DEF=$(FLOW_BUILD)/final.def FLOOR_SPEF=$(CLOCK_FLOOR_SPEF) FLOOR_REPORT=$(CHECKS_BUILD)/clock_floor/trees.tsv \
	  $(STA_RUN) flow/scan_floor.tcl > $(CHECKS_BUILD)/clock_floor/trees.log 2>&1 || { tail $(CHECKS_BUILD)/clock_floor/trees.log; exit 1; }
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) flow/scan_floor.py \
	  --placed $(FLOW_BUILD)/7_detailed_place.def --routed $(FLOW_BUILD)/final.def \
	  --trees $(CHECKS_BUILD)/clock_floor/trees.tsv --lefs $(FLOW_LEFS) \
	  --liberty $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib --macro-libs $(FLOW_MACRO_LIBS) \
	  --rules $(FLOW_RCX_ss) --settings $(FLOW_SETTINGS) --out $(CHECKS_BUILD)/clock_floor/scan_floor.txt
	$(MAKE) --no-print-directory clock-trace TRACE_COUNT=14000
	$(MAKE) --no-print-directory tree-floor

# the same floors with the stage model calibrated on routed layouts, each
# BUILD:TRACES:SETTINGS: their clock nets' extraction at ss and tt and the
# traces of make clock-trace, which the model must meet within the tolerance
# on the traced paths of every layout listed
CLOCK_TRACE_DIR ?= $(CHECKS_BUILD)/clock_trace
TREE_FLOOR_LAYOUTS ?= $(FLOW_BUILD):$(CLOCK_TRACE_DIR):$(FLOW_SETTINGS)
.PHONY: tree-floor

tree-floor: $(FLOW_MACRO_LEFS) $(FLOW_MACRO_LIBS)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) flow/tree_floor.py $(TREE_FLOOR_LAYOUTS:%=--layout %) \
	  --lefs $(FLOW_LEFS) --liberty $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --liberty-tt $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib --macro-libs $(FLOW_MACRO_LIBS) \
	  --rules $(FLOW_RCX_ss) --out $(CHECKS_BUILD)/clock_floor/tree_floor.txt

# Placement and repair buffers of a routed layout by what needs them: the slew
# and capacitance limits on each net at its placed length, setup at ss, or a
# designed tree for a high-fanout net, against a wire model fitted to the
# layout's extracted nets. It reads the layout's final DEF and ss extraction
# and never builds them.
BUFFER_FLOOR_LAYOUT ?= $(FLOW_BUILD)
BUFFER_FLOOR_OUT ?= build/buffer_floor
.PHONY: buffer-floor

buffer-floor: TOOL_THREADS = 1
buffer-floor:
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) checks/buffer_floor.py run --layout $(BUFFER_FLOOR_LAYOUT) \
	  --pnr "$(STA_RUN)" --lefs $(FLOW_LEFS:$(FLOW_BUILD)/%=$(BUFFER_FLOOR_LAYOUT)/%) --cell-libs $(KIT_LIB_DIR) \
	  --liberty $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --macro-libs $(FLOW_MACRO_LIBS:$(FLOW_BUILD)/%=$(BUFFER_FLOOR_LAYOUT)/%) \
	  --func-sdc $(FLOW_SDC) --shift-sdc $(FLOW_SHIFT_SDC) --rc $(FLOW_RC) --settings $(FLOW_SETTINGS) \
	  --out $(BUFFER_FLOOR_OUT)
