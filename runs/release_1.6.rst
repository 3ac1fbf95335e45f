Release 1.6
===========

Release 1.6 is release 1.5's layout with a metal-only change: the peer reset
clears the write code of the receive and packet-in FIFOs at once, so that a
core reset empties both while cell_clk or pkt_clk is held still
(``runs/eco_1.6.rst``). Its RTL is ``rtl/``, release 1.5's, with the patch
``eco/fifo_reset.patch``, which ``make`` applies to a copy in
``build/eco/rtl``. Its layout is built from commit 2d328da: ``make signoff``
rebuilds release 1.5's database, checks it against the closing run of
release 1.5, carries the change onto 16 spare gates and signs off
``signoff/aal5_sar_eco.toml``.

Commits after 2d328da change only records, pictures, the pictures' make
target and the message that one case of ``make eco-stage-faults`` expects,
none of them an input of the layout.

Runs
----

============ ==================================================================
run          what it is
============ ==================================================================
signoff-8    the closing run: ``make signoff`` from a clean checkout of commit
             2d328da at eight threads, placed where the locked limits can be
             read, with ``--record``, 37 minutes
release-1.6  ``signoff run signoff/aal5_sar_eco.toml --release`` on the build of
             signoff-8, 21 minutes
signoff-7    release 1.5's closing run (commit 144dd9c), the start
============ ==================================================================

The verdicts:

.. code-block:: text

   final.def: OK
   SIGNOFF PASS aal5_sar_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aal5_sar_eco: 31 passed; not applicable: rebuilt, levels, faults

``final.def: OK`` is ``make start-check``: the final DEF that the run rebuilt
from release 1.5's scripts has the SHA-256 of ``signoff-7``'s, so the start
is release 1.5's database. The record check is not applicable in the closing
run, which writes the first rows of ``aal5_sar_eco`` to ``runs/signoff.csv``,
and the release run compares with them.

Own scripts on the ECO's layout, from the same run:

.. code-block:: text

   7 passed, 0 failed
   CHECK scan_shift PASS 8 chains, 13627 flip-flops, lengths core 2185/2189/2184/2218 pkt 1737/1716 cell 1310 reg 88 (final.v)
   CHECK reset_x PASS 27 control outputs known at 601 samples (build/eco/rtl)
   CHECK reset_x PASS 27 control outputs known at 601 samples (build/eco/layout/final.v)
   CHECK clock_tree PASS worst skew 0.319 ns, insertion 2.722 ns, shift arrival 0.188 ns from the core mean, scan_clk insertion 3.239 ns, skew 0.319 ns, clock-pin slew 139.8 ps at tt (clock gates 188.4 ps) (final.def)
   CHECK hold_account PASS 958 hold cells, 4679.5 um2, 0.68% of 691685 um2 (budget 8%); crossings 0.06%, macro pins 0.00%, scan segments 0.03%, other 0.59% (final.def)
   CHECK handoff-readback PASS (0 of 13 views failed)
   CHECK cell_count PASS final: 10062 placement and repair buffers, 691685 um2 of cells without taps (6456 um2 of them spare cells) (limits 13000 buffers, 700000 um2)
   CHECK trunk_layers PASS 102 nets on rule core_trunk, 2.7 um on met1/met2 beyond 10 um of their pins, worst core_trunk_88_net 0.9 um of 1244.7 um
   CHECK power_classes PASS 102.44 mW in the workload window, under 103 mW
   eco-tests-netlist: pass
   CHECK mask_changes PASS 53 layers compared in 208 s, differing: mcon.drawing 67/44, met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20, via2.drawing 69/44, met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20
   LEF differs: OBS met2, met3, met4

The floorplan check (``7 passed``) reads the detailed placement, which the
ECO shares with release 1.5.

Figures against release 1.5
---------------------------

Sign-off's figures of ``signoff-8`` against those of ``signoff-7``:

=========================================== ============== ==============
figure                                      release 1.5    release 1.6
=========================================== ============== ==============
setup at ss, func (ns)                      +0.299         +0.299
hold or removal, worst, ff func (ns)        +0.091         +0.091
hold at ss, func (ns)                       +0.322         +0.322
setup, shift, ss (ns)                       +21.649        +21.649
hold, shift, ff (ns)                        +0.133         +0.133
power in the workload window (mW)           102.439        102.440
clock network power (mW)                    16.775         16.776
IR drop (%)                                 0.54           0.54
cells placed                                47,941         47,941
cell area without taps (um2)                691,685        691,685
wire length (um)                            5,048,539      5,050,431
vias                                        472,063        472,207
wire capacitance at ss (pF)                 874.03         874.42
timed endpoints                             76,797         76,799
endpoints under an exception                1,014          1,018
synthesized cells (reference)               30,902         30,875
branch coverage (%)                         99.81          99.82
line coverage (%)                           100            100
mutants killed (%)                          93.3           93.3
cells added, removed, resized, moved        --             0, 0, 0, 0
nets rerouted                               --             35
=========================================== ============== ==============

