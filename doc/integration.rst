Integration
===========

``aal5_sar`` is delivered as one hard block of 3,164.80 um by 2,118.88 um in
sky130hd, with five clocks, four resets, eight scan chains and one supply
pair. ``make handoff`` writes its views to ``build/handoff`` (GDS, LEF,
netlist, Liberty and SPEF per corner, the constraints of both modes and the
pin order), as `Floorplan`, section Flow, lists them. The block is signed off
as release 1.1, and the README gives its figures.

Figures that depend on the layout come from the closing run of release 1.1,
named as in ``runs/runs.csv``:

========== ===============================================================
run        what it is
========== ===============================================================
signoff-3  the closing run, ``make signoff`` from a clean checkout of
           commit 0c13859, with one whole sign-off run and the project's
           own checks
tree-n5    the trial of the same layout scripts (``runs/clock_tree_1.1.rst``)
========== ===============================================================

Both runs built the same layout, and their DEF files of the tree stage and of
the final stage are identical, so the run column of each table names
``signoff-3``.

Pins
----

Signal pins lie on the die edge, on met3 on the west and east edges and on
met2 on the north and south edges. Within a group the ports are in order of
name and bit, and a bus runs from south to north or from west to east. The
offsets are measured along the edge from the die's south-west corner.

===== ========================================= ===== ================== ======= ==== =========
edge  group, in order                           layer offset (um)        pitch   pins run
                                                                         (um)
===== ========================================= ===== ================== ======= ==== =========
west  ``utp_tx_*``                              met3  1,165.18-1,328.38  6.80    25   signoff-3
west  ``cell_clk``, ``cell_rst_n``              met3  1,335.18-1,341.98  6.80    2    signoff-3
west  ``utp_rx_*``                              met3  1,348.78-1,511.98  6.80    25   signoff-3
east  ``pkt_in_*``                              met3  950.98-1,311.38    6.80    54   signoff-3
east  ``pkt_clk``, ``pkt_rst_n``                met3  1,318.18-1,324.98  6.80    2    signoff-3
east  ``pkt_out_*``                             met3  1,331.78-1,726.18  6.80    59   signoff-3
north ``reg_clk``, ``reg_rst_n``, ``csr_ack``,  met2  1,092.73-1,405.53  6.80    48   signoff-3
      ``csr_addr``, ``csr_rdata``, ``csr_req``
north ``core_clk``                              met2  1,418.87                   1    signoff-3
north ``csr_wdata``, ``csr_write``              met2  1,432.67-1,650.25  6.80    33   signoff-3
north ``dma_in_data[0]`` to ``[143]``           met2  2,617.63-3,012.31  2.76    144  signoff-3
south ``core_rst_n``, ``scan_clk``,             met2  1,344.81-1,397.71  2.76    20   signoff-3
      ``test_mode``, ``scan_en``,
      ``scan_in[7:0]``, ``scan_out[7:0]``
south ``dma_out_data[0]`` to ``[143]``          met2  2,617.63-3,012.31  2.76    144  signoff-3
===== ========================================= ===== ================== ======= ==== =========

The pitch is the mean step, rounded to the routing tracks. Single steps of
the north register group are 6.44 or 6.90 um, and those of the two DMA
groups 2.30, 2.76 or 3.22 um. ``core_clk`` has a free place on each side in
the register group, so ``csr_req`` lies 13.34 um west of it and
``csr_wdata[0]`` 13.80 um east. The chip should route ``core_clk`` to the pin
apart from the register bus, on its own track with a space to each side.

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
core clock                  ``core_clk`` enters on the north edge at x = 1,418.87 um, where the
                            farthest core clock pin is 2.93 mm away round the macros, against
                            3.65 mm from the middle of the south edge (`Floorplan`, section
                            Core clock tree).
resets and test             The pins fit between the two middle macros of the south row, so that
                            ``scan_clk`` enters at the centre of the south edge, where the
                            ``scan_clk`` branches start, without passing under a macro.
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
other.

