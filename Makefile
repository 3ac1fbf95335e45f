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
include eco/eco.mk
include eco/layout.mk
include eco/tests.mk
include checks/mask.mk

SIGNOFF_CONFIG := signoff/aal5_sar.toml
CI_DEF := $(FLOW_BUILD)/7_detailed_place.def
CI_NETLIST := $(FLOW_BUILD)/7_detailed_place.v

.PHONY: help bench model-test synth equivalence early function ci signoff signoff-base

help:
	@echo "make ci        the checks of every landing (about 20 minutes)"
	@echo "make bench     all runs of the testbench"
	@echo "make model     the slot-ownership model check (rumur, outside CI)"
	@echo "make flow      synthesis to detailed placement"
	@echo "make signoff   release 1.5's layout from a clean checkout, the metal ECO of release 1.6 on it,"
	@echo "               then the full sign-off of the ECO"
	@echo "make signoff-base  release 1.5's sign-off on the layout that the ECO starts from"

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

ci: model-test function eco-rtl eco-tests rx-depth detailed_place flow-check equivalence early

# The whole sign-off of release 1.6: release 1.5's layout and hand-off views
# from synthesis on, the metal ECO on that layout and the ECO's hand-off
# views, then the command with --record on the ECO's configuration and the
# project's own scripts on the ECO's layout. Every step runs even when one
# before it fails, and the target fails if any did.
SIGNOFF_CHECKS = check-scan-shift check-reset-x check-clock-tree check-hold-account handoff-check cell-count \
  trunk-layers power-classes
ECO_SIGNOFF_CONFIG := signoff/aal5_sar_eco.toml
ECO_CHECKS_BUILD = build/eco/checks
FINAL_SPEF_DIR = $(ECO_CHECKS_BUILD)/final_parasitics
# release 1.5's final DEF as its closing run built it at eight threads
START_SHA256 = eco/start.sha256
ECO_CHECK_VARS = FLOW_BUILD=$(ECO_LAYOUT) CHECKS_BUILD=$(ECO_CHECKS_BUILD) HANDOFF_DIR=$(ECO_HANDOFF) \
  RESET_X_NETLIST=$(ECO_LAYOUT)/final.v RESET_X_RTL_DIR=$(ECO_RTL_DIR) CLOCK_SPEF_DIR=$(FINAL_SPEF_DIR) \
  POWER_RUN=build/signoff/aal5_sar_eco SPARES_USED=$(ECO_LAYOUT)/change_list.tsv
.PHONY: start-check

start-check: $(FLOW_BUILD)/final.def
	@cd $(FLOW_BUILD) && sha256sum -c $(abspath $(START_SHA256)) \
	  || { echo "start-check: $(FLOW_BUILD)/final.def is not release 1.5's closing database"; exit 1; }

signoff: final handoff eco-handoff
	@mkdir -p $(FINAL_SPEF_DIR)
	ln -sf $(abspath $(ECO_LAYOUT))/parasitics/final_ss.spef $(FINAL_SPEF_DIR)/ss_100C_1v60.spef
	ln -sf $(abspath $(ECO_LAYOUT))/parasitics/final_tt.spef $(FINAL_SPEF_DIR)/tt_025C_1v80.spef
	ln -sf $(abspath $(ECO_LAYOUT))/parasitics/final_ff.spef $(FINAL_SPEF_DIR)/ff_n40C_1v95.spef
	@status=0; \
	$(MAKE) --no-print-directory start-check || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory flow-check || { status=1; echo "flow-check: failed"; }; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { status=1; echo "$$check: failed"; }; \
	done; \
	$(MAKE) --no-print-directory eco-tests-netlist ECO_TEST_NETLIST=$(ECO_LAYOUT)/final.v || { status=1; echo "eco-tests-netlist: failed"; }; \
	$(MAKE) --no-print-directory mask-changes CHECKS_BUILD=$(ECO_CHECKS_BUILD) || { status=1; echo "mask-changes: failed"; }; \
	$(MAKE) --no-print-directory lef-changes || { status=1; echo "lef-changes: failed"; }; \
	exit $$status

# release 1.5's sign-off, on the layout that the ECO starts from
signoff-base: final handoff
	@mkdir -p build/checks/final_parasitics
	ln -sf $(abspath $(FLOW_BUILD))/parasitics/final_ss.spef build/checks/final_parasitics/ss_100C_1v60.spef
	ln -sf $(abspath $(FLOW_BUILD))/parasitics/final_tt.spef build/checks/final_parasitics/tt_025C_1v80.spef
	ln -sf $(abspath $(FLOW_BUILD))/parasitics/final_ff.spef build/checks/final_parasitics/ff_n40C_1v95.spef
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	for check in flow-check $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check RESET_X_NETLIST=$(FLOW_BUILD)/final.v \
	    CLOCK_SPEF_DIR=build/checks/final_parasitics || { status=1; echo "$$check: failed"; }; \
	done; \
	exit $$status
