Integration
===========

``aal5_sar`` is delivered as one hard block of 3,164.80 um by 2,118.88 um in
sky130hd, with five clocks, four resets, eight scan chains and one supply
pair. Release 1.7 is built from synthesis on RTL that mends three faults of
release 1.6 and holds release 1.6's metal change (run record Release 1.7).
``make signoff`` builds its layout from a clean checkout, and ``make handoff``
writes its views to ``build/handoff``: GDS, LEF, netlist, Liberty and SPEF
per corner, the constraints of both modes and the pin order.

The outline, the supply pins, the ports and their order along each edge are
those of release 1.6. The layout is new, with gaps of 120 um between the
banks, so the pins that are centred on the macro field or that sit at its
east end lie further east: the register-port group, ``core_clk`` and the test
group of the south edge by 18.40 um, and both DMA groups by 29.44 um. The
UTOPIA and packet pins, ``scan_clk`` and the supply pins keep their places.
The netlist, the LEF's obstructions, the timing models, the parasitics and
the reference registers of the hand-off constraints all come from the new
layout. The netlist holds 86 groups of spare gates with their inputs tied
low and their outputs open (`Floorplan`, section Spare cells).

Sign-off passes every check in the closing run and in the release run, so
the block is signed off. Two of the project's own aims are missed, the cell
area and the workload power, which the cell count and the power classes
report (see `Caveats`).

Figures that depend on the layout come from the closing run of release 1.7,
named as in ``runs/runs.csv``:

========== ================================================================
run        what it is
========== ================================================================
signoff-10 the closing run, ``make signoff`` from a clean checkout of
           commit 966f411 at eight threads, with one whole sign-off run and
           the project's own checks
========== ================================================================

The run column of each table names ``signoff-10``.

Pins
----

Signal pins lie on the die edge, on met3 on the west and east edges and on
met2 on the north and south edges. Within a group the ports are in order of
name and bit, and a bus runs from south to north or from west to east. The
offsets are measured along the edge from the die's south-west corner.

===== ========================================= ===== ================== ======= ==== ==========
edge  group, in order                           layer offset (um)        pitch   pins run
                                                                         (um)
===== ========================================= ===== ================== ======= ==== ==========
west  ``utp_tx_*``                              met3  1,165.18-1,328.38  6.80    25   signoff-10
west  ``cell_clk``, ``cell_rst_n``              met3  1,335.18-1,341.98  6.80    2    signoff-10
west  ``utp_rx_*``                              met3  1,348.78-1,511.98  6.80    25   signoff-10
east  ``pkt_in_*``                              met3  950.98-1,311.38    6.80    54   signoff-10
east  ``pkt_clk``, ``pkt_rst_n``                met3  1,318.18-1,324.98  6.80    2    signoff-10
east  ``pkt_out_*``                             met3  1,331.78-1,726.18  6.80    59   signoff-10
north ``reg_clk``, ``reg_rst_n``, ``csr_ack``,  met2  1,111.13-1,423.93  6.80    47   signoff-10
      ``csr_addr``, ``csr_rdata``, ``csr_req``
north ``core_clk``                              met2  1,437.27                   1    signoff-10
north ``csr_wdata``, ``csr_write``              met2  1,451.07-1,668.65  6.80    33   signoff-10
north ``scan_clk``                              met2  2,300.23                   1    signoff-10
north ``dma_in_data[0]`` to ``[143]``           met2  2,647.07-3,041.75  2.76    144  signoff-10
south ``core_rst_n``, ``test_mode``,            met2  1,364.59-1,414.27  2.76    19   signoff-10
      ``scan_en``, ``scan_in[7:0]``,
      ``scan_out[7:0]``
south ``dma_out_data[0]`` to ``[143]``          met2  2,647.07-3,041.75  2.76    144  signoff-10
===== ========================================= ===== ================== ======= ==== ==========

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
core clock                  ``core_clk`` enters on the north edge at x = 1,437.27 um, near the
                            middle of the macro field. The study of `Floorplan`, section Root,
                            found the farthest core clock pin about 0.7 mm nearer from the
                            middle of the north edge than from any place on the other edges.
scan clock                  ``scan_clk`` enters alone on the north edge at x = 2,300.23 um, 632 um
                            east of the register group and 347 um west of the first DMA input.
                            There its branches to the core and packet roots come out nearly
                            equal (`Floorplan`, section Scan clock).
