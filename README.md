# aal5_sar

`aal5_sar` is the AAL5 segmentation and reassembly queue manager of a quad
STM-1 ATM-to-packet interworking chip. It reassembles cells from a UTOPIA
Level 2 port into frames on 256 VCs and 16 output queues, and cuts packets from
a packet engine into cells paced by a 64-slot calendar. A 144-bit DMA bus
passes through it in two register stages. The block is built flat in sky130hd
at 77.76 MHz, with six 512x32 and four 256x32 SRAM macros, four functional
clocks, a scan clock and the modes `func` and `shift`.

**Status: not signed off (release 1.2).** The sign-off command passes, and
one own target is missed. The closing run `signoff-4` (`make signoff` from a
clean checkout of commit e1e6979) gave `SIGNOFF PASS aal5_sar: 29 passed`,
and the release run on the same build gave `SIGNOFF PASS aal5_sar: 30 passed` with the
release bars. The project's scan-shift, four-state reset, hold-fix and hand-off
read-back scripts pass on that layout. The clock-tree script fails: in shift,
`scan_clk` reaches its latest register 3.564 ns after its pin at the slow
corner, against the specification's insertion limit of 3.5 ns, while the four
functional trees meet their limits (core 3.061 ns) and `scan_clk` meets them
at tt (2.025 ns) and ff (1.355 ns). The miss stands in `signoff/pending`.
Release 1.2 is that layout, built from commit e1e6979 (tag `release-1.2`,
`runs/release_1.2.rst`). It moves `scan_clk` to the north edge and rebuilds
its branches, which brings the shift insertion from 7.786 ns in release 1.1
to 3.564 ns. The floor of every scan clock structure was computed first
(`doc/floorplan.rst`, Floor of the shift insertion), and none leaves the
0.3 ns that balancing and routing need; the lowest is 3.68 ns, an estimate
that reads the long branch stages about 0.1 ns slow.

Release 1.1 is commit 0c13859 (tag `release-1.1`, `runs/release_1.1.rst`),
with `scan_clk` on the south edge. It passes the same sign-off, and its
shift insertion is 7.786 ns, which the clock-tree script of release 1.2
fails. Release 1.0 is commit bed3aa2 (tag `release-1.0`), whose core
insertion at ss is 4.52 ns. Either is rebuilt by `git checkout` of its commit
and `make signoff` in a clean checkout.

<img src="doc/images/routed.png" alt="routed layout" width="600">

The picture is the routed layout of the closing run `signoff-4` (macros pink,
signal routes on met1 to met4); `doc/floorplan.rst` has the placed design and
the core clock tree.

## Targets and results

Every figure comes from the closing run `signoff-4`: `make signoff` from a
clean checkout of commit e1e6979 at eight threads, with `--record`
(`runs/release_1.2.rst`, rows `signoff-4` and `scan-t14` of `runs/runs.csv`),
unless the row names another run. The SRAM views are typical only, so every
timing, power and IR figure that involves a macro is an estimate.

| target | limit | measured | status |
|---|---|---|---|
| receive throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| transmit throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| line rate, four STM-1 PHYs | 353,208 cells/s a PHY each way | no PHY buffer overflow or underrun; 1.42 M rx, 1.40 M tx cells/s counted in 17,000 steps | met (bench `line_rate`) |
| receive rate at FIFO depth 32 and 56 | 48 cycles a cell | 47.99 at both | met (`make rx-depth`, CI at 0c13859) |
| setup at ss 1.60 V 100 C, OCV 5%, both modes | no negative slack | +2.166 ns (func, core_clk) | met |
| hold at ss, tt, ff, both modes | no negative slack | +0.120 ns (shift, ff); removal +0.082 ns (func, ff) | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over, at every corner and in both modes | met |
| skew per domain, SRAM clock pins included, functional mode | 0.6 ns | 0.36 ns (core, ss), 0.12 pkt, 0.07 cell, 0.09 reg | met (own check) |
| insertion delay, without the derate, functional mode | 3.5 ns | core 3.06 ns at ss (3.21 derated), 1.73 tt, 1.15 ff; other trees at most 2.44 ns | met (own check) |
| skew of `scan_clk` in shift, every register and macro clock pin | 0.6 ns | 0.36 ns (ss), 0.22 tt, 0.16 ff | met (own check) |
| insertion delay of `scan_clk` in shift, without the derate | 3.5 ns | 3.564 ns at ss (3.742 derated), 2.025 tt, 1.355 ff | **missed at ss** (own check; `signoff/pending`) |
| shift arrivals against the core mean | 0.4 ns | 0.21 ns | met (own check) |
| hold buffers and delay cells | 8% of cell area | 0.78% (crossings 0.12%, macro pins 0.02%, scan segments 0.07%, other 0.57%) | met (own check) |
| static IR drop per rail | 3% | 0.54% (9.8 mV) | met |
| power, workload window | none stated | 107.1 mW, 71.0 mW of it the SRAMs' stated power and 18.9 mW the clock network | estimate |
| DRC, LVS, antennas, routing | clean | clean on the hand-off GDS; 0 router violations | met |
| scan shift through every chain | every chain shifts its length | 8 chains, 13,627 flip-flops | met (own check) |
| no control output unknown after reset | none | 27 of 27 known, RTL and final netlist | met (own check) |
| die area | 6,706,000 um2 | 6,705,831 um2 (3,164.80 by 2,118.88 um) | met |
| cells at synthesis, FIFO_DEPTH 56 | about 31,000 planned | 30,902 | met |

