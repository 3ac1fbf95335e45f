Integration
===========

``aal5_sar`` is delivered as one hard block of 3,164.80 um by 2,118.88 um in
sky130hd, with five clocks, four resets, eight scan chains and one supply
pair. ``make handoff`` writes its views to ``build/handoff`` (GDS, LEF,
netlist, Liberty and SPEF per corner, the constraints of both modes and the
pin order), as `Floorplan`, section Flow, lists them. The block is not signed
off, and the README gives its state.

The closing run of the layout has not been made. Figures that depend on the
layout come from two existing runs, named as in ``runs/runs.csv``:

========== ===============================================================
run        what it is
========== ===============================================================
signoff-1  sign-off of the third routed layout (``layout-3``), one whole run
           and single checks after a net-name fix, with the project's own
           scan, clock and hold checks on the same layout
layout-4   the flow's own reports of the fourth routed layout, which the
           committed layout scripts rebuild
========== ===============================================================

Each table whose figures move with the layout has a ``run`` column. Those
cells must be refilled from the closing run, and the run column then names
it. Figures without a run column are set by the constraints or the
floorplan and do not move.

Pins
----

Signal pins lie on the die edge, on met3 on the west and east edges and on
met2 on the north and south edges. Within a group the ports are in order of
name and bit, and a bus runs from south to north or from west to east. The
offsets are measured along the edge from the die's south-west corner.

===== ========================================= ===== ================== ======= ==== ========
edge  group, in order                           layer offset (um)        pitch   pins run
                                                                         (um)
===== ========================================= ===== ================== ======= ==== ========
west  ``utp_tx_*``                              met3  1,165.18-1,328.38  6.80    25   layout-4
west  ``cell_clk``, ``cell_rst_n``              met3  1,335.18-1,341.98  6.80    2    layout-4
west  ``utp_rx_*``                              met3  1,348.78-1,511.98  6.80    25   layout-4
east  ``pkt_in_*``                              met3  950.98-1,311.38    6.80    54   layout-4
east  ``pkt_clk``, ``pkt_rst_n``                met3  1,318.18-1,324.98  6.80    2    layout-4
east  ``pkt_out_*``                             met3  1,331.78-1,726.18  6.80    59   layout-4
north ``reg_clk``, ``reg_rst_n``, ``csr_*``     met2  1,102.85-1,640.13  6.80    80   layout-4
north ``dma_in_data[0]`` to ``[143]``           met2  2,617.63-3,012.31  2.76    144  layout-4
south ``core_clk``, ``core_rst_n``,             met2  1,343.43-1,398.63  2.76    21   layout-4
      ``scan_clk``, ``test_mode``, ``scan_en``,
      ``scan_in[7:0]``, ``scan_out[7:0]``
south ``dma_out_data[0]`` to ``[143]``          met2  2,617.63-3,012.31  2.76    144  layout-4
===== ========================================= ===== ================== ======= ==== ========

The pitch of 6.80 um is rounded to the routing tracks, so single steps of
the north group are 6.44 or 6.90 um.

Each group faces the logic that it serves:

=========================== =====================================================================
group                       reason for its place
=========================== =====================================================================
UTOPIA                      The chip's pad ring lies to the west. The pins are centred on the
                            channel, next to the west column that holds the UTOPIA logic and the
                            two cell FIFOs.
packet streams              The chip's plan puts the packet engine to the east. The pins are
                            centred on the channel, next to the east column with the packet ports
                            and FIFOs.
register port               The chip's plan gives the register port the north edge. The pins are
                            centred on the macro field, over the north band that holds the port's
                            88 registers.
DMA bus                     The host's bus enters north and leaves south at the east end, so it
                            runs straight down the east column. Bit i has the same offset on both
                            edges, and each stage sits under or over its own pins.
port clocks and resets      ``cell_clk``, ``pkt_clk`` and ``reg_clk`` and their resets sit inside
                            their own interface group, next to the root of their tree.
core clock, resets and test The pins fit between the two middle macros of the south row, so that
                            ``core_clk`` and ``scan_clk`` enter at the centre of the south edge,
                            where the core tree and the ``scan_clk`` branches start, without
                            passing under a macro.
=========================== =====================================================================

The pin order is also a file of the hand-off, ``build/handoff/aal5_sar.pins``.
``make handoff`` generates it from the final layout, and it gives the edge,
order along the edge, port, layer and offset (um) of every pin shape, supply
pins included. That file, not this table, is the reference for the chip's pin
placement.

