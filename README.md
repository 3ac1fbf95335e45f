# aal5_sar

`aal5_sar` is the AAL5 segmentation and reassembly queue manager of a quad
STM-1 ATM-to-packet interworking chip. It reassembles cells from a UTOPIA
Level 2 port into frames on 256 VCs and 16 output queues, and cuts packets from
a packet engine into cells paced by a 64-slot calendar. A 144-bit DMA bus
passes through it in two register stages. The block is built flat in sky130hd
at 77.76 MHz, with six 512x32 and four 256x32 SRAM macros, four functional
clocks, a scan clock and the modes `func` and `shift`.

**Status: signed off (release 1.4).** The closing run `signoff-6` (`make
signoff` from a clean checkout of commit 1cfaf27) gave `SIGNOFF PASS aal5_sar:
28 passed`, and every own script passed on that layout: scan shift, four-state
reset, clock trees, hold-fix account, hand-off read-back, cell count, trunk
layers and power classes. The release run on the same build gave `SIGNOFF
PASS aal5_sar: 30 passed` with the release bars, the locked limits compared
(`runs/release_1.4.rst`). `signoff/pending` is empty.
Release 1.4 is that layout, built from commit 1cfaf27 (tag `release-1.4`). It
takes out the placement and repair buffers that nothing needed: 10,097 of
them against 26,109 in release 1.3, 686,742 um2 of cells without taps against
762,830, and 102.4 mW in the workload window against 105.5 mW, with every
limit of release 1.3 still met. Timing-driven placement keeps none of its
trial buffers, `scan_en` and the core reset get buffer trees built by place,
drivers are sized up before any net is buffered, and the clock trunks are
held to met3 and met4 and routed first. The floor of the buffers on release
1.3's placement is in `runs/buffer_floor.rst`, and the trials in
`runs/area_1.4.rst`.

Release 1.3 is commit 275c34d (tag `release-1.3`, `runs/release_1.3.rst`),
signed off with `scan_clk`'s shift insertion at 3.321 ns and 26,109 placement
and repair buffers. Release 1.2 is commit e1e6979 (tag `release-1.2`), which
passes the same sign-off but misses the shift insertion at ss (3.564 ns).
Release 1.1 is commit 0c13859 (tag `release-1.1`), with `scan_clk` on the
south edge (7.786 ns in shift), and release 1.0 is commit bed3aa2 (tag
`release-1.0`), whose core insertion at ss is 4.52 ns. Each is rebuilt by
`git clone` of this repository, `git checkout` of its commit and
`make signoff` in that clean checkout. Release 1.3's layout was rebuilt from
its commit on this machine (`make final` in a clean checkout) for the buffer
floor: it holds 63,007 cells as recorded, and sign-off's power check on it
gave 105.5 mW as recorded.

<img src="doc/images/routed.png" alt="routed layout" width="600">

The picture is the routed layout of the closing run `signoff-6` (macros pink,
signal routes on met1 to met4); `doc/floorplan.rst` has the placed design and
the core clock tree.

## Targets and results

Every figure comes from the closing run `signoff-6`: `make signoff` from a
clean checkout of commit 1cfaf27 at eight threads, with `--record`
(`runs/release_1.4.rst`, rows `signoff-6` and `area-a14` of `runs/runs.csv`),
unless the row names another run. The SRAM views are typical only, so every
timing, power and IR figure that involves a macro is an estimate.

