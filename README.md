# aal5_sar

`aal5_sar` is the AAL5 segmentation and reassembly queue manager of a quad
STM-1 ATM-to-packet interworking chip. It reassembles cells from a UTOPIA
Level 2 port into frames on 256 VCs and 16 output queues, and cuts packets from
a packet engine into cells paced by a 64-slot calendar. A 144-bit DMA bus
passes through it in two register stages. The block is built flat in sky130hd
at 77.76 MHz, with six 512x32 and four 256x32 SRAM macros, four functional
clocks, a scan clock and the modes `func` and `shift`.

**Status: signed off (release 1.5).** The closing run `signoff-7` (`make
signoff` from a clean checkout of commit 144dd9c, where the locked limits
could be read) gave `SIGNOFF PASS aal5_sar: 29 passed`, its lock check
included, and every own script passed on that layout: scan shift, four-state
reset, clock trees, hold-fix account, hand-off read-back, cell count, trunk
layers and power classes. The release run on the same build gave `SIGNOFF
PASS aal5_sar: 30 passed` with the release bars, the locked limits compared
and the record within 2%. `signoff/pending` is empty.
Release 1.5 is that layout, built from commit 144dd9c (tag `release-1.5`;
`runs/release_1.5.rst`). It takes back the margin that release 1.4 had
spent: the reg tree's skew at ss is 0.041 ns (0.403 in release 1.4),
`scan_clk`'s skew in shift 0.319 ns (0.569) and the shift window 0.188 ns
(0.385), with setup at ss at +0.299 ns (+0.213). The balance stage sizes the
tree builder's cells on the extracted routes instead of taking out chain
buffers, whose floor had counted the reg tree's single root buffer and left
its ungated registers 0.40 ns early (`runs/reg_tree.rst`). The ECO stage
extracts and times each round of its own routes at every corner, repeats
while a slack is negative or a limit is missed, and fails with its worst
paths after the third (`runs/eco_timing.rst`). The block carries 86 groups
of spare gates, 946 cells and 6,456 um2, for a fix in metal alone
(`runs/spare_cells.rst`).

Release 1.4 is commit 1cfaf27 (tag `release-1.4`, `runs/release_1.4.rst`),
signed off with 10,097 placement and repair buffers and 102.4 mW. Release
1.3 is commit 275c34d (tag `release-1.3`, `runs/release_1.3.rst`), signed
off with `scan_clk`'s shift insertion at 3.321 ns and 26,109 placement and
repair buffers. Release 1.2 is commit e1e6979 (tag `release-1.2`), which
passes the same sign-off but misses the shift insertion at ss (3.564 ns).
Release 1.1 is commit 0c13859 (tag `release-1.1`), with `scan_clk` on the
south edge (7.786 ns in shift), and release 1.0 is commit bed3aa2 (tag
`release-1.0`), whose core insertion at ss is 4.52 ns. Each is rebuilt by
`git clone` of this repository, `git checkout` of its commit (or tag) and
`make signoff` in that clean checkout, which builds every result from the
committed files. Release 1.3's layout was rebuilt from its commit on this
machine (`make final` in a clean checkout), and its clock traces stand in
`runs/reg_tree.rst` beside release 1.4's.

<img src="doc/images/routed.png" alt="routed layout" width="600">

The picture is the routed layout of the closing run `signoff-7` (macros pink,
signal routes on met1 to met4); `doc/floorplan.rst` has the placed design,
the core clock tree and the spare cells.

## Targets and results

Every figure comes from the closing run `signoff-7`: `make signoff` from a
clean checkout of commit 144dd9c at eight threads, with `--record`
(`runs/release_1.5.rst`, rows `signoff-7` and `late-b12` of `runs/runs.csv`),
unless the row names another run. The SRAM views are typical only, so every
timing, power and IR figure that involves a macro is an estimate.