Clocks
------

Every clock enters on its own pin and drives one tree through a root
multiplexer that selects ``scan_clk`` while ``test_mode`` is high. The block
generates no clock, and the four functional clocks are asynchronous to each
other. Arrivals are measured from the clock pin to the clock pins of the
registers and, for ``core_clk``, the ten macros. The chip should balance each
clock pin as one sink whose insertion delay is the mean below.

======== ===== =========== ====== ======== ========= ======== ========= ========
clock    pin   period (ns) corner min (ns) mean (ns) max (ns) skew (ns) run
======== ===== =========== ====== ======== ========= ======== ========= ========
core_clk south 12.86       ss     4.439    4.860     5.140    0.700     layout-4
core_clk south 12.86       tt     2.385    2.608     2.739    0.354     layout-4
core_clk south 12.86       ff     1.568    1.714     1.779    0.211     layout-4
cell_clk west  20.0        ss     2.005    2.072     2.116    0.111     layout-4
cell_clk west  20.0        tt     1.094    1.120     1.151    0.057     layout-4
cell_clk west  20.0        ff     0.727    0.747     0.766    0.039     layout-4
pkt_clk  east  16.0        ss     2.749    2.832     2.927    0.178     layout-4
pkt_clk  east  16.0        tt     1.501    1.533     1.577    0.076     layout-4
pkt_clk  east  16.0        ff     0.993    1.016     1.053    0.060     layout-4
reg_clk  north 40.0        ss     2.162    2.202     2.234    0.072     layout-4
reg_clk  north 40.0        tt     1.160    1.193     1.218    0.058     layout-4
reg_clk  north 40.0        ff     0.763    0.784     0.799    0.037     layout-4
======== ===== =========== ====== ======== ========= ======== ========= ========

The limits are 0.6 ns of skew in each domain, macro clock pins included, and
3.5 ns of insertion delay. The core tree misses both at the slow corner in
``layout-4``. Its farthest sink lies 3.1 mm from the ``core_clk`` pin.

Sign-off timed the third layout with its own timer, and the project's clock
check measured the same layout. The core tree's ten macro clock pins are
listed apart.

======== ====== =============== =========== =========== ========= ============= ==========
clock    corner mean, sign-off  first (ns)  last (ns)   skew (ns) macros (ns)   run
                (ns)
======== ====== =============== =========== =========== ========= ============= ==========
core_clk ss     4.988           4.842       5.251       0.409     4.842-5.050   signoff-1
core_clk tt     2.748           2.621       2.846       0.225     2.628-2.738   signoff-1
core_clk ff     1.830           1.723       1.880       0.157     1.738-1.812   signoff-1
cell_clk ss     1.981           1.901       2.007       0.105                   signoff-1
cell_clk tt     1.077           1.028       1.086       0.058                   signoff-1
cell_clk ff     0.720           0.677       0.730       0.052                   signoff-1
pkt_clk  ss     2.498           2.342       2.553       0.212                   signoff-1
pkt_clk  tt     1.363           1.278       1.381       0.102                   signoff-1
pkt_clk  ff     0.903           0.843       0.917       0.074                   signoff-1
reg_clk  ss     2.078           2.035       2.063       0.028                   signoff-1
reg_clk  tt     1.154           1.117       1.140       0.023                   signoff-1
reg_clk  ff     0.767           0.736       0.756       0.020                   signoff-1
======== ====== =============== =========== =========== ========= ============= ==========

Scan clock
~~~~~~~~~~

``scan_clk`` runs at 20 MHz (50 ns) in shift only. It enters at the south
centre and reaches each root multiplexer through a branch of its own, so in
shift every register is clocked by ``scan_clk`` through its own domain's
tree. The branches are balanced so that every register arrives within 0.4 ns
of the mean of the core tree's registers (the window column).

====== ====== ======== ========= ======== ========= =========== ========
tree   corner min (ns) mean (ns) max (ns) skew (ns) window (ns) run
====== ====== ======== ========= ======== ========= =========== ========
core   ss     8.088    8.346     8.626    0.538     0.280       layout-4
cell   ss     8.361    8.428     8.472    0.111     0.125       layout-4
pkt    ss     8.239    8.322     8.417    0.178     0.107       layout-4
reg    ss     8.401    8.441     8.473    0.072     0.127       layout-4
core   tt     4.398    4.530     4.660    0.262     0.132       layout-4
cell   tt     4.558    4.584     4.615    0.057     0.086       layout-4
pkt    tt     4.480    4.512     4.556    0.076     0.050       layout-4
reg    tt     4.543    4.576     4.601    0.058     0.071       layout-4
core   ff     2.904    2.988     3.053    0.149     0.084       layout-4
cell   ff     3.003    3.023     3.041    0.039     0.053       layout-4
pkt    ff     2.951    2.974     3.011    0.060     0.037       layout-4
reg    ff     2.985    3.006     3.021    0.037     0.033       layout-4
====== ====== ======== ========= ======== ========= =========== ========

