Hold-fix account of layout-4
============================

The hold-fix account was taken on the final DEF of layout-4 (row
``layout-4`` of ``runs.csv``, `Sign-off timing of the routed layout`), with
its scan chain file, by ``make check-hold-account FLOW_BUILD=build/layout4``
in about four minutes on three threads.
Each corner was extracted in OpenROAD with the kit's calibre rules and the
via resistances of the sign-off checks document (`Hold-fix account`), and
timed in both modes on those parasitics. The layout holds 1,464 hold and
delay cells, 1.62% of its 721,292 um2 of standard cells, against the budget
of 8%, so the check passes.

.. code-block:: text

   CHECK hold_account PASS 1464 hold cells, 11712.5 um2, 1.62% of 721292 um2 (budget 8%);
   crossings 0.41%, macro pins 0.00%, scan segments 0.03%, other 1.19% (final.def)

On the layout
-------------

Every cell is counted once, under the cause of its worst path over the three
corners and both modes.

=============== ====== ========= ======= ======
cause           cells  area um2  share   plan
=============== ====== ========= ======= ======
crossings       359    2,960.3   0.41%   2%
macro pins      0      0.0       0.00%   2%
scan segments   40     198.9     0.03%   2%
other           1,065  8,553.2   1.19%   2%
total           1,464  11,712.5  1.62%   8%
=============== ====== ========= ======= ======

The crossings are the 224 delay cells that the ECO puts in front of paths
between two trees in shift and 135 hold cells of the repair, all but one of
them on shift paths. Of the 1,065 other cells, 465 are on paths from input
ports, 288 of those from the DMA bus (``dma_in_data``). Most of the rest are
on paths within one domain that end in the DMA stages, the packet input port
and the register port. The delay cells among them are port and repair
buffers that the hold repair resized.

By corner and mode
------------------

A cell is needed in a session when the worst hold path through it would miss
hold without the cell's own delay. The worst hold slack is that of the whole
session.

============== ===== ========= ========= ========= ========= =========== ==========
corner         mode  crossings macro     scan      other     needed      worst hold
                     cells     pins      segments  cells     cells / um2 slack (ns)
============== ===== ========= ========= ========= ========= =========== ==========
ss_100C_1v60   func  0         0         0         0         0 / 0       +0.309
ss_100C_1v60   shift 0         0         1         18        19 / 190    +0.544
tt_025C_1v80   func  0         0         0         0         0 / 0       +0.148
tt_025C_1v80   shift 4         0         1         6         11 / 110    +0.242
ff_n40C_1v95   func  0         0         0         0         0 / 0       +0.089
ff_n40C_1v95   shift 15        0         1         62        78 / 781    +0.121
============== ===== ========= ========= ========= ========= =========== ==========

Only shift needs hold cells on this layout, most of them at the fast corner,
and no more than 781 um2 (0.11%) at any corner. The rest of the cells have
slack to spare without their delay on these parasitics. They were placed by
repair on wires estimated before routing, with the margin of the flow's
settings.

Macro pins
----------

The payload banks give read data after the falling edge of their clock, and
the capture registers take it at the next rising edge, so the read data has
about half a core period of hold in hand. The hold at the macros' inputs is
the smaller figure. No hold cell has its worst path at a macro.

========================================== ============== =============== =====
macro                                      read data, ff  inputs, ff      cells
========================================== ============== =============== =====
``u_payload_buffer.g_bank[0].u_bank``      +6.557 ns      +0.400 ns       0
``u_payload_buffer.g_bank[1].u_bank``      +6.619 ns      +0.237 ns       0
``u_payload_buffer.g_bank[2].u_bank``      +6.641 ns      +0.312 ns       0
``u_payload_buffer.g_bank[3].u_bank``      +6.531 ns      +0.450 ns       0
``u_payload_buffer.g_bank[4].u_bank``      +6.621 ns      +0.222 ns       0
``u_payload_buffer.g_bank[5].u_bank``      +6.612 ns      +0.267 ns       0
``u_buffer_manager.g_ram[0].u_ram``        +6.565 ns      +0.241 ns       0
``u_buffer_manager.g_ram[1].u_ram``        +6.669 ns      +0.209 ns       0
``u_buffer_manager.g_ram[2].u_ram``        +6.646 ns      +0.270 ns       0
``u_buffer_manager.g_ram[3].u_ram``        +6.604 ns      +0.281 ns       0
========================================== ============== =============== =====

The SRAM views are typical only, so every macro figure is an estimate at the
fast corner.

Against the first sign-off
--------------------------

The first sign-off counted 1.35% on layout-3 with the earlier script, which
timed in the place-and-route flow's own timer on its own extraction without
via resistances. That figure and this one are not from the same layout or
the same parasitics, so they are not compared cell by cell.

============================ =========== ========= ========== ======= ======
layout                       crossings   macro     scan       other   total
                                         pins      segments
============================ =========== ========= ========== ======= ======
layout-3, first sign-off     0.30%       0.00%     0.03%      1.02%   1.35%
layout-4, this record        0.41%       0.00%     0.03%      1.19%   1.62%
============================ =========== ========= ========== ======= ======

Open
----

The sessions' worst hold in shift is +0.242 ns at tt_025C_1v80 and +0.121 ns
at ff_n40C_1v95, where `Sign-off timing of the routed layout` reports
-0.211 ns and -0.209 ns for the same layout from the sign-off command. The
parasitics are now extracted as sign-off extracts them, so the difference
lies in how the two runs set up the timing, and it is not yet explained.
Until it is, the per-session columns above can miss cells that sign-off
would need, while the total hold-cell area does not depend on it.

Not checked: whether each cell is still needed once its neighbours on the
same path are taken out, since a cell is judged with the others in place.
