SHELL := /bin/bash
.DEFAULT_GOAL := help

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk
include flow/flow.mk
include model/model.mk
-include checks/checks.mk
include tests/tests.mk

SIGNOFF_CONFIG := signoff/aal5_sar.toml
CI_DEF := $(FLOW_BUILD)/7_detailed_place.def
CI_NETLIST := $(FLOW_BUILD)/7_detailed_place.v

.PHONY: help bench model-test synth equivalence early function ci signoff

help:
	@echo "make ci        the checks of every landing (about 20 minutes)"
	@echo "make bench     all runs of the testbench"
	@echo "make model     the slot-ownership model check (rumur, outside CI)"
	@echo "make flow      synthesis to detailed placement"
	@echo "make signoff   the layout from a clean checkout, then the full sign-off and the own checks"

bench:
	tb/run.sh

model-test:
	python3 -m pytest -q -p no:cacheprovider tests

synth: $(SYNTH_NETLIST)

# equivalence of the last netlist of the placement flow against the RTL
equivalence: EQUIV_NETLIST = $(CI_NETLIST)
equivalence: EQUIV_DIR = build/equivalence/placed
equivalence: $(CI_NETLIST)
	rm -f $(EQUIV_DIR)/passed
	$(MAKE) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_DIR=$(EQUIV_DIR) $(EQUIV_DIR)/passed

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(CI_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(CI_DEF)

ci: model-test function held-clock core-reset fifo-depth detailed_place flow-check equivalence early

# The whole sign-off: the layout and hand-off views from synthesis on, the
# command with --record, the project's own scripts on the final layout and
# the held-clock and core reset tests on its netlist.
# Every step runs even when one before it fails, and the target fails if any
# did.
SIGNOFF_CHECKS = flow-check check-scan-shift check-reset-x check-clock-tree check-hold-account handoff-check \
  cell-count trunk-layers power-classes
FINAL_SPEF_DIR = build/checks/final_parasitics

signoff: final handoff
	@mkdir -p $(FINAL_SPEF_DIR)
	ln -sf $(abspath $(FLOW_BUILD))/parasitics/final_ss.spef $(FINAL_SPEF_DIR)/ss_100C_1v60.spef
	ln -sf $(abspath $(FLOW_BUILD))/parasitics/final_tt.spef $(FINAL_SPEF_DIR)/tt_025C_1v80.spef
	ln -sf $(abspath $(FLOW_BUILD))/parasitics/final_ff.spef $(FINAL_SPEF_DIR)/ff_n40C_1v95.spef
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check RESET_X_NETLIST=$(FLOW_BUILD)/final.v \
	    CLOCK_SPEF_DIR=$(FINAL_SPEF_DIR) || { status=1; echo "$$check: failed"; }; \
	done; \
	$(MAKE) --no-print-directory held-clock-netlist HELD_CLOCK_NETLIST=$(FLOW_BUILD)/final.v \
	  || { status=1; echo "held-clock-netlist: failed"; }; \
	$(MAKE) --no-print-directory core-reset-netlist CORE_RESET_NETLIST=$(FLOW_BUILD)/final.v \
	  || { status=1; echo "core-reset-netlist: failed"; }; \
	exit $$status