In ``signoff-1`` sign-off put the mean ``scan_clk`` arrival at 6.896 ns (ss),
3.789 ns (tt) and 2.526 ns (ff), with 1.03 ns between the earliest register
and the mean at ss. The project's clock check on the same layout found every
register within 0.187 ns of the core tree's mean. The two timers read the
stages of the long ``scan_clk`` branches differently (see the run record
``runs/signoff_timing.rst``), so the shift arrivals are the least settled
figures of this section.

Port timing
-----------

Every port is timed against its own clock. A budget counts from the mean
arrival of that clock at the block's registers, so the tree's insertion delay
neither helps nor hurts a port path. An input may change from the mean
arrival until the input budget after it, and is sampled at the next edge. An
output changes no earlier than the mean arrival and settles no later than the
output budget before the next edge. Each input is assumed to be driven by a
``sky130_fd_sc_hd__buf_4``, each clock pin by a ``sky130_fd_sc_hd__buf_8``,
and each output to drive 20 fF, which stands for about 100 um of wire and the
neighbour's input buffer. A longer chip-level wire must be repeated at the top
and counted in the budget.

============================ ========= ========== =========== ============== ===================== ========
ports                        clock     input (ns) output (ns) left in block  mean arrival (ns),    run
                                                              in, out (ns)   ss, tt, ff
============================ ========= ========== =========== ============== ===================== ========
``utp_*``                    cell_clk  9.0        10.0        10.4, 9.4      2.072, 1.120, 0.747   layout-4
``pkt_in_*``, ``pkt_out_*``  pkt_clk   6.5        7.0         9.02, 8.52     2.832, 1.533, 1.016   layout-4
``dma_in_data``              pkt_clk   7.0                    8.52           2.832, 1.533, 1.016   layout-4
``dma_out_data``             pkt_clk              7.0         8.52           2.832, 1.533, 1.016   layout-4
``csr_*``                    reg_clk   16.0       16.0        22.8, 22.8     2.202, 1.193, 0.784   layout-4
============================ ========= ========== =========== ============== ===================== ========

The time left in the block is the period less the budget and the setup
uncertainty. In shift every port, ``scan_en`` and the resets included, is
timed against ``scan_clk`` with 10 ns for the tester on each side. The
constraints are described in `Constraints`.

============================================ =========== ================================ ==========
result                                       value (ns)  where                            run
============================================ =========== ================================ ==========
worst output setup slack, func, ss           +5.453      ``pkt_in_ready``                 signoff-1
worst output hold slack, func, ff            +0.478      ``utp_tx_data[1]``               signoff-1
port register skew, ss, cell_clk             0.040       56 port registers                signoff-1
port register skew, ss, pkt_clk              0.118       472 port registers               signoff-1
port register skew, ss, reg_clk              0.022       80 port registers                signoff-1
============================================ =========== ================================ ==========

DMA pass-through
~~~~~~~~~~~~~~~~

``dma_out_data`` is ``dma_in_data`` of exactly two ``pkt_clk`` rising edges
earlier. The two stages of 144 registers each have no reset and no enable,
so the bus keeps running through every reset, and ``dma_out_data`` is
undefined until two edges have passed after power-up. The first stage sits
in a region 27.2 um deep under the north pins, and the second in a region of
the same depth over the south pins, both from x = 2,616.48 um to
3,013.92 um. The path between them crosses about 2.04 mm of the die within
one ``pkt_clk`` cycle and has no timing exception. It is one of the
``pkt_clk`` paths whose worst setup slack at ss is +3.403 ns in
``layout-4``.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. Each FIFO side also synchronizes
its peer's reset, and either reset flushes both sides. No port accepts a
transfer while the logic behind it, or the core, is in reset. The full
behaviour is given in `Interface`, section Resets.

