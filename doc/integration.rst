Integration
===========

``aal5_sar`` is delivered as one hard block of 3,164.80 um by 2,118.88 um in
sky130hd, with five clocks, four resets, eight scan chains and one supply
pair. ``make handoff`` writes its views to ``build/handoff`` (GDS, LEF,
netlist, Liberty and SPEF per corner, the constraints of both modes and the
pin order), as `Floorplan`, section Flow, lists them. The block is not signed
off, and the README gives its state.

Figures that depend on the layout come from two runs of the closing layout,
named as in ``runs/runs.csv``:

========== ===============================================================
run        what it is
========== ===============================================================
signoff-2  the closing run, ``make signoff`` from a clean checkout of
           commit bed3aa2, with one whole sign-off run and the project's
           own checks
layout-6   the trial of the same layout scripts (`Closing the first
           sign-off's misses`), with the flow's own reports, the project's
           clock check and sign-off runs of single checks (slack,
           electrical, clocks and 18 others)
========== ===============================================================

Both runs built the same layout, and their DEF files after global routing,
after detailed routing and of the final stage are identical. The whole
sign-off run of ``signoff-2`` and its own checks gave the figures of the
single-check runs of ``layout-6`` to the last digit, so the run column of each
table names ``signoff-2`` unless a figure was read from a report that only
``layout-6`` wrote. Figures without a run column are set by the constraints
or the floorplan and do not move.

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
west  ``utp_tx_*``                              met3  1,165.18-1,328.38  6.80    25   signoff-2
west  ``cell_clk``, ``cell_rst_n``              met3  1,335.18-1,341.98  6.80    2    signoff-2
west  ``utp_rx_*``                              met3  1,348.78-1,511.98  6.80    25   signoff-2
east  ``pkt_in_*``                              met3  950.98-1,311.38    6.80    54   signoff-2
east  ``pkt_clk``, ``pkt_rst_n``                met3  1,318.18-1,324.98  6.80    2    signoff-2
east  ``pkt_out_*``                             met3  1,331.78-1,726.18  6.80    59   signoff-2
north ``reg_clk``, ``reg_rst_n``, ``csr_*``     met2  1,102.85-1,640.13  6.80    80   signoff-2
north ``dma_in_data[0]`` to ``[143]``           met2  2,617.63-3,012.31  2.76    144  signoff-2
south ``core_clk``, ``core_rst_n``,             met2  1,343.43-1,398.63  2.76    21   signoff-2
      ``scan_clk``, ``test_mode``, ``scan_en``,
      ``scan_in[7:0]``, ``scan_out[7:0]``
south ``dma_out_data[0]`` to ``[143]``          met2  2,617.63-3,012.31  2.76    144  signoff-2
===== ========================================= ===== ================== ======= ==== =========

The pitch is the mean step, rounded to the routing tracks. Single steps of
the north register group are 6.44 or 6.90 um, and those of the two DMA
groups 2.30, 2.76 or 3.22 um.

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
other.

======== ===== =========== ==============================================
clock    pin   period (ns) clock pins of its tree
======== ===== =========== ==============================================
core_clk south 12.86       8,776 registers and the ``clk0`` pins of the 10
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
core_clk ss     4.039    4.193     4.522    0.483     4.749     4.151-4.331 signoff-2
core_clk tt     2.230    2.343     2.540    0.309     2.667     2.306-2.453 signoff-2
core_clk ff     1.481    1.568     1.696    0.215     1.781     1.536-1.651 signoff-2
cell_clk ss     2.009    2.041     2.096    0.087     2.201                 signoff-2
cell_clk tt     1.080    1.112     1.143    0.063     1.200                 signoff-2
cell_clk ff     0.717    0.745     0.776    0.059     0.815                 signoff-2
pkt_clk  ss     2.557    2.623     2.705    0.148     2.840                 signoff-2
pkt_clk  tt     1.392    1.433     1.482    0.090     1.556                 signoff-2
pkt_clk  ff     0.915    0.948     0.985    0.069     1.034                 signoff-2
reg_clk  ss     1.382    1.398     1.419    0.036     1.490                 signoff-2
reg_clk  tt     0.734    0.744     0.764    0.030     0.802                 signoff-2
reg_clk  ff     0.485    0.492     0.508    0.023     0.533                 signoff-2
======== ====== ======== ========= ======== ========= ========= =========== ========

Every tree meets the skew limit of 0.6 ns, macro clock pins included. The
``core_clk`` tree misses the insertion limit at ss with 4.522 ns, and meets it
at tt and ff. This miss is open and is listed in ``signoff/pending``. One
repeated path from the ``core_clk`` pin to the farthest core register already
takes 3.42 ns at ss before any balancing (`Floorplan`, section Core clock
tree). No port is timed against ``core_clk`` in the functional mode, so its
latency moves no port budget. The SRAM views are typical only, so the arrivals at the
macro clock pins are estimates.