resets and test             The other test pins and ``core_rst_n`` lie on the south edge in the
                            gap between the two middle macros of the south row (ctx B and the
                            link RAM), clear of both.
=========================== =====================================================================

The pin order is also a file of the hand-off, ``build/handoff/aal5_sar.pins``.
``make handoff`` generates it from the final layout, and it gives the edge,
order along the edge, port, layer and offset (um) of every pin shape, supply
pins included. That file, not this table, is the reference for the chip's pin
placement.

Clocks
------

Every clock enters on its own pin and drives one tree through a root
multiplexer that selects ``scan_clk`` while ``test_mode`` is high. The root
multiplexers of the packet and cell trees are ``mux2_8`` cells. The block
generates no clock, and the four functional clocks are asynchronous to each
other.

======== ===== =========== ==============================================
clock    pin   period (ns) clock pins of its tree
======== ===== =========== ==============================================
core_clk north 12.86       8,776 registers and the ``clk0`` pins of the 10
                           macros
cell_clk west  20.0        1,313 registers
pkt_clk  east  16.0        3,455 registers, both DMA stages included
reg_clk  north 40.0        88 registers
scan_clk north 50.0        all 13,632 registers and the ``clk0`` pins of
                           the 10 macros, through the four trees, in
                           shift only
======== ===== =========== ==============================================

Arrivals are measured from the clock pin to the clock pins of the registers
and, for ``core_clk``, the macros. They are those of the project's clock check
(``make check-clock-tree``) on the extracted final layout, without derates.
The insertion delay of a tree is its latest arrival without derate (the last
column), and the limit of 3.5 ns applies to that figure. The latest arrival
under the 5% late derate of the constraints is given beside it for
comparison. The chip should balance each clock pin as one sink whose
insertion delay is the mean below.

======== ====== ======== ========= ======== ========= ========= =========== ==========
clock    corner first    mean (ns) last     skew (ns) last,     macros,     run
                (ns)               (ns)               derated   first-last
                                                      (ns)      (ns)
======== ====== ======== ========= ======== ========= ========= =========== ==========
core_clk ss     2.456    2.628     2.784    0.328     2.924     2.543-2.704 signoff-10
core_clk tt     1.366    1.457     1.582    0.216     1.661     1.418-1.534 signoff-10
core_clk ff     0.911    0.984     1.074    0.162     1.127     0.956-1.032 signoff-10
cell_clk ss     1.490    1.512     1.537    0.047     1.614                 signoff-10
cell_clk tt     0.815    0.833     0.857    0.042     0.900                 signoff-10
cell_clk ff     0.546    0.559     0.580    0.034     0.609                 signoff-10
pkt_clk  ss     2.265    2.311     2.384    0.119     2.503                 signoff-10
pkt_clk  tt     1.250    1.288     1.334    0.084     1.401                 signoff-10
pkt_clk  ff     0.843    0.869     0.902    0.059     0.947                 signoff-10
reg_clk  ss     2.069    2.093     2.127    0.058     2.233                 signoff-10
reg_clk  tt     1.124    1.135     1.154    0.030     1.212                 signoff-10
reg_clk  ff     0.741    0.752     0.762    0.021     0.800                 signoff-10
======== ====== ======== ========= ======== ========= ========= =========== ==========

Every functional tree meets the skew limit of 0.6 ns, macro clock pins
included, and the insertion limit of 3.5 ns at every corner. The
``core_clk`` tree's latest arrival is 2.784 ns at ss. No port is timed
against ``core_clk`` in the functional mode, so its latency moves no port
budget. The SRAM views are typical only, so the arrivals at the macro clock
pins are estimates.

The Liberty views of the hand-off hold the latency of each tree as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its clock pin.
For a rising edge at zero input slew they read as follows:

======== ============= ============= ============= ==========
clock    ss (ns)       tt (ns)       ff (ns)       run
======== ============= ============= ============= ==========
core_clk 2.411-2.739   1.341-1.557   0.895-1.057   signoff-10
cell_clk 1.453-1.500   0.795-0.837   0.533-0.567   signoff-10
pkt_clk  2.225-2.344   1.228-1.313   0.828-0.888   signoff-10
reg_clk  2.042-2.100   1.110-1.140   0.732-0.753   signoff-10
======== ============= ============= ============= ==========

