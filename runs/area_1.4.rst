Placement and repair buffers of release 1.4
===========================================

Release 1.3 (run ``signoff-5``) carried 26,109 placement and repair buffers
(176,984 um2, 23% of the cell area without taps) against 30,705 logic cells.
Of them, 20,694 were ``rebuffer`` cells kept from timing-driven global
placement and 4,229 ``load_slew`` cells came from the repair after detailed
placement. The floor of what that placement needs, by class, is in the run
record Buffer floor of release 1.3. These trials took the rest out, with the
RTL, the constraints, the slew limit, the derates, the uncertainties and the
port budgets of release 1.3.

Causes
------

Timing-driven global placement repairs the design virtually at each timing
pass and keeps the last repair when the overflow falls below
``-keep_resize_below_overflow``, 1.0 by default. That is where the
``rebuffer`` cells came from, 9,514 nets with exactly one. With the option at 0 the placement still weights the critical
nets, and the netlist leaves it as it came in.

The design repair buffers every net that comes within its own margin of a
limit, and slews cascade. A carry chain of ``maj3`` cells fed by a 2.4 ns
input slew took a buffer on each of its fanout-1 nets, because each stage
passed the slow edge on. Sizing the drivers up first, from the earliest
arrival on, mends the nets behind them too. ``size_for_slew`` in
``flow/common.tcl`` does this ahead of every buffering repair. It takes each
driver of a signal net with a pin over 0.4 ns (the same fifth of the 0.5 ns
limit that the repair after routing keeps in hand), tries the larger cells of
its family, and keeps the smallest that brings the net under 0.4 ns, unless
the larger input pushes the net ahead of it over. Clock gates, latches, the
synchronizers' stages and fixed cells keep their cells.

The setup repair's default first sizes up every cell on a failing path (about
18,000 cells at global route) and then buffers. With its ``-few_cells`` option
(``tools/repair_options.tcl``) it took trial a10 from -1.320 ns on 34
endpoints at global route to +0.214 ns (with the margin) by resizing 53
cells and swapping the pins of one.

The repair's own trees for ``scan_en`` (14,020 sinks) and the core reset
(1,957 sinks) took 1,665 and 385 buffers. ``flow/fanout_tree.tcl`` builds
them by place before the repair instead: the sinks are cut in halves along
the longer side until a group holds at most 32 sinks within 200 um, each
group gets a ``buf_16`` at the member nearest its centre, and the buffers are
grouped the same
way (8 within 600 um, 6 within 1,200 um, 4 within 2,400 um) up to one
``buf_16`` beside the driver. The upper levels come out over the slew
target, and the repair finishes them (331 buffers on ``scan_en`` and 57 on
the reset in a10). The buffer floor's designed tree for ``scan_en`` has 539
buffers in 9 levels, so these trees are not yet as small as they can be.

Trials
------

Every trial ran the layout flow from the floorplan at eight threads on the
synthesized netlist of release 1.3, with the flow's settings of release 1.3
but for the change listed. Figures are from the cell count
(``make cell-count``) and the flow's final report on the extracted final
layout; setup is the worst at ss, hold the worst at any corner in either mode.
Trials a1 to a9 ran before the machine was replaced. Their build folders were
lost with it, so their figures are the ones read from those reports at the
time and cannot be read again.

==== =========================================== ======== ========= ======== ======== =====================================
id   change                                      buffers  area um2  setup    hold     result
==== =========================================== ======== ========= ======== ======== =====================================
1.3  release 1.3                                 26,109   762,830   +1.076   +0.053
a1   virtual repair not kept                     18,681   726,622   +1.447   +0.089   the setup repair's sizing and
                                                                                      buffering took the place of much
                                                                                      of what placement had kept
a2   a1, and no buffering in the setup repair    14,153   747,169   +0.625   +0.088   the repair ignored the option and
     after the clock tree                                                             sized up about 18,000 cells
a4   a2, fanout trees, power recovery            19,372   730,817   +1.487   +0.094   recovery took area back but the
                                                                                      setup repair buffered again
a5   fanout trees, setup repair sequence size,   19,691   735,224   +1.544   +0.093   the sequence was ignored as in a2
     unbuffer, swap
a6   a5 at placement density 0.45                --       --        --       --       global route overflowed (6 edges
                                                                                      short of tracks) and saved only
                                                                                      about 600 buffers at placement