======== ===== =========== ==============================================
clock    pin   period (ns) clock pins of its tree
======== ===== =========== ==============================================
core_clk north 12.86       8,776 registers and the ``clk0`` pins of the 10
                           macros
cell_clk west  20.0        1,310 registers
pkt_clk  east  16.0        3,453 registers, both DMA stages included
reg_clk  north 40.0        88 registers
scan_clk south 50.0        all 13,627 registers, through the four trees,
                           in shift only
======== ===== =========== ==============================================

Arrivals are measured from the clock pin to the clock pins of the registers
and, for ``core_clk``, the macros. They are those of the project's clock check
(``make check-clock-tree``) on the extracted final layout, without derates.
The insertion delay of a tree is its latest arrival without derate (the last
column), and the limit of 3.5 ns applies to that figure. The latest arrival
under the 5% late derate of the constraints is given beside it for
comparison. The chip should balance each clock pin as one sink whose
insertion delay is the mean below.

======== ====== ======== ========= ======== ========= ========= =========== ========
clock    corner first    mean (ns) last     skew (ns) last,     macros,     run
                (ns)               (ns)               derated   first-last
                                                      (ns)      (ns)
======== ====== ======== ========= ======== ========= ========= =========== ========
core_clk ss     2.694    2.864     3.071    0.377     3.224     2.817-3.016 signoff-3
core_clk tt     1.501    1.600     1.749    0.248     1.837     1.599-1.706 signoff-3
core_clk ff     1.003    1.069     1.173    0.171     1.232     1.070-1.161 signoff-3
cell_clk ss     1.599    1.636     1.667    0.067     1.750                 signoff-3
cell_clk tt     0.875    0.890     0.935    0.060     0.982                 signoff-3
cell_clk ff     0.576    0.594     0.632    0.056     0.663                 signoff-3
pkt_clk  ss     2.717    2.787     2.853    0.137     2.996                 signoff-3
pkt_clk  tt     1.480    1.515     1.560    0.081     1.638                 signoff-3
pkt_clk  ff     0.981    1.005     1.042    0.061     1.094                 signoff-3
reg_clk  ss     2.125    2.175     2.251    0.125     2.363                 signoff-3
reg_clk  tt     1.153    1.171     1.211    0.059     1.272                 signoff-3
reg_clk  ff     0.759    0.770     0.793    0.034     0.833                 signoff-3
======== ====== ======== ========= ======== ========= ========= =========== ========

Every tree meets the skew limit of 0.6 ns, macro clock pins included, and
the insertion limit of 3.5 ns at every corner. The ``core_clk`` tree's latest
arrival is 3.071 ns at ss. No port is timed against ``core_clk`` in the
functional mode, so its latency moves no port budget. The SRAM views are
typical only, so the arrivals at the macro clock pins are estimates.

Sign-off's clocks check of ``signoff-3`` passes. The mean arrivals in its
report (the ``clock_arrival`` figures, which `Port timing` uses) agree with
the means above within 5 ps, and its worst clock slew is 144 ps at tt, against
its limit of 150 ps, at a register of the packet-out FIFO in the core tree.

Scan clock
~~~~~~~~~~

``scan_clk`` runs at 20 MHz (50 ns) in shift only. It enters at the south
centre and reaches each root multiplexer through a branch of its own, so in
shift every register is clocked by ``scan_clk`` through its own domain's
tree. The branches are balanced so that every register arrives within 0.4 ns
of the mean of the core tree's registers (the window column). The macros are
deselected in shift and are not counted. The arrivals are from the same clock
check, without derates.

====== ====== ======== ========= ======== ========= =========== ========
tree   corner first    mean (ns) last     skew (ns) window (ns) run
              (ns)               (ns)
