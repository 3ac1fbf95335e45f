Hold-fix account of release 1.4
================================

The hold-fix account was taken on the final DEF of release 1.4 (run
``signoff-6``), with its scan chain file and the flow's extraction of each
corner, by ``make check-hold-account`` at two threads, in about five minutes.
Every corner was timed in both modes on those parasitics. The layout holds
1,054 hold and delay cells, 0.73% of its 686,742 um2 of standard cells,
against the budget of 8%, so the check passes.

.. code-block:: text

   CHECK hold_account PASS 1054 hold cells, 4989.8 um2, 0.73% of 686742 um2 (budget 8%);
   crossings 0.06%, macro pins 0.02%, scan segments 0.03%, other 0.61% (final.def)

Release 1.3 (run ``signoff-5``) was counted again by the same script on its
own final DEF and parasitics, and the result equals the line of its closing
run (``runs/release_1.3.rst``):

.. code-block:: text

   CHECK hold_account PASS 677 hold cells, 3838.7 um2, 0.50% of 762830 um2 (budget 8%);
   crossings 0.09%, macro pins 0.00%, scan segments 0.06%, other 0.36% (final.def)

On the layout
-------------

Every cell is counted once, under the cause of its worst path over the three
corners and both modes.

=============== ====== ========= ======= ====== ========= ======= ======
cause           cells  area um2  share   cells, area um2, share,  plan
                                         1.3    1.3       1.3
=============== ====== ========= ======= ====== ========= ======= ======
crossings       95     424.2     0.06%   146    653.1     0.09%   2%
macro pins      35     131.4     0.02%   3      11.3      0.00%   2%
scan segments   55     219.0     0.03%   118    452.9     0.06%   2%
other           869    4,215.3   0.61%   410    2,721.4   0.36%   2%
total           1,054  4,989.8   0.73%   677    3,838.7   0.50%   8%
=============== ====== ========= ======= ====== ========= ======= ======

The share is of each layout's own standard-cell area without taps, which fell
from 762,830 um2 to 686,742 um2, so the same hold area weighs more in
release 1.4. The hold area grew by 1,151 um2. Other causes took 1,494 um2
more, and crossings and scan segments together 463 um2 less.
Of the 869 other cells, 362 are on paths from the DMA bus (``dma_in_data``),
211 on paths from the other input ports and 286 on paths to output ports.
Ten lie on paths inside one domain. The crossings are 76 cells in front of
the first stage of a synchronizer and 19 on shift paths between two trees.

By corner and mode
------------------

A cell is needed in a session when the worst hold path through it would miss
hold without the cell's own delay. The worst hold slack is that of the whole
session.

============== ===== ========= ========= ========= ========= =========== ========== ===========
corner         mode  crossings macro     scan      other     needed      worst hold needed in
                     cells     pins      segments  cells     cells / um2 slack (ns) release 1.3
============== ===== ========= ========= ========= ========= =========== ========== ===========
ss_100C_1v60   func  0         0         0         36        36 / 360    +0.386     0 / 0
ss_100C_1v60   shift 1         0         0         73        74 / 741    +0.423     78 / 781
tt_025C_1v80   func  0         0         0         64        64 / 641    +0.185     70 / 701
tt_025C_1v80   shift 0         0         0         11        11 / 110    +0.238     101 / 1,011
ff_n40C_1v95   func  0         0         0         70        70 / 701    +0.100     72 / 721
ff_n40C_1v95   shift 2         0         0         75        77 / 771    +0.129     113 / 1,130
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
                                                                                release 1.3
========================================== ============== =============== ===== ===============
``u_payload_buffer.g_bank[0].u_bank``      +6.803 ns      +0.400 ns       0     +0.393 ns
``u_payload_buffer.g_bank[1].u_bank``      +6.873 ns      +0.175 ns       6     +0.174 ns
``u_payload_buffer.g_bank[2].u_bank``      +6.898 ns      +0.155 ns       0     +0.201 ns
``u_payload_buffer.g_bank[3].u_bank``      +6.868 ns      +0.451 ns       0     +0.417 ns
``u_payload_buffer.g_bank[4].u_bank``      +6.855 ns      +0.221 ns       0     +0.253 ns
``u_payload_buffer.g_bank[5].u_bank``      +6.848 ns      +0.150 ns       10    +0.165 ns
``u_buffer_manager.g_ram[0].u_ram``        +6.843 ns      +0.155 ns       19    +0.171 ns
``u_buffer_manager.g_ram[1].u_ram``        +6.827 ns      +0.165 ns       0     +0.189 ns
``u_buffer_manager.g_ram[2].u_ram``        +6.847 ns      +0.155 ns       0     +0.136 ns
``u_buffer_manager.g_ram[3].u_ram``        +6.877 ns      +0.169 ns       0     +0.178 ns
========================================== ============== =============== ===== ===============

The 35 cells under macro pins have their worst path at the inputs of three
macros, none of them needed in any session. Release 1.3 had 3 such cells, all
at payload bank 1. The SRAM views are typical only, so every macro figure is
an estimate at the fast corner.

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
============================ =========== ========= ========== ======= ======

Open
----

The sessions' worst hold matches the flow's final report within 1 ps in the
functional mode and at ff in shift. In shift at ss the sessions read
+0.423 ns where the flow's report reads +0.488 ns, and at tt +0.238 ns
against +0.223 ns. The cause was not looked into, and sign-off's hold on
this layout was not compared.

Not checked: whether each cell is still needed once its neighbours on the
same path are taken out, since a cell is judged with the others in place.