| target | limit | measured | status |
|---|---|---|---|
| receive throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| transmit throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| line rate, four STM-1 PHYs | 353,208 cells/s a PHY each way | no PHY buffer overflow or underrun; 1.42 M rx, 1.40 M tx cells/s counted in 17,000 steps | met (bench `line_rate`) |
| receive rate at FIFO depth 32 and 56 | 48 cycles a cell | 47.99 at both | met (`make rx-depth`, CI at 0c13859) |
| setup at ss 1.60 V 100 C, OCV 5%, both modes | no negative slack | +0.213 ns (func, core_clk) | met |
| hold at ss, tt, ff, both modes | no negative slack | +0.119 ns (shift, ff); +0.100 ns (func, ff, a removal check) | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over, at every corner and in both modes | met |
| skew per domain, SRAM clock pins included, functional mode | 0.6 ns | 0.34 ns (core, ss), 0.15 pkt, 0.04 cell, 0.40 reg | met (own check) |
| insertion delay, without the derate, functional mode | 3.5 ns | core 2.741 ns at ss (2.878 derated), 1.531 tt, 1.037 ff; other trees at most 2.29 ns | met (own check) |
| skew of `scan_clk` in shift, every register and macro clock pin | 0.6 ns | 0.569 ns (ss), 0.343 tt, 0.251 ff | met (own check) |
| insertion delay of `scan_clk` in shift, without the derate | 3.5 ns | 3.240 ns at ss (3.402 derated), 1.825 tt, 1.239 ff | met (own check) |
| shift arrivals against the core mean | 0.4 ns | 0.385 ns | met (own check) |
| clock-pin slew at tt (sign-off's clocks check) | 150 ps | 135 ps (own check: registers 135.1 ps, clock gates 128.3 ps) | met |
| hold buffers and delay cells | 8% of cell area | 0.73% (crossings 0.06%, macro pins 0.02%, scan segments 0.03%, other 0.61%) | met (own check) |
| placement and repair buffers | at most 13,000 (half of release 1.3's 26,109) | 10,097 | met (own check) |
| standard-cell area without taps | at most 700,000 um2 (762,830 in release 1.3) | 686,742 um2 | met (own check) |
| power, workload window | below release 1.3's 105.5 mW | 102.4 mW: logic 7.15, placement and repair buffers 6.60, clock network 16.7 (18.1 in release 1.3), SRAMs' stated power 71.0, leakage 0.14 | met (own check; an estimate) |
| clock trunk and branch nets on met1 and met2 beyond their pins | none planned (2,311.6 um in release 1.3) | 0.4 um, on one net | met (own check) |
| static IR drop per rail | 3% | 0.53% (9.6 mV) | met |
| DRC, LVS, antennas, routing | clean | clean on the hand-off GDS; 0 router violations | met |
| scan shift through every chain | every chain shifts its length | 8 chains, 13,627 flip-flops | met (own check) |
| no control output unknown after reset | none | 27 of 27 known, RTL and final netlist | met (own check) |
| die area | 6,706,000 um2 | 6,705,831 um2 (3,164.80 by 2,118.88 um) | met |
| cells at synthesis, FIFO_DEPTH 56 | about 31,000 planned | 30,902 | met |

## What is open

`signoff/pending` is empty. What rests on estimates or must be repeated at the
chip: the SRAM views are typical only, so the macro arrivals and the hold at
the macros' inputs are estimates that the chip must check with a fast view.
The hand-off Liberty views model the functional mode only. On the closing
layout the flow's final report equals sign-off's worst slacks within 2 ps, but
for the functional setup at tt and ff (10 and 11 ps) and the shift hold at tt
and ff (8 and 9 ps, sign-off's the lower, not traced), and on output ports the
flow's timer reads the reference register's clock on the other side of the
check, so its port slacks are the lower ones (`doc/integration.rst`, Port
timing, section Flow and sign-off timing).

Release 1.4 meets every limit with less in hand than release 1.3 did. The
reg tree's six registers that no gate drives end 0.40 ns before those behind
`u_csr_port.hold_gate`, because the tree builder balances them against the
gate's clock pin, and in shift that early branch puts the window at 0.385 ns
against 0.4 ns (0.155 ns in release 1.3) and `scan_clk`'s skew at 0.569 ns
against 0.6 ns (0.302 ns). A limit of 0.2 ns on the builder's skew changed
nothing, and moving the other trees' gates to their registers made the skew
worse (`runs/area_1.4.rst`). Setup at ss has +0.213 ns (+1.076 ns), because
the setup repair now changes only the cells that the worst paths need, and
the functional ECO does not time setup again after its own routes (sign-off
does): on a seeded draw of the routes with registers held to their size, its
reroute cost one path 0.5 ns. The clock gate `u_csr_port.hold_gate` was
placed 250 um from its registers in a trial of this release and saw 160 ps of
clock slew at tt; the specification's 150 ps holds at registers' clock pins,
which reach 135 ps, and the clock-tree check reports the gates beside them
(128 ps on the closing layout).

The placement and repair buffers stand at 10,097 against a floor of 6,179 on
release 1.3's placement (8,467 at the flow's 0.4 ns aim,
`runs/buffer_floor.rst`). The buffer trees that placement builds for
`scan_en` and the core reset come out over the slew target in their upper
levels, and the repair finishes them; the floor's designed tree for
`scan_en` has 539 buffers where the built one has 675 and the repair adds
357 to it. The slew repair's own trees are not designed by level either
(10,362 buffers on the nets that the limits bind in release 1.3, against
4,788 in designed trees).

The trunk and branch nets of the clock trees hold to met3 and met4 and are
routed first. A thread count of four, six or eight gives the same layout, and
a seeded draw of the routes moves `scan_clk`'s shift insertion by 0.002 ns.

Three mutants of the testbench's draw survive, each with its argument in
`tb/README.rst`. A probe for one of them found that the receive FIFO replays
old words when `cell_clk` is held still through a core reset; the Interface's
rule of a reset pulse of two cycles in each clock of the FIFOs that it flushes
excludes that case, and `tb/README.rst` lists it. The closing run's checkout
could not read the locked limits (its lock check was not applicable), and the
release run on the same build compared them and passed; the closing run's
figures are recorded in `runs/signoff.csv`. RTL freeze is at commit 472c425.

## Cells

Synthesis gives 30,902 cells. The closing layout holds 47,051 standard cells
and 686,742 um2 without its 53,868 well taps (`make cell-count` on the
closing layout; the method is in `runs/cell_count.rst`), against 63,007 cells
and 762,830 um2 in release 1.3:

| class | cells | area um2 | release 1.3 cells | release 1.3 area um2 |
|---|---|---|---|---|
| logic, scan flip-flops included | 30,900 | 516,537 | 30,705 | 515,032 |
| scan output gates | 8 | 55 | 8 | 50 |
| tie cells | 161 | 604 | 155 | 582 |
| placement and repair buffers | 10,097 | 100,141 | 26,109 | 176,984 |
| clock trees (core trunk, sub-hubs, taps, gates and their copies, leaf buffers, group cells, the core tree's delay cells, leaf trees, the other trees, `scan_clk` branches and their delay cells) | 3,930 | 60,189 | 4,609 | 62,088 |
| hold cells | 954 | 3,994 | 551 | 2,581 |
| delay cells | 100 | 996 | 126 | 1,258 |
| port buffers | 435 | 2,292 | 409 | 2,796 |
| antenna buffers and diodes | 466 | 1,934 | 335 | 1,460 |

Of the placement and repair buffers, 854 are the buffer trees that placement
builds for `scan_en` and the core reset, and 9,243 come from design repair
(9,063 `load_slew` and 179 `max_cap` cells, and one on a long wire). Release
1.3 kept 20,694 `rebuffer` cells from timing-driven placement's trial repair,
which no limit or path needed: on release 1.3's placement the floor is 6,179
buffers at the 0.5 ns slew limit and 8,467 at the flow's 0.4 ns aim
(`runs/buffer_floor.rst`). Release 1.4 keeps none of the placement's trial
buffers, builds the two large trees by place, sizes drivers before it
buffers, and lets the setup repair change only the cells that the worst
paths need (`runs/area_1.4.rst`). Logic gains 1,505 um2 from that sizing, and
the hold cells 1,413 um2.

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
| `make cell-count`, `make power-classes` | cells and area by class, which fail over 13,000 placement and repair buffers or 700,000 um2 without taps, and power by class from a sign-off run, which fails at 105.5 mW or more |
| `make trunk-layers` | the clock trunk and branch nets' length on met1 and met2 beyond their pins, which fails over 10 um on a net or 50 um in all |
| `make buffer-floor BUFFER_FLOOR_LAYOUT=DIR` | the placement and repair buffers of a routed layout classed by what needs them, and the floor (`runs/buffer_floor.rst`) |
| `make signoff` | everything from synthesis, then `signoff run signoff/aal5_sar.toml --record` and every own script (43 minutes in the closing run of release 1.4, on this 15-core machine) |

The documents are in `doc/`: the specification, the interface, the
floorplan, the constraints, the integration notes, the design review and the
sign-off scripts. Run records are in `runs/`, with the table of runs in
`runs/runs.csv`.
