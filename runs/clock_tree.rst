Clock trees and core insertion
==============================

The four functional trees were built from their root multiplexers on the
placement of `Placement with 80 um bank gaps`. Skew met the 0.6 ns limit in
every domain at once, and the cell, packet and register trees stayed near
2 to 3 ns of insertion at the slow corner. The core tree did not meet the
3.5 ns insertion limit at the slow corner in any of three attempts, and stays
open with its best figure below. For the first three attempts, insertion is
the latest arrival at a register or macro clock pin, from the clock port, with
the 5% late derate. From the fourth attempt on, it is the tree's own figure
without the derate, as the plan defines it and chip integration balances it,
with the derated figure beside it, so the first three read about 5% higher.

Stock tree
----------

The tree builder balanced the core tree to 0.4 ns with every root fixed at its
pin. Its own report of the first build gave the core tree a latency of 4.42
to 4.62 ns at the slow corner, a skew of 0.20 ns and 392 mm of wire, and had
the core clock reach a clock gate 1.05 ns before its last register (the lines
are in the tools' log excerpts, under Clock tree). The paths to the latest sinks held weak cells of fanout one (``buf_1``,
``buf_2``), which pad them to the deepest branch. The deepest branches ran
behind the entry gates of the packet-out FIFO: each entry's 56 registers lie
along the FIFO's bits, 1.6 mm apart, so each gate needed a tree of three
levels of its own.

Gates copied by location
------------------------

Each clock gate was copied once for every cluster of its registers within
200 um, 2,085 copies of 283 gates, so that every copy drove its registers
directly. Clock wire fell from 400 mm to 263 mm, but the tree builder padded
the rest of the tree to the new gates, and the enable of each gate now fanned
out to up to 16 copies, with slews of 16 ns before repair.

Own trunk
---------

A trunk of 37 ``clkbuf_16`` was built by script as an H-tree of two levels
of four from the core's middle, on double-width wires, with 16 taps and a
tree below each tap, together with the gate copies. Insertion fell, but the
taps' trees were built one by one and not balanced against each other, and
each trunk stage that drove a branch of over a millimetre took 0.5 to 0.9 ns
at the slow corner.

============================ =========================== =========== ============
attempt                      core arrival, ss, estimate  core skew   clock wire
============================ =========================== =========== ============
stock tree                   4.63 to 4.97 ns             0.34 ns     400 mm
gates copied by location     4.74 to 5.01 ns             0.27 ns     263 mm
own trunk and gate copies    3.65 to 4.57 ns             0.93 ns     not measured
============================ =========================== =========== ============

Cause
-----

The farthest core sink lies 3.1 mm from the ``core_clk`` pin. A ``clkbuf_16``
that drives a millimetre of met3 takes 0.45 ns at the slow corner, so the
trunk alone takes about 1.4 ns to the far corners. The port's driver and the
root multiplexer add 0.5 ns, and four or five levels of fanout to 8,786 sinks
and a clock gate about 1.6 ns. That is 3.5 ns before any balancing, which a
tree of equal arrivals always adds. The limit of 3.5 ns can be met at the
slow corner only with a shorter distance from the root to the farthest sink,
that is, a smaller die or a root nearer its middle.

The stock tree is kept, with the fewest cells and the best skew. Its figures on
the routed layout, from the flow's own timing of each corner:

======== ========= ========= ========= ========= =========
domain   corner    min ns    mean ns   max ns    skew ns
======== ========= ========= ========= ========= =========
core     ss        4.439     4.860     5.140     0.700
core     tt        2.385     2.608     2.739     0.354
core     ff        1.568     1.714     1.779     0.211
cell     ss        2.005     2.072     2.116     0.111
pkt      ss        2.749     2.832     2.927     0.178
reg      ss        2.162     2.202     2.234     0.072
======== ========= ========= ========= ========= =========

Core insertion at the slow corner stays open at 5.14 ns against 3.5 ns. It
meets at the typical and fast corners. In this last layout the core tree's
skew at the slow corner, with the macro clock pins, also came out at 0.70 ns
against 0.6 ns. The tree builder reported 0.15 ns on placement estimates,
and the layout before it, with the same tree settings, had 0.43 ns after
routing, so the skew is open too, with its cause not yet found. The RAM views are typical only, so the
arrivals at the macros are estimates.

Designed trunk and FIFO regions
-------------------------------