====== ====== ======== ========= ======== ========= =========== ========
core   ss     7.409    7.579     7.786    0.377     0.206       signoff-3
cell   ss     7.644    7.681     7.712    0.067     0.132       signoff-3
pkt    ss     7.454    7.524     7.590    0.137     0.126       signoff-3
reg    ss     7.541    7.590     7.666    0.125     0.087       signoff-3
core   tt     4.077    4.176     4.325    0.248     0.149       signoff-3
cell   tt     4.192    4.206     4.251    0.060     0.075       signoff-3
pkt    tt     4.075    4.110     4.156    0.081     0.101       signoff-3
reg    tt     4.107    4.125     4.165    0.059     0.069       signoff-3
core   ff     2.698    2.765     2.869    0.171     0.104       signoff-3
cell   ff     2.759    2.776     2.814    0.056     0.050       signoff-3
pkt    ff     2.693    2.717     2.754    0.061     0.072       signoff-3
reg    ff     2.704    2.715     2.738    0.034     0.061       signoff-3
====== ====== ======== ========= ======== ========= =========== ========

In ``signoff-3`` sign-off puts the mean ``scan_clk`` arrival over all 13,627
registers at 7.573 ns (ss), 4.161 ns (tt) and 2.752 ns (ff), within 2 ps of
the clock check, and its latest register 0.212 ns after that mean at ss. The
chip should balance the ``scan_clk`` pin as one sink with this mean. The
latest arrival under the late derate is 8.175 ns at ss.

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
``utp_*``                    cell_clk  9.0        10.0        10.4, 9.4      1.634, 0.890, 0.594   signoff-3
``pkt_in_*``, ``pkt_out_*``  pkt_clk   6.5        7.0         9.02, 8.52     2.786, 1.514, 1.005   signoff-3
``dma_in_data``              pkt_clk   7.0                    8.52           2.786, 1.514, 1.005   signoff-3
``dma_out_data``             pkt_clk              7.0         8.52           2.786, 1.514, 1.005   signoff-3
``csr_*``                    reg_clk   16.0       16.0        22.8, 22.8     2.177, 1.170, 0.770   signoff-3
============================ ========= ========== =========== ============== ===================== ========

The time left in the block is the period less the budget and the setup
uncertainty. The mean arrivals are sign-off's. In shift every port,
``scan_en`` and the resets included, is timed against ``scan_clk`` with 10 ns
for the tester on each side. The constraints are described in `Constraints`.

Every port group meets its budgets at every corner in sign-off's timing. The
worst slack of each group in the functional mode follows. Setup is worst at
ss and hold at ff, and an input's slack is that of the register behind the
pin.

============================ ============ ============ ============ ============ ========
ports                        input setup  input hold   output setup output hold  run
                             (ns)         (ns)         (ns)         (ns)
============================ ============ ============ ============ ============ ========
``utp_*``                    +7.141       +0.532       +6.541       +0.488       signoff-3
``pkt_in_*``, ``pkt_out_*``  +4.766       +0.296       +5.937       +0.242       signoff-3
``dma_in_data``              +6.241       +0.291                                 signoff-3
``dma_out_data``                                       +5.703       +0.273       signoff-3
``csr_*``                    +18.165      +0.619       +19.692      +0.546       signoff-3
============================ ============ ============ ============ ============ ========

The worst input setup of the packet group is at ``pkt_in_valid``, and its
worst output setup at ``pkt_in_ready``. The clock arrivals at the port
registers stay close to the mean, as sign-off's clocks check measures them
(the largest distance of a port register's clock arrival from the mean, at
ss):

========= ================ ========== ========
clock     port registers   skew (ns)  run
========= ================ ========== ========
cell_clk  56               0.033      signoff-3
pkt_clk   472              0.070      signoff-3
reg_clk   80               0.074      signoff-3
scan_clk  13,627 (shift)   0.212      signoff-3
========= ================ ========== ========

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``aal5_sar.func.sdc`` and ``aal5_sar.shift.sdc`` of the hand-off hold the
constraints of each mode as sign-off reads them, each in one file of plain
SDC that sources nothing and defines no procedure or variable. ``make
handoff`` generates them with ``flow/handoff_sdc.tcl`` on the final layout,
from the files in ``constraints/``: the common part is written in place, and
each port budget is resolved to the options that sign-off's ``at_mean_arrival``
gives, ``-clock`` and ``-reference_pin``. The reference pin is the clock pin of
the register whose arrival lies nearest the mean arrival of its clock at ss,
tt and ff. A pin was kept rather than a number, because the pin's arrival
moves with the corner and with the latency that the chip adds ahead of the
block's clock pin, as the mean arrival does, while a number would hold at one
corner only.

