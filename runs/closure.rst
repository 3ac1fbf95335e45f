Closing the first sign-off's misses
===================================

The first whole sign-off (`First sign-off`, on ``layout-3``) failed only
electrical, and the fourth layout added a core skew of 0.70 ns at ss in the
flow's timer. Two trial layouts were built after the timer correlation
(`Timer correlation`), each taken to the final stage and judged by sign-off
with ``--only`` runs:

========== ========= =====================================================
layout     flow      what changed
========== ========= =====================================================
layout-5   60c7d6e   repair with the test ports' case analysis lifted,
                     routed stages extracted as sign-off extracts them,
                     shift crossing margin 0.05 ns, stock core tree
layout-6   4831299   as layout-5, with one tie cell a load and the
                     designed core tree
========== ========= =====================================================

The closing run, ``make signoff`` from a clean checkout of commit bed3aa2
(eight threads), rebuilt layout-6 bit for bit: the DEFs after global and
detailed routing have the checksums of the trial.

Slew
----

The 29 pins over the 0.5 ns limit at ss on ``layout-3`` all lay on constant
nets, which the flow's timer gives no slew (`Timer correlation`):

.. code-block:: text

   load_slew40654/A    0.500000    1.472160   -0.972160 (VIOLATED)
   u_core_clk_mux.mux_cell/S    0.500000    1.469247   -0.969247 (VIOLATED)
   rebuffer27/A        0.500000    0.588223   -0.088223 (VIOLATED)

Repair now lifts the case analysis of ``test_mode``, ``scan_en`` and the scan
inputs, and the ECO counts the held nets among its violations. On layout-5
the ECO's shift pass found 1 slew or load violation where the fourth layout's
had found 3,172, and sign-off's electrical check passed. The tie-cell net was
still buffered across the die there, and on the first designed-tree trial
three of its pins read up to 0.571 ns at ss (``rebuffer17/A``). With one tie
cell a load (layout-6) no constant net crosses the die, and electrical passed
19 of 19 items.

Shift-mode hold
---------------

The ECO's delay cells on paths between trees now keep 0.05 ns in hand, the
margin of every other hold path, since the flow reads sign-off's parasitics.
The ECO balanced the ``scan_clk`` branches first (1 to 4 delay cells on each
of the cell, packet and register branches) and then put a delay cell in front
of the crossing ends still short of the margin (82 on layout-5, 107 on
layout-6). Shift hold at sign-off:

========== ========= ========= ========= ====================================
layout     ss (ns)   tt (ns)   ff (ns)   run
========== ========= ========= ========= ====================================
layout-3   -0.425    -0.347    -0.254    whole run before the net renaming
layout-3   +0.442    +0.227    +0.123    ``--only`` rerun after it
layout-4   --        --        --        ``--only`` run: worst shift hold
                                         -0.211 (`Sign-off timing of the
                                         routed layout`)
layout-5   +0.545    +0.253    +0.125    ``--only slack,electrical,clocks``
layout-6   +0.467    +0.211    +0.122    ``--only slack,electrical,clocks``
========== ========= ========= ========= ====================================

The account of the hold cells on layout-5 gives 1,523 cells, 1.56% of the
cell area (crossings 0.37%, scan segments 0.02%, other 1.17%), against 1.62%
on layout-4 with the 0.3 ns margin. On the closing layout it gives 2,123
cells, 2.05% (crossings 0.40%, macro pins 0.00%, scan segments 0.17%, other
1.48%); only shift needs cells at any corner (34 at ss and ff, 32 at tt).

Core skew
---------

The 0.70 ns of the fourth layout was the flow's figure with the late derate,
on the router's own extraction, which reads clock arcs 1 to 5% slower than
sign-off's. On parasitics extracted as sign-off extracts them the clock-tree
check reads 0.43 ns on layout-5 and 0.48 ns on layout-6 at ss, and sign-off's
clocks check passes on both. The placement repair after legalizing, the third
suspect, stayed in the flow.

Core tree
---------

The designed tree of the fourth attempt (`Clock trees and core insertion`)
was routed on the stock tree's placement. Against the stock tree it gives
less insertion and more setup slack for more tree area and 3 mW:

==================================== =============== ===============
figure (ss unless named)             layout-5 stock  layout-6 designed
==================================== =============== ===============
core insertion, own check (ns)       4.667           4.522
core skew, own check (ns)            0.429           0.483
shift window of the core tree (ns)   0.247           0.329
setup slack, sign-off (ns)           +1.179          +1.415
hold slack, sign-off (ns)            +0.093          +0.043
cell area, sign-off (um2)            739,806         746,725
power, sign-off (mW)                 96.7            99.7
global route, edges over capacity    2 (0 short)     0
==================================== =============== ===============

Layout-6's worst hold is a removal check of a reset synchronizer in the
packet domain, and both layouts meet every hold and removal check. The
designed tree is kept. Core insertion at ss misses 3.5 ns on both, and
stays in ``signoff/pending`` with the floor of 3.42 ns and the four trees.

Closing run
-----------

``make signoff`` ran from a clean checkout of commit bed3aa2 with build/
empty and eight threads (run ``signoff-2``). Synthesis, the layout and the
hand-off views took 14 minutes, the whole ``signoff run --record`` 58 minutes,
most of it in drc:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 873 s
   PASS  electrical   19 of 19 items passed, 858 s
   PASS  clocks       16 of 16 items passed, 1252 s
   PASS  lvs          11 of 11 items passed, 1922 s
   PASS  drc          3 of 3 items passed, 3487 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aal5_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts on the same layout:

.. code-block:: text

   CHECK scan_shift PASS 8 chains, 13627 flip-flops, lengths core 2219/2191/2177/2189 pkt 1737/1716 cell 1310 reg 88 (final.v)
   CHECK reset_x PASS 27 control outputs known at 601 samples (rtl)
   CHECK reset_x PASS 27 control outputs known at 601 samples (build/flow/final.v)
   CHECK clock_tree FAIL worst skew 0.483 ns, insertion 4.522 ns, shift arrival 0.329 ns from the core mean; 1 faults
   CHECK hold_account PASS 2123 hold cells, 15344.7 um2, 2.05% of 746725 um2 (budget 8%); crossings 0.40%,
         macro pins 0.00%, scan segments 0.17%, other 1.48% (final.def)
   CHECK handoff-readback PASS (0 of 13 views failed)

The flow's final reports agree with sign-off's figures on the same layout:

============================== ========== ========== ========
figure                         flow       sign-off   apart
============================== ========== ========== ========
setup, func, ss (ns)           +1.412     +1.415     0.2%
setup, shift, ss (ns)          +21.202    +21.199    0.02%
hold, func and shift, ss (ns)  +0.467     +0.467     0.0%
hold, func and shift, tt (ns)  +0.211     +0.211     0.0%
hold, func and shift, ff (ns)  +0.122     +0.122     0.0%
pins over a slew, load or      0          0
fanout limit
============================== ========== ========== ========

Sign-off's worst hold figure, +0.043 ns at ff, is a removal check at a reset
synchronizer of the packet domain, which the flow's report, read by clock
path group, leaves out.

Not run on the trials
---------------------

Besides slack, electrical and clocks, both trials had sign-off's size,
structure, equiv, crossings, placement, antenna, grid, parasitics, corners,
macros, gatesim, rtl, power, routing, sdc, constrained, exceptions and ir
checks, all passing. Neither had drc, lvs, bench, coverage or mutants, which
the closing run makes.
