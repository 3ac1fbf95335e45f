Release 1.3
===========

Release 1.3 is the layout that ``make signoff`` built from a clean checkout
of commit 275c34d at eight threads (run ``signoff-5``). It differs from
release 1.2 (commit e1e6979) in the clock trees under the roots: the core
tree's hub drives three sub-hubs, gates with light register groups drive
them directly, a stage after fill takes late delay cells and the tree
builder's late chain buffers out on the extracted routes and swaps the core
tree's remaining delay cells to ``clkbuf_1``, and the cell root is a
``mux2_8`` (run record Clock trees of release 1.3). ``scan_clk``'s
insertion in shift fell from 3.564 ns to 3.321 ns at ss, within the
specification's 3.5 ns, and the block is signed off. The RTL, the testbench,
the constraints, the pins and the scan chains are those of release 1.2.

Closing run
-----------

``make signoff`` took 80 minutes. The layout flow rebuilt the tree stage of
trial T25 and the final DEF of trial T26 bit for bit. Sign-off's verdict:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 812 s
   PASS  power        6 of 6 items passed, 1040 s
   PASS  clocks       16 of 16 items passed, 1173 s
   PASS  ir           2 of 2 items passed, 1378 s
   PASS  lvs          11 of 11 items passed, 1999 s
   PASS  drc          3 of 3 items passed, 3572 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aal5_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts on the same layout:

.. code-block:: text

   7 passed, 0 failed   (floorplan check)
   CHECK scan_shift PASS 8 chains, 13627 flip-flops, lengths core 2203/2181/2166/2226 pkt 1737/1716 cell 1310 reg 88 (final.v)
   CHECK reset_x PASS 27 control outputs known at 601 samples (rtl)
   CHECK reset_x PASS 27 control outputs known at 601 samples (build/flow/final.v)
   CHECK clock_tree PASS worst skew 0.302 ns, insertion 2.837 ns, shift arrival 0.155 ns from the core mean, scan_clk insertion 3.321 ns, skew 0.302 ns (final.def)
   CHECK hold_account PASS 677 hold cells, 3838.7 um2, 0.50% of 762830 um2 (budget 8%); crossings 0.09%, macro pins 0.00%, scan segments 0.06%, other 0.36% (final.def)
   CHECK handoff-readback PASS (0 of 13 views failed)

``make signoff`` ended without error, and ``make cell-count`` ran. The
clock-tree script's tree lines at each corner:

.. code-block:: text

   ss_100C_1v60   scan_clk  13637   3.019   3.169   3.321  0.302   3.487    3.100   3.304
   tt_025C_1v80   scan_clk  13637   1.692   1.781   1.901  0.209   1.996    1.753   1.901
   ff_n40C_1v95   scan_clk  13637   1.134   1.203   1.289  0.155   1.353    1.171   1.280
   ss_100C_1v60   core    8786   2.535   2.682   2.837  0.302   2.979    2.616   2.820
   ss_100C_1v60   cell    1310   1.803   1.837   1.868  0.066   1.962        -       -
   ss_100C_1v60   pkt     3453   2.252   2.353   2.420  0.168   2.541        -       -
   ss_100C_1v60   reg       88   2.187   2.215   2.285  0.098   2.400        -       -

Columns: clock pins, first, mean and last arrival, skew, last with the late
derate, and the macro clock pins' first and last (ns). The core tree's latest
registers set ``scan_clk``'s insertion, 0.155 ns after the core tree's mean
in shift.

