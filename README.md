# aal5_sar

`aal5_sar` is the AAL5 segmentation and reassembly queue manager of a quad
STM-1 ATM-to-packet interworking chip. It reassembles cells from a UTOPIA
Level 2 port into frames on 256 VCs and 16 output queues, and cuts packets from
a packet engine into cells paced by a 64-slot calendar. A 144-bit DMA bus
passes through it in two register stages. The block is built flat in sky130hd
at 77.76 MHz, with six 512x32 and four 256x32 SRAM macros, four functional
clocks, a scan clock and the modes `func` and `shift`.

**Status: signed off (release 1.1).** The closing run `signoff-3`
(`make signoff` from a clean checkout of commit 0c13859) gave
`SIGNOFF PASS aal5_sar: 29 passed`, and the release run on the same build
gave `SIGNOFF PASS aal5_sar: 30 passed` with the release bars. The project's scan-shift, four-state
reset, clock-tree, hold-fix and hand-off read-back scripts all pass on that
layout. Release 1.1 is that layout, built from commit 0c13859 (tag
`release-1.1`, `runs/release_1.1.rst`). Its core clock tree starts at
`core_clk` on the north edge and reaches every core register within 3.07 ns
at the slow corner, against the specification's 3.5 ns (release 1.0 reached
4.52 ns). CI (`.ci/run` in a fresh clone with an empty HOME) passed at
0c13859 in 15 minutes.

Release 1.0 is commit bed3aa2 (tag `release-1.0`, `runs/release_1.0.rst`),
with `core_clk` on the south edge. It is rebuilt by `git checkout bed3aa2`
and `make signoff` in a clean checkout, and is not signed off: its core
insertion at ss is 4.52 ns.

<img src="doc/images/routed.png" alt="routed layout" width="600">

The picture is the routed layout of the closing run `signoff-3` (macros pink,
signal routes on met1 to met4); `doc/floorplan.rst` has the placed design and
the core clock tree.

## Targets and results

Every figure comes from the closing run `signoff-3`: `make signoff` from a
clean checkout of commit 0c13859 at eight threads, with `--record`
(`runs/release_1.1.rst`, rows `signoff-3` and `tree-n5` of `runs/runs.csv`),
unless the row names another run. The SRAM views are typical only, so every
timing, power and IR figure that involves a macro is an estimate.

| target | limit | measured | status |
|---|---|---|---|
| receive throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| transmit throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| line rate, four STM-1 PHYs | 353,208 cells/s a PHY each way | no PHY buffer overflow or underrun; 1.42 M rx, 1.40 M tx cells/s counted in 17,000 steps | met (bench `line_rate`) |
| receive rate at FIFO depth 32 and 56 | 48 cycles a cell | 47.99 at both | met (`make rx-depth`, CI at 0c13859) |
| setup at ss 1.60 V 100 C, OCV 5%, both modes | no negative slack | +1.596 ns (func, core_clk) | met |
| hold at ss, tt, ff, both modes | no negative slack | +0.125 ns (ff, both modes); removal +0.042 ns (ff) | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over, at every corner and in both modes | met |
| skew per domain, SRAM clock pins included | 0.6 ns | 0.38 ns (core, ss), 0.14 pkt, 0.07 cell, 0.13 reg | met (own check) |
| insertion delay, without the derate | 3.5 ns | core 3.07 ns at ss (3.22 derated), 1.75 tt, 1.17 ff; other trees at most 2.85 ns | met (own check) |
| shift arrivals against the core mean | 0.4 ns | 0.21 ns | met (own check) |
| hold buffers and delay cells | 8% of cell area | 1.05% (crossings 0.41%, macro pins 0.01%, scan segments 0.07%, other 0.55%) | met (own check) |
| static IR drop per rail | 3% | 0.55% (10.0 mV) | met |
| power, workload window | none stated | 107.6 mW, 71.0 mW of it the SRAMs' stated power and 19.7 mW the clock network | estimate |
| DRC, LVS, antennas, routing | clean | clean on the hand-off GDS; 0 router violations | met |
| scan shift through every chain | every chain shifts its length | 8 chains, 13,627 flip-flops | met (own check) |
| no control output unknown after reset | none | 27 of 27 known, RTL and final netlist | met (own check) |
| die area | 6,706,000 um2 | 6,705,831 um2 (3,164.80 by 2,118.88 um) | met |
| cells at synthesis, FIFO_DEPTH 56 | about 31,000 planned | 30,902 | met |

## What is open