| target | limit | measured | status |
|---|---|---|---|
| receive throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| transmit throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| line rate, four STM-1 PHYs | 353,208 cells/s a PHY each way | no PHY buffer overflow or underrun; 1.42 M rx, 1.40 M tx cells/s counted in 17,000 steps | met (bench `line_rate`) |
| receive rate at FIFO depth 32 and 56 | 48 cycles a cell | 47.99 at both | met (`make rx-depth`, CI at 0c13859) |
| setup at ss 1.60 V 100 C, OCV 5%, both modes | no negative slack | +0.299 ns (func, core_clk); +0.320 ns on a seeded route draw (`late-b12-seed`) | met |
| hold at ss, tt, ff, both modes | no negative slack | +0.091 ns (sign-off's worst); +0.133 ns (shift, ff, flow's report) | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over, at every corner and in both modes | met |
| skew per domain, SRAM clock pins included, functional mode | 0.6 ns | 0.32 ns (core, ss), 0.12 pkt, 0.06 cell, 0.04 reg | met (own check) |
| reg tree skew at ss | release 1.5's aim: 0.15 ns | 0.041 ns (0.403 in release 1.4) | met (own check) |
| insertion delay, without the derate, functional mode | 3.5 ns | core 2.722 ns at ss (2.858 derated), 1.523 tt, 1.030 ff; other trees at most 2.36 ns | met (own check) |
| skew of `scan_clk` in shift, every register and macro clock pin | 0.6 ns; release 1.5's aim 0.35 ns | 0.319 ns (ss), 0.190 tt, 0.144 ff | met (own check) |
| insertion delay of `scan_clk` in shift, without the derate | 3.5 ns | 3.239 ns at ss (3.401 derated), 1.827 tt, 1.237 ff | met (own check) |
| shift arrivals against the core mean | 0.4 ns; release 1.5's aim 0.20 ns | 0.188 ns | met (own check) |
| clock-pin slew at tt (sign-off's clocks check) | 150 ps | 140 ps (own check: registers 139.8 ps, clock gates 188.4 ps) | met |
| hold buffers and delay cells | 8% of cell area | 0.68% (crossings 0.06%, macro pins 0.00%, scan segments 0.03%, other 0.59%) | met (own check) |
| placement and repair buffers | at most 13,000 | 10,062 | met (own check) |
| standard-cell area without taps, spare cells included | at most 700,000 um2 | 691,685 um2, 6,456 of them spare cells | met (own check) |
| spare cells | about 1% of the cell area or less | 946 cells in 86 groups, 0.93% | met (own check) |
| power, workload window | below 103.0 mW | 102.4 mW: logic 7.15, placement and repair buffers 6.59, clock network 16.74, SRAMs' stated power 71.0, leakage 0.14 | met (own check; an estimate) |
| clock trunk and branch nets on met1 and met2 beyond their pins | 10 um a net, 50 um in all | 2.7 um, worst net 0.9 um | met (own check) |
| static IR drop per rail | 3% | 0.54% (9.8 mV) | met |
| DRC, LVS, antennas, routing | clean | clean on the hand-off GDS; 0 router violations | met |
| scan shift through every chain | every chain shifts its length | 8 chains, 13,627 flip-flops | met (own check) |
| no control output unknown after reset | none | 27 of 27 known, RTL and final netlist | met (own check) |
| die area | 6,706,000 um2 | 6,705,831 um2 (3,164.80 by 2,118.88 um) | met |
| cells at synthesis, FIFO_DEPTH 56 | about 31,000 planned | 30,902 | met |

## What is open

`signoff/pending` is empty. What rests on estimates or must be repeated at the
chip: the SRAM views are typical only, so the macro arrivals and the hold at
the macros' inputs are estimates that the chip must check with a fast view.
The hand-off Liberty views model the functional mode only.

Release 1.5 takes back the margin on the reg tree, the shift window and
`scan_clk`'s skew, but it is not better than release 1.4 on every clock
figure (`runs/release_1.5.rst`). With the spare cells in, the tree builder
drew the packet tree later (2.354 ns at ss against 2.277) and the cell tree
wider (0.055 ns against 0.043). A core gate copy that drives its registers
itself reaches 139.8 ps at a register clock pin at tt, against 135.1 ps in
release 1.4 and the limit of 150 ps. The clock gate `u_csr_port.read_data_gate`
sees 188.4 ps at tt (128.3 ps was the worst gate in release 1.4; the limit
covers registers and macros), on a 958 um net from the `clkinv_8` that the
tree builder gave it, and a larger driver slows the `inv_2` net ahead of it
past the balance stage's aim. The clock network takes 16.74 mW, 0.06 mW more.
`scan_clk`'s shift insertion is 3.239 ns, 1 ps under release 1.4's, and
3.241 ns on the seeded draw. The shift window is now the core tree's own
latest registers, 0.188 ns after its mean.

The worst removal slack at ff is +0.094 ns in the flow's report (+0.101 ns
in release 1.4), and sign-off's worst hold or removal +0.091 ns (+0.100 ns).
The ECO's failure check (`make eco-check`) exercises a setup failure of the
functional pass only, and a pin swap by the setup repair has not yet been
met by the ECO's pin-by-pin comparison. The shift ECO rebalances a late tree
by replacing a level of its buffers with copies of the shared cell, which
also changes that tree in the functional mode (the packet tree's two
`buf_12` on this layout).

