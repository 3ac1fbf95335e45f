# receive rate at the smallest and the largest accepted FIFO depth; kept out of
# the sign-off bench because it overrides the FIFO_DEPTH parameter

RX_DEPTHS := 32 56
RX_DEPTH_BUILD := build/rx_depth
RX_DEPTH_THREADS ?= 4
# Without C++ optimization the design builds in about 15 s instead of nearly
# five minutes, and each run still takes only a few seconds.
RX_DEPTH_OPT ?= -O0
RX_DEPTH_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RX_DEPTH_RTL = $(wildcard rtl/*.sv)
RX_DEPTH_FILES = $(RX_DEPTH_CELLS)/primitives.v $(RX_DEPTH_CELLS)/sky130_fd_sc_hd.v $(RX_DEPTH_RTL) \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    tb/aal5_tb_pkg.sv tb/utopia_rx_phys.sv tb/utopia_tx_phys.sv tb/packet_sink.sv tb/register_host.sv \
    tests/rx_depth_tb.sv

.PHONY: rx-depth

rx-depth:
	@passed=0; failed=0; \
	for depth in $(RX_DEPTHS); do \
	  dir=$(RX_DEPTH_BUILD)/$$depth; \
	  mkdir -p $$dir; \
	  rm -f $$dir/run.log; \
	  if ! verilator --binary --timing -j $(RX_DEPTH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	      --timescale 1ns/1ps --top-module rx_depth_tb -GDEPTH=$$depth -Mdir $$dir/obj \
	      -MAKEFLAGS "OPT_FAST=$(RX_DEPTH_OPT) OPT_SLOW=$(RX_DEPTH_OPT) OPT_GLOBAL=$(RX_DEPTH_OPT)" \
	      -DFUNCTIONAL -DUNIT_DELAY= $(RX_DEPTH_FILES) > $$dir/build.log 2>&1; then \
	    tail -20 $$dir/build.log; \
	    echo "depth $$depth: build failed ($$dir/build.log)"; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  $$dir/obj/Vrx_depth_tb +period_ns=12.86 > $$dir/run.log 2>&1; \
	  grep -h 'BENCH FAIL\|core cycles a receive cell' $$dir/run.log | head -20; \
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
