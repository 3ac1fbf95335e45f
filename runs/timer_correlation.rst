Timer correlation
=================

The third routed layout (``layout-3``, the DEF of the sign-off reruns in
`First sign-off`) was timed four ways at the slow and fast corners, in both
modes, one corner a session:

============== =========================================================
column         timer and parasitics
============== =========================================================
sign-off       sign-off's own reports of that layout
sta_so         OpenROAD's timer with sign-off's SPEF
flow_so        the flow's timer with sign-off's SPEF
flow_own       the flow's timer with the flow's own extraction (the same
               ``*.calibre`` rules, cuts as the technology LEF leaves them)
flow_cuts      as flow_own, with the cut resistances that sign-off sets
============== =========================================================

Every session reads the same Liberty file for its corner
(``sky130_fd_sc_hd__ss_100C_1v60`` and ``ff_n40C_1v95``, the SRAMs' typical
views), the same DEF and the committed constraints. The arcs are the cells of
sign-off's worst clock path at the slow corner (the core tree from the root
multiplexer to a leaf), five ``scan_clk`` branch buffers on 200 um wires, the
shift delay cells, and the cells that drive the pins over the slew limit. The
endpoints are sign-off's 20 worst setup and hold endpoints of each mode and
corner. The look-up column is a bilinear interpolation of the cell's
``cell_rise`` table at the input slew and load of the sign-off session.
``checks/timer_correlation.py`` made the tables, and the full output is in
``build/correlation/layout3/correlation.txt``.

Arcs, func, ss (ns)
-------------------

============================ =============== ======= ======== ======== ======= ======== ======== =======
instance                     cell            load pF look-up  sign-off flow_so flow_own flow/so  slew so
============================ =============== ======= ======== ======== ======= ======== ======== =======
clkbuf_0__00701_             bufbuf_16       0.1064  0.579    0.6005   0.5956  0.6065   +1.0%    0.186
clkbuf_8_0__f__00701_        buf_16          0.1249  0.302    0.3141   0.3141  0.3296   +5.0%    0.210
clkbuf_9_1__f__00701_        buf_8           0.0115  0.225    0.2361   0.2365  0.2443   +3.5%    0.054
clkbuf_leaf_16__00701_       buf_12          0.0972  0.267    0.2740   0.2739  0.2773   +1.2%    0.186
clkbuf_leaf_85__00701_       buf_8           0.0454  0.246    0.2568   0.2570  0.2706   +5.3%    0.130
clkbuf_leaf_155__00701_      buf_12          0.0461  0.274    0.2866   0.2866  0.2954   +3.1%    0.103
clkbuf_13_5__f__00701_       buf_1           0.0106  0.278    0.2911   0.2913  0.2995   +2.9%    0.212
scan_clk_cell_0              clkbuf_8        0.0260  0.250    0.2596   0.2596  0.2631   +1.3%    0.099
scan_clk_cell_3              clkbuf_8        0.0243  0.268    0.2789   0.2790  0.2816   +1.0%    0.094
scan_clk_cell_6              clkbuf_8        0.0390  0.292    0.3046   0.3047  0.2992   -1.8%    0.127
scan_clk_cell_13             clkbuf_8        0.0096  0.225    0.2359   0.2359  0.2378   +0.8%    0.061
scan_clk_core_delay_0        clkdlybuf4s50_2 0.0026  0.856    0.8991   0.8991  0.8921   -0.8%    0.079
load_slew40654               buf_8           0.1348  0.757    held     held    held     --       0.350
_18040_                      bufinv_16       0.9927  1.738    held     held    held     --       1.462
============================ =============== ======= ======== ======== ======= ======== ======== =======

The look-up comes out 3 to 5% under both timers because the table is
interpolated at the input's rising slew and the timers add the wire's own
delay on the output side, which the arcs above include. ``held`` marks a cell
on a net that case analysis holds (``test_mode``), which has slews but no
arrivals.

Endpoints (slack ns)
--------------------

