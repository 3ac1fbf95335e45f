# synthesis, place and route, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_THREADS ?= 8

# empty keeps the RTL's own FIFO_DEPTH, which every other check reads
FIFO_DEPTH ?=

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/aal5_sar.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_INPUTS := tools/synth.tcl $(wildcard rtl/*.sv) constraints/aal5_sar.func.sdc constraints/aal5_sar.common.sdc
SYNTH_RUN = $(SYNTH) tools/synth.tcl out=$(SYNTH_DIR) threads=$(TOOL_THREADS) $(if $(FIFO_DEPTH),depth=$(FIFO_DEPTH))

# place and route, and timing, with OpenROAD scripts; the tree builder's own
# options stand in a hook that the clock tree stage sources
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(TOOL_THREADS)
STA_RUN = $(PNR_RUN)
export FLOW_CTS_HOOK = tools/cts_options.tcl
export FLOW_REPAIR_HOOK = tools/repair_options.tcl
export FLOW_ROUTE_HOOK = tools/route_options.tcl

# simulation, with the caller's files, top and seed
SIM_RUN = $(SIM) sim --threads $(TOOL_THREADS)
SIM_VERILATE = $(SIM) verilate

# equivalence of the last netlist against the RTL
EQUIV_DIR ?= build/eqcheck
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_STAGES)
EQUIV_JOB = python3 tools/eqcheck_job.py --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) \
    --out $(EQUIV_DIR) --threads $(TOOL_THREADS) $(if $(FIFO_DEPTH),--depth $(FIFO_DEPTH))
EQUIV_RUN = cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

$(EQUIV_DIR)/passed: $(EQUIV_NETLIST)
	rm -f $@
	mkdir -p $(EQUIV_DIR)
	$(EQUIV_JOB)
	$(EQUIV_RUN)
	touch $@

# synthesis of the ECO's patched RTL copy, with the release's script and
# settings; its netlist is the ECO's reference
ECO_RTL_DIR ?= build/eco/rtl
ECO_SYNTH_DIR ?= build/eco/synth
ECO_SYNTH_RUN = $(SYNTH) tools/synth.tcl rtl=$(ECO_RTL_DIR) out=$(ECO_SYNTH_DIR) threads=$(TOOL_THREADS)
