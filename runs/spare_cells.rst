Spare cells for release 1.5
===========================

Release 1.5 carries spare gates, so that a functional fix can be made in the
metal layers alone. The spare stage (``flow/spares.tcl``, ``make spares``)
runs between the scan stitch and detailed placement and adds 86 groups of
ten gates and a tie cell, 946 cells and 6,456 um2 in all. The set, the
placement rule and the checks are described in the floorplan document
(Spare cells).

Both trials ran the layout flow from the floorplan at four threads on the
synthesized netlist of release 1.4, with the settings of trial a14 (the
closing layout of release 1.4) and the spare stage added. Stages up to the
scan stitch gave a14's DEFs bit for bit.

Trials
------

Trial s0 placed 84 groups, four of them on the receive FIFO, split into its
read and its write pointer side. Its spares came through every repair and
the ECO unchanged, but the sketch below found the nearest spare 174 um from
the write side's peer-reset synchronizer, whose ``o22ai_1`` could not drive
that wire within the slew limit. The FIFO's flush and peer-reset registers
lie up to 500 um east of its pointers, so trial s1 gave them two groups of
their own. The nearest spare inverter is then 35 um from that gate.

The spare stage of s1 printed, for the first regions and the units:

.. code-block:: text

   spare region r0c10     475 logic cells, 1 group
   spare region r0c11     256 logic cells, 1 group
   spare region r1c2      371 logic cells, 1 group
   ...
   spare unit rx_fifo_read        28 registers, 2 groups
   spare unit rx_fifo_write       28 registers, 2 groups
   spare unit rx_fifo_flush       10 registers, 2 groups
   spare unit reassembly         595 registers, 4 groups
   spare unit segmenter          611 registers, 4 groups
   spare unit cell_scheduler     510 registers, 4 groups
   spare unit csr_port           672 registers, 4 groups
   spare cells: 86 groups, 946 cells with their tie cells, 6456 um2

Groups by region of the 12 by 8 grid, north at the top, with the region's
lower edge (regions are 262.05 um wide and 262.14 um high, from the core's
corner at 10.12 um, 10.88 um). A dot is a region with under 100 logic cells,
which gets none. The 22 groups of the units come on top.

====== ===== === === === === === === === === === === === ===
region y um  c0  c1  c2  c3  c4  c5  c6  c7  c8  c9  c10 c11
====== ===== === === === === === === === === === === === ===
r7     1846  .   .   .   .   .   .   .   .   .   .   1   .
r6     1584  .   .   .   .   .   .   .   .   .   1   1   .
r5     1322  1   2   1   2   2   2   1   1   1   2   2   1
r4     1059  2   1   2   2   2   2   2   2   1   2   2   1
r3     797   1   .   .   .   .   .   .   .   .   1   2   1
r2     535   .   .   1   1   1   1   1   .   .   .   1   1
r1     273   .   .   1   1   1   1   1   1   .   .   1   1
r0     11    .   .   .   .   .   .   .   .   .   .   1   1
====== ===== === === === === === === === === === === === ===

Rows r4 and r5 are the channel and the ends of the columns beside it, r1 and
r2 the manager band, and c10 and c11 the east column. A region group serves
127 to 764 logic cells.

Results
-------

Figures are from ``make cell-count``, the flow's final report on the
extracted final layout and ``make power-classes`` on sign-off's power check
of that layout. The flow's report gives the trees' skew and shift window with
the late derate (0.403 and 0.385 ns without it on a14). The power check's
limit was then release 1.3's 105.5 mW, and s1's 102.34 mW also meets release
1.5's 103.0 mW. Hold is the worst over the clock groups in both modes at ff,
and removal the worst ``async`` group at ff.

===================================== ============ ============
figure                                a14          s1
===================================== ============ ============
cells without taps, area              686,742 um2  691,637 um2
of them spare cells                   --           6,456 um2
placement and repair buffers          10,097       10,083
clock tree cells                      3,930        3,952
hold cells (hold account)             1,054        766
setup WNS at ss, core_clk             +0.213 ns    +0.351 ns
hold WNS at ff                        +0.128 ns    +0.124 ns
removal at ff                         +0.101 ns    +0.047 ns
reg tree skew at ss, derated          0.423 ns     0.132 ns
widest shift window at ss, derated    0.404 ns     0.306 ns
power in the workload window          102.41 mW    102.34 mW
===================================== ============ ============

The spares take 0.94% of a14's cell area, and the layout without them came
out 1,561 um2 smaller than a14, within the spread of one placement to the
next. Every other difference in the table is of that kind too, since no
spare is on a timed path. The ECO's shift pass repaired one hold path of
-0.002 ns and one slew miss and routed 2,458 nets again, and its functional
pass found nothing. In s0 both passes repaired (1,596 nets routed again in
the functional one).