The fourth attempt changed the placement and the tree. The storage of each
FIFO was held in a region beside its pins, and the core tree was built as
`Core clock tree` in the floorplan document describes: a trunk of
``clkbuf_16`` paths to 8 taps, trees from the tree builder below the taps and
the leaf cells, 88 gate copies and padding at every leaf. The figures are from
``checks/clock_tree.py`` on placement estimates at the tree stage, without
derates, with the latest arrival under the 5% late derate beside them. Both
trees of the FIFO placement were built on the same detailed placement.

=================== ====== ======= ======= ======= ====== =========
tree, placement     corner min ns  mean ns max ns  skew   max, late
                                                   ns     derate ns
=================== ====== ======= ======= ======= ====== =========
stock, no regions   ss     4.591   4.972   5.177   0.585  5.435
stock, no regions   tt     2.560   2.792   2.908   0.349  3.054
stock, no regions   ff     1.727   1.904   1.990   0.262  2.089
stock, regions      ss     4.520   4.926   7.755   3.235  8.143
stock, regions      tt     2.559   2.791   4.418   1.859  4.639
stock, regions      ff     1.761   1.925   3.019   1.257  3.169
designed, regions   ss     4.758   4.904   5.109   0.350  5.364
designed, regions   tt     2.657   2.764   2.901   0.245  3.046
designed, regions   ff     1.792   1.889   1.993   0.201  2.093
=================== ====== ======= ======= ======= ====== =========

On the regions the tree builder alone left the entries of
``u_pkt_out_fifo`` up to 7.76 ns late (``gen_entry[1]``). Its own report gave
the core tree 4.10 to 6.51 ns and a skew of 2.41 ns, and had the core clock
reach a clock gate 3.87 ns before its last register.

The designed tree is better than the stock one on the same placement at every
corner, in insertion and in skew, and also better than the stock tree without
the regions, so the flow builds it. Its trunk reaches the taps in 2 to 4
stages, 24 cells in all, and the input of the farthest tap cell at 2.05 ns,
near the floor of 2.1 ns. The loss is below the taps. A leaf's own tree
takes 0.2 to 1.3 ns from its clock input to its registers, and the trees from
the taps to the leaf cells up to 1.1 ns, so the padding that balances every
leaf to the latest took 3,022 ``clkbuf_2`` cells. The latest leaves are the
table-row gates of ``u_buffer_manager``.

Core insertion at the slow corner stays open at 5.11 ns against 3.5 ns. It
meets at the typical and fast corners. The trees below the taps take 2.75 ns
where the floor allows 1.3 ns, so the next step is there: fewer, larger
leaves with their registers placed together, and taps nearer their leaves.

With the regions the packet tree's skew rose to 0.98 ns at the slow corner
(0.24 ns without them), since ``u_pkt_in_fifo`` is written on ``pkt_clk``.
This is open. Not run: global routing, repair and the stages after it, so no
figure here rests on global routes or extracted wires. The SRAM views are
typical only, so every arrival at a macro clock pin is an estimate.

Routed
------

The designed tree was first taken to routing on the placement with regions
for ``u_tx_fifo`` and ``u_pkt_out_fifo``. Three faults stopped or threatened
it at the tree stage, and were fixed in the tree script.

* ``check_placement`` failed with ``Overlap check failed (1)`` on
  ``TAP_TAPCELL_ROW_2_3_39917``. The root multiplexer was resized to
  ``mux2_8`` while fixed, and its wider cell covered that tap cell, which
  legalization cannot move. It is now placed again at its new width before it
  is fixed. The 703 um displacement came from the padding cells, which were
  placed on top of each other at their leaf cells.
* The tree stage added 80,200 um2 (699,331 to 779,526 um2 of movable area).
  The tree builder had built the tap and leaf nets in one call, each net on its
  own, so 3,866 ``clkbuf_2`` had to pad every leaf to the latest of 389, on
  top of 3,142 cells of the builder's own. The leaf trees are now built first
  and held, the builder balances each tap tree on the arrival behind its
  leaves, and delay cells go only at the 8 tap cells and at leaves still more
  than 0.2 ns early, ``clkdlybuf4s50_1`` while a whole one fits.
* The trunk rule went to every net that drove only tree cells, 3,656 nets.
  It now goes to the root net and the nets of the trunk cells, 24 nets.