=================================================== ======== ======== ======= ========
endpoint                                            sign-off sta_so   flow_so flow_own
=================================================== ======== ======== ======= ========
func ss setup ``free_count[8]/D``                   0.7595   0.7595   0.7583  0.6830
func ss setup ``g_ram[0].pin_addr[7]/D``            0.8196   0.8196   0.8183  0.6091
func ss setup ``g_ram[0].pin_addr[4]/D``            0.9132   0.9132   0.9119  0.6802
func ss setup ``csr_port.read_data[3]/D``           1.0186   1.0186   1.0175  0.9419
func ff hold ``pkt_in_fifo...word[17]/SCD``         0.1234   0.1234   0.1234  0.1373
func ff hold ``segmenter.pending_count[5]/D``       0.1262   0.1262   0.1262  0.1407
func ff hold ``tx_fifo...word[16]/SCD``             0.1321   0.1321   0.1321  0.1356
shift ss hold ``g_ram[1].u_ram.macro/wmask0[2]``    0.4419   0.4419   0.4416  0.4231
shift ss hold ``g_ram[3].u_ram.macro/din0[28]``     0.5985   0.5985   0.5984  0.5930
=================================================== ======== ======== ======= ========

Over all 160 endpoints, the flow's timer on sign-off's SPEF is within 5 ps of
sign-off but for one shift hold path into a register-port scan input
(``vpi_value[7]/SCD``), where it reads 0.749 ns against 0.578 ns; OpenROAD's
timer on the same SPEF reads 0.509 ns there, so that one path is open between
all three. With its own extraction the flow reads setup up to 0.25 ns worse
(under 2% of the path) and up to 0.09 ns better on shift setup paths. The cut resistances change nothing that
shows: flow_cuts and flow_own differ by under 6 ps on every endpoint.

Slews
-----

======================================== ======== ======= ======== ===========
pin                                      sign-off flow_so flow_own flow, case
                                                                   analysis
                                                                   lifted
======================================== ======== ======= ======== ===========
``load_slew40654/A``                     1.472    0.140   0.000    1.472
``u_core_clk_mux.mux_cell/S``            1.469    0.120   0.000    1.469
``_18026_/Y``                            1.163    0.000   0.000    1.162
``load_slew41779/A``                     0.990    0.404   0.000    0.990
``rebuffer16/A``                         0.521    0.131   0.000    0.521
======================================== ======== ======= ======== ===========

Cause
-----

The timers agree. On the same parasitics the flow's timer is within 0.2% of
sign-off's on every timed arc and endpoint, and the earlier reading of a
``scan_clk`` branch buffer at twice sign-off's delay did not come back (the
branch buffers agree within 2%). Three things differ:

* Nets held by case analysis. ``test_mode``, ``scan_en`` and the scan inputs
  are constants in one mode or the other. The flow's timer gives such a net
  no slew at all, while sign-off's gives it the slew of its driver and wire.
  24 of the 29 pins over the limit at the slow corner lie on these nets, and
  the flow read under 0.41 ns on each of them, so repair never saw them. With
  the case analysis lifted, the flow reads 1.472 ns at ``load_slew40654/A``
  as sign-off does.
* Constants from tie cells. Synthesis drives every constant of the design
  from one tie cell a polarity, and the placement's repair buffered that net
  across the die with inverters (``rebuffer10`` to ``rebuffer27`` of the
  third layout, into the unused second ports of the table RAMs). The flow's
  timer gives these nets no slew either, even with the test ports' case
  analysis lifted, and sign-off read up to 0.59 ns on them: five of the 29
  pins of the third layout, and three pins (0.57 ns at ``rebuffer17/A``) on a
  later trial layout with the designed core tree.
* Extraction. The router's extractor, with the same rules, gives the clock
  arcs 1 to 5% more delay and setup paths 1 to 2% less slack than sign-off's
  extraction, which is the open timer's extractor.

Fix
---

Repair after placement, after the trees, at global route and in the ECO now
runs with the case analysis of the test ports lifted and put back after, so
that these nets are buffered to the slew limit like any other net. Before
global placement every load of a tie cell gets a tie cell of its own, so no
constant net crosses the die. Routed
stages (the filled layout, the layout between the two ECO passes and the final
layout) are extracted by the open timer's extractor with sign-off's cut
resistances, and the ECO and the final reports read those SPEF files, so the
figures that drive the ECO are sign-off's own to within 2 ps. The place and
route tool's timer stays in use, and ``tools/README.rst`` says which step
moved.

With the timers agreeing, the shift-mode crossing margin that stood for a
0.25 ns disagreement is cut to the residual of the table above (see the run
records of the closing layout).
