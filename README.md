# aal5_sar

`aal5_sar` is the AAL5 segmentation and reassembly queue manager of a quad
STM-1 ATM-to-packet interworking chip. It reassembles cells from a UTOPIA
Level 2 port into frames on 256 VCs and 16 output queues, and cuts packets from
a packet engine into cells paced by a 64-slot calendar. A 144-bit DMA bus
passes through it in two register stages. The block is built flat in sky130hd
at 77.76 MHz, with six 512x32 and four 256x32 SRAM macros, four functional
clocks, a scan clock and the modes `func` and `shift`.

**Status: signed off (release 1.3).** The closing run `signoff-5` (`make
signoff` from a clean checkout of commit 275c34d) gave `SIGNOFF PASS aal5_sar:
29 passed`, and every own script passed on that layout: scan shift, four-state
reset, clock trees, hold-fix account and hand-off read-back. The release run
on the same build gave `SIGNOFF PASS aal5_sar: 30 passed` with the release
bars (`runs/release_1.3.rst`). `signoff/pending` is empty. Release 1.3 is
that layout, built from commit 275c34d (tag `release-1.3`). It makes the
clock trees under the roots faster: the core tree's hub drives three
sub-hubs, gates with light register groups drive them directly, a stage after
fill takes late delay cells out on the extracted routes and swaps the rest to
`clkbuf_1`, and the cell root is a `mux2_8`. `scan_clk` now reaches its
latest register 3.321 ns after its pin in shift at the slow corner, against
the specification's 3.5 ns (3.564 ns in release 1.2), and `core_clk` 2.837 ns
(3.061 ns). The calibrated floors behind the structure are in
`doc/floorplan.rst` (Calibrated floors), and the trials in
`runs/clock_tree_1.3.rst`.

Release 1.2 is commit e1e6979 (tag `release-1.2`, `runs/release_1.2.rst`),
which passes the same sign-off but misses the shift insertion at ss
(3.564 ns). Release 1.1 is commit 0c13859 (tag `release-1.1`), with
`scan_clk` on the south edge (7.786 ns in shift), and release 1.0 is commit
bed3aa2 (tag `release-1.0`), whose core insertion at ss is 4.52 ns. Each is
rebuilt by `git checkout` of its commit and `make signoff` in a clean
checkout.

<img src="doc/images/routed.png" alt="routed layout" width="600">

The picture is the routed layout of the closing run `signoff-5` (macros pink,
signal routes on met1 to met4); `doc/floorplan.rst` has the placed design and
the core clock tree.

## Targets and results

Every figure comes from the closing run `signoff-5`: `make signoff` from a
clean checkout of commit 275c34d at eight threads, with `--record`
(`runs/release_1.3.rst`, rows `signoff-5` and `scan-t26` of `runs/runs.csv`),
unless the row names another run. The SRAM views are typical only, so every
timing, power and IR figure that involves a macro is an estimate.