The models are written from constraints without the ``buf_8`` drivers that
the clock check assumes at the clock pins. Each arc lies under the check's
first or last arrival by an amount that depends only on the clock and the
corner, 0.009 to 0.045 ns. The chip's timer adds its own driver and slew.

The mean arrivals in sign-off's clocks report (the ``clock_arrival`` figures,
which `Port timing` uses) agree with the means above within 2 ps for
``cell_clk``, ``pkt_clk`` and ``reg_clk``. The check passes. Its worst
clock-pin slew at tt is 149.7 ps, against its limit of 150 ps, at
``u_pkt_out_fifo.gen_entry[2].word[15]``, a storage register of the
packet-out FIFO in the core tree. The project's clock check reads 149.8 ps at
the same pin, and in shift the pin sees the same slew.

Scan clock
~~~~~~~~~~

``scan_clk`` runs at 20 MHz (50 ns) in shift only. It enters alone on the
north edge at x = 2,300.23 um and reaches the A1 input of each root
multiplexer through a branch of its own, so in shift every register and the
``clk0`` pin of every macro is clocked by ``scan_clk`` through its own
domain's tree. The ``clk1`` pins stay unclocked. Each branch starts with a
``clkbuf_16`` beside the pin and goes on with a ``clkinv_16`` every 1.0 mm,
and the branches to the cell and reg roots go on from the core root
(`Floorplan`, section Scan clock). Delay cells ahead of the A1 pins bring the
other trees to the mean of the core tree's registers, so the core tree's
latest registers set the insertion.

The specification holds ``scan_clk`` in shift to the skew limit of 0.6 ns and
the insertion limit of 3.5 ns over every register and macro clock pin, and
every register's arrival to within 0.4 ns of the mean at the core tree's
registers (the shift window). The figures below are from the same clock
check, without derates, and the window columns give each tree's earliest and
latest register from that mean.

====== ======== ======== ========= ======== ========= ========= =========== ==========
corner sinks    first    mean (ns) last     skew (ns) last,     macros,     run
                (ns)               (ns)               derated   first-last
                                                      (ns)      (ns)
====== ======== ======== ========= ======== ========= ========= =========== ==========
ss     13,642   2.964    3.137     3.292    0.328     3.457     3.051-3.212 signoff-10
tt     13,642   1.666    1.756     1.881    0.216     1.975     1.718-1.833 signoff-10
ff     13,642   1.117    1.188     1.279    0.162     1.343     1.161-1.238 signoff-10
====== ======== ======== ========= ======== ========= ========= =========== ==========

====== ====== ========== ============ ============ ==========
tree   corner registers  window,      window,      run
                         least (ns)   most (ns)
====== ====== ========== ============ ============ ==========
core   ss     8,776      -0.172       +0.156       signoff-10
cell   ss     1,313      +0.025       +0.072       signoff-10
pkt    ss     3,455      -0.063       +0.056       signoff-10
reg    ss     88         +0.031       +0.089       signoff-10
core   tt     8,776      -0.091       +0.125       signoff-10
cell   tt     1,313      +0.016       +0.058       signoff-10
pkt    tt     3,455      -0.050       +0.035       signoff-10
reg    tt     88         -0.015       +0.015       signoff-10
core   ff     8,776      -0.073       +0.090       signoff-10
cell   ff     1,313      +0.008       +0.043       signoff-10
pkt    ff     3,455      -0.040       +0.020       signoff-10
reg    ff     88         -0.032       -0.010       signoff-10
====== ====== ========== ============ ============ ==========

At ss the insertion is 3.292 ns, within the specification's limit of 3.5 ns
by 0.208 ns, and at tt (1.881 ns) and ff (1.279 ns) it meets the limit too.
The skew (0.328 ns at most) and the window (0.172 ns at most) meet their
limits at every corner. The core tree's own registers set both, its latest
the insertion and its earliest the window. The clock check passes on
``signoff-10``. The floors of the structures that were tried are
given in `Floorplan`, sections Floor of the shift insertion and Calibrated
floors.