======== ============================================================== =================== =========
clock    reference pin                                                  from the mean (ps), run
                                                                        ss, tt, ff
======== ============================================================== =================== =========
cell_clk ``u_rx_fifo.gen_entry[48].word[7]$_DFF_P_/CLK``                0, 0, 0             signoff-3
pkt_clk  ``u_pkt_in_fifo.gen_entry[8].word[51]$_DFF_P_/CLK``            0, -1, +1           signoff-3
reg_clk  ``u_csr_port.hold_addr[10]$_DFF_P_/CLK``                       +3, -3, -2          signoff-3
scan_clk ``u_csr_port.gen_phy_register[0].vpi_value[2]$_DFF_PP0_/CLK``  -1, +1, -1          signoff-3
======== ============================================================== =================== =========

The pins were picked on the final layout of ``signoff-3`` (release 1.1), and
the header of each file lists them again with these distances. Sign-off picks
its register at each corner on its own, so it may name another one. On the
netlist with the hand-off SPEF, the worst port slack under the hand-off
constraints is that under the signed-off constraints within 1 ps at every
corner (`Sign-off checks`, section Hand-off read-back).

DMA pass-through
~~~~~~~~~~~~~~~~

``dma_out_data`` is ``dma_in_data`` of exactly two ``pkt_clk`` rising edges
earlier. The two stages of 144 registers each have no reset and no enable,
so the bus keeps running through every reset, and ``dma_out_data`` is
undefined until two edges have passed after power-up. The first stage
(``u_dma_pipe.north_stage``) sits in a region 27.2 um deep under the north
pins, and the second (``u_dma_pipe.south_stage``) in a region of the same
depth over the south pins, both from x = 2,616.48 um to 3,013.92 um. The
path between them crosses about 2.04 mm of the die within one ``pkt_clk``
cycle and has no timing exception. Its worst setup slack is +9.089 ns at ss
and its worst hold slack +0.490 ns at ff in ``signoff-3``. One ``pkt_clk``
tree from the east edge reaches both stages, and their registers are among
the 472 port registers within 0.070 ns of the mean above.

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

===== ================ ================= ====== ========== ============================== ========
chain scan_in          scan_out          domain flip-flops clock in shift                 run
===== ================ ================= ====== ========== ============================== ========
0     ``scan_in[0]``   ``scan_out[0]``   core   2,194      ``scan_clk`` through core tree signoff-3
1     ``scan_in[1]``   ``scan_out[1]``   core   2,221      ``scan_clk`` through core tree signoff-3
2     ``scan_in[2]``   ``scan_out[2]``   core   2,192      ``scan_clk`` through core tree signoff-3
3     ``scan_in[3]``   ``scan_out[3]``   core   2,169      ``scan_clk`` through core tree signoff-3
4     ``scan_in[4]``   ``scan_out[4]``   pkt    1,737      ``scan_clk`` through pkt tree  signoff-3
5     ``scan_in[5]``   ``scan_out[5]``   pkt    1,716      ``scan_clk`` through pkt tree  signoff-3
6     ``scan_in[6]``   ``scan_out[6]``   cell   1,310      ``scan_clk`` through cell tree signoff-3
7     ``scan_in[7]``   ``scan_out[7]``   reg    88         ``scan_clk`` through reg tree  signoff-3
===== ================ ================= ====== ========== ============================== ========