a7   a1, fanout trees, setup repair with         15,233   690,535   +0.205   +0.093   area target met, buffers not
     ``-few_cells``
a8   a7, sizing of the drivers that fail the     13,439   699,207   +0.153   +0.090   one pass left the nets behind the
     limit, one pass                                                                  sized drivers to the repair
a9   a7, sizing of every net over 0.4 ns, up to  9,140    703,262   --       --       larger inputs pushed the nets
     three passes                                                                     ahead of them over, and those were
                                                                                      sized in turn (logic 537,000 um2)
a10  a9, but no size that pushes its input net   10,067   686,307   +0.373   +0.056   both targets met
     over 0.4 ns
a11  a10's scripts as committed (e4bf245,        10,067   686,307   +0.373   +0.056   final DEF equal to a10's
     e4dd7cb)
a12  a11, trunks routed first, tree buffers at  10,816   688,772   +0.390   +0.092   reg tree skew 0.646 ns and shift
     a member of their group, sizing keeps                                            window 0.441 ns: dropped
     gates and synchronizers, and the other
     trees' 114 gates at their registers
a13  a12 without moving the gates, registers     10,734   688,748   +0.446   +0.101   58 limit misses left to the ECO;
     not sized once the tree is built                                                 its seeded draw ended at -0.067 ns
a14  a13 with registers sized after the tree     10,097   686,742   +0.213   +0.101   all targets met; 102.41 mW
     too (ee20917, 1cfaf27)
a15  a14 with the tree builder's skew limit at   10,097   686,742   +0.213   +0.101   figures equal to a14's
     0.2 ns
==== =========================================== ======== ========= ======== ======== =====================================

Trial a3 was stopped at placement and left no figures. The final report of
a9 was not read before its folder was lost.

Trial a10
---------

The sizing passes at detailed placement sized 4,549 of 8,856 drivers over
0.4 ns, then 44 more, and left 4,255 nets to the repair. The fanout trees
took 669 buffers on ``scan_en`` and 177 on the reset net ``_02329_``, five
levels each, and the repair added 331 and 57 to them. Global route ended with
7 gcell edges over the adjusted capacity by one track each, none short of
tracks (release 1.3: none over), three at the east end of the channel beside
the packet-out FIFO (x = 2,429 um, y = 1,256 to 1,332 um) and four at
x = 980 to 994 um, y = 980 to 1,056 um. Detailed routing ended with no
violation.

The worst setup path at ss runs from ``u_timeout_scanner.tick_count[0]``
through two adder chains to ``u_buffer_manager.free_count[8]`` (+0.373 ns,
release 1.3 +1.076 ns). It crosses one net whose sinks are spread, which
took three repair buffers. The setup repair with ``-few_cells`` stops at the
flow's 0.05 ns margin and no longer buys slack with area.

.. code-block:: text

   class                           release 1.3          a10
                                   cells  area um2      cells  area um2
   logic                           30705  515031.5      30900  516629.2
   placement and repair buffers    26109  176983.5      10067   99955.9
   clock tree                       4609   62088.3       4093   60828.3
   port buffers                      409    2796.4        431    2267.2
   hold cells                        551    2581.2        615    2608.8
   delay cells                       126    1257.5        104    1029.7
   antenna buffers and diodes        335    1460.1        594    2335.9
   scan gates and tie cells          163     631.8        167     651.9
   standard cells without taps     63007  762830.4      46971  686307.0

Power in the workload window, from sign-off's power check
(``signoff run --only power`` on each layout, ``make power-classes``), with
clock gates in the clock tree and the macros at the power that sign-off
states for them:

.. code-block:: text

   class                                 release 1.3 mW    a10 mW
   logic                                          6.761     7.156
   placement and repair buffers                   8.787     6.599
   clock tree                                    18.032    17.614
   port, hold, delay and antenna cells            0.911     0.821
   macros                                        71.011    71.017
   all                                          105.501   103.207
   of it leakage                                  0.145     0.145

The clock-tree check on a10's extracted layout (``make check-clock-tree``):

.. code-block:: text

   CHECK clock_tree PASS worst skew 0.393 ns, insertion 2.822 ns, shift arrival 0.228 ns from the core mean,
     scan_clk insertion 3.313 ns, skew 0.393 ns (final.def)
   CHECK hold_account PASS 719 hold cells, 3638.5 um2, 0.53% of 686307 um2 (budget 8%)

