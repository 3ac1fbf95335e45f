# aal5_sar

`aal5_sar` is the AAL5 segmentation and reassembly queue manager of a quad
STM-1 ATM-to-packet interworking chip. It reassembles cells from a UTOPIA
Level 2 port into frames on 256 VCs and 16 output queues, and cuts packets from
a packet engine into cells paced by a 64-slot calendar. A 144-bit DMA bus
passes through it in two register stages. The block is built flat in sky130hd
at 77.76 MHz, with six 512x32 and four 256x32 SRAM macros, four functional
clocks, a scan clock and the modes `func` and `shift`.

**Status: signed off (release 1.6).** The closing run `signoff-8` (`make
signoff` from a clean checkout of commit 2d328da, where the locked limits
could be read) rebuilt release 1.5's layout, found its final DEF equal to
that of release 1.5's closing run `signoff-7` byte for byte, carried the
release 1.6 change onto it in metal alone and gave `SIGNOFF PASS
aal5_sar_eco: 30 passed` on `signoff/aal5_sar_eco.toml`, its frozen check
(`cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=35`) and lock check included. Every own script passed on the
ECO's layout: scan shift, four-state reset, clock trees, hold-fix account,
hand-off read-back, cell count, trunk layers, power classes, the directed
held-clock tests on the final netlist and the mask change list. The release
run on the same build gave `SIGNOFF PASS aal5_sar_eco: 31 passed` with the
release bars, the locked limits compared and the record within 2%.
`signoff/pending` is empty.

Release 1.6 is release 1.5's layout with one functional change
(`runs/eco_1.6.rst`, `runs/release_1.6.rst`). With `cell_clk` or `pkt_clk`
held still through a core reset, release 1.5's receive and packet-in FIFOs
kept their write pointer, so the core read old words again after its
initialization pass; the Interface's reset rule excluded that case. In
release 1.6 the peer reset clears the write code of both FIFOs at once, so a
held interface clock may resume once `core_rst_n` is released (Interface,
section Held interface clock). The RTL of release 1.6 is `rtl/` with the
patch in `eco/`: `rtl/` stays release 1.5's RTL, the source of the frozen
layout, and `make` applies `eco/fifo_reset.patch` to a copy in
`build/eco/rtl` and synthesizes it with release 1.5's script into the ECO's
reference netlist. The ECO stage (`eco/metal_eco.py`, `make eco-layout`)
finds the register pins whose function differs, builds the two new clears
from 16 spare gates and routes 35 nets again; the masks that change are mcon
and met1 to met4 with their vias. Every other figure of sign-off is release
1.5's or within 0.4% of it (`runs/release_1.6.rst`).

Release 1.5 is commit 144dd9c (tag `release-1.5`, `runs/release_1.5.rst`),
signed off with its spare cells unused. `signoff/aal5_sar.toml` stays its
configuration, and `make signoff-base` runs that sign-off on the layout that
the ECO starts from (not run for release 1.6, for which the byte-for-byte
rebuild of `signoff-7`'s database stands). Release 1.4 is commit 1cfaf27 (tag `release-1.4`,
`runs/release_1.4.rst`), signed off with 10,097 placement and repair buffers
and 102.4 mW. Release 1.3 is commit 275c34d (tag `release-1.3`,
`runs/release_1.3.rst`), signed off with `scan_clk`'s shift insertion at
3.321 ns. Release 1.2 is commit e1e6979 (tag `release-1.2`), which passes
the same sign-off but misses the shift insertion at ss (3.564 ns). Release
1.1 is commit 0c13859 (tag `release-1.1`), with `scan_clk` on the south
edge, and release 1.0 is commit bed3aa2 (tag `release-1.0`), whose core
insertion at ss is 4.52 ns. Each is rebuilt by `git clone` of this
repository, `git checkout` of its commit (or tag) and `make signoff` in that
clean checkout, which builds every result from the committed files; at tag
`release-1.5` or earlier that is the release's own sign-off, and from
release 1.6 on it is release 1.5's layout followed by the ECO.

<img src="doc/images/routed_1.6.png" alt="routed layout" width="600">

<img src="doc/images/eco_1.6.png" alt="the metal change" width="600">

The first picture is the routed layout of the closing run `signoff-8`
(macros pink, signal routes on met1 to met4). The second shows the change
alone on the same die: the new nets in red, the existing nets that gained
or lost a pin or were routed again in blue, and the 16 spare gates taken in
black, the receive FIFO's clear on the west and the packet-in FIFO's on the
east. `doc/floorplan.rst` has the placed design, the core clock tree and the
spare cells.

## Targets and results