While the run was in its DRC deck, a ``make`` of the picture targets from the
working checkout pointed at the run's build folder. It wrote every stage's
checksum with absolute paths, re-ran the final stage in that folder, and a
second ``make`` there put the relative paths back and re-ran the functional
ECO. Both wrote files equal bit for bit to those they replaced (``final.def``,
``final.v``, ``final_pg.v`` and ``13_eco.def`` were compared with trial T26's).
The stage outputs were then marked up to date with ``make -t``, so the
project's scripts after sign-off rebuilt nothing; the floorplan check's log
shows no stage run.

Release run
-----------

In the same checkout, with its build folder as ``make signoff`` left it, the
release bars were then applied:

.. code-block:: text

   signoff run signoff/aal5_sar.toml --release --out build/signoff/release

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  placement    4 of 4 items passed, 424 s
   PASS  antenna      1 of 1 items passed, 466 s
   PASS  crossings    12 of 12 items passed, 472 s
   PASS  bench        19 of 19 items passed, 577 s
   PASS  grid         7 of 7 items passed, 617 s
   PASS  parasitics   3 of 3 items passed, 725 s
   PASS  electrical   19 of 19 items passed, 725 s
   PASS  slack        48 of 48 items passed, 741 s
   PASS  corners      12 of 12 items passed, 747 s
   PASS  coverage     3 of 3 items passed, 831 s
   PASS  macros       11 of 11 items passed, 842 s
   PASS  gatesim      24 of 24 items passed, 850 s
   PASS  power        6 of 6 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 982 s
   PASS  routing      6 of 6 items passed, 1080 s
   PASS  exceptions   3 of 3 items passed, 1090 s
   PASS  constrained  19 of 19 items passed, 1091 s
   PASS  clocks       16 of 16 items passed, 1091 s
   PASS  sdc          24 of 24 items passed, 1092 s
   PASS  rtl          7 of 7 items passed, 1117 s
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  lvs          11 of 11 items passed, 1961 s
   PASS  drc          3 of 3 items passed, 3610 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aal5_sar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed, and the run took 60 minutes. The record check
compared 22 figures with ``runs/signoff.csv`` of the closing run and found
every one within its 2%, and the locked limits were compared (lock passed).

Figures against release 1.2
---------------------------

============================================= ================ ================
figure                                        release 1.2      release 1.3
============================================= ================ ================
``scan_clk`` insertion in shift at ss         3.564 ns         3.321 ns
``scan_clk`` insertion in shift at tt, ff     2.025, 1.355 ns  1.901, 1.289 ns
``scan_clk`` skew in shift at ss              0.361 ns         0.302 ns
shift window at ss                            0.211 ns         0.155 ns
core insertion at ss, without the derate      3.061 ns         2.837 ns
core skew at ss, macro clock pins included    0.361 ns         0.302 ns
packet, cell, reg insertion at ss             2.440, 1.963,    2.420, 1.868,
                                              2.261 ns         2.285 ns
worst clock-pin slew at tt                    139 ps           133 ps
clock network power, workload window          18.89 mW         18.06 mW
clock cells, their area                       4,525, 67,719    4,609, 62,088
                                              um2              um2
setup slack, func, ss                         +2.166 ns        +1.076 ns
worst hold or removal slack                   +0.082 ns        +0.053 ns
shift hold slack at ff                        +0.120 ns        +0.106 ns
hold-fix account                              0.78%            0.50%
power                                         107.1 mW         105.5 mW
static IR drop                                0.54%            0.54%
placed cells, without taps                    61,709           63,007
cell area                                     749,509 um2      762,830 um2
wire length                                   5.41 m           5.33 m
DRC, router violations                        0, 0             0, 0
============================================= ================ ================

Release 1.3 meets the shift insertion that release 1.2 missed, and every
other check of sign-off and of the project's scripts still passes. Setup at
ss lost 1.09 ns, on a path inside the segmenter whose launching register's
clock arrives 0.37 ns after its capturing register's on the new tree, and the
worst removal check 0.029 ns. The layout holds 1,298 more cells, mostly
placement and repair buffers from the repair after the trees.

The gates that drive their registers directly move the point at which their
enable is sampled, so ``make gate-enables`` read the enable (GATE) and scan
enable (SCE) pins of all 1,012 gates in both modes at every corner on trial
T26, whose layout the closing run rebuilt: the worst setup is +1.195 ns and
the worst hold +0.331 ns, both in the functional mode.

Hand-off views
--------------

``make signoff`` built every view of ``make handoff`` from the final layout,
and ``make handoff-check`` read each back once:

.. code-block:: text

   netlist aal5_sar.v      PASS  read_verilog: 567919 instances, 556 ports, linked
   spef aal5_sar_ss.spef   PASS  read_spef with the netlist: 63776 nets, every driver of a net annotated (796 outputs drive no load)
   sdc aal5_sar.func.sdc   PASS  plain SDC, read_sdc with the netlist in 3 sessions: clocks cell_clk core_clk pkt_clk reg_clk, no warning
   sdc aal5_sar.shift.sdc  PASS  plain SDC, read_sdc with the netlist in one session: clocks scan_clk, no warning
   lef aal5_sar.lef        PASS  read_lef and link of a one-instance top: 556 ports, 558 pins
   lib aal5_sar_ss.lib     PASS  pg_pin VDD, VSS, latency cell_clk 1.83, core_clk 2.79, pkt_clk 2.38, reg_clk 2.26 ns, ...
   gds aal5_sar.gds        PASS  top aal5_sar, 3164.80 x 2118.88 um as the LEF, labels met2 389, met3 167, met5 84
   pins aal5_sar.pins      PASS  generated by flow/handoff_views.py from the pins of build/flow/final.def; 640 pin shapes ...

Each timing view was written in a session of its own with one corner loaded,
so the fast view carries the fast corner's delays. The pin file is the same
as release 1.2's. The integration notes (``doc/integration.rst``) give the
latencies per corner, the port timing and the reference pins of this run.

Release 1.2 stays at commit e1e6979 (tag ``release-1.2``) and release 1.1 at
0c13859 (tag ``release-1.1``); each is rebuilt by ``make signoff`` in a clean
checkout of its commit.