.. code-block:: text

   7_detailed_place: 946 spare cells in 86 groups, 0 changed, moved 7.5 um on average and 31.3 um at most from their places
   final: 946 spare cells in 86 groups, 0 changed, moved 7.6 um on average and 31.3 um at most from their places
   CHECK cell_count PASS final: 10083 placement and repair buffers, 691637 um2 of cells without taps (6456 um2 of them spare cells) (limits 13000 buffers, 700000 um2)

.. code-block:: text

   class                                    cells  dynamic mW  leakage mW  total mW
   spare cells                                946       0.000      0.0000     0.000
   all                                     547738     102.194      0.1447   102.339
   The 946 spare cells take 2.82 nW of leakage and 0.00 nW of dynamic power.
   CHECK power_classes PASS 102.34 mW in the workload window, under 105.5 mW

Checks
------

On the final layout of s1:

=========================================== ====================================================
check                                       result
=========================================== ====================================================
``make equivalence`` (``7_detailed_place``) EQUIVALENT (exit 0)
``make check-scan-shift`` on ``final.v``    PASS, 8 chains, 13,627 flip-flops
``make check-reset-x`` on ``final.v``       PASS, 27 control outputs known at 601 samples
``make cell-count``                         PASS, as above
``make power-classes``                      PASS, 102.34 mW under 105.5 mW (then its limit)
``make flow-check``                         7 passed, 0 failed
``make trunk-layers``                       PASS, 3.0 um on met1/met2 beyond the pins
``make check-clock-tree``                   PASS, ``scan_clk`` insertion 3.338 ns, skew 0.440 ns
``make check-hold-account``                 PASS, 766 hold cells, 0.63% against 8%
sign-off structure, equiv, placement,       PASS, 7 of 7 checks
electrical, routing, lvs, power
sign-off slack, clocks, constrained         PASS, 3 of 3, setup +0.351 ns, hold +0.045 ns
=========================================== ====================================================

The sign-off checks that could see an open output or a held input are
structure (unread inputs, constant outputs, undriven nets), electrical, lvs,
equiv and power, whose workload must give the activity of 95% of the pins.
None of them reports the spares, and none needs an entry for them.

Sign-off's worst hold is a removal check at ff, from
``u_rx_fifo.read_peer_reset.second_stage`` to the reset pin of
``u_rx_fifo.rd_peer_flush_done``, +0.045 ns against +0.100 ns on a14. A
spare group stands beside these registers. The same path of the other three
FIFOs lies at +0.052 to +0.062 ns, that of ``u_tx_fifo`` with no spare
within 140 um, and s0 read +0.092 ns in the flow's report, so the drop most
likely comes from the draw of the trees rather than from the spares.

The cell count was seen to fail on a spare list with one master changed
(``spare_r0c10_0_inv_0 is sky130_fd_sc_hd__inv_2, not sky130_fd_sc_hd__inv_4``),
on a list line cut short (``cannot be read``), on a DEF with one spare input
taken off its tie net (``spare_r4c3_0_inv_0/A is not on the tie net of
spare_r4c3_0``) and with the move limit at 20 um (``a spare cell lies 30.1 um
from its place, over 20 um``), each on s0's layout.

Flip-flops
----------

A spare scan flip-flop (``sdfrtp_1``) was added in a copy of s0's spare
stage, beside the receive FIFO's read pointer, with its clock pin on that
pointer's clock net, every other input tied and ``dont_touch`` set as on the
gates. Detailed placement took it, and no endpoint was left unconstrained.
The clock tree stage stopped:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance spare_ff_0_flop
   Error: cts.tcl, 59 ODB-0370

The same flip-flop added to s0's detailed placement fails the floorplan
check, which holds every scan flip-flop to a chain:

.. code-block:: text

   FAIL  chains       1 scan flops off every chain, 0 flops without scan

A flip-flop left without ``dont_touch`` would pass the tree builder but is
still off every chain, and a plain flip-flop breaks full scan. The set
therefore has none.

Receive FIFO flush with cell_clk held
-------------------------------------

With cell_clk held still through a core reset, the write side of
``u_rx_fifo`` keeps its pointer, since it is cleared only through
``wr_peer_in_reset`` on a cell_clk edge. After the initialization pass the
core reads the old words again (``tb/README.rst``, mutant 21). The fix
clears the write pointer through its asynchronous reset, which needs no
clock. The write pointer's reset becomes ``cell_reset_n`` and
``wr_peer_released``, whose release is synchronous to cell_clk through
``write_peer_reset``. While cell_clk is held the pointer stays at zero, the
read side sees zero words once it leaves reset, and when cell_clk starts
again ``wr_flushing`` is up before the reset is released, so the cell in
flight is refused. Nothing else changes.

Nets are named below by what drives them, as the layout of trial b12 (the
scripts of the closing run) has them; the repair buffers' net names change
from one layout to the next.

================================== ========================================== ================================
register (RTL)                     instance                                   reset pin today
================================== ========================================== ================================
``u_rx_fifo.wr_index[5:0]``        ``u_rx_fifo.wr_index[i]$_DFFE_PP0P_``      the cell reset, through a
                                                                              ``buf_6`` (bit 2: a ``buf_8``)