Sign-off's clocks check of ``layout-6`` passes. The mean arrivals in its
report (the ``clock_arrival`` figures, which `Port timing` uses) agree with
the means above within 2 ps, and its worst clock slew is 95 ps at tt.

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
core   ss     7.635    7.789     8.118    0.483     0.329       signoff-2
cell   ss     7.787    7.819     7.874    0.087     0.085       signoff-2
pkt    ss     7.742    7.808     7.890    0.148     0.102       signoff-2
reg    ss     7.838    7.854     7.874    0.036     0.086       signoff-2
core   tt     4.217    4.330     4.527    0.309     0.197       signoff-2
cell   tt     4.246    4.278     4.309    0.063     0.083       signoff-2
pkt    tt     4.236    4.277     4.326    0.090     0.094       signoff-2
reg    tt     4.273    4.282     4.303    0.030     0.057       signoff-2
core   ff     2.799    2.886     3.014    0.215     0.128       signoff-2
cell   ff     2.805    2.833     2.863    0.059     0.082       signoff-2
pkt    ff     2.787    2.819     2.856    0.069     0.099       signoff-2
reg    ff     2.819    2.826     2.842    0.023     0.067       signoff-2
====== ====== ======== ========= ======== ========= =========== ========

In ``layout-6`` sign-off puts the mean ``scan_clk`` arrival over all 13,627
registers at 7.795 ns (ss), 4.311 ns (tt) and 2.863 ns (ff), within 2 ps of
the clock check, and its latest register 0.321 ns after that mean at ss. The
chip should balance the ``scan_clk`` pin as one sink with this mean. The
latest arrival under the late derate is 8.523 ns at ss.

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
``utp_*``                    cell_clk  9.0        10.0        10.4, 9.4      2.039, 1.111, 0.745   signoff-2
``pkt_in_*``, ``pkt_out_*``  pkt_clk   6.5        7.0         9.02, 8.52     2.622, 1.433, 0.948   signoff-2
``dma_in_data``              pkt_clk   7.0                    8.52           2.622, 1.433, 0.948   signoff-2
``dma_out_data``             pkt_clk              7.0         8.52           2.622, 1.433, 0.948   signoff-2
``csr_*``                    reg_clk   16.0       16.0        22.8, 22.8     1.397, 0.743, 0.492   signoff-2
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
``utp_*``                    +7.107       +0.560       +6.275       +0.676       signoff-2
``pkt_in_*``, ``pkt_out_*``  +4.079       +0.390       +5.049       +0.580       signoff-2
``dma_in_data``              +4.877       +0.396                                 signoff-2
``dma_out_data``                                       +5.660       +0.571       signoff-2
``csr_*``                    +19.554      +0.618       +19.681      +0.563       signoff-2
============================ ============ ============ ============ ============ ========

The worst input setup of the packet group is at ``pkt_in_valid``, and its
worst output setup at ``pkt_in_ready``. The clock arrivals at the port
registers stay close to the mean, as sign-off's clocks check measures them
(the largest distance of a port register's clock arrival from the mean, at
ss):

========= ================ ========== ========
clock     port registers   skew (ns)  run
========= ================ ========== ========
cell_clk  56               0.026      signoff-2
pkt_clk   472              0.068      signoff-2
reg_clk   80               0.020      signoff-2
scan_clk  13,627 (shift)   0.321      signoff-2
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

======== ===================================================== =================== =========
clock    reference pin                                         from the mean (ps), run
                                                               ss, tt, ff
======== ===================================================== =================== =========
cell_clk ``u_rx_fifo.gen_entry[55].word[2]$_DFF_P_/CLK``       +1, 0, 0            signoff-2
pkt_clk  ``u_pkt_in_fifo.gen_entry[34].word[39]$_DFF_P_/CLK``  +1, 0, 0            signoff-2
reg_clk  ``u_csr_port.csr_rdata[14]$_DFF_P_/CLK``              +11, +2, +1         signoff-2
scan_clk ``u_pkt_out_fifo.gen_entry[29].word[26]$_DFF_P_/CLK`` -1, 0, +1           signoff-2
======== ===================================================== =================== =========