Every figure comes from the closing run `signoff-8`: `make signoff` from a
clean checkout of commit 2d328da at eight threads, with `--record`
(`runs/release_1.6.rst`, rows `signoff-8` and `release-1.6` of
`runs/runs.csv`), unless the row names another run. The SRAM views are
typical only, so every timing, power and IR figure that involves a macro is
an estimate.

| target | limit | measured | status |
|---|---|---|---|
| receive throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| transmit throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| line rate, four STM-1 PHYs | 353,208 cells/s a PHY each way | no PHY buffer overflow or underrun; 1.42 M rx, 1.40 M tx cells/s counted in 17,000 steps | met (bench `line_rate`) |
| receive rate at FIFO depth 32 and 56 | 48 cycles a cell | 47.99 at both | met (`make rx-depth`, CI at 0c13859) |
| held cell_clk or pkt_clk through a core reset | no old word read, every cell and packet after it whole | both directed tests pass on the patched RTL, its netlist and the ECO's final netlist, and fail on release 1.5's RTL and netlists | met (`make eco-tests`, `make eco-tests-netlist`) |
| metal-only change on release 1.5's layout | no cell added, removed, resized or moved; ports, trees, base layers, pins, pin order and outline kept | 0, 0, 0, 0; 35 nets routed again of the 35 that the change list gives | met (sign-off's frozen check and goals) |
| setup at ss 1.60 V 100 C, OCV 5%, both modes | no negative slack | +0.299 ns (func, core_clk), as release 1.5 | met |
| hold at ss, tt, ff, both modes | no negative slack | +0.091 ns (sign-off's worst); +0.133 ns (shift, ff, flow's report) | met |
| recovery and removal of the new clears | no negative slack | timed on cell_clk and pkt_clk in the flow's and sign-off's timing; worst removal of the shift async group +0.253 ns at ff (+0.254 in release 1.5) | met |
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
| spare cells | about 1% of the cell area or less | 946 cells in 86 groups, 0.93%; 16 gates taken by the change, 844 gates left | met (own check) |
| power, workload window | below 103.0 mW | 102.44 mW (1.2 uW over release 1.5): logic 7.15, placement and repair buffers 6.59, clock network 16.74, SRAMs' stated power 71.0, leakage 0.14 | met (own check; an estimate) |
| clock trunk and branch nets on met1 and met2 beyond their pins | 10 um a net, 50 um in all | 2.7 um, worst net 0.9 um | met (own check) |
| static IR drop per rail | 3% | 0.54% (9.8 mV) | met |
| DRC, LVS, antennas, routing | clean | clean on the ECO's hand-off GDS; 0 router violations | met |
| scan shift through every chain | every chain shifts its length | 8 chains, 13,627 flip-flops | met (own check) |
| no control output unknown after reset | none | 27 of 27 known, RTL and final netlist | met (own check) |
| die area | 6,706,000 um2 | 6,705,831 um2 (3,164.80 by 2,118.88 um) | met |
| cells at synthesis, FIFO_DEPTH 56 | about 31,000 planned | 30,902 (release 1.5's RTL, the layout's source); 30,875 for the patched copy, the ECO's reference | met |

## What is open

`signoff/pending` is empty. What rests on estimates or must be repeated at the
chip: the SRAM views are typical only, so the macro arrivals and the hold at
the macros' inputs are estimates that the chip must check with a fast view.
The hand-off Liberty views model the functional mode only.

Release 1.6's rule lets a held `cell_clk` or `pkt_clk` resume only once
`core_rst_n` has been released. A clock that resumes during the reset lets
its port finish the transfer that it had begun or offered before the hold, a
receive cell or one `pkt_in` word, while the core is in reset, and that case
is not run (`doc/design_review.rst`, W1). At the first edges after a resume
the transmit side can still send one whole cell that was waiting in its FIFO
and `pkt_out` can offer one more word, as the Interface states; the directed
tests' strict option, which allows neither, fails on these as listed. The
transmit FIFO and the packet-out FIFO are left as they are, because the far
side sees a reset only at its clock's edges and a status change without an
edge would be a hazard in normal operation (`runs/eco_1.6.rst`).

The ECO stage finds the changed logic by comparing the netlists on 512
random vectors, which can miss a difference seen on few values; the proof of
the result is sign-off's equiv against the reference netlist, and the
project's own equivalence job on the final netlist ended inconclusive. The
mask change list allows any change on mcon to met4, and li1 only within
0.2 um of a change of mcon; that li1 rule was added after the closing run
and run on its GDS files. The stage's slew estimate is coarse:
trials took a stacked gate for a long wire (1.24 ns of slew) until it rated
such gates at a third of an inverter's reach, and the timing sessions after
routing are what hold each new net under 98% of the limit.