The chains hold 13,627 flip-flops. The order of each chain is
``scan_chains.txt`` in the layout's build folder, and the files of both runs
are identical. The longest chain needs 2,221 shift cycles, 111 us at 50 ns.
Shift hold in sign-off's timing of ``signoff-3`` is +0.440 ns at ss, +0.203 ns
at tt and +0.125 ns at ff. The flow's own final report reads -0.057 ns at ff
on the shift outputs of ``u_pkt_out_port`` (``pkt_out_data``), because its
session takes another register as the ``scan_clk`` reference. Sign-off's
session, with the register of the table below, reads +0.211 ns on the same
paths.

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
static IR drop, ``VDD``          0.55% (10.0 mV) 3%         signoff-3
static IR drop, ``VSS``          0.52% (9.4 mV)  3%         signoff-3
total power, tt                  107.6 mW                   signoff-3
of which the macros              71.0 mW                    signoff-3
of which the clock network       19.7 mW                    signoff-3
================================ =============== ========== ==========

The power is that of the testbench run ``workload`` from 90,791 ns to
130,791 ns. In that window four PHYs offer cells without pause and packets are
offered back to back on eight VCs with all 64 calendar slots enabled, so the
block carries one cell each way per 48 core cycles, and the DMA bus takes a
new random word at every ``pkt_clk`` edge. The activity comes from a
simulation without cell delays, so glitch power is not counted. The drop was computed with the grid fed at all 42 strap
ends of each net. The chip's own drop to those strap ends adds to it, and
both levels share the limit of 3%.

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

The following checks are open, were not run, or must be repeated at the chip:

* Hold at the macro inputs rests on the typical view's hold times, which the
  10% derate does not scale. The worst at ff is +0.130 ns at ``din0[24]`` of
  the transmit context RAM (``u_buffer_manager.g_ram[3]``) in ``signoff-3``.
  The chip must check hold at every macro pin again with a fast view of the
  macros.
* The Liberty views of the hand-off are written from the functional
  constraints only, so they hold no model of the shift mode. Shift timing at
  the chip needs the netlist and SPEF of the hand-off with
  ``aal5_sar.shift.sdc``.
* The reference pins of the hand-off constraints lie inside the block, so the
  files serve timing with the netlist and SPEF of the hand-off. A chip that
  times the block by its Liberty models must give the port budgets against
  the clock alone, with ideal clocks, since the models' arcs already hold
  the block's clock latency. The read-back times the models that way, and
  their port slack lies within 0.25 ns of the flat timing.
* ``signoff-3`` gave ``SIGNOFF PASS`` with 29 checks, drc, lvs, bench,
  coverage and mutants among them, and the project's scan shift simulation,
  reset check, clock check, hold-fix account (1.05% of the cell area, 1,012
  cells) and the read-back of every hand-off view pass on it. Sign-off's drc
  and lvs read the labelled GDS of the hand-off (``signoff/aal5_sar.toml``),
  the file that goes to the chip.
* The worst clock-pin slew at tt is 144 ps, within sign-off's 150 ps by 6 ps.
  A chip that loads the block's clock pins more heavily than the constraints'
  ``buf_8`` drivers assume should check it again.
* DRC and LVS take the macros as black boxes, and the density rules were not
  checked. The router's checker skips some ``LEF58_ENCLOSURE`` rules and holds
  nets with a non-default rule to the LEF's spacing.
* The macro views limit the slew at the address and mask pins to 0.04 ns,
  which no cell meets. The layout and the constraints hold these pins to
  0.5 ns instead, as `Constraints`, section Derates and limits, explains.
  Sign-off holds 212 macro pins to that limit, and the worst is 0.349 ns at
  ss in ``signoff-3``.
* The equivalence checks compare with ``scan_en`` low and leave out the
  eight ``scan_out`` pins, which the scan shift simulation covers. Against
  the RTL, 13 of 41,729 compare points rest on 64 random runs of 20,000
  cycles rather than a proof in ``signoff-3``. Three mutants survive the testbench with no
  visible effect (``tb/README.rst``).
