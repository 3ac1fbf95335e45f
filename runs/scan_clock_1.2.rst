Scan clock of release 1.2
=========================

In release 1.1 ``scan_clk`` entered on the south edge and reached each root
multiplexer through a ``clkbuf_8`` every 200 um, so its insertion in shift was
7.786 ns at ss, 4.325 ns at tt and 2.869 ns at ff (``checks/clock_tree.py``
on the closing layout of run ``signoff-3``), against the specification's
3.5 ns. The floor of every structure was computed first (Floorplan, section
Floor of the shift insertion). None leaves the 0.3 ns kept for balancing and
routing: the lowest, with the pin on the north edge between the two roots that
matter, is 3.68 ns, set by the core tree. The trials below built the lowest
structures to find the best figure. Each ran the whole layout flow at eight
threads, and the shift figures come from ``checks/clock_tree.py`` on the
extracted final layout, without derates.

Attempts
--------

==== ============================================== ========== ========== ============================================
id   change                                          scan_clk   core_clk   what failed or was learned
                                                     ss (ns)    ss (ns)
==== ============================================== ========== ========== ============================================
T5   pin alone on the north edge at x = 2,370 um,    3.889      3.022      The flow stopped on a core trunk input at
     a ``clkbuf_16`` and then ``clkinv_16`` every                          0.50 ns of slew. The core tree had taken a
     1.6 mm on the trunk rule, trees balanced to                           ``clkbuf_2`` at placement to reach the packet
     the latest tree's mean                                                tree's mean, which routing then put 0.13 ns
                                                                           before the core tree.
T6   core trunk stage 1.15 mm, trees balanced to     3.529      2.973      Clean. The packet tree is latest, with
     the core tree's mean, the core tree never                             the reg tree 0.25 ns past the core mean on
     padded                                                                four delay cells taken at placement.
T7   packet root ``mux2_8``, the ECO takes delay     3.646      3.002      The first run stopped when a removed delay
     cells back, flow sessions read wires before                           cell's net was held. The core and packet
     constraints                                                           branches were routed partly on met1 and
                                                                           reached their A1 pins at 0.53 and 0.55 ns
                                                                           with 0.35 and 0.39 ns of slew.
T8   pin at x = 2,300 um, branch nets marked as      3.593      3.048      The flow stopped on 0.62 ns of slew at the
     clock nets                                                            second cell of the cell branch, whose first
                                                                           net still ran 1.1 mm on met1. The router
                                                                           keeps a net to the clock layers only when
                                                                           the timer sees a clock on it.
T9   stage 1.0 mm, a clock on ``scan_clk`` in the    3.559      3.035      Clean. The core tree is latest, 0.52 ns
     global routing session                                                after its functional arrival.
T10  pin beside ``core_clk`` driving the core root   --         --         On placement estimates the packet tree came
     directly, packet root at the middle of its                            1.17 ns after the core tree, and detailed
     sinks                                                                 placement failed in the global routing
                                                                           stage (DPL-0036). Not pursued.
T11  pin at x = 2,050 um, trees brought only to      3.608      2.987      The packet tree is latest, 0.30 ns past
     within 0.1 ns of the core mean at placement                           the core mean: its two-cell branch of
                                                                           1.9 mm costs more than the core branch
                                                                           saves.
T12  pin at x = 2,300 um, as T11 otherwise           3.591      3.071      The core tree is latest again; the core
                                                                           tree's functional insertion moves by up to
                                                                           0.1 ns between placements.
==== ============================================== ========== ========== ============================================

The core tree sets the figure wherever the packet tree does not: its own
insertion is 2.97 to 3.07 ns, and a branch adds 0.52 ns however long it is
between 660 and 920 um, about 0.08 ns for the port's driver, 0.33 ns for the
``clkbuf_16`` and its wire, and 0.1 ns for the root's A1 arc on the branch's
slew. Moving the pin toward the core root puts the packet tree later by more
than the core tree gains, and a pin beside the core root, which saves the
branch cell, leaves the packet tree over 4 ns. The structure of T9 is kept.

Kept structure
--------------

T14 gave the cell and reg branches their start at the core root, which leaves
one branch, not three, on the north edge's row, and a second build of the
same scripts reproduced its tree stage and final DEF bit for bit. The closing
run ``signoff-4`` (``make signoff`` from a clean checkout of commit e1e6979)
rebuilt the same final DEF. Its clock-tree check:

.. code-block:: text

   ss_100C_1v60   scan_clk  13637   3.203   3.372   3.564  0.361   3.742    3.255   3.537
   tt_025C_1v80   scan_clk  13637   1.803   1.893   2.025  0.222   2.126    1.852   2.015
   ff_n40C_1v95   scan_clk  13637   1.197   1.273   1.355  0.158   1.423    1.244   1.355
   CHECK clock_tree FAIL worst skew 0.361 ns, insertion 3.061 ns, shift arrival 0.211 ns from the core mean, scan_clk insertion 3.564 ns, skew 0.361 ns; 1 faults

The core tree's latest registers set the 3.564 ns, and the packet tree ends
0.1 ns before them. The branch wire lies on met3 and met4 but for 102 um of
met2 at the packet root.

============================================ ================ ================
figure                                       release 1.1      kept structure
============================================ ================ ================
``scan_clk`` insertion in shift, ss          7.786 ns         3.564 ns
``scan_clk`` insertion in shift, tt, ff      4.325, 2.869 ns  2.025, 1.355 ns
``scan_clk`` skew in shift, ss               0.377 ns         0.361 ns
shift window at ss                           0.206 ns         0.211 ns
``core_clk`` insertion, ss                   3.071 ns         3.061 ns
``pkt_clk`` insertion, ss                    2.853 ns         2.440 ns
============================================ ================ ================

The trials ran the whole flow, eight minutes each, so each structure was
judged on its routed and extracted layout rather than at the tree stage and
on global routes. No trial met 3.5 ns, and the miss stands in the pending
list with this figure.