=================================== ================ ================
tree stage, FIFO regions            before           after
=================================== ================ ================
movable area added by the trees     80,200 um2       63,900 um2
delay cells of the core tree        3,866            303
cells of the builder, core tree     3,142            about 1,980
nets with the trunk rule            3,656            24
core arrival at ss, estimate, ns    4.758 to 5.109   4.459 to 4.786
core skew at ss                     0.350 ns         0.327 ns
``check_placement``                 failed           passed
=================================== ================ ================

The placement with regions then failed global routing, which is not a fault
of the tree. Repair left 5,489 gcell edges over capacity (3,591 before it),
and the router's report named the tightest area at (3105.0, 1780.2) um at
153% of what detailed routing can fill. The crowded gcells lie in the
``u_pkt_out_fifo`` region, and the nets through them are the entries' word
nets and the leaf trees of their gates. The designed tree was therefore
routed on the placement without regions, which is the stock run's own, and
both runs went to the final layout with no router DRC violation.

The core tree's arrivals follow. At the tree stage and on the final layout
they are from ``checks/clock_tree.py``, on placement estimates and on the
extracted SPEF, without derates and with the latest arrival under the 5% late
derate. At global routing they are from the flow's own report, whose arrivals
all carry the late derate.

=========== ======== ====== ======= ======= ======= ====== =========
stage       tree     corner min ns  mean ns max ns  skew   max, late
                                                    ns     derate ns
=========== ======== ====== ======= ======= ======= ====== =========
tree        stock    ss     4.481   4.673   4.877   0.396  5.121
tree        designed ss     4.203   4.356   4.526   0.323  4.752
tree        stock    tt     2.566   2.659   2.771   0.205  2.910
tree        designed tt     2.402   2.487   2.597   0.195  2.727
tree        stock    ff     1.774   1.837   1.914   0.140  2.010
tree        designed ff     1.639   1.701   1.784   0.145  1.873
global      stock    ss     4.737   4.943   5.217   0.479  5.217
global      designed ss     4.219   4.432   4.734   0.516  4.734
global      stock    tt     2.704   2.806   2.949   0.245  2.949
global      designed tt     2.401   2.522   2.732   0.331  2.732
global      stock    ff     1.859   1.930   2.023   0.164  2.023
global      designed ff     1.639   1.721   1.879   0.240  1.879
final       stock    ss     4.238   4.419   4.667   0.429  4.900
final       designed ss     3.828   4.025   4.266   0.438  4.479
final       stock    tt     2.349   2.456   2.566   0.217  2.694
final       designed tt     2.129   2.249   2.418   0.289  2.539
final       stock    ff     1.551   1.633   1.692   0.141  1.776
final       designed ff     1.426   1.505   1.625   0.198  1.706
=========== ======== ====== ======= ======= ======= ====== =========

============================================ ============== ==============
final layout, no regions                     stock          designed
============================================ ============== ==============
movable area added by the trees              37,611 um2     68,133 um2
core tree cells                              2,468          2,736
core tree area                               21,939 um2     50,259 um2
global route, edges over before repair       1              0
global route, edges over after repair        2 (adjusted)   0
setup WNS, worst clock (core_clk, ss)        +1.179 ns      +1.990 ns
hold WNS, both modes, all corners            +0.100 ns      +0.133 ns
cell, pkt, reg max arrival at ss             1.95, 2.83,    2.39, 2.57,
                                             2.42 ns        2.03 ns
router DRC violations                        0              0
============================================ ============== ==============

On routed and extracted wires the designed tree reaches the core registers
0.40 ns earlier at ss than the stock tree. Its skew is 0.01 ns larger at ss,
0.07 ns at tt and 0.06 ns at ff, all within the 0.6 ns limit. The setup slack
of ``core_clk`` at ss grows by 0.81 ns. The cost is area. The tree builder
drives the tap and leaf nets mostly with cells of drive 12 and 16, 813 of them
``clkinv_16`` (1,396 cells and 36,088 um2 in all, against 421 cells and
7,634 um2 in the stock tree). Limiting the builder to ``clkbuf_4`` and
``clkbuf_8`` for the core tree saved 12,900 um2 at the tree stage, but the
arrival that the leaves were balanced to rose from 4.48 to 5.06 ns at ss, so
it was not kept.

Core insertion at ss stays open at 4.27 ns against 3.5 ns. Not checked: a
sign-off run on either layout, the hold-cell account and the scan shift
simulation of the designed layout, and global routing of the regions with a
lower density. The figures of each tree come from one run. The SRAM views
are typical only, so the arrivals at the macro clock pins are estimates.