============== ======== ============== ======================================================
reset          domain   minimum width  effect when asserted alone
============== ======== ============== ======================================================
``core_rst_n`` core_clk 40 ns          Clears the core, its queues, chains and calendar. A
                                       frame on ``pkt_out`` is closed by one beat with
                                       ``pkt_out_last`` and ``pkt_out_error``. An initialization
                                       pass of 256 core cycles follows the release.
``cell_rst_n`` cell_clk 40 ns          Clears the UTOPIA logic and flushes both cell FIFOs.
                                       Cells in flight are lost and counted in
                                       ``RX_DROP_RESET``. Chains, queues and contexts are kept.
``pkt_rst_n``  pkt_clk  32 ns          Clears the packet side and flushes both packet FIFOs.
                                       The packet being segmented and the frame being read out
                                       are freed and counted. The DMA stages keep running.
``reg_rst_n``  reg_clk  see below      Clears the register handshake and drops ``csr_ack``. An
                                       access that the core has taken is completed but not
                                       acknowledged.
============== ======== ============== ======================================================

A pulse must last at least two cycles of each clock of the FIFOs that it
flushes, which gives the widths above (two ``cell_clk`` cycles for
``core_rst_n`` and ``cell_rst_n``, two ``pkt_clk`` cycles for ``pkt_rst_n``).
``reg_rst_n`` flushes no FIFO, and the testbench holds it low for three
``reg_clk`` edges.

At power-up the four resets should be asserted together with every clock
running and held for at least three ``reg_clk`` cycles (120 ns). The block
accepts the releases in any order, because no port opens while the core is
in reset. The testbench releases ``cell_rst_n``, ``pkt_rst_n`` and
``reg_rst_n`` first and ``core_rst_n`` last, and that is the order verified
at power-up. The ports open when the initialization pass has ended (3.3 us
after the core release), which ``STATUS`` bit 16 shows. Each reset alone in
mid-traffic is a run of the testbench (``tb/README.rst``).

In shift ``test_mode`` bypasses every reset synchronizer, so each reset pin
reaches the clear pins of its domain directly and the tester controls them.

Test
----

============= === ===========================================================================
pin           dir use
============= === ===========================================================================
``test_mode`` in  High for the whole of scan. Selects ``scan_clk`` on all four trees, bypasses
                  the reset synchronizers, deselects every RAM macro and opens the scan
                  outputs. The chip must hold it low in functional operation.
``scan_en``   in  High to shift, low to capture. Reaches every scan flip-flop and clock gate
                  through one buffer tree. The chip must hold it low in functional operation.
``scan_in``   in  One bit a chain. The chip must hold these low outside test mode.
``scan_out``  out One bit a chain, low while ``test_mode`` is low.
============= === ===========================================================================

Every flip-flop is a scan flip-flop, and each chain stays inside one domain.
In shift every chain is clocked by ``scan_clk`` through its domain's tree.

===== ================ ================= ====== ========== ==============================
chain scan_in          scan_out          domain flip-flops clock in shift
===== ================ ================= ====== ========== ==============================
0     ``scan_in[0]``   ``scan_out[0]``   core   2,207      ``scan_clk`` through core tree
1     ``scan_in[1]``   ``scan_out[1]``   core   2,179      ``scan_clk`` through core tree
2     ``scan_in[2]``   ``scan_out[2]``   core   2,261      ``scan_clk`` through core tree
3     ``scan_in[3]``   ``scan_out[3]``   core   2,129      ``scan_clk`` through core tree
4     ``scan_in[4]``   ``scan_out[4]``   pkt    1,737      ``scan_clk`` through pkt tree
5     ``scan_in[5]``   ``scan_out[5]``   pkt    1,716      ``scan_clk`` through pkt tree
6     ``scan_in[6]``   ``scan_out[6]``   cell   1,310      ``scan_clk`` through cell tree
7     ``scan_in[7]``   ``scan_out[7]``   reg    88         ``scan_clk`` through reg tree
===== ================ ================= ====== ========== ==============================

The lengths are those of ``layout-4`` and of ``signoff-1``, whose shift
simulation passed through all eight chains (13,627 flip-flops). The order of
each chain is ``scan_chains.txt`` in the layout's build folder. The
longest chain needs 2,261 shift cycles, 113 us at 50 ns.

The macros are deselected while ``test_mode`` is high, so shift never writes
a RAM. They are outside the chains, and the block has no memory test of its
own.

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``. The
macros' ``vccd1`` and ``vssd1`` are joined to them inside. The grid is fed
only at the ends of the horizontal met5 straps on the west and east edges,
and the chip must connect every one of them.