Nothing is open in `signoff/pending`. The core clock's insertion limit, the
one miss of release 1.0, is met by a new tree: `core_clk` moved to the north
edge, where the farthest core clock pin is 2.93 mm away against 3.65 mm from
the south, and the tree was rebuilt from the lowest floor that the floorplan
document computes for every structure (`doc/floorplan.rst`, core clock tree;
`runs/clock_tree_1.1.rst`; design review rows D1 and E1 to E4).

What rests on estimates or must be repeated at the chip: the SRAM views are
typical only, so the macro arrivals and the hold at the macros' inputs
(+0.130 ns at ff) are estimates that the chip must check with a fast view.
The worst clock-pin slew at tt is 144 ps against sign-off's 150 ps. The
hand-off Liberty views model the functional mode only. The flow's own final
report reads -0.057 ns of shift hold at ff on the `pkt_out` outputs, against
+0.211 ns in sign-off's timing, because the two sessions take different
registers as the `scan_clk` reference (`doc/integration.rst`, Test). The
flow's setup and hold figures otherwise equal sign-off's within 3 ps on the
closing layout (+1.597 against +1.596 ns, +0.044 against +0.042 ns).

Three mutants of the testbench's draw survive, each with its argument in
`tb/README.rst`. A probe for one of them found that the receive FIFO replays
old words when `cell_clk` is held still through a core reset; the Interface's
rule of a reset pulse of two cycles in each clock of the FIFOs that it
flushes excludes that case, and `tb/README.rst` lists it. The closing run
compared the locked limits, and its figures are recorded in
`runs/signoff.csv`. RTL freeze is at commit 472c425.

## Cells

Synthesis gives 30,902 cells. The closing layout holds 62,466 standard cells
and 758,574 um2 without its 53,868 well taps (`make cell-count` on the closing
layout, with the classes of commit acb5a90, which counts the release 1.1 core
tree's cells as clock tree; the method is in `runs/cell_count.rst`):

| class | cells | area um2 |
|---|---|---|
| logic of the synthesized netlist, scan flip-flops included | 30,126 | 503,126 |
| logic rebuilt by timing repair | 687 | 4,601 |
| placement and repair buffers | 24,953 | 167,557 |
| clock trees (core trunk, taps, leaf buffers, group cells, the core tree's delay cells, gate copies, leaf trees, `scan_clk` branches) | 4,721 | 71,357 |
| hold cells and delay cells | 1,012 | 7,929 |
| port buffers | 456 | 2,097 |
| tie cells and scan output gates | 162 | 628 |
| antenna buffers and diodes | 349 | 1,279 |

Most of the buffers come from timing-driven placement: 20,961 `rebuffer`
and 4,252 `load_slew` cells after detailed placement, on 13,003 nets.
`scan_en` took 1,646 of them; 9,316 nets took one each, spread over every
unit. A placement without timing-driven mode missed setup by 0.48 ns and
overflowed global routing on 2,325 edges (`runs/placement_80um.rst`), so it
stays. The release 1.1 core tree adds 1,303 cells and 11,362 um2 to the clock
trees of release 1.0, most of them gate copies and the buffers behind them,
which keep the clock pins' slew within sign-off's 0.15 ns at tt.

## Building

The project needs the installed `signoff` command, which is its sign-off, the
sky130A kit with its SRAM macros, OpenROAD, KLayout, Verilator and the four
tools that `tools/README.rst` describes (which tool runs each step, and
why the routed stages are extracted and timed as they are).

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: model tests, bench and mutants, the flow to detailed placement, the floorplan check, equivalence and early sign-off (`.ci/run`, about 15 minutes) |
| `make bench` | all twelve runs of the testbench (`tb/README.rst`) |
| `make model` | the slot-ownership model check (`doc/slot_protocol.rst`), outside CI |
| `make flow` | synthesis to detailed placement |
| `make final` | the layout to the final DEF, GDS and timing reports |
| `make handoff`, `make handoff-check` | the hand-off views of the final layout, and their read-back |
| `make checks` | the project's own scripts: scan shift, four-state reset, clock trees, hold-fix account |
| `make clock-floor` | the floor of the core insertion for every tree structure of the floorplan document |
| `make signoff` | everything from synthesis, then `signoff run signoff/aal5_sar.toml --record` and every own script (74 minutes in the closing run, on this 15-core machine) |

The documents are in `doc/`: the specification, the interface, the
floorplan, the constraints, the integration notes, the design review and the
sign-off scripts. Run records are in `runs/`, with the table of runs in
`runs/runs.csv`.