In ``signoff-10`` sign-off puts the mean ``scan_clk`` arrival over the 13,632
registers at 3.133 ns (ss), 1.753 ns (tt) and 1.185 ns (ff), within 4 ps of
the clock check's mean over registers and macros, and the register farthest
from that mean 0.173 ns before it at ss (a storage register of the
packet-out FIFO, ``u_pkt_out_fifo.gen_entry[12].word[34]``, in the core
tree). The chip should balance the ``scan_clk`` pin as one sink with this
mean. The clock check's latest arrival under the late derate is 3.457 ns at
ss.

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

============================ ========= ========== =========== ============== ===================== ==========
ports                        clock     input (ns) output (ns) left in block  mean arrival (ns),    run
                                                              in, out (ns)   ss, tt, ff
============================ ========= ========== =========== ============== ===================== ==========
``utp_*``                    cell_clk  9.0        10.0        10.4, 9.4      1.510, 0.832, 0.559   signoff-10
``pkt_in_*``, ``pkt_out_*``  pkt_clk   6.5        7.0         9.02, 8.52     2.309, 1.287, 0.870   signoff-10
``dma_in_data``              pkt_clk   7.0                    8.52           2.309, 1.287, 0.870   signoff-10
``dma_out_data``             pkt_clk              7.0         8.52           2.309, 1.287, 0.870   signoff-10
``csr_*``                    reg_clk   16.0       16.0        22.8, 22.8     2.093, 1.135, 0.752   signoff-10
============================ ========= ========== =========== ============== ===================== ==========

The time left in the block is the period less the budget and the setup
uncertainty. The mean arrivals are sign-off's. In shift every port,
``scan_en`` and the resets included, is timed against ``scan_clk`` with 10 ns
for the tester on each side. The constraints are described in `Constraints`.

Every port group meets its budgets at every corner in sign-off's timing. The
worst slack of each group in the functional mode follows. Setup is worst at
ss and hold at ff, and an input's slack is that of the register behind the
pin.

============================ ============ ============ ============ ============ ==========
ports                        input setup  input hold   output setup output hold  run
                             (ns)         (ns)         (ns)         (ns)
============================ ============ ============ ============ ============ ==========
``utp_*``                    +8.601       +0.302       +6.977       +0.273       signoff-10
``pkt_in_*``, ``pkt_out_*``  +5.304       +0.144       +5.633       +0.365       signoff-10
``dma_in_data``              +6.266       +0.164                                 signoff-10
``dma_out_data``                                       +6.879       +0.245       signoff-10
``csr_*``                    +19.053      +0.220       +20.418      +0.459       signoff-10
============================ ============ ============ ============ ============ ==========

The worst input setup of the packet group that sign-off reports is at
``pkt_out_ready`` (into ``u_pkt_out_port.out_error``), and its worst output
setup at ``pkt_in_ready``. Sign-off reports the worst path of each endpoint
only, so an input's own path to a register whose worst path starts inside
the block does not appear. The read-back's flat timing of the hand-off
netlist and constraints puts the worst input setup of the block at ss at
+4.51 ns in ``signoff-10``, below every input figure of the table.

The clock arrivals at the port registers stay close to the mean, as
sign-off's clocks check measures them (the largest distance of a port
register's clock arrival from the mean, at ss):

========= ================ ========== ==========
clock     port registers   skew (ns)  run
========= ================ ========== ==========
cell_clk  56               0.020      signoff-10
pkt_clk   472              0.060      signoff-10
reg_clk   78               0.033      signoff-10
scan_clk  13,632 (shift)   0.173      signoff-10
========= ================ ========== ==========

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

======== ============================================================== =================== ==========
clock    reference pin                                                  from the mean (ps), run
                                                                        ss, tt, ff
======== ============================================================== =================== ==========
cell_clk ``u_rx_fifo.gen_entry[1].word[13]$_DFF_P_/CLK``                0, -1, 0            signoff-10
pkt_clk  ``u_pkt_in_fifo.gen_entry[8].word[28]$_DFF_P_/CLK``            -1, 0, +1           signoff-10
reg_clk  ``u_csr_port.hold_wdata[15]$_DFF_P_/CLK``                      -3, -3, -2          signoff-10
scan_clk ``u_pkt_out_fifo.gen_entry[26].word[14]$_DFF_P_/CLK``          +1, -1, +1          signoff-10
======== ============================================================== =================== ==========