| target | limit | measured | status |
|---|---|---|---|
| receive throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| transmit throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| line rate, four STM-1 PHYs | 353,208 cells/s a PHY each way | no PHY buffer overflow or underrun; 1.42 M rx, 1.40 M tx cells/s counted in 17,000 steps | met (bench `line_rate`) |
| receive rate at FIFO depth 32 and 56 | 48 cycles a cell | 47.99 at both | met (`make rx-depth`, CI at 0c13859) |
| setup at ss 1.60 V 100 C, OCV 5%, both modes | no negative slack | +1.076 ns (func, core_clk) | met |
| hold at ss, tt, ff, both modes | no negative slack | +0.106 ns (shift, ff); +0.053 ns (func, ff, a removal check) | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over, at every corner and in both modes | met |
| skew per domain, SRAM clock pins included, functional mode | 0.6 ns | 0.30 ns (core, ss), 0.17 pkt, 0.07 cell, 0.10 reg | met (own check) |
| insertion delay, without the derate, functional mode | 3.5 ns | core 2.837 ns at ss (2.979 derated), 1.611 tt, 1.093 ff; other trees at most 2.42 ns | met (own check) |
| skew of `scan_clk` in shift, every register and macro clock pin | 0.6 ns | 0.302 ns (ss), 0.209 tt, 0.155 ff | met (own check) |
| insertion delay of `scan_clk` in shift, without the derate | 3.5 ns | 3.321 ns at ss (3.487 derated), 1.901 tt, 1.289 ff | met (own check) |
| shift arrivals against the core mean | 0.4 ns | 0.155 ns | met (own check) |
| clock-pin slew at tt (sign-off's clocks check) | 150 ps | 133 ps | met |
| hold buffers and delay cells | 8% of cell area | 0.50% (crossings 0.09%, macro pins 0.00%, scan segments 0.06%, other 0.36%) | met (own check) |
| static IR drop per rail | 3% | 0.54% (9.7 mV) | met |
| power, workload window | none stated | 105.5 mW, 71.0 mW of it the SRAMs' stated power and 18.1 mW the clock network (18.9 mW in release 1.2) | estimate |
| DRC, LVS, antennas, routing | clean | clean on the hand-off GDS; 0 router violations | met |
| scan shift through every chain | every chain shifts its length | 8 chains, 13,627 flip-flops | met (own check) |
| no control output unknown after reset | none | 27 of 27 known, RTL and final netlist | met (own check) |
| die area | 6,706,000 um2 | 6,705,831 um2 (3,164.80 by 2,118.88 um) | met |
| cells at synthesis, FIFO_DEPTH 56 | about 31,000 planned | 30,902 | met |

## What is open

`signoff/pending` is empty. What rests on estimates or must be repeated at
the chip: the SRAM views are typical only, so the macro arrivals and the hold
at the macros' inputs are estimates that the chip must check with a fast view.
The hand-off Liberty views model the functional mode only. The flow's final
report equals sign-off's worst slacks within 5 ps but for the functional
setup at tt and ff (11 and 12 ps, less common-path credit on an SRAM read
path), and on output ports the flow's timer reads the reference register's
clock on the other side of the check, so its port slacks are the lower ones
(`doc/integration.rst`, Port timing, section Flow and sign-off timing).

The core tree's first trunk nets leave the hub side by side along the north
edge, and the router lays some of them partly on met1 and met2: on the
closing layout 611 um of `core_trunk_63_net`'s 1,140 um, which costs its
path about 0.09 ns, and 797 um of the `scan_clk` core branch's 940 um. The shift insertion keeps 0.18 ns in hand, and a new draw
of the routes (trial T22, `runs/clock_tree_1.3.rst`) reached 3.399 ns. The
setup slack at ss fell from +2.166 ns in release 1.2 to +1.076 ns, on a path
inside the segmenter whose launching register's clock now arrives 0.37 ns
after its capturing register's.

Three mutants of the testbench's draw survive, each with its argument in
`tb/README.rst`. A probe for one of them found that the receive FIFO replays
old words when `cell_clk` is held still through a core reset; the Interface's
rule of a reset pulse of two cycles in each clock of the FIFOs that it
flushes excludes that case, and `tb/README.rst` lists it. The closing run
compared the locked limits, and its figures are recorded in
`runs/signoff.csv`. RTL freeze is at commit 472c425.

## Cells

Synthesis gives 30,902 cells. The closing layout holds 63,007 standard cells
and 762,830 um2 without its 53,868 well taps (`make cell-count` on the
closing layout; the method is in `runs/cell_count.rst`):

| class | cells | area um2 |
|---|---|---|
| logic, scan flip-flops included | 30,705 | 515,032 |
| scan output gates | 8 | 50 |
| tie cells | 155 | 582 |
| placement and repair buffers | 26,109 | 176,984 |
| clock trees (core trunk, sub-hubs, taps, gates and their copies, leaf buffers, group cells, the core tree's delay cells, leaf trees, the other trees, `scan_clk` branches and their delay cells) | 4,609 | 62,088 |
| hold cells | 551 | 2,581 |
| delay cells | 126 | 1,258 |
| port buffers | 409 | 2,796 |
| antenna buffers and diodes | 335 | 1,460 |

Most of the buffers come from timing-driven placement: 20,694 `rebuffer`
and 4,229 `load_slew` cells after detailed placement, on 12,981 nets.
`scan_en` took 1,665 of them; 9,514 nets took one each, spread over every
unit. A placement without timing-driven mode missed setup by 0.48 ns and
overflowed global routing on 2,325 edges (`runs/placement_80um.rst`), so it
stays. Against release 1.2 the layout holds 1,298 cells and 13,321 um2 more:
2,220 more placement and repair buffers, 1,106 of them from the repair on the
global routes, against 565 fewer hold and delay cells and 5,631 um2 less in
the clock trees.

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
| `make clock-floor` | the floors of the core insertion and of `scan_clk`'s shift insertion for every structure of the floorplan document, with the calibrated model of `make tree-floor` last |
| `make clock-trace`, `make gate-enables` | each clock's latest paths stage by stage, and setup and hold at the clock gates' enable pins, on the final layout |
| `make signoff` | everything from synthesis, then `signoff run signoff/aal5_sar.toml --record` and every own script (80 minutes in the closing run, on this 15-core machine) |

The documents are in `doc/`: the specification, the interface, the
floorplan, the constraints, the integration notes, the design review and the
sign-off scripts. Run records are in `runs/`, with the table of runs in
`runs/runs.csv`.