Carried from release 1.5: with the spare cells in, the tree builder drew the
packet tree later (2.354 ns at ss against release 1.4's 2.277) and the cell
tree wider (0.055 ns against 0.043). A core gate copy that drives its
registers itself reaches 139.8 ps at a register clock pin at tt, against the
limit of 150 ps, and the clock gate `u_csr_port.read_data_gate` sees 188.4 ps
at tt on a 958 um net. The worst removal slack at ff is +0.094 ns in the
flow's report and sign-off's worst hold or removal +0.091 ns. The timing
ECO's failure check (`make eco-check`) exercises a setup failure of the
functional pass only, and the timing ECO is not run on release 1.6, whose
stage may only take other spares or wires. Three mutants of the testbench's
draw survive, each with its argument in `tb/README.rst`. Mutant 21 (the
transmit FIFO's read-side peer reset one `cell_clk` edge early) rested on
release 1.5's rule against a held `cell_clk`; it also survives the directed
held-clock tests, and with a held clock it can lose a cell only if its one
early cycle covers the scheduler's slot check, which no run has hit. RTL freeze is at
commit 472c425.

## Cells

Synthesis of release 1.5's RTL gives 30,902 cells. The ECO's layout holds
release 1.5's 47,941 standard cells and 691,685 um2 without its 53,868 well
taps, cell for cell (`make cell-count` on the ECO's layout; the method is in
`runs/cell_count.rst`):

| class | cells | area um2 | in release 1.6 |
|---|---|---|---|
| logic, scan flip-flops included | 30,900 | 516,757 | the same cells |
| scan output gates | 8 | 55 | the same cells |
| tie cells | 159 | 597 | the same cells |
| placement and repair buffers | 10,062 | 99,706 | the same cells |
| clock trees | 3,951 | 59,179 | the same cells, held by the frozen check |
| hold cells | 847 | 3,583 | the same cells |
| delay cells | 111 | 1,096 | the same cells |
| port buffers | 424 | 2,255 | the same cells |
| antenna buffers and diodes | 533 | 2,001 | the same cells |
| spare cells (86 groups of ten gates and a tie cell) | 946 | 6,456 | 16 gates taken (one `mux2_2`, one `o21ai_2`, two `and2_2`, 12 `inv_2`), 844 gates left tied |

Of the placement and repair buffers, 854 are the buffer trees that placement
builds for `scan_en` and the core reset, and 9,208 come from design repair
(9,029 `load_slew` and 178 `max_cap` cells, and one on a long wire). The
spare cells stand in a class of their own, inside the area limit and outside
the buffer count; a taken spare is checked against the ECO's change list.

## Building

The project needs the installed `signoff` command, which is its sign-off, the
sky130A kit with its SRAM macros, OpenROAD, KLayout, Verilator and the four
tools that `tools/README.rst` describes (which tool runs each step, and
why the routed stages are extracted and timed as they are).

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: model tests, bench and mutants, the patched copy and the directed tests on both RTLs, the flow to detailed placement, the floorplan check, equivalence and early sign-off (`.ci/run`, about 15 minutes) |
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
| `make eco-rtl`, `make eco-synth` | the patched copy of `rtl/` in `build/eco/rtl`, failing if the patch does not apply exactly, and its synthesis with release 1.5's script, the ECO's reference |
| `make eco-tests`, `make eco-tests-netlist ECO_TEST_NETLIST=FILE` | the directed held-clock tests, which must fail on `rtl/` and pass on the patched copy, and the same tests on a netlist (`eco/tests/README.rst`) |
| `make eco-diff`, `make eco-layout`, `make eco-handoff` | the points where the reference differs from release 1.5's layout, the metal ECO on that layout with its GDS and timing report, and its hand-off views (`runs/eco_1.6.rst`) |
| `make eco-stage-faults` | the ECO stage on three bad inputs, on each of which it must fail |
| `make eco-images` | the pictures of the ECO's layout and of the change alone |
| `make start-check` | release 1.5's rebuilt final DEF against the checksum of its closing run |
| `make mask-changes`, `make lef-changes` | the mask change list of two hand-off GDS files, failing where a base layer or a frozen metal layer differs, and the changes of the abstract |
| `make signoff` | release 1.5's layout and hand-off views from synthesis, the ECO and its hand-off views, then `signoff run signoff/aal5_sar_eco.toml --record` and every own script on the ECO's layout (37 minutes in the closing run of release 1.6, on this 15-core machine) |
| `make signoff-base` | release 1.5's sign-off (`signoff/aal5_sar.toml`) and own scripts on the layout that the ECO starts from |

The documents are in `doc/`: the specification, the interface, the
floorplan, the constraints, the integration notes, the design review and the
sign-off scripts. Run records are in `runs/`, with the table of runs in
`runs/runs.csv`.