The pins were picked on the final layout of ``signoff-10``, and the header
of each file lists them again with these distances. Sign-off picks its
register at each corner on its own, so it may name another one (in
``signoff-10`` it took ``u_csr_port.hold_wdata[10]`` for ``reg_clk`` at ss).
On the netlist with the hand-off SPEF, the flat timing of the read-back under
the hand-off constraints (`Sign-off checks`, section Hand-off read-back) puts
the worst input setup at ss at +4.51 ns. The read-back's Liberty views read
0.15 ns more at ss, 0.09 ns at tt and 0.07 ns at ff, and their output slacks
lie within 0.08 ns of the flat timing's (``build/handoff/readback.txt``).

Flow and sign-off timing
~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own final report (``build/flow/reports/final.txt``) times the
final layout in one session a mode and corner, with the same extracted
parasitics as sign-off (the SPEF files differ only in their date). Its
sessions read the wires before the constraints, as sign-off does, and each
port budget takes the reference register that sign-off takes. The worst
setup and hold of each mode and corner compare as follows:

===== ====== ============ ============ ============ ============ ==========
mode  corner setup, flow  setup,       hold, flow   hold,        run
             (ns)         sign-off     (ns)         sign-off
                          (ns)                      (ns)
===== ====== ============ ============ ============ ============ ==========
func  ss     +0.381       +0.381       +0.308       +0.306       signoff-10
func  tt     +4.480       +4.491       +0.150       +0.148       signoff-10
func  ff     +4.890       +4.901       +0.077       +0.073       signoff-10
shift ss     +21.074      +21.070      +0.524       +0.515       signoff-10
shift tt     +21.992      +21.989      +0.226       +0.239       signoff-10
shift ff     +22.385      +22.383      +0.115       +0.115       signoff-10
===== ====== ============ ============ ============ ============ ==========

