# release 1.6: the patched RTL carried onto release 1.5's spare cells, in
# metal alone, on the database that the flow rebuilds in $(FLOW_BUILD)

ECO_LAYOUT ?= build/eco/layout
ECO_HANDOFF ?= build/eco/handoff
ECO_REGISTERS = $(shell grep -v '^\#' eco/registers.txt)
ECO_KIT_LIB = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_STAGE_INPUTS = $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.v $(FLOW_BUILD)/spare_cells.txt \
  $(FLOW_BUILD)/parasitics/final.done eco/net_slews.tcl \
  $(ECO_SYNTH_NETLIST) eco/registers.txt eco/metal_eco.py eco/netlogic.py eco/metal_eco.tcl eco/new_paths.tcl \
  flow/report_timing.tcl flow/extract.tcl $(FLOW_RCX_ss) $(FLOW_RCX_tt) $(FLOW_RCX_ff) $(FLOW_CLOCKED)
ECO_STAGE_ARGS = --start $(FLOW_BUILD)/final.v --start-odb $(FLOW_BUILD)/final.odb --def $(FLOW_BUILD)/final.def \
  --start-spef $(FLOW_BUILD)/parasitics/final_ss.spef \
  --reference $(ECO_SYNTH_NETLIST) --liberty $(ECO_KIT_LIB) --macro-lib $(FLOW_MACRO_LIBS) \
  --lef $(FLOW_LEFS) --spares $(FLOW_BUILD)/spare_cells.txt --registers $(ECO_REGISTERS)
# the layout folder as the flow's own make rules and the checks read it
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/final.def -o $(ECO_LAYOUT)/parasitics/final.done

.PHONY: eco-diff eco-layout eco-handoff eco-images

# what differs between the frozen layout's netlist and the reference
eco-diff: $(ECO_SYNTH_NETLIST) $(FLOW_MACRO_LIBS)
	$(PYTHON) eco/metal_eco.py diff --start $(FLOW_BUILD)/final.v --reference $(ECO_SYNTH_NETLIST) \
	  --liberty $(ECO_KIT_LIB) --macro-lib $(FLOW_MACRO_LIBS)

$(ECO_LAYOUT)/stage.sum: $(ECO_STAGE_INPUTS) FORCE
	$(checksum)

# The stage changes and routes, extracts and times its result in both modes
# at every corner, and takes other spares or wires where a new net misses a
# limit. It fails rather than add, size or move a cell.
$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/stage.sum
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "metal eco: $(PYTHON) eco/metal_eco.py stage"
	$(PYTHON) eco/metal_eco.py stage $(ECO_STAGE_ARGS) --layout $(ECO_LAYOUT) \
	  --pnr "$(PNR_RUN)" --sta "$(STA_RUN)" --extract "$(EXTRACT_RUN)" > $(ECO_LAYOUT)/logs/stage.log 2>&1 \
	  || { grep -v '^wrote\|generated-by' $(ECO_LAYOUT)/logs/stage.log | tail -40; exit 1; }
	@grep '^metal eco\|^  chosen\|^target' $(ECO_LAYOUT)/logs/stage.log
	cp $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/spare_cells.txt $(FLOW_BUILD)/floorplan.json $(ECO_LAYOUT)/
	ln -sf $(abspath $(FLOW_BUILD))/7_detailed_place.def $(ECO_LAYOUT)/7_detailed_place.def

# The GDS, the flow's timing report and its slack check on the ECO's layout.
# The GDS merge needs the macros' run-time LEF views, which its own rule
# does not name, or it places them as empty macros of no size.
ECO_VIEWS = $(SRAMS:%=$(ECO_LAYOUT)/views/%.lef) $(SRAMS:%=$(ECO_LAYOUT)/views/%_TT_1p8V_25C.lib)

eco-layout: $(ECO_LAYOUT)/final.def
	$(ECO_MAKE) $(ECO_VIEWS)
	$(ECO_MAKE) $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/reports/final.txt final-slack
	@! grep -q "Macro not found" $(ECO_LAYOUT)/logs/gds.log || { grep "Macro not found" $(ECO_LAYOUT)/logs/gds.log; exit 1; }

eco-handoff: eco-layout
	$(ECO_MAKE) HANDOFF_DIR=$(ECO_HANDOFF) handoff

# The stage seen to fail: a spare list that holds inverters alone, a
# reference that also differs off the registers that the change names, and
# spares only beyond reach of both FIFOs. Each must end with its own message.
ECO_FAULTS = build/eco/faults
.PHONY: eco-stage-faults

eco-stage-faults: $(ECO_SYNTH_NETLIST) $(FLOW_BUILD)/final.def
	@mkdir -p $(ECO_FAULTS)
	grep '^#\|inv_\|conb_' $(FLOW_BUILD)/spare_cells.txt > $(ECO_FAULTS)/inverters_only.txt
	awk '/^#/ || ($$4 > 900 && $$4 < 2000 && $$5 < 700)' $(FLOW_BUILD)/spare_cells.txt > $(ECO_FAULTS)/out_of_reach.txt
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(ECO_SYNTH_NETLIST) > $(ECO_FAULTS)/other_change.v
	@status=0; \
	for fault in inverters_only other_change out_of_reach; do \
	  case $$fault in \
	    inverters_only) args="--spares $(ECO_FAULTS)/inverters_only.txt"; expect="no tree of spare gates";; \
	    other_change) args="--reference $(ECO_FAULTS)/other_change.v"; expect="is not among the registers that the change names";; \
	    out_of_reach) args="--spares $(ECO_FAULTS)/out_of_reach.txt --attempts 2"; expect="no spares within reach carry the";; \
	  esac; \
	  $(PYTHON) eco/metal_eco.py stage $(ECO_STAGE_ARGS) $$args --layout $(ECO_FAULTS)/$$fault \
	    --pnr "$(PNR_RUN)" --sta "$(STA_RUN)" --extract "$(EXTRACT_RUN)" > $(ECO_FAULTS)/$$fault.log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "$$expect" $(ECO_FAULTS)/$$fault.log; then \
	    echo "eco-stage-faults: $$fault fails as it must: $$(grep '^metal eco:' $(ECO_FAULTS)/$$fault.log | tail -1)"; \
	  else \
	    echo "eco-stage-faults: $$fault did not fail with \"$$expect\" (exit $$code, see $(ECO_FAULTS)/$$fault.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# pictures of the ECO's layout: the routed design, and the change alone
eco-images: $(ECO_LAYOUT)/final.def
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE_DEF=$< FLOW_IMAGE=doc/images/routed_1.6.png \
	  $(LAYOUT_VIEWER) flow/routed_image.tcl > $(ECO_LAYOUT)/logs/routed_image.log 2>&1
	$(KLAYOUT_PYTHON) eco/eco_image.py $< $(ECO_LAYOUT)/change_list.tsv "$(FLOW_LEFS)" doc/images/eco_1.6.png
