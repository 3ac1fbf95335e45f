ECO stage timing
================

The ECO stage (``flow/eco.tcl``) runs twice on the routed and extracted
layout, in shift and then in the functional mode. It repairs slew, load, hold
and, in the functional mode, setup misses with the rest of the layout locked,
and routes again the nets of the cells that it adds or changes. Up to release
1.4 it did not time its own result. On trial a13's seeded route draw it ended
at -0.067 ns of setup at ss, which only sign-off saw.

Cause
-----

The whole loss of a13's seeded draw was one stage of the path from
``u_buffer_manager.phase[4]`` to ``u_buffer_manager.phy_used[26]``: the net
``net119692``, from the repair buffer ``load_slew119692`` just north of SRAM
bank 4 to a ``nand4_2`` just south of it. Its pins are 490 um apart, and the
route goes round the bank through the 80 um gap to the west. The seeded draw
routed it 27 um longer, which took its slew from 0.393 to 0.417 ns, over the
0.4 ns that the repairs aim at (the 0.5 ns limit less the 20% margin). It
never missed the limit.

========================= ================== ======== ======= =======
layout                    driver             length   slew    slack
========================= ================== ======== ======= =======
a13, final                buf_12             945.8 um 0.390   +0.605
a13-seed, 12_balance      buf_12             973.2 um 0.417   +0.623
a13-seed, 13_eco_shift    buf_16             1,070 um 0.448   +0.476
a13-seed, final           buf_16, 8 and 4    1,026 um 0.293   -0.067
========================= ================== ======== ======= =======

The shift ECO sized the driver to buf_16, so the net lost its wire, and the
new route came back 97 um longer (0.147 ns). The functional ECO found the
driver at its largest size and split the net with a buf_8 and a buf_4, whose
own delays cost 0.597 ns. Every other stage of the path stayed within 2 ps.
The path had less slack than one such repair costs, and the ECO's own
estimate after its repair still read +0.065 ns.

The ECO also routed far more nets than it changed. It recorded the place and
cell of the PLACED cells only, so every macro, root multiplexer and other
fixed cell counted as moved, and their nets lost their wires in both modes:
1,238 of the 1,616 nets that a13-seed's functional ECO routed again, the
clock roots among them.

The release 1.4 record says that a13's 62 slew and load misses came from
registers that a13 no longer sized after the tree, and that longer routes
cost the 0.5 ns. Neither holds: the 62 pins are 31 ``buf_1`` hold buffers
that the shift ECO placed at the ``dma_out_data`` ports, at 0.50 to 0.54 ns,
and the loss came from the two buffers.

Fix
---

* The ECO records every cell, fixed ones too, so that only the nets of cells
  it adds, moves or sizes are routed again.
* On extracted routes the ECO sizes and buffers only the nets over 95% of
  the slew limit (``eco_slew_margin``), to the repairs' 0.4 ns. A net between
  0.4 and 0.475 ns keeps its driver and its wire, so it needs no margin for a
  new route.
* Each round is extracted with the flow's own extraction script and rules,
  the three corners side by side, and timed at every corner in its mode.
  While setup or hold is negative or a slew or load limit is missed, another
  round repairs on those parasitics, up to ``eco_rounds`` (3). After the
  last, the stage writes its worst paths and the nets over a limit to
  ``reports/eco_MODE_paths.txt`` and fails. Each round's slacks stand in
  ``reports/eco_MODE.txt``.
* After the design review: the nets to route again are found by comparing
  each net's pins one by one, so a pin swap of the setup repair is seen; the
  ECO sizes its own hold cells in the same round; and a hold slack under the
  flow's 0.05 ns margin starts a repair too, as a negative one did. ``make
  final`` fails on a negative slack in either mode at any corner
  (``final-slack``), since the functional pass can move the shift pass's
  hold cells.

``make eco-check`` runs the functional ECO on a built ``13_eco_shift`` with
``core_clk`` at 10 ns, which the core logic cannot meet at ss, and passes only
if the stage fails on setup with its paths. On trial b8 (the scripts of this
release, whose final DEF equals b7's byte for byte at four threads against
six), in 149 s:

.. code-block:: text

   eco func round 0 at ss: setup or recovery -2.509 ns, hold or removal 0.228 ns, 76 slew and load violations
   eco func round 1: 266 nets routed again
   eco func round 2: 4 nets routed again
   eco func round 3: 0 nets routed again
   eco func round 3 at ss: setup or recovery -2.509 ns, hold or removal 0.358 ns, 0 slew and load violations
   Error: eco.tcl, 281 eco func: negative slack after 3 rounds, see build/eco_check/reports/eco_func_paths.txt and build/eco_check/reports/eco_func.txt
   eco-check: pass, the ECO failed on setup with its worst paths

With ``ECO_CHECK_PERIOD=12.86`` (the real period) the target failed as it
must, on trial a14: ``eco-check: FAIL, the ECO met timing at 12.86 ns``. Both
were run again on trial b10 with the scripts after the review: at 10 ns
``eco-check: pass, the ECO failed on setup with its worst paths``, at 12.86 ns
``eco-check: FAIL, the ECO met timing at 12.86 ns``. ``make final-slack`` was
seen to fail on a copy of a final report with one slack made negative
(``final-slack: 1 negative figures``) and on an empty one
(``final-slack: no slack table``).

On release 1.4's routed layout, with the balance stage of
:doc:`reg_tree` (trial b3, and b3-seed with the router's seed set from the
detailed route on), the functional ECO routed 270 nets again (1,621 before)
and ended where it started, at +0.334 and +0.332 ns at ss. On trial b7, every
script of this release from the floorplan on, and on its seeded draw b7-seed:

.. code-block:: text

   mode   round corner  setup_ns   hold_ns  limits    nets
   shift      0 ss        21.639     0.238       5       0
   shift      0 ff        22.549     0.009       0       0
   shift      1 ss        21.639     0.468      76    1178
   shift      1 ff        22.549     0.136       0    1178
   func       0 ss         0.351     0.228      76       0
   func       1 ss         0.351     0.358       0     266
   func       1 tt         4.763     0.171       0     266
   func       1 ff         5.055     0.094       0     266

========================= ============= ============= ============= ============= =============
figure                    a14           b3            b3-seed       b7            b7-seed
========================= ============= ============= ============= ============= =============
setup at ss, final        +0.213 ns     +0.334 ns     +0.332 ns     +0.351 ns     +0.349 ns
nets routed again         2,742, 1,621  1,071, 270    1,081, 268    1,178, 266    1,178, 260
(shift, functional)
========================= ============= ============= ============= ============= =============

Both draws of b7 end at setup not negative, and the setup repair keeps
``-few_cells``. The shift pass ends with 76 slew misses at ss, on the
one-drive hold buffers that its own hold repair put at the ``dma_out_data``
ports. A round repeats only on a negative slack, so the functional pass
mends them, which is most of its 266 nets. That is left as it is and listed.

Closing run
-----------

On the closing run ``signoff-7`` (commit 144dd9c, the layout of trial b12)
the shift pass started on a hold of +0.016 ns at ff, under the margin, and
the functional pass on +0.047 ns of removal at ff:

.. code-block:: text

   mode   round corner  setup_ns   hold_ns  limits    nets
   shift      0 ff        22.550     0.016       0       0
   shift      1 ff        22.551     0.133       0    1564
   func       0 ss         0.298     0.228       0       0
   func       0 ff         5.057     0.047       0       0
   func       1 ss         0.298     0.320       0      16
   func       1 ff         5.057     0.094       0      16

Sign-off's setup at ss on that layout is +0.299 ns, and on the seeded draw of
the same scripts (trial b12-seed) the flow's final report gives +0.320 ns.

Not checked
-----------

``make eco-check`` exercises a setup failure of the functional pass only. A
hold failure, a failing shift pass and an extraction that writes no SPEF were
not run through the stage; the last was tried only on the extraction
pipeline alone, with a bad rules file. A pin swap was not seen in any run, so
the pin-by-pin comparison has not yet met one. The ECO's own extraction was
compared with the flow's on trial a14 (equal but for the date line), not on
later trials.