``u_rx_fifo.wr_lap``               ``u_rx_fifo.wr_lap$_DFFE_PP0P_``           the same ``buf_6``
``u_rx_fifo.wr_code[6:0]``         ``u_rx_fifo.wr_code[i]$_DFFE_PP0P_``       the same ``buf_6``
================================== ========================================== ================================

All 14 are ``sdfrtp`` cells within 110 um of the ``buf_6`` that drives 13 of
them and nothing else. Bit 2 hangs on a ``buf_8`` with 14 other loads. Both
buffers take the cell reset from one ``buf_12``, which the cell reset
synchronizer's multiplexer (``test_mode`` selects ``core_rst_n`` in shift)
drives through a ``buf_6``. Synthesis merged the test-mode multiplexer of
``write_peer_reset`` into an ``o22ai_1``, 20 um from
``u_rx_fifo.write_peer_reset.second_stage``. Its inputs are that register's
Q, ``core_rst_n`` at the end of its buffer chain from the port, ``test_mode``
after 34 buffers and inverters from the port, and the complement of
``test_mode``. Its output is the inverse of ``wr_peer_released`` and drives
only the D pin of ``wr_peer_in_reset``. An ``o22ai_1`` reaches the 0.5 ns
limit at ss at about 0.012 pF, so the fix rebuilds the signal from the same
inputs instead of loading that output.

==== ================================ ===================================== ================================================
step cell                             distance                              connections
==== ================================ ===================================== ================================================
1    ``spare_rx_fifo_flush_1_mux2_0`` 33 um from                            A0 ``write_peer_reset.second_stage`` Q,
                                      ``write_peer_reset.second_stage``     A1 ``core_rst_n`` (the net at the ``o22ai_1``),
                                                                            S ``test_mode`` (the net at the ``o22ai_1``
                                                                            that is not inverted)
2    ``spare_rx_fifo_flush_0_and2_0`` 133 um from the cell reset's          A step 1 (314 um of wire),
                                      ``buf_12``, 214 um from the ``buf_6`` B the cell reset (the ``buf_12``'s net)
3    the ``buf_6``                    existing                              A moved from the ``buf_12``'s net to step 2
4    ``wr_index[2]``                  47 um from the ``buf_6``              RESET_B moved from the ``buf_8`` to the
                                                                            ``buf_6``
==== ================================ ===================================== ================================================

The pointer registers lie 36 to 132 um from the spare group
``spare_rx_fifo_write_0``, whose AND gate is 83 um from the ``buf_6``, but
519 um from the multiplexer, so the gate of step 2 is the one between them.
The longest new wire is the 314 um from the multiplexer to the AND gate,
about 0.055 pF, which the ``mux2_2`` drives in about 0.46 ns at ss by its
table. That is inside sign-off's 0.5 ns but not the 0.4 ns that the flow's
repairs aim at, and no spare inverter lies midway to split it, so the fix
holds in metal alone only if the extracted slew confirms the table. The new
reset path is timed as recovery and removal on cell_clk from
``u_cell_reset.second_stage`` and ``write_peer_reset.second_stage``, and in
shift ``test_mode`` passes ``core_rst_n`` as the reset synchronizers do.

``u_pkt_in_fifo`` takes its write side's peer reset from ``core_rst_n`` too,
so ``pkt_clk`` held still through a core reset leaves its write pointer the
same way. The Interface's rule (Resets), a reset that lasts two cycles of
every clock of the FIFOs that it flushes, excludes both cases, and the sketch
covers the receive FIFO alone, where the surviving mutant showed it.

Such an ECO also needs the RTL change as a patch in ``eco/``, with the write
pointer's reset in ``async_fifo`` taken from ``wr_rst_n`` and
``wr_peer_released`` for ``u_rx_fifo`` alone (a parameter keeps the other
three FIFOs as they are), a testbench run with cell_clk held through a core
reset, and its own sign-off configuration. None of that is built here.

Release 1.6 makes the fix in another form (``runs/eco_1.6.rst``). Only the
write code takes the new clear, in both the receive and the packet-in FIFO,
so the ``buf_6`` of step 3 keeps its input, and the clears are carried from
each synchronizer to the write code over spare gates and inverter pairs.

Not checked
-----------

Sign-off's lock, design, bench, coverage, mutants, gatesim, size, rtl,
crossings, frozen, macros, grid, antenna, ir, drc, corners, parasitics, sdc,
exceptions, rebuilt, levels, goals, faults and record were not run on s1,
nor ``make handoff`` beyond the GDS or ``make handoff-check``. The record
check will not pass against release 1.4's row of ``runs/signoff.csv``, since
setup and hold differ by far more than 2%, so a release 1.5 run needs its own
``--record``. The slew figures of the sketch come from the cells' tables and
estimated wire capacitance, not from a timing session. In the flip-flop
trial, the detailed placement run with the extra flop broke the floorplan
check's chain trace at a ``bufbuf_8`` that repair had put on a chain, a cell
that the check does not follow. That is a fault of the check seen in
passing, and was left as it is.
