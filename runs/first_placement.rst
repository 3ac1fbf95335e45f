First placement
===============

The first runs of the layout flow placed the synthesized netlist at the RTL's
``FIFO_DEPTH`` (48) through detailed placement, timed it at the slow corner
with ideal clocks, and routed it globally to judge the channel between the bank
rows. The outline, macros, pins and grid were those of the floorplan document
throughout, and only the placement settings and one trial floorplan changed.
The first run had a netlist of 29,242 cells, the runs of the table one of
28,599.

Channel congestion
------------------

The first run placed at a target density of 0.55. Timing met (core_clk
+0.84 ns), but global routing with capacity adjustments of 0.45, 0.35, 0.1
and 0.1 on met1 to met4 overflowed along both edges of the channel:

.. code-block:: text

   met1            659489        131065           19.87%             7 /  0 / 6864
   met3            772739        176113           22.79%             1 /  0 / 2160
   Total          2936748        578607           19.70%             8 /  3 / 9452
   Tightest area (2221.8, 1228.2) (2249.4, 1255.8) um: 121% of what detailed routing can fill

The overflowing gcells held the packet-out FIFO's entries and the capture
registers' neighbours at the east end of the channel. Two causes were tried.

The first was that the FIFOs belong in the columns. Their registers were held
in inclusive regions over the west and east columns. Their read multiplexers,
which have no names to match, stayed in the channel, so every stored bit
crossed into it: at the same adjustments overflow rose to 320,615 tracks and core_clk fell to
-0.995 ns. The regions were dropped.

The second was the density. The placer spreads cells over the free area of
the bands at a lower target. The table gives the later runs, all routed with
the kit's usual adjustment of 0.2 on every layer.

============== ============ ============== ================== ================
density, gaps  core_clk WNS channel, edges  channel, tracks    bank gaps, edges
                                            over               and tracks over
============== ============ ============== ================== ================
0.55, 60 um    +1.017 ns    501            720                406 / 542
0.40, 60 um    +1.369 ns    209            221                607 / 2,191
0.30, 60 um    +0.999 ns    5              5                  406 / 550
0.40, 80 um    +1.268 ns    420            657                31 / 31
0.30, 80 um    +0.928 ns    36             44                 1 / 1
============== ============ ============== ================== ================

A density of 0.30 clears most of the channel, and is the flow's setting. A
last run at that setting, on a netlist of 28,517 cells, gave core_clk
+1.274 ns, 84 channel edges short by 76 tracks and 471 gap edges short by
654. The vertical
overflow that remains lies in the 60 um gap between banks 3 and 4, which
carries the bank address to the west-edge pins of banks 1 and 4, the wires
between the engines and the manager band, and the register read data. Gaps
of 80 um clear it. The architecture fixes the gaps at 60 um, so they are kept,
and the gap stays open for the routing stage or a change of the architecture.

Timing-driven placement
-----------------------

Timing-driven global placement buffers and sizes as it goes. At density 0.30
it gave 50,407 cells (599,022 um2) and core_clk +0.999 ns. Without it, design
repair alone gave 39,164 cells (534,439 um2) and core_clk -0.606 ns (4.7% of
the period), led by the receive FIFO's read multiplexer into
``u_reassembly.partial_crc``. Timing-driven placement is kept for its margin
before the clock tree.

Not checked
-----------

Hold, propagated clocks and the fast corner were not timed, and nothing was
routed in detail. The RAM views are typical only, so the macro paths are
estimates.