The two differ by more than 4 ps only in functional setup at tt and ff
(11 ps each) and in shift hold at ss and tt (9 and 13 ps). In ``signoff-10``
the worst functional setup at tt and ff is the read of the link RAM
(``u_buffer_manager.g_ram[0]``) into ``u_buffer_manager.g_ram[0].capture[29]``
(``capture[30]`` in the flow's report). It is launched on the falling edge at
the macro's ``clk0`` and captured on the next rising edge. On the part of the
core tree that launch and capture share, sign-off credits 0.040 ns of clock
reconvergence pessimism at tt and 0.031 ns at ff, about 0.01 ns more than the
flow's timer. At ss the worst setup path runs from
``u_buffer_manager.phase[4]`` to ``u_buffer_manager.g_queue[6].frames[8]``.
In the functional mode the worst hold at ss is the removal check at the clear
pin of ``u_core_ready_pkt_sync.second_stage``, and at tt and ff the removal
check at the clear pin of ``u_pkt_in_fifo.rd_peer_flush_done``. In shift both
timers put the worst hold at ss on the removal check at the clear pin of
``u_reg_reset.second_stage`` from ``reg_rst_n``. At tt and ff sign-off's worst
hold runs from ``pkt_in_data[11]`` into ``u_pkt_in_port.stage_word[11]``, and
the flow's is the output hold of ``dma_out_data[1]``.

Output ports are read differently. On an output delay with
``-reference_pin``, the flow's timer takes the reference register's clock
latency from the capture side of the check (late for hold, early for setup)
and gives common-path credit, while sign-off takes it from the other side
without credit. In ``signoff-10`` the flow reads the shift hold of
``dma_out_data[1]`` at +0.226 ns at tt and +0.115 ns at ff, where sign-off
reads +0.408 ns and +0.242 ns, and the functional setup of ``csr_rdata[22]``
at ss at +20.29 ns, where sign-off reads +20.418 ns. The flow's figures are
the lower ones, so a port that meets its budget in the flow meets it at
sign-off.

DMA pass-through
~~~~~~~~~~~~~~~~

``dma_out_data`` is ``dma_in_data`` of exactly two ``pkt_clk`` rising edges
earlier. The two stages of 144 registers each have no reset and no enable,
so the bus keeps running through every reset, and ``dma_out_data`` is
undefined until two edges have passed after power-up. The first stage
(``u_dma_pipe.north_stage``) sits in a region 27.2 um deep under the north
pins, and the second (``u_dma_pipe.south_stage``) in a region of the same
depth over the south pins, both from x = 2,645.92 um to 3,043.36 um. The
path between them crosses about 2.04 mm of the die within one ``pkt_clk``
cycle and has no timing exception. Its worst setup slack is +9.789 ns at ss
and its worst hold slack +0.624 ns at ff in ``signoff-10``. One ``pkt_clk``
tree from the east edge reaches both stages, and their registers are among
the 472 port registers within 0.060 ns of the mean above.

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
``core_rst_n`` core_clk 25.72 ns       Clears the core, its queues, chains and calendar. A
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

A ``cell_rst_n`` or ``pkt_rst_n`` pulse must last at least two cycles of each
clock of the FIFOs that it flushes, which gives the widths above (two
``cell_clk`` cycles for ``cell_rst_n``, two ``pkt_clk`` cycles for
``pkt_rst_n``). A ``core_rst_n`` pulse needs two ``core_clk`` cycles, and
``cell_clk`` and ``pkt_clk`` may run through it or be held still from before
its assertion until after its release, as a UTOPIA PHY does whose line is
down. A held clock must resume only once ``core_rst_n`` is high again, during
the initialization pass or after it. The receive and packet-in FIFOs are then
empty when the core leaves reset, and the first edges of the resumed clock
behave as those after a core reset with the clock running (`Interface`,
section Held interface clock). ``reg_rst_n`` flushes no FIFO, and the
testbench holds it low for three ``reg_clk`` edges.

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

===== ================ ================= ====== ========== ============================== ==========
chain scan_in          scan_out          domain flip-flops clock in shift                 run
===== ================ ================= ====== ========== ============================== ==========
0     ``scan_in[0]``   ``scan_out[0]``   core   2,197      ``scan_clk`` through core tree signoff-10
1     ``scan_in[1]``   ``scan_out[1]``   core   2,188      ``scan_clk`` through core tree signoff-10
2     ``scan_in[2]``   ``scan_out[2]``   core   2,207      ``scan_clk`` through core tree signoff-10
3     ``scan_in[3]``   ``scan_out[3]``   core   2,184      ``scan_clk`` through core tree signoff-10
4     ``scan_in[4]``   ``scan_out[4]``   pkt    1,739      ``scan_clk`` through pkt tree  signoff-10
5     ``scan_in[5]``   ``scan_out[5]``   pkt    1,716      ``scan_clk`` through pkt tree  signoff-10
6     ``scan_in[6]``   ``scan_out[6]``   cell   1,313      ``scan_clk`` through cell tree signoff-10
7     ``scan_in[7]``   ``scan_out[7]``   reg    88         ``scan_clk`` through reg tree  signoff-10
===== ================ ================= ====== ========== ============================== ==========

The chains hold 13,632 flip-flops. The order of each chain is
``scan_chains.txt`` in the layout's build folder. The chains are stitched
by place after the first global placement, so the split of the core domain's
8,776 flip-flops over chains 0 to 3 follows the placement. The longest chain
needs 2,207 shift cycles, 110 us at 50 ns. The worst hold in sign-off's shift
timing of ``signoff-10`` is +0.515 ns at ss, +0.239 ns at tt and +0.115 ns at
ff, each on a path from an input pin (`Flow and sign-off timing`). Inside the
block it is +0.551 ns at ss, into the address pins of context RAM B
(``u_buffer_manager.g_ram[2]``), and +0.245 ns at tt and +0.128 ns at ff, on
the chain from ``u_buffer_manager.g_ram[2].pin_wdata[13]`` to the scan input
of ``pin_wdata[8]``.

The macros are deselected while ``test_mode`` is high, so shift never writes
a RAM, although ``scan_clk`` reaches their ``clk0`` pins. They are outside the
chains, and the block has no memory test of its own.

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
static IR drop, ``VDD``          0.54% (9.8 mV)  3%         signoff-10
static IR drop, ``VSS``          0.55% (9.8 mV)  3%         signoff-10
total power, tt                  103.6 mW                   signoff-10
of which the macros              71.0 mW                    signoff-10
of which the clock network       18.2 mW                    signoff-10
================================ =============== ========== ==========

The power is that of the testbench run ``workload`` from 92,111 ns to
132,111 ns. In that window four PHYs offer cells without pause and packets are
offered back to back on eight VCs with all 64 calendar slots enabled, so the
block carries one cell each way per 48 core cycles, and the DMA bus takes a
new random word at every ``pkt_clk`` edge. The activity comes from a
simulation without cell delays, so glitch power is not counted. By class of
cell (``make power-classes``), logic takes 7.29 mW, the placement and repair
buffers 6.37 mW, the clock trees with their gates 18.16 mW, the port, hold,
delay and antenna cells 0.72 mW, the spare cells 2.8 nW, and leakage
0.14 mW, almost all of it in the macros. The total is 0.56 mW over the
103 mW that ``make power-classes`` allows, so that script fails. The drop was
computed with the grid fed at all 42 strap ends of each net. The chip's own
drop to those strap ends adds to it, and both levels share the limit of 3%.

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
LEF obstruction            li1 and met1 to met5, the merged shapes of each layer with the
                           grid's straps cut out
========================== ===============================================================

The top level may route nothing over the block, whose own grid uses met5
across it. The LEF's obstructions follow the block's shapes and leave gaps
between them, so the chip must keep its routes off the block with a routing
blockage of its own. Routes to the pins end at the die edge on the pin's
layer. The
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
  10% derate does not scale. The worst at ff in the hold-fix account is
  +0.162 ns at the inputs of context RAM B (``u_buffer_manager.g_ram[2]``)
  in ``signoff-10``. The chip must check hold at every macro pin again with a
  fast view of the macros.
* The Liberty views of the hand-off are written from the functional
  constraints only, so they hold no model of the shift mode. Shift timing at
  the chip needs the netlist and SPEF of the hand-off with
  ``aal5_sar.shift.sdc``.
* The reference pins of the hand-off constraints lie inside the block, so the
  files serve timing with the netlist and SPEF of the hand-off. A chip that
  times the block by its Liberty models must give the port budgets against
  the clock alone, with ideal clocks, since the models' arcs already hold
  the block's clock latency. The read-back times the models that way, and
  their port slack lies within 0.21 ns of the flat timing.
* ``signoff-10`` gave ``SIGNOFF PASS`` with 29 checks, the lock check, drc,
  lvs, bench, coverage and mutants among them. Of the project's scripts, the
  floorplan check, scan shift simulation, reset check, clock check, hold-fix
  account (0.62% of the cell area, 835 cells), read-back of every hand-off
  view, trunk-layer check and the held-clock and core-reset tests on the
  final netlist pass. Two fail on the project's own aims, which are not
  limits of the requirements: the cell count on the cell area (708,446 um2
  against 700,000 um2) and the power classes on the workload power
  (103.56 mW against 103 mW). Sign-off's drc and lvs read the labelled GDS of the
  hand-off (``signoff/aal5_sar.toml``), the file that goes to the chip.
* The worst clock-pin slew at tt is 149.7 ps, at a register of the
  packet-out FIFO's storage, 0.3 ps under sign-off's limit of 150 ps
  (`Clocks`). The limit covers register and macro clock pins only, and the
  clock pin of the gate ``u_pkt_in_fifo.gen_entry[53].entry_gate`` in the
  packet tree sees 164.7 ps. A chip that loads the block's clock pins more
  heavily than the constraints' ``buf_8`` drivers assume makes these slews
  worse, and must check them again.
* DRC and LVS take the macros as black boxes, and the density rules were not
  checked. The router's checker skips some ``LEF58_ENCLOSURE`` rules and holds
  nets with a non-default rule to the LEF's spacing.
* The macro views limit the slew at the address and mask pins to 0.04 ns,
  which no cell meets. The layout and the constraints hold these pins to
  0.5 ns instead, as `Constraints`, section Derates and limits, explains.
  Sign-off holds these macro pins to that limit, and the worst is 0.393 ns
  at ss in ``signoff-10``.
* The equivalence checks compare with ``scan_en`` low and leave out the
  eight ``scan_out`` pins, which the scan shift simulation covers. Against
  the RTL, 13 of 41,744 compare points rest on 64 random runs of
  20,000 cycles rather than a proof in ``signoff-10``. One of the 30 mutants
  survives the testbench, ``frame_open`` stuck at 1 in
  ``rtl/pkt_out_port.sv`` line 51, which changes no port under the inputs
  that the Interface allows (``tb/README.rst``).