## What is open

`signoff/pending` holds one row: `scan_clk`'s insertion in shift, 3.564 ns at
ss against 3.5 ns. The limit holds in both modes, and in shift `scan_clk`
clocks every register and macro through a branch to each root multiplexer.
The core tree alone takes 3.06 ns from `core_clk`, and a branch to its root
adds about 0.5 ns whatever its length (the port's driver, the first clock
buffer and the root's A1 arc on the branch's edge). A pin beside the core
root leaves the packet tree over 4 ns, since its root stands 2.55 mm away
round the macros. The floors of the pin places, branch cells, root
multiplexers and designed packet trees are in `doc/floorplan.rst`, and the
eight trials of the built structure, 3.53 to 3.65 ns, in
`runs/scan_clock_1.2.rst` (design review rows E4 and F1 to F8).

What rests on estimates or must be repeated at the chip: the SRAM views are
typical only, so the macro arrivals and the hold at the macros' inputs are
estimates that the chip must check with a fast view. The worst clock-pin slew
at tt is 139 ps against sign-off's 150 ps. The hand-off Liberty views model
the functional mode only. The flow's timing sessions now take the port
budgets' reference registers as sign-off does, and the flow's final report
equals sign-off's worst slacks in shift within 2 ps at every corner and in
the functional mode within 2 ps, but for setup at tt and ff (10 and 11 ps, at
an SRAM read path). On single output ports the flow's timer reads shift hold
0.06 to 0.13 ns lower than sign-off at ff, because it takes the reference
register's clock path late, with credit for the common path, where sign-off
takes it early; the ECO therefore gives those ports more hold than sign-off
needs (`doc/integration.rst`, Port timing, section Flow and sign-off timing).

Three mutants of the testbench's draw survive, each with its argument in
`tb/README.rst`. A probe for one of them found that the receive FIFO replays
old words when `cell_clk` is held still through a core reset; the Interface's
rule of a reset pulse of two cycles in each clock of the FIFOs that it
flushes excludes that case, and `tb/README.rst` lists it. The closing run
compared the locked limits, and its figures are recorded in
`runs/signoff.csv`. RTL freeze is at commit 472c425.

## Cells

Synthesis gives 30,902 cells. The closing layout holds 61,709 standard cells
and 749,509 um2 without its 53,868 well taps (`make cell-count` on the
closing layout; the method is in `runs/cell_count.rst`):

| class | cells | area um2 |
|---|---|---|
| logic of the synthesized netlist, scan flip-flops included | 29,581 | 498,419 |
| logic rebuilt by timing repair | 1,520 | 10,065 |
| placement and repair buffers | 23,889 | 162,816 |
| clock trees (core trunk, taps, leaf buffers, group cells, the core tree's delay cells, gate copies, leaf trees, `scan_clk` branches and their delay cells) | 4,525 | 67,719 |
| hold cells and delay cells | 1,242 | 5,862 |
| port buffers | 394 | 2,482 |
| tie cells and scan output gates | 163 | 632 |
| antenna buffers and diodes | 395 | 1,514 |

Most of the buffers come from timing-driven placement: 20,694 `rebuffer`
and 4,229 `load_slew` cells after detailed placement, on 12,981 nets.
`scan_en` took 1,665 of them; 9,514 nets took one each, spread over every
unit. A placement without timing-driven mode missed setup by 0.48 ns and
overflowed global routing on 2,325 edges (`runs/placement_80um.rst`), so it
stays. Against release 1.1 the layout holds 757 cells and 9,065 um2 less,
mostly placement and repair buffers (1,064 fewer). It has 230 more hold and
delay cells, in 2,067 um2 less.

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
| `make clock-floor` | the floors of the core insertion and of `scan_clk`'s shift insertion for every structure of the floorplan document |
| `make signoff` | everything from synthesis, then `signoff run signoff/aal5_sar.toml --record` and every own script (75 minutes in the closing run, on this 15-core machine) |

The documents are in `doc/`: the specification, the interface, the
floorplan, the constraints, the integration notes, the design review and the
sign-off scripts. Run records are in `runs/`, with the table of runs in
`runs/runs.csv`.
