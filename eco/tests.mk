# The held-clock runs build their own top on the bench's models, so they stay
# outside the locked bench. Each must fail on release 1.5's RTL with the
# fault's symptom and pass on the patched copy. The strict first-edge checks
# must fail on the patched copy with the lines that the ECO record lists, and
# fail the target only when they pass, fail otherwise or do not finish.

ECO_TEST_BUILD := build/eco/tests
ECO_TEST_NETLIST ?=
ECO_TEST_VERILATE ?= $(SIM_VERILATE)
ECO_TEST_THREADS ?= 4
ECO_TEST_OPT ?= -O0
export ECO_TEST_VERILATE ECO_TEST_THREADS ECO_TEST_OPT

.PHONY: eco-tests eco-tests-netlist

eco-tests: eco-rtl
	@status=0; \
	eco/tests/run.sh fail rtl/ $(ECO_TEST_BUILD)/rtl rtl/*.sv || status=1; \
	eco/tests/run.sh pass,strict $(ECO_RTL_DIR) $(ECO_TEST_BUILD)/eco_rtl $(ECO_RTL_DIR)/*.sv || status=1; \
	if [ $$status -eq 0 ]; then \
	  echo "eco-tests: pass, four outcomes as expected and the strict first-edge checks as listed"; \
	else \
	  echo "eco-tests: FAIL"; \
	fi; \
	exit $$status

# a netlist, synthesized or routed, with the kit's cell models
eco-tests-netlist:
	@if [ -z "$(ECO_TEST_NETLIST)" ]; then \
	  echo "eco-tests-netlist: FAIL, give the netlist as ECO_TEST_NETLIST=path"; \
	  exit 1; \
	fi
	@if ECO_TEST_GATES=1 eco/tests/run.sh pass $(ECO_TEST_NETLIST) \
	    $(ECO_TEST_BUILD)/$(subst /,_,$(basename $(ECO_TEST_NETLIST))) $(ECO_TEST_NETLIST); then \
	  echo "eco-tests-netlist: pass"; \
	else \
	  echo "eco-tests-netlist: FAIL"; \
	  exit 1; \
	fi