The pins were picked on the final layout of ``signoff-2`` (release 1.0), and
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
cycle and has no timing exception. Its worst setup slack is +9.690 ns at ss
and its worst hold slack +0.588 ns at ff in ``layout-6``. One ``pkt_clk``
tree from the east edge reaches both stages, and their registers are among
the 472 port registers within 0.068 ns of the mean above.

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
0     ``scan_in[0]``   ``scan_out[0]``   core   2,219      ``scan_clk`` through core tree signoff-2
1     ``scan_in[1]``   ``scan_out[1]``   core   2,191      ``scan_clk`` through core tree signoff-2
2     ``scan_in[2]``   ``scan_out[2]``   core   2,177      ``scan_clk`` through core tree signoff-2
3     ``scan_in[3]``   ``scan_out[3]``   core   2,189      ``scan_clk`` through core tree signoff-2
4     ``scan_in[4]``   ``scan_out[4]``   pkt    1,737      ``scan_clk`` through pkt tree  signoff-2
5     ``scan_in[5]``   ``scan_out[5]``   pkt    1,716      ``scan_clk`` through pkt tree  signoff-2
6     ``scan_in[6]``   ``scan_out[6]``   cell   1,310      ``scan_clk`` through cell tree signoff-2
7     ``scan_in[7]``   ``scan_out[7]``   reg    88         ``scan_clk`` through reg tree  signoff-2
===== ================ ================= ====== ========== ============================== ========

The chains hold 13,627 flip-flops. The order of each chain is
``scan_chains.txt`` in the layout's build folder, and the files of both runs
are identical. The longest chain needs 2,219 shift cycles, 111 us at 50 ns.
Shift hold in sign-off's timing of ``layout-6`` is +0.467 ns at ss, +0.211 ns
at tt and +0.122 ns at ff.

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
static IR drop, ``VDD``          0.52% (9.3 mV)  3%         signoff-2
static IR drop, ``VSS``          0.49% (8.8 mV)  3%         signoff-2
total power, tt                  99.7 mW                    signoff-2
of which the macros              71.0 mW                    signoff-2
of which the clock network       12.0 mW                    signoff-2
================================ =============== ========== ==========

The power is that of the testbench run ``workload`` from 92,111 ns to
132,111 ns. In that window four PHYs offer cells without pause and packets are
offered back to back on eight VCs with all 64 calendar slots enabled, so the
block carries one cell each way per 48 core cycles, and the DMA bus takes a
new random word at every ``pkt_clk`` edge. The activity comes from a
simulation without cell delays, so glitch power is not counted. The largest
drop of ``VDD`` is at the link RAM (``u_buffer_manager.g_ram[0]``), and that
of ``VSS`` at bank 4. The drop was computed with the grid fed at all 42 strap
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

* The ``core_clk`` insertion delay is 4.522 ns at ss (4.749 ns under the late
  derate) against 3.5 ns in ``signoff-2``. The miss is open and is listed in
  ``signoff/pending`` with the floor of 3.42 ns and the trees that were tried
  (`Clock trees and core insertion`).
* Hold at the macro inputs rests on the typical view's hold times, which the
  10% derate does not scale. The worst at ff is +0.125 ns at ``din0[25]`` of
  the transmit context RAM (``u_buffer_manager.g_ram[3]``) in ``signoff-2``.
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
* ``signoff-2`` gave ``SIGNOFF PASS`` with 29 checks, drc, lvs, bench,
  coverage and mutants among them, and the project's scan shift simulation,
  reset check, hold-fix account (2.05% of the cell area, 364 cells on
  crossings, 5 at macro pins, 264 on scan segments, 1,490 other) and the
  read-back of every hand-off view pass on it. The clock check fails on the
  core insertion above.
* Sign-off's drc and lvs read the labelled GDS of the hand-off
  (``signoff/aal5_sar.toml``). ``signoff-2`` ran them on the flow's GDS,
  which has the same shapes, pin shapes and labels. On the release 1.0 build
  both were run again alone on the hand-off GDS (``signoff run
  signoff/aal5_sar.toml --only drc,lvs``) and passed: 236 KLayout rules
  without a marker, and 564,798 instances, 62,245 nets and 558 ports
  compared without a fault.
* DRC and LVS take the macros as black boxes, and the density rules were not
  checked. The router's checker skips some ``LEF58_ENCLOSURE`` rules and holds
  nets with a non-default rule to the LEF's spacing.
* The macro views limit the slew at the address and mask pins to 0.04 ns,
  which no cell meets. The layout and the constraints hold these pins to
  0.5 ns instead, as `Constraints`, section Derates and limits, explains.
  Sign-off holds 212 macro pins to that limit, and the worst is 0.332 ns at
  ss.
* The equivalence checks compare with ``scan_en`` low and leave out the
  eight ``scan_out`` pins, which the scan shift simulation covers. Against
  the RTL, 10 of 41,729 compare points rest on 64 random runs of 20,000
  cycles rather than a proof. Three mutants survive the testbench with no
  visible effect (``tb/README.rst``).
