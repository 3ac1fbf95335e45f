# aal5_sar

`aal5_sar` is the AAL5 segmentation and reassembly queue manager of a quad
STM-1 ATM-to-packet interworking chip. It reassembles cells from a UTOPIA
Level 2 port into frames on 256 VCs and 16 output queues, and cuts packets from
a packet engine into cells paced by a 64-slot calendar. A 144-bit DMA bus
passes through it in two register stages. The block is built flat in sky130hd
at 77.76 MHz, with six 512x32 and four 256x32 SRAM macros, four functional
clocks, a scan clock and the modes `func` and `shift`.

**Status: not signed off.** The closing run `signoff-2` (`make signoff` from a
clean checkout of commit bed3aa2) gave `SIGNOFF PASS aal5_sar: 29 passed`,
and the release run on the same build gave `SIGNOFF PASS aal5_sar: 30 passed`
with the release bars. The project's scan-shift, four-state reset, hold-fix
and hand-off read-back scripts pass on that layout, but the clock-tree script
fails: the core clock's insertion delay at the slow corner is 4.52 ns against
3.5 ns. Release 1.0 is that layout, built from commit bed3aa2
(`runs/release_1.0.rst`).

<img src="doc/images/routed.png" alt="routed layout" width="600">

The picture is the routed layout of the closing run `signoff-2` (macros pink,
signal routes on met1 to met4); `doc/floorplan.rst` has the placed design and
the core clock tree.

## Targets and results

Every figure comes from the closing run `signoff-2`: `make signoff` from a
clean checkout of commit bed3aa2 at eight threads, with `--record`
(`runs/closure.rst`, rows `signoff-2` and `layout-6` of `runs/runs.csv`),
unless the row names another run. The SRAM views are typical only, so every
timing, power and IR figure that involves a macro is an estimate.

| target | limit | measured | status |
|---|---|---|---|
| receive throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| transmit throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| line rate, four STM-1 PHYs | 353,208 cells/s a PHY each way | no PHY buffer overflow or underrun; 1.42 M rx, 1.40 M tx cells/s counted in 17,000 steps | met (bench `line_rate`) |
| receive rate at FIFO depth 32 and 56 | 48 cycles a cell | 47.99 at both | met (`make rx-depth`, CI at bed3aa2) |
| setup at ss 1.60 V 100 C, OCV 5%, both modes | no negative slack | +1.415 ns (func, core_clk) | met |
| hold at ss, tt, ff, both modes | no negative slack | +0.122 ns (ff); removal +0.043 ns (ff) | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over, at every corner and in both modes | met |
| skew per domain, SRAM clock pins included | 0.6 ns | 0.48 ns (core, ss), 0.15 pkt, 0.09 cell, 0.04 reg | met (own check) |
| insertion delay, without the derate | 3.5 ns | core 4.52 ns at ss (4.75 derated), 2.54 tt, 1.70 ff; other trees at most 2.71 ns | **open** (own check) |
| shift arrivals against the core mean | 0.4 ns | 0.33 ns | met (own check) |
| hold buffers and delay cells | 8% of cell area | 2.05% (crossings 0.40%, macro pins 0.00%, scan segments 0.17%, other 1.48%) | met (own check) |
| static IR drop per rail | 3% | 0.52% (9.3 mV) | met |
| power, workload window | none stated | 99.7 mW, 71.0 mW of it the SRAMs' stated power | estimate |
| DRC, LVS, antennas, routing | clean | clean; 0 router violations | met |
| scan shift through every chain | every chain shifts its length | 8 chains, 13,627 flip-flops | met (own check) |
| no control output unknown after reset | none | 27 of 27 known, RTL and final netlist | met (own check) |
| die area | 6,706,000 um2 | 6,705,831 um2 (3,164.80 by 2,118.88 um) | met |
| cells at synthesis, FIFO_DEPTH 56 | about 31,000 planned | 30,902 | met |

## What is open

The core clock's insertion delay at ss is the only miss. The floor of one
repeated path from the `core_clk` pin to the farthest core register is 3.42 ns
at ss before any balancing (`doc/floorplan.rst`, core clock tree), and four
tree structures were built (`runs/clock_tree.rst`); the designed trunk to 8
taps that the flow now builds gives the best routed figure. It stands in
`signoff/pending` under `check-clock-tree`, and in the design review as D1.
The SRAM views are typical only, so the macro arrivals and the hold at the
macros' inputs (+0.125 ns at ff) are estimates that the chip must check with
a fast view.

The flow's timer and sign-off's agree within 0.2% on the closing layout
(`runs/timer_correlation.rst`, `runs/closure.rst`). Three mutants of the
testbench's draw survive, each with its argument in `tb/README.rst`. A probe
for one of them found that the receive FIFO replays old words when `cell_clk`
is held still through a core reset; the Interface's rule of a reset pulse of
two cycles in each clock of the FIFOs that it flushes excludes that case, and
`tb/README.rst` lists it. The
closing run compared the locked limits, and its figures are recorded in
`runs/signoff.csv`. RTL freeze is at commit 472c425.

## Cells

Synthesis gives 30,902 cells. The closing layout holds 61,276 standard cells
and 746,725 um2 without its 53,868 well taps (`make cell-count` in the closing
run; the method is in `runs/cell_count.rst`):

| class | cells | area um2 |
|---|---|---|
| logic of the synthesized netlist, scan flip-flops included | 29,798 | 500,128 |
| logic rebuilt by timing repair | 1,070 | in other |
| placement and repair buffers | 23,684 | 155,998 |
| clock trees (core trunk and taps, leaf trees, `scan_clk` branches) | 3,418 | 59,995 |
| hold cells and delay cells | 2,129 | 15,405 |
| port buffers | 436 | 2,365 |
| tie cells and scan output gates | 164 | 636 |
| antenna buffers and diodes | 335 | 1,349 |
| other (the rebuilt logic, tree cells of the designed trunk, gate copies) | 1,312 | 10,849 |

Most of the buffers come from timing-driven placement: 20,806 `rebuffer`
and 4,169 `load_slew` cells after detailed placement, on 12,976 nets.
`scan_en` took 1,743 of them and the core reset net 361; 9,508 nets took one
each, spread over every unit. A placement without timing-driven mode missed
setup by 0.48 ns and overflowed global routing on 2,325 edges
(`runs/placement_80um.rst`), so it stays.

## Building

The project needs the installed `signoff` command, which is its sign-off, the
sky130A kit with its SRAM macros, OpenROAD, KLayout, Verilator and the four
tools that `tools/README.rst` describes (which tool runs each step, and
why the routed stages are extracted and timed as they are).

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: model tests, bench and mutants, the flow to detailed placement, the floorplan check, equivalence and early sign-off (`.ci/run`, about 17 minutes) |
| `make bench` | all twelve runs of the testbench (`tb/README.rst`) |
| `make model` | the slot-ownership model check (`doc/slot_protocol.rst`), outside CI |
| `make flow` | synthesis to detailed placement |
| `make final` | the layout to the final DEF, GDS and timing reports |
| `make handoff`, `make handoff-check` | the hand-off views of the final layout, and their read-back |
| `make checks` | the project's own scripts: scan shift, four-state reset, clock trees, hold-fix account |
| `make signoff` | everything from synthesis, then `signoff run signoff/aal5_sar.toml --record` and every own script (80 minutes in the closing run, on this 15-core machine) |

The documents are in `doc/`: the specification, the interface, the
floorplan, the constraints, the integration notes, the design review and the
sign-off scripts. Run records are in `runs/`, with the table of runs in
`runs/runs.csv`.
