# aal5_sar

`aal5_sar` is the AAL5 segmentation and reassembly queue manager of a quad
STM-1 ATM-to-packet interworking chip. It reassembles cells from a UTOPIA
Level 2 port into frames on 256 VCs and 16 output queues, and cuts packets from
a packet engine into cells paced by a 64-slot calendar. A 144-bit DMA bus
passes through it in two register stages. The block is built flat in sky130hd
at 77.76 MHz, with six 512x32 and four 256x32 SRAM macros, four functional
clocks, a scan clock and the modes `func` and `shift`.

**Status: signed off (release 1.7), with two of the project's own aims
missed.** The closing run `signoff-10` (`make signoff` from a clean checkout
of commit 966f411 at eight threads, where the locked limits could be read)
built the layout from synthesis and gave `SIGNOFF PASS aal5_sar: 29 passed`
on `signoff/aal5_sar.toml`, lock check included. The release run on the same
build gave `SIGNOFF PASS aal5_sar: 30 passed` with the release bars, the
locked limits compared and the record 22 of 22 within 2%. Release 1.7 is
commit 966f411 (tag `release-1.7`). `signoff/pending` is empty. Of the
project's own scripts, scan shift, four-state reset, clock trees, hold-fix account,
hand-off read-back, trunk layers, the floorplan check and the held-clock and
core reset tests on the final netlist pass; the cell count fails on its area
aim (708,446 um2 without taps against 700,000) and the power classes on
theirs (103.56 mW against 103.0). Both aims were set for release 1.4's and
1.5's layouts and are not in the requirements; what moved them is in
`runs/release_1.7_trials.rst`, section Area, and under What is open below.

Release 1.7 mends three faults of release 1.6 in the RTL (`runs/release_1.7.rst`):

- With `FIFO_DEPTH` 32 the transmit side carried one cell every two cell
  times. The cell scheduler now offers each word to the transmit FIFO until
  the FIFO takes it, instead of waiting for room for a whole cell, so a cell
  is chosen while the one before it is still on UTOPIA. `make fifo-depth`
  measures both directions at depths 32 and 56.
- A register write in flight at a core reset could be acknowledged inside
  the reset and lost. The register port's status synchronizer is now also
  cleared at once by `core_rst_n`, and the host side steps one flop at a
  time, so an access in flight is performed and acknowledged after the
  initialization pass.
- The receive port could select a PHY up to two `cell_clk` edges after
  `core_rst_n` fell. Core ready's copies in `cell_clk` and `pkt_clk` are now
  also cleared at once by `core_rst_n`, and no PHY is enabled for a selection
  made after the assertion.

Release 1.6's metal change (the write code of the receive and packet-in
FIFOs cleared at the peer reset) is now in `rtl/`, so the layout is built
anew from synthesis. The scripts and the patch of that ECO (`eco/`,
`checks/mask_changes.py`, `checks/lef_changes.py`) stay in the tree outside
the build and CI, and run at commit 8ec4d13. With the new netlist the flow
of release 1.5 overflowed the gap between banks 3 and 4, so the bank gaps
are 120 um instead of 80, and the core tree gives a clock gate more copies
while one copy's registers would load its leaf buffer above 0.09 pF
(`runs/release_1.7_trials.rst`).

Earlier releases: 1.6 is commit 2d328da (tag `release-1.6`,
`runs/release_1.6.rst`), release 1.5's layout with the metal ECO; 1.5 is
commit 144dd9c (tag `release-1.5`); 1.4 is 1cfaf27; 1.3 is 275c34d; 1.2 is
e1e6979; 1.1 is 0c13859; 1.0 is bed3aa2, each with its record in `runs/`.
Each is rebuilt by `git clone` of this repository, `git checkout` of its tag
and `make signoff` in that clean checkout, which builds every result from the
committed files.

<img src="doc/images/routed.png" alt="routed layout" width="600">

The routed layout of `signoff-10` (macros pink, signal routes on met1 to
met4). `doc/floorplan.rst` has the placed design (`doc/images/placed.png`),
the core clock tree (`doc/images/clock_tree.png`) and the spare cells.

## Targets and results

