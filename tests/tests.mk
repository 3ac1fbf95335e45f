# cell rate each way at the smallest and the largest accepted FIFO depth; kept
# out of the sign-off bench because it overrides the FIFO_DEPTH parameter

FIFO_TEST_DEPTHS := 32 56
FIFO_TEST_BUILD := build/fifo_depth
FIFO_TEST_THREADS ?= 4
# Without C++ optimization the design builds in about 30 s instead of nearly
# five minutes, and a run takes under a minute.
FIFO_TEST_OPT ?= -O0
FIFO_TEST_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FIFO_TEST_RTL = $(wildcard rtl/*.sv)
FIFO_TEST_FILES = $(FIFO_TEST_CELLS)/primitives.v $(FIFO_TEST_CELLS)/sky130_fd_sc_hd.v $(FIFO_TEST_RTL) \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    tb/aal5_tb_pkg.sv tb/utopia_rx_phys.sv tb/utopia_tx_phys.sv tb/packet_source.sv tb/packet_sink.sv \
    tb/register_host.sv tests/fifo_depth_tb.sv

.PHONY: fifo-depth

fifo-depth:
	@passed=0; failed=0; \
	for depth in $(FIFO_TEST_DEPTHS); do \
	  dir=$(FIFO_TEST_BUILD)/$$depth; \
	  mkdir -p $$dir; \
	  rm -f $$dir/run.log; \
	  if ! verilator --binary --timing -j $(FIFO_TEST_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	      --timescale 1ns/1ps --top-module fifo_depth_tb -GDEPTH=$$depth -Mdir $$dir/obj \
	      -MAKEFLAGS "OPT_FAST=$(FIFO_TEST_OPT) OPT_SLOW=$(FIFO_TEST_OPT) OPT_GLOBAL=$(FIFO_TEST_OPT)" \
	      -DFUNCTIONAL -DUNIT_DELAY= $(FIFO_TEST_FILES) > $$dir/build.log 2>&1; then \
	    tail -20 $$dir/build.log; \
	    echo "depth $$depth: build failed ($$dir/build.log)"; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  $$dir/obj/Vfifo_depth_tb +period_ns=12.86 > $$dir/run.log 2>&1; \
	  grep '^FIFO_DEPTH' $$dir/run.log; \
	  grep 'BENCH FAIL' $$dir/run.log | head -10; \
	  sed -n "s/^FIGURE /depth $$depth: FIGURE /p" $$dir/run.log; \
	  if [ "$$(grep -v '^- ' $$dir/run.log | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL' $$dir/run.log; then \
	    echo "depth $$depth: pass"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "depth $$depth: FAIL ($$dir/run.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The functional ECO must fail, and print its worst paths, where its rounds
# cannot meet setup. It runs on the built 13_eco_shift, which it does not
# rebuild, with constraints that put core_clk at ECO_CHECK_PERIOD, far below
# what the core logic reaches at ss.
ECO_CHECK_BUILD := build/eco_check
ECO_CHECK_PERIOD ?= 10.0
ECO_CHECK_LOG = $(ECO_CHECK_BUILD)/logs/eco_func.log

.PHONY: eco-check

eco-check:
	@for file in $(FLOW_BUILD)/13_eco_shift.odb $(FLOW_CORNERS:%=$(FLOW_BUILD)/parasitics/13_eco_shift_%.spef); do \
	  test -s $$file || { echo "eco-check: $$file is missing, run the flow to eco_shift first"; exit 1; }; \
	done
	rm -rf $(ECO_CHECK_BUILD)
	mkdir -p $(ECO_CHECK_BUILD)/parasitics $(ECO_CHECK_BUILD)/logs $(ECO_CHECK_BUILD)/constraints
	ln -s $(abspath $(FLOW_BUILD))/13_eco_shift.odb $(ECO_CHECK_BUILD)/13_eco_shift.odb
	for corner in $(FLOW_CORNERS); do \
	  ln -s $(abspath $(FLOW_BUILD))/parasitics/13_eco_shift_$$corner.spef $(ECO_CHECK_BUILD)/parasitics/; \
	done
	cp constraints/aal5_sar.common.sdc $(ECO_CHECK_BUILD)/constraints/
	sed 's/^create_clock -name core_clk -period [0-9.]*/create_clock -name core_clk -period $(ECO_CHECK_PERIOD)/' \
	  $(FLOW_SDC) > $(ECO_CHECK_BUILD)/constraints/aal5_sar.func.sdc
	grep -q '^create_clock -name core_clk -period $(ECO_CHECK_PERIOD) ' $(ECO_CHECK_BUILD)/constraints/aal5_sar.func.sdc
	@echo "eco-check: functional ECO on 13_eco_shift with core_clk at $(ECO_CHECK_PERIOD) ns"
	@start=$$(date +%s); \
	if FLOW_BUILD=$(ECO_CHECK_BUILD) FLOW_SDC=$(ECO_CHECK_BUILD)/constraints/aal5_sar.func.sdc \
	    FLOW_ECO_MODE=func FLOW_ECO_FROM=13_eco_shift FLOW_ECO_TO=13_eco \
	    $(PNR_RUN) flow/eco.tcl > $(ECO_CHECK_LOG) 2>&1; then \
	  grep '^eco func' $(ECO_CHECK_LOG); \
	  echo "eco-check: FAIL, the ECO met timing at $(ECO_CHECK_PERIOD) ns ($(ECO_CHECK_LOG))"; exit 1; \
	fi; \
	echo "eco-check: the ECO stopped after $$(( $$(date +%s) - start )) s"; \
	grep '^eco func' $(ECO_CHECK_LOG); \
	grep -A3 '^Startpoint' $(ECO_CHECK_LOG) | head -8; \
	grep -B2 'slack (VIOLATED)' $(ECO_CHECK_LOG) | head -6; \
	tail -1 $(ECO_CHECK_LOG); \
	if grep -q '^eco func: after [0-9]* rounds setup' $(ECO_CHECK_LOG) && \
	   grep -q 'slack (VIOLATED)' $(ECO_CHECK_LOG) && test -s $(ECO_CHECK_BUILD)/reports/eco_func_paths.txt; then \
	  echo "eco-check: pass, the ECO failed on setup with its worst paths"; \
	else \
	  echo "eco-check: FAIL, the ECO failed without its setup paths ($(ECO_CHECK_LOG))"; exit 1; \
	fi

# held interface clock through a core reset; kept out of the sign-off bench
# because it builds its own top
HELD_CLOCK_BUILD := build/held_clock
HELD_CLOCK_NETLIST ?=
HELD_CLOCK_VERILATE ?= $(SIM_VERILATE)
HELD_CLOCK_THREADS ?= 4
HELD_CLOCK_OPT ?= -O0
export HELD_CLOCK_VERILATE HELD_CLOCK_THREADS HELD_CLOCK_OPT

.PHONY: held-clock held-clock-netlist

held-clock:
	@if tests/held_clock/run.sh pass,strict rtl $(HELD_CLOCK_BUILD)/rtl rtl/*.sv; then \
	  echo "held-clock: pass, both runs pass and the strict first-edge checks fail as listed"; \
	else \
	  echo "held-clock: FAIL"; \
	  exit 1; \
	fi

# a netlist, synthesized or routed, with the kit's cell models
held-clock-netlist:
	@if [ -z "$(HELD_CLOCK_NETLIST)" ]; then \
	  echo "held-clock-netlist: FAIL, give the netlist as HELD_CLOCK_NETLIST=path"; \
	  exit 1; \
	fi
	@if HELD_CLOCK_GATES=1 tests/held_clock/run.sh pass $(HELD_CLOCK_NETLIST) \
	    $(HELD_CLOCK_BUILD)/$(subst /,_,$(basename $(HELD_CLOCK_NETLIST))) $(HELD_CLOCK_NETLIST); then \
	  echo "held-clock-netlist: pass"; \
	else \
	  echo "held-clock-netlist: FAIL"; \
	  exit 1; \
	fi

# register access and receive selection through two-cycle core resets; kept
# out of the sign-off bench, which holds twelve runs at most
CORE_RESET_BUILD := build/core_reset
CORE_RESET_NETLIST ?=
CORE_RESET_VERILATE ?= $(SIM_VERILATE)
CORE_RESET_THREADS ?= 4
CORE_RESET_OPT ?= -O0
export CORE_RESET_VERILATE CORE_RESET_THREADS CORE_RESET_OPT

.PHONY: core-reset core-reset-netlist

core-reset:
	@if tests/core_reset/run.sh rtl $(CORE_RESET_BUILD)/rtl rtl/*.sv; then \
	  echo "core-reset: pass, both runs pass"; \
	else \
	  echo "core-reset: FAIL"; \
	  exit 1; \
	fi

# a netlist, synthesized or routed, with the kit's cell models
core-reset-netlist:
	@if [ -z "$(CORE_RESET_NETLIST)" ]; then \
	  echo "core-reset-netlist: FAIL, give the netlist as CORE_RESET_NETLIST=path"; \
	  exit 1; \
	fi
	@if CORE_RESET_GATES=1 tests/core_reset/run.sh $(CORE_RESET_NETLIST) \
	    $(CORE_RESET_BUILD)/$(subst /,_,$(basename $(CORE_RESET_NETLIST))) $(CORE_RESET_NETLIST); then \
	  echo "core-reset-netlist: pass"; \
	else \
	  echo "core-reset-netlist: FAIL"; \
	  exit 1; \
	fi