The spare set has no flip-flop: a held spare flop stops the tree builder,
and any spare flop is off every scan chain, which the floorplan check fails.
The receive FIFO's replay of old words when `cell_clk` is held still through
a core reset, which the Interface's reset rule excludes, is sketched as a
metal fix on the spares beside it (`runs/spare_cells.rst`); nothing of it is
built, its longest new wire reads about 0.46 ns of slew at ss by the cells'
tables, and `u_pkt_in_fifo` has the same case with `pkt_clk` held.

The placement and repair buffers stand at 10,062 against a floor of 6,179 on
release 1.3's placement (8,467 at the flow's 0.4 ns aim,
`runs/buffer_floor.rst`). The buffer trees that placement builds for
`scan_en` and the core reset come out over the slew target in their upper
levels, and the repair finishes them. The trunk and branch nets of the clock
trees hold to met3 and met4 and are routed first; a thread count of four,
six or eight gives the same layout.

The design review of this release (`doc/design_review.rst`, V1 to V13) came
before the last two changes, the kept `clkbuf_2` delay cells above the core
tree's latest registers and the ECO's repair of hold under the flow's
margin, which were not reviewed. Three mutants of the testbench's draw
survive, each with its argument in `tb/README.rst`. RTL freeze is at commit
472c425.

## Cells

Synthesis gives 30,902 cells. The closing layout holds 47,941 standard cells
and 691,685 um2 without its 53,868 well taps (`make cell-count` on the
closing layout; the method is in `runs/cell_count.rst`), against 47,051 cells
and 686,742 um2 in release 1.4:

| class | cells | area um2 | release 1.4 cells | release 1.4 area um2 |
|---|---|---|---|---|
| logic, scan flip-flops included | 30,900 | 516,757 | 30,900 | 516,537 |
| scan output gates | 8 | 55 | 8 | 55 |
| tie cells | 159 | 597 | 161 | 604 |
| placement and repair buffers | 10,062 | 99,706 | 10,097 | 100,141 |
| clock trees (core trunk, sub-hubs, taps, gates and their copies, leaf buffers, group cells, the core tree's delay cells, leaf trees, the other trees, `scan_clk` branches and their delay cells) | 3,951 | 59,179 | 3,930 | 60,189 |
| hold cells | 847 | 3,583 | 954 | 3,994 |
| delay cells | 111 | 1,096 | 100 | 996 |
| port buffers | 424 | 2,255 | 435 | 2,292 |
| antenna buffers and diodes | 533 | 2,001 | 466 | 1,934 |
| spare cells (86 groups of ten gates and a tie cell) | 946 | 6,456 | 0 | 0 |

Of the placement and repair buffers, 854 are the buffer trees that placement
builds for `scan_en` and the core reset, and 9,208 come from design repair
(9,029 `load_slew` and 178 `max_cap` cells, and one on a long wire). The spare cells stand in a class of their own, inside the area limit
and outside the buffer count; their leakage is 2.8 nW.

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
| `make final` | the layout to the final DEF, GDS and timing reports, failing on a negative slack in either mode |
| `make handoff`, `make handoff-check` | the hand-off views of the final layout, and their read-back |
| `make checks` | the project's own scripts: scan shift, four-state reset, clock trees, hold-fix account |
| `make clock-floor` | the floors of the core insertion and of `scan_clk`'s shift insertion for every structure of the floorplan document, with the calibrated model of `make tree-floor` last |
| `make clock-trace`, `make gate-enables` | each clock's latest paths stage by stage, and setup and hold at the clock gates' enable pins, on the final layout |
| `make cell-count`, `make power-classes` | cells and area by class, spare cells included, which fail over 13,000 placement and repair buffers, 700,000 um2 without taps, or on a spare cell missing, changed, untied, unplaced or moved over 50 um, and power by class from a sign-off run, which fails at 103.0 mW or more |
| `make trunk-layers` | the clock trunk and branch nets' length on met1 and met2 beyond their pins, which fails over 10 um on a net or 50 um in all |
| `make buffer-floor BUFFER_FLOOR_LAYOUT=DIR` | the placement and repair buffers of a routed layout classed by what needs them, and the floor (`runs/buffer_floor.rst`) |
| `make eco-check` | the functional ECO on a built layout with `core_clk` at 10 ns, which must fail with its worst paths |
| `make signoff` | everything from synthesis, then `signoff run signoff/aal5_sar.toml --record` and every own script (33 minutes in the closing run of release 1.5, on this 15-core machine) |

The documents are in `doc/`: the specification, the interface, the
floorplan, the constraints, the integration notes, the design review and the
sign-off scripts. Run records are in `runs/`, with the table of runs in
`runs/runs.csv`.