Every figure comes from the closing run `signoff-10`: `make signoff` from a
clean checkout of commit 966f411 at eight threads, with `--record`
(`runs/release_1.7.rst`, rows `signoff-10` and `release-1.7` of
`runs/runs.csv`), unless the row names another run. The SRAM views are
typical only, so every timing, power and IR figure that involves a macro is
an estimate.

| target | limit | measured | status |
|---|---|---|---|
| receive throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| transmit throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| line rate, four STM-1 PHYs | 353,208 cells/s a PHY each way | no PHY buffer overflow or underrun; 1.42 M rx, 1.40 M tx cells/s counted in 17,000 steps | met (bench `line_rate`) |
| receive and transmit rate at FIFO depth 32 and 56 | 48 core cycles a cell each way | receive 47.99, transmit 48.00 at both; no transmit line dry at the STM-1 rate | met (`make fifo-depth`; release 1.6: transmit 96.00 at depth 32) |
| register access through a core reset | no `csr_ack` from the assertion until the pass ends; the access done after it | 82 accesses swept across the reset, each as required | met (`make core-reset`, run `reset_csr`, on the RTL and the final netlist) |
| receive selection through a core reset | no PHY enabled for a selection after the assertion | 175 resets: none | met (`make core-reset`, run `reset_select`) |
| held cell_clk or pkt_clk through a core reset | no old word read, every cell and packet after it whole | both directed tests pass on the RTL and the final netlist | met (`make held-clock`, `make held-clock-netlist`) |
| setup at ss 1.60 V 100 C, OCV 5%, both modes | no negative slack | +0.381 ns (func, core_clk) | met |
| hold at ss, tt, ff, both modes | no negative slack | +0.073 ns (sign-off's worst) | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over, at every corner and in both modes | met |
| skew per domain, SRAM clock pins included, functional mode | 0.6 ns | 0.33 ns (core, ss), 0.12 pkt, 0.06 reg, 0.05 cell | met (own check) |
| insertion delay, without the derate, functional mode | 3.5 ns | core 2.784 ns at ss (2.924 derated), 1.582 tt, 1.074 ff; other trees at most 2.38 ns | met (own check) |
| skew of `scan_clk` in shift, every register and macro clock pin | 0.6 ns | 0.328 ns (ss), 0.216 tt, 0.162 ff | met (own check) |
| insertion delay of `scan_clk` in shift, without the derate | 3.5 ns | 3.292 ns at ss (3.457 derated), 1.881 tt, 1.279 ff | met (own check) |
| shift arrivals against the core mean | 0.4 ns | 0.172 ns | met (own check) |
| clock-pin slew at tt (sign-off's clocks check) | 150 ps | 149.68 ps at sign-off (own check 149.8 ps; clock gates 164.7 ps) | met, 0.3 ps in hand |
| hold buffers and delay cells | 8% of cell area | 0.62% (crossings 0.06%, macro pins 0.02%, scan segments 0.11%, other 0.42%) | met (own check) |
| placement and repair buffers | at most 13,000 | 11,089 | met (own check) |
| standard-cell area without taps, spare cells included | at most 700,000 um2 (release 1.4's aim) | 708,446 um2, 6,456 of them spare cells | **not met** (own check fails) |
| spare cells | about 1% of the cell area or less | 946 cells in 86 groups, 0.91%, all unused | met (own check) |
| power, workload window | below 103.0 mW (release 1.5's aim) | 103.56 mW: logic 7.29, placement and repair buffers 6.37, clock network 18.16, SRAMs' stated power 71.0, leakage 0.14 | **not met** (own check fails; an estimate) |
| clock trunk and branch nets on met1 and met2 beyond their pins | 10 um a net, 50 um in all | 29.9 um, worst net 2.4 um | met (own check) |
| static IR drop per rail | 3% | 0.54% VDD (9.79 mV), 0.55% VSS (9.81 mV) | met |
| DRC, LVS, antennas, routing | clean | clean on the hand-off GDS; 0 router violations | met |
| scan shift through every chain | every chain shifts its length | 8 chains, 13,632 flip-flops | met (own check) |
| no control output unknown after reset | none | 27 of 27 known, RTL and final netlist | met (own check) |
| die area | 6,706,000 um2 | 6,705,831 um2 (3,164.80 by 2,118.88 um) | met |
| cells at synthesis, FIFO_DEPTH 56 | about 31,000 planned | 30,603 | met |

## What is open

`signoff/pending` is empty. Two of the project's own aims are missed, as
their checks report: the standard-cell area is 708,446 um2 against 700,000
(release 1.5: 691,685) and the power 103.56 mW against 103.0 (release 1.5:
102.44). Every layout of the new netlist that was tried ended between 706,800
and 725,000 um2 (`runs/release_1.7_trials.rst`). At detailed placement the
layout is 4,000 um2 above release 1.5's; the rest comes from a core tree
balanced later (more delay cells, clock network 18.16 mW against 16.74),
more repair on the routed nets and the gate copies that keep clock-pin slew
under 150 ps. The clock-pin slew itself has 0.3 ps in hand at sign-off.

What rests on estimates or must be repeated at the chip: the SRAM views are
typical only, so the macro arrivals and the hold at the macros' inputs are
estimates that the chip must check with a fast view. The hand-off Liberty
views model the functional mode only.

From the review of the RTL mends (`doc/design_review.rst`, X1 to X5): a PHY
that withdraws its room after a cell has been chosen for it holds up the
transmit cells behind it until it reports room again, as in earlier releases
(X5, stated in the Interface, not changed); after a core reset the receive
round robin can pass over the PHY whose selection the reset cut (X1, stated
in the Interface); no committed run resets the block during a stalled
transmit push (X4; the reviewer's runs did, with no runt). A held clock that
resumes while `core_rst_n` is still low is outside the Interface's rule and
not run (W1). The held-clock tests' strict option, which allows no old
transmit cell or `pkt_out` word at the first edges after a resume, fails as
listed in `tests/held_clock/README.rst`, as the Interface allows. One mutant
of sign-off's draw survives, with its argument in `tb/README.rst`. RTL
freeze is at commit 1cf62ec.

## Cells

Synthesis gives 30,603 cells. The final layout holds 48,786 standard cells
and 708,446 um2 without its 53,553 well taps (`make cell-count`; the method
is in `runs/cell_count.rst`):

| class | cells | area um2 |
|---|---|---|
| logic, scan flip-flops included | 30,601 | 519,119 |
| scan output gates | 8 | 51 |
| tie cells | 161 | 604 |
| placement and repair buffers | 11,089 | 109,877 |
| clock trees | 4,352 | 64,049 |
| hold cells | 687 | 2,907 |
| delay cells | 148 | 1,474 |
| port buffers | 372 | 1,894 |
| antenna buffers and diodes | 422 | 2,015 |
| spare cells (86 groups of ten gates and a tie cell) | 946 | 6,456 |

Of the placement and repair buffers, 860 are the buffer trees that placement
builds for `scan_en` and the core reset, and the rest come from design repair
(10,041 `load_slew` and 188 `max_cap` cells).

## Building

The project needs the installed `signoff` command, which is its sign-off, the
sky130A kit with its SRAM macros, OpenROAD, KLayout, Verilator and the four
tools that `tools/README.rst` describes (which tool runs each step, and
why the routed stages are extracted and timed as they are).

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: model tests, bench, coverage and mutants, the held-clock and core reset tests, the rates at FIFO depths 32 and 56, the flow to detailed placement, the floorplan check, equivalence and early sign-off (`.ci/run`) |
| `make bench` | all twelve runs of the testbench (`tb/README.rst`) |
| `make fifo-depth` | receive and transmit rate at `FIFO_DEPTH` 32 and 56 (`tb/README.rst`) |
| `make held-clock`, `make held-clock-netlist HELD_CLOCK_NETLIST=FILE` | the directed tests with `cell_clk` or `pkt_clk` held through a core reset, on the RTL or a netlist (`tests/held_clock/README.rst`) |
| `make core-reset`, `make core-reset-netlist CORE_RESET_NETLIST=FILE` | register accesses and receive selection swept across core resets, on the RTL or a netlist (`tests/core_reset/README.rst`) |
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
| `make signoff` | the layout and hand-off views from synthesis, `signoff run signoff/aal5_sar.toml --record`, every own script on the final layout and the held-clock and core reset tests on its netlist (36 minutes in the closing run of release 1.7, on this 15-core machine) |

The documents are in `doc/`: the specification, the interface, the
floorplan, the constraints, the integration notes, the design review and the
sign-off scripts. Run records are in `runs/`, with the table of runs in
`runs/runs.csv`.
