Hold-fix account of release 1.5
================================

The hold-fix account was taken on the final DEF of release 1.5 (run
``signoff-7``), with its scan chain file and the flow's extraction of each
corner, by ``make check-hold-account``. Every corner was timed in both modes
on those parasitics. The layout holds 958 hold and delay cells, 0.68% of its
691,685 um2 of standard cells, against the budget of 8%, so the check
passes.

.. code-block:: text

   CHECK hold_account PASS 958 hold cells, 4679.5 um2, 0.68% of 691685 um2 (budget 8%);
   crossings 0.06%, macro pins 0.00%, scan segments 0.03%, other 0.59% (final.def)

Release 1.4 (run ``signoff-6``) gave:

.. code-block:: text

   CHECK hold_account PASS 1054 hold cells, 4989.8 um2, 0.73% of 686742 um2 (budget 8%);
   crossings 0.06%, macro pins 0.02%, scan segments 0.03%, other 0.61% (final.def)

On the layout
-------------

Every cell is counted once, under the cause of its worst path over the three
corners and both modes.

=============== ====== ========= ======= ====== ========= ======= ======
cause           cells  area um2  share   cells, area um2, share,  plan
                                         1.4    1.4       1.4
=============== ====== ========= ======= ====== ========= ======= ======
crossings       97     394.1     0.06%   95     424.2     0.06%   2%
macro pins      0      0.0       0.00%   35     131.4     0.02%   2%
scan segments   51     201.4     0.03%   55     219.0     0.03%   2%
other           810    4,083.9   0.59%   869    4,215.3   0.61%   2%
total           958    4,679.5   0.68%   1,054  4,989.8   0.73%   8%
=============== ====== ========= ======= ====== ========= ======= ======

The hold area fell by 310 um2, and no cell now has its worst path at a
macro pin. The cause of each change was not traced, and the other cells were
not split again by the source of their paths in this release.

By corner and mode
------------------

A cell is needed in a session when the worst hold path through it would miss
hold without the cell's own delay. The worst hold slack is that of the whole
session.

============== ===== ========= ========= ========= ========= =========== ========== ===========
corner         mode  crossings macro     scan      other     needed      worst hold needed in
                     cells     pins      segments  cells     cells / um2 slack (ns) release 1.4
============== ===== ========= ========= ========= ========= =========== ========== ===========
ss_100C_1v60   func  0         0         0         43        43 / 430    +0.322     36 / 360
ss_100C_1v60   shift 1         0         0         44        45 / 450    +0.465     74 / 741
tt_025C_1v80   func  0         0         0         63        63 / 631    +0.169     64 / 641
tt_025C_1v80   shift 1         0         0         74        75 / 751    +0.216     11 / 110
ff_n40C_1v95   func  0         0         0         69        69 / 689    +0.091     70 / 701
ff_n40C_1v95   shift 1         0         0         76        77 / 771    +0.133     77 / 771
============== ===== ========= ========= ========= ========= =========== ========== ===========

No session needs more than 771 um2 (0.11%). The rest of the cells have slack
to spare without their delay on these parasitics. Repair placed them on
wires estimated before routing, with the margin of the flow's settings.

Macro pins
----------

The payload banks give read data after the falling edge of their clock, and
the capture registers take it at the next rising edge, so the read data has
about half a core period of hold in hand. The hold at the macros' inputs is
the smaller figure.

========================================== ============== =============== ===== ===============
macro                                      read data, ff  inputs, ff      cells inputs, ff,
                                                                                release 1.4
========================================== ============== =============== ===== ===============
``u_payload_buffer.g_bank[0].u_bank``      +6.824 ns      +0.407 ns       0     +0.400 ns
``u_payload_buffer.g_bank[1].u_bank``      +6.853 ns      +0.198 ns       0     +0.175 ns
``u_payload_buffer.g_bank[2].u_bank``      +6.815 ns      +0.194 ns       0     +0.155 ns
``u_payload_buffer.g_bank[3].u_bank``      +6.843 ns      +0.468 ns       0     +0.451 ns
``u_payload_buffer.g_bank[4].u_bank``      +6.833 ns      +0.214 ns       0     +0.221 ns
``u_payload_buffer.g_bank[5].u_bank``      +6.871 ns      +0.183 ns       0     +0.150 ns
``u_buffer_manager.g_ram[0].u_ram``        +6.826 ns      +0.159 ns       0     +0.155 ns
``u_buffer_manager.g_ram[1].u_ram``        +6.856 ns      +0.170 ns       0     +0.165 ns
``u_buffer_manager.g_ram[2].u_ram``        +6.848 ns      +0.133 ns       0     +0.155 ns
``u_buffer_manager.g_ram[3].u_ram``        +6.965 ns      +0.175 ns       0     +0.169 ns
========================================== ============== =============== ===== ===============

No hold cell has its worst path at a macro's inputs (35 in release 1.4). The
SRAM views are typical only, so every macro figure is an estimate at the
fast corner.

Earlier layouts
---------------

Layout-3 of the first sign-off was counted by an earlier script in the place
and route flow's own timer, without via resistances, and layout-4 by this
script. They are not the same layouts or parasitics as the releases, so they
are not compared cell by cell.

============================ =========== ========= ========== ======= ======
layout                       crossings   macro     scan       other   total
                                         pins      segments
============================ =========== ========= ========== ======= ======
layout-3, first sign-off     0.30%       0.00%     0.03%      1.02%   1.35%
layout-4                     0.41%       0.00%     0.03%      1.19%   1.62%
release 1.3, ``signoff-5``   0.09%       0.00%     0.06%      0.36%   0.50%
release 1.4, ``signoff-6``   0.06%       0.02%     0.03%      0.61%   0.73%
release 1.5, ``signoff-7``   0.06%       0.00%     0.03%      0.59%   0.68%
============================ =========== ========= ========== ======= ======

Open
----

The sessions' worst hold at ff is +0.091 ns in the functional mode, equal to
sign-off's worst hold or removal (``hold_slack_ns`` of ``signoff-7``), and
+0.133 ns in shift, equal to the flow's final report. The other sessions were
not compared with sign-off.

Not checked: whether each cell is still needed once its neighbours on the
same path are taken out, since a cell is judged with the others in place.