The core tree's skew rose from 0.302 to 0.393 ns at ss and the shift window
from 0.155 to 0.228 ns, within 0.6 and 0.4 ns. The equivalence check of a10's
placed netlist against the RTL passed, and so did the floorplan check.

Clock trunks on their layers
----------------------------

The core tree's first trunk nets leave the hub side by side along the north
edge, and in release 1.3 the router laid 27 of the 87 trunk and branch nets
partly on met1 and met2 beyond 10 um of their pins, 2,311.6 um in all. The
global route had guided ``core_trunk_63_net`` on met3 for 932 um along the
north edge, yet the detailed route ran 406 um and 181 um of it on met1 in the
top cell row. The trunk rule widens met3 and met4 only and leaves met1 and
met2 at their default width, and the router takes the global route's layers
as a guide rather than a rule. Where the trunks run side by side, the wide
met3 track costs it more than the default-width met1 beside it. Each detailed
route now gives the nets of the trunk rule the layers met3 to met4 before it
starts and routes them first (``route_options`` in
``tools/route_options.tcl``), and the nets still reach their pins on the
lower layers.

``make trunk-layers`` (``checks/trunk_layers.py``) measures each net of the
trunk rule on met1 and met2 beyond 10 um of its pins in the final DEF and
fails above 10 um on any net. It fails on release 1.3's layout:

.. code-block:: text

   CHECK trunk_layers FAIL 87 nets on rule core_trunk, 2311.6 um on met1/met2 beyond 10 um of their pins,
     worst scan_clk_core_0_net 750.9 um of 939.8 um (limit 10 um)
   CHECK trunk_layers PASS 106 nets on rule core_trunk, 3.8 um on met1/met2 beyond 10 um of their pins,
     worst core_trunk_76_net 3.6 um of 1244.9 um

The second line is trial a10. Release 1.3's nets with more than 20 um there:

========================= ========= ======= ======= ===============
net                       length um met1 um met2 um beyond pins um
========================= ========= ======= ======= ===============
``scan_clk_core_0_net``   939.8     768.7   28.6    750.9
``core_trunk_63_net``     1,140.2   607.7   3.1     597.7
``core_trunk_27_net``     1,139.8   0.0     446.1   439.3
``core_trunk_32_net``     1,177.7   0.0     162.4   154.7
``core_trunk_45_net``     1,134.2   101.2   12.2    101.3
``core_trunk_10_net``     1,143.8   67.2    37.1    86.5
``core_trunk_16_net``     402.5     29.4    49.6    66.4
``core_trunk_7_net``      1,182.3   39.6    31.3    55.0
========================= ========= ======= ======= ===============

A second route draw
-------------------

The flow run again at six threads (from the floorplan, and once from the
detailed route of a10) and at four threads gave final DEFs equal to a10's
byte for byte, so a draw at another thread count moves ``scan_clk``'s shift
insertion by 0.000 ns. The router's results do not depend on its thread
count. To draw the routes anew, each trial below also ran with the detailed
router's optimization seed set (``-or_seed 11``, trials a10-seed, a13-seed,
a14-seed):

========================= ========== ========== ========== ========== ========== ==========
figure at ss              a10        a10-seed   a13        a13-seed   a14        a14-seed
========================= ========== ========== ========== ========== ========== ==========
``scan_clk`` insertion    3.313 ns   3.273 ns   3.277 ns   3.274 ns   3.240 ns   3.242 ns
core insertion            2.822 ns   2.784 ns   2.756 ns   2.758 ns   2.741 ns   2.743 ns
shift window              0.228 ns   0.192 ns   0.338 ns   0.333 ns   0.385 ns   0.385 ns
trunk nets on met1/met2   3.8 um     0.6 um     2.2 um     1.3 um     0.4 um     0.4 um
setup at ss               +0.373 ns  +0.322 ns  +0.446 ns  -0.067 ns  +0.213 ns  +0.238 ns
========================= ========== ========== ========== ========== ========== ==========

On a10 the insertion moved by 0.040 ns, more than the 0.03 ns asked for. The
trace of both latest paths (``make clock-trace``) differs in one net,
``core_trunk_50_net``, which runs from the north edge at x = 1,394 um to
``core_trunk_51`` at (1,006, 1,327) um: 1,335 um in a10 and 1,248 um in the
seeded draw, against 1,150 um between its pins. Both draws hold it on met3
and met4, and a10's detours round other nets' met4 wires at x = 1,053 um,
y = 1,472 to 1,550 um. The wide rule needs three met4 tracks side by side,
and which ones are free depended on the order in which the router took the
nets. The trunk and branch nets are now routed first (the router's
``-first_nets``, ``tools/route_options.tcl``), and from a13 on the two draws
of each trial give the same insertion within 0.003 ns.