The change adds 1,892 um of wire (0.04%) and 144 vias, and the wire
capacitance rises by the same share. Sign-off times two endpoints more and
counts four more under an exception, which this record has not traced to
their pins. The reference netlist has 27 fewer cells, because synthesis
restructured logic across the block for the change (``runs/eco_1.6.rst``,
Checks of the patched RTL); the layout is release 1.5's, whose cells are all
kept. Power rises by 1.2 uW, within the new wires' added capacitance.

The flow's final report on the ECO's layout differs from release 1.5's only
in the recovery and removal group of shift, by 1 to 2 ps (removal at ss
+0.633 ns against +0.635, recovery at ss +24.967 against +24.969).

Clock trees
-----------

The frozen check finds the trees' cells, places and sinks unchanged. The
own clock check gives the same lines as release 1.5's at every corner but
for the packet tree's first arrival at ff, 2 ps later (0.823 ns against
0.821), and its skew, 1 ps smaller. The trees' wires are not routed again,
so the difference is the extracted capacitance that rerouted nets beside a
packet tree wire add to it. Lines at ss (sinks, first, mean, last, skew,
derated last, macros first and last, in ns):

.. code-block:: text

   ss_100C_1v60   core    8786   2.403   2.534   2.722  0.319   2.858    2.428   2.626
   ss_100C_1v60   cell    1310   1.664   1.689   1.719  0.055   1.805        -       -
   ss_100C_1v60   pkt     3453   2.231   2.291   2.354  0.123   2.471        -       -
   ss_100C_1v60   reg       88   2.201   2.218   2.242  0.041   2.354        -       -
   tt_025C_1v80   core    8786   1.333   1.405   1.523  0.190   1.599    1.342   1.495
   tt_025C_1v80   pkt     3453   1.241   1.275   1.312  0.071   1.378        -       -
   ff_n40C_1v95   core    8786   0.886   0.950   1.030  0.144   1.082    0.896   1.018
   ff_n40C_1v95   pkt     3453   0.823   0.855   0.881  0.058   0.925        -       -
   ss_100C_1v60   scan_clk  13637   2.920   3.065   3.239  0.319   3.401    2.945   3.143
   tt_025C_1v80   scan_clk  13637   1.636   1.717   1.827  0.190   1.918    1.646   1.799
   ff_n40C_1v95   scan_clk  13637   1.093   1.161   1.237  0.144   1.299    1.104   1.225

The shift window stays at 0.188 ns at ss, the worst register clock-pin slew
at 139.8 ps and the clock gates' at 188.4 ps at tt.

Cells
-----

``make cell-count`` on the ECO's layout gives release 1.5's table, class by
class, with 16 spare cells taken and connected as the change list gives:

================================ ====== ========= ================================
class                            cells  area um2  release 1.6
================================ ====== ========= ================================
logic, scan flip-flops included  30,900 516,757   the same cells
placement and repair buffers     10,062 99,706    the same cells
clock trees                      3,951  59,179    the same cells, frozen
hold cells                       847    3,583     the same cells
delay cells                      111    1,096     the same cells
port buffers                     424    2,255     the same cells
antenna buffers and diodes       533    2,001     the same cells
scan gates and ties              167    652       the same cells
spare cells                      946    6,456     16 gates taken, 844 gates and
                                                  86 ties left
================================ ====== ========= ================================

The taken gates are one ``mux2_2``, one ``o21ai_2``, two ``and2_2`` and 12
``inv_2``, from nine groups. The other 77 groups are whole
(``runs/eco_1.6_tables.rst``, Spare cells left).

Not checked
-----------

The project's own equivalence job on the ECO's final netlist against the
patched RTL ended inconclusive after 16 minutes: it found no relation between
the registers and asks for a reset to be named, which its job file does not
do. The proof is sign-off's equiv against the reference netlist. The directed tests do not resume a held clock during the
core reset, which release 1.6's rule excludes. The hand-off Liberty views
model the functional mode only, and the SRAM views are typical only, as in
release 1.5.