===== ===== ========================= ========================== ========= ================
net   layer west pins, x (um)         east pins, x (um)          per edge  strap centres,
                                                                           y (um)
===== ===== ========================= ========================== ========= ================
VDD   met5  0 to 10                   3,154.80 to 3,164.80       21        85.88 + 100 k
VSS   met5  0 to 10                   3,154.80 to 3,164.80       21        35.88 + 100 k
===== ===== ========================= ========================== ========= ================

Each pin is 3.20 um wide, and k runs from 0 to 20. The supply pins are the
``VDD`` and ``VSS`` ports of the LEF.

================================ =============== ========== ==========
result                           value           limit      run
================================ =============== ========== ==========
static IR drop                   0.51% (9.1 mV)  3%         signoff-1
total power                      96.6 mW                    signoff-1
of which the macros              71.0 mW                    signoff-1
================================ =============== ========== ==========

The power is that of the testbench run ``workload`` from 90,791 ns to
130,791 ns. In that window four PHYs offer cells without pause and packets are
offered back to back on eight VCs with all 64 calendar slots enabled, so the
block carries one cell each way per 48 core cycles, and the DMA bus takes a
new random word at every ``pkt_clk`` edge. The drop was computed with the
grid fed at every strap end. The chip's own drop to those strap ends adds to
it, and both levels share the limit of 3%.

Physical
--------

========================== ===============================================================
item                       value
========================== ===============================================================
die                        3,164.80 um by 2,118.88 um, origin at the south-west corner
core                       3,144.56 um by 2,097.12 um, 10.12 um from the west and east
                           edges and 10.88 um from the south and north edges
signal routing             met1 to met4, clock trunks on met3 and met4
power grid                 met1 rails, met4 and met5 straps
macros                     six ``sky130_sram_2kbyte_1rw1r_32x512_8`` and four
                           ``sky130_sram_1kbyte_1rw1r_32x256_8``, all inside the core
macro keep-outs (inside)   a 5 um hard placement blockage round every macro and a soft
                           one in each of the seven gaps between macros of a row
LEF obstruction            nwell, pwell, li1 and met1 to met5 over the whole die
========================== ===============================================================

The top level may route nothing over the block. Its LEF obstructs every
layer up to met5 over the whole die, since the block's own grid uses met5
across it. Routes to the pins end at the die edge on the pin's layer. The
keep-outs round the macros are inside the block and need nothing from the
top, and the abstract sets no halo of its own, so the chip's rules for
spacing at a block's edge apply.

Caveats
-------

The SRAM macros have typical views only, and their own arcs are derated by
10% at every corner. Every figure that rests on them is an estimate:
timing of paths to and from the macros, the core tree's arrivals at the macro
clock pins, the block's Liberty views, the power of 71.0 mW of the macros,
and the IR drop that it causes.

The following checks failed, were skipped or are open:

* The whole sign-off run of ``signoff-1`` failed. The slew of 29 pins is over
  0.5 ns at ss (24 at tt, 11 at ff) in both modes, the core tree's insertion
  delay is 5.25 ns at ss against 3.5 ns, and no whole run has been recorded
  with ``--record``. All three are in ``signoff/pending``.
* Hold in shift is not settled for ``signoff-1``. The whole run found
  -0.425 ns at ss on 34 endpoints (paths between two trees into a
  synchronizer's first stage). The rerun of the slack check after the
  net-name fix, on the same geometry, reported as its worst shift holds the
  same paths and slacks as in the functional mode, and the run table records
  +0.080 ns for the run. The closing run must give the shift hold again.
* ``layout-4`` has been through the sign-off slack, electrical, clock,
  routing and antenna checks only, with a shift hold of -0.211 ns at tt on 65 endpoints and
  25 pins over the slew limit. Its core skew is 0.70 ns at ss in the flow,
  over the limit of 0.6 ns. Its DRC, LVS, power and IR drop have not been
  checked.
* DRC and LVS take the macros as black boxes, and the density rules were not
  checked. The router's checker skips some ``LEF58_ENCLOSURE`` rules and holds
  nets with a non-default rule to the LEF's spacing.
* The macro views limit the slew at the address and mask pins to 0.04 ns,
  which no cell meets. The layout and the constraints hold these pins to
  0.5 ns instead, as `Constraints`, section Derates and limits, explains.
* In the equivalence check 15 of 41,729 compare points rest on 20,000 random
  cycles rather than a proof, and three mutants survive the testbench with
  no visible effect.