Trial a13's seeded draw missed setup by 0.067 ns. Its functional ECO found
+0.442 ns and 62 slew and load misses, buffered them, routed 1,616 nets
again, and the longer routes cost the path from ``u_buffer_manager.phase[4]``
to ``u_buffer_manager.phy_used[26]`` 0.5 ns. Those misses came from registers
that a13 no longer sized once the tree was built. With them sized again (a14)
the ECO counts 56 slew and load misses on a14, of which a timing report
before the ECO lists 4 slew misses of at most 0.05 ns, and ends at +0.213 ns,
its seeded draw at +0.238 ns. The ECO does not time setup again after its own routes; sign-off
does.

Trial a14
---------

Trial a14 is the committed scripts at ``1cfaf27``. Against release 1.3, from
the cell count, sign-off's power check (``make power-classes``) and the
clock-tree check:

.. code-block:: text

   class                           release 1.3          a14
                                   cells  area um2      cells  area um2
   logic                           30705  515031.5      30900  516536.6
   placement and repair buffers    26109  176983.5      10097  100141.0
   clock tree                       4609   62088.3       3930   60189.0
   port buffers                      409    2796.4        435    2292.2
   hold cells                        551    2581.2        954    3993.8
   delay cells                       126    1257.5        100     996.0
   antenna buffers and diodes        335    1460.1        466    1934.4
   scan gates and tie cells          163     631.8        169     659.4
   standard cells without taps     63007  762830.4      47051  686742.5

   power, workload window (mW)     release 1.3    a14
   logic                                 6.761    7.148
   placement and repair buffers          8.787    6.602
   clock tree                           18.032   16.682
   port, hold, delay and antenna         0.911    0.962
   macros                               71.011   71.017
   all                                 105.501  102.411
   of it leakage                         0.145    0.145

   CHECK clock_tree PASS worst skew 0.403 ns, insertion 2.741 ns, shift arrival 0.385 ns from the core mean,
     scan_clk insertion 3.240 ns, skew 0.569 ns, clock-pin slew 135.1 ps at tt (clock gates 128.3 ps)

The fanout trees took 854 buffers, and the repair added 9,063 ``load_slew``
and 179 ``max_cap`` buffers by the end of the flow. Global route ended with
one gcell edge over the adjusted capacity and none short of tracks, and
detailed routing with no violation. The trunk and branch nets hold 0.4 um on
met1 and met2 beyond their pins, on ``core_trunk_77_net``.

Every limit of the clock-tree check is met, with less in hand than in
release 1.3. The reg tree's skew rose to 0.403 ns at ss (0.098 ns), and so
did the shift window, to 0.385 ns against 0.4 ns (0.155 ns), and the skew of
``scan_clk`` in shift to 0.569 ns against 0.6 ns (0.302 ns). Six registers
of the reg tree that no gate drives (the ``core_status_sync`` stages,
``host_state``, ``csr_ack`` and the register reset's synchronizer) end at
1.884 ns, and the registers behind ``u_csr_port.hold_gate`` at 2.287 ns. The
tree builder balances the ungated registers against the gates' clock pins,
not against the registers behind the gates, so the gate's delay and its own
tree remain as skew, and in shift the early branch sets the window. A limit
of 0.2 ns on the builder's skew (a15) gave the same layout. Holding the
placement's gates at their registers (a12) made the skew worse. This is
listed as open.

The setup margin at ss fell from +1.076 ns to +0.213 ns. The setup repair
with ``-few_cells`` stops at the flow's 0.05 ns margin, and nothing buys slack
with area after it.

Sign-off on the trials
----------------------

Sign-off ran its power check on a10 (103.21 mW) and a14 (102.41 mW), and
its slack, electrical, clocks, IR drop, antenna, routing and placement checks
on a11, whose final DEF equals a10's; all passed. The equivalence of a10's
placed netlist with the RTL passed, and so did the floorplan check. DRC,
LVS, the equivalence of the final netlist, the crossings, the grid and the
release bars ran only in the closing run.
