Release 1.5
===========

Release 1.5 is the layout that ``make signoff`` built from a clean checkout
of commit 144dd9c at eight threads (run ``signoff-7``). It differs from
release 1.4 (commit 1cfaf27) in the clock trees' balancing, the ECO stage and
a set of spare cells. The balance stage sizes the cell, packet and reg
trees' cells on the extracted routes instead of taking out chain buffers, a
tree that arrives late in shift gives back a level of buffers, and the core
tree's delay cells above its latest registers keep ``clkbuf_2``
(``runs/reg_tree.rst``). The ECO stage extracts and times each round of its
own routes at every corner, repeats while a slack is negative or a limit is
missed, and fails after its third round (``runs/eco_timing.rst``). A spare
stage places 86 groups of ten gates and a tie cell (``runs/spare_cells.rst``).
The RTL, the testbench, the constraints, their limits and margins, the pins
and the scan ports are those of release 1.4.

Closing run
-----------

``make signoff`` took 33 minutes. The checkout stood where the locked limits
could be read, so its lock check compared them. The layout flow rebuilt
trial b12's final DEF byte for byte (``runs/runs.csv``, row ``late-b12``, run
at six threads). Sign-off's verdict:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        48 of 48 items passed, 366 s
   PASS  power        6 of 6 items passed, 481 s
   PASS  clocks       16 of 16 items passed, 530 s
   PASS  ir           2 of 2 items passed, 631 s
   PASS  lvs          11 of 11 items passed, 793 s
   PASS  drc          3 of 3 items passed, 1370 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=102.44 period_ns=12.86 setup_slack_ns=0.29932 hold_slack_ns=0.091086 ...
   SIGNOFF PASS aal5_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts on the same layout:

.. code-block:: text

   7 passed, 0 failed   (floorplan check)
   CHECK scan_shift PASS 8 chains, 13627 flip-flops, lengths core 2185/2189/2184/2218 pkt 1737/1716 cell 1310 reg 88 (final.v)
   CHECK reset_x PASS 27 control outputs known at 601 samples (rtl)
   CHECK reset_x PASS 27 control outputs known at 601 samples (build/flow/final.v)
   CHECK clock_tree PASS worst skew 0.319 ns, insertion 2.722 ns, shift arrival 0.188 ns from the core mean, scan_clk insertion 3.239 ns, skew 0.319 ns, clock-pin slew 139.8 ps at tt (clock gates 188.4 ps) (final.def)
   CHECK hold_account PASS 958 hold cells, 4679.5 um2, 0.68% of 691685 um2 (budget 8%); crossings 0.06%, macro pins 0.00%, scan segments 0.03%, other 0.59% (final.def)
   CHECK handoff-readback PASS (0 of 13 views failed)
   CHECK cell_count PASS final: 10062 placement and repair buffers, 691685 um2 of cells without taps (6456 um2 of them spare cells) (limits 13000 buffers, 700000 um2)
   CHECK trunk_layers PASS 102 nets on rule core_trunk, 2.7 um on met1/met2 beyond 10 um of their pins, worst core_trunk_88_net 0.9 um of 1244.7 um
   CHECK power_classes PASS 102.44 mW in the workload window, under 103 mW

The clock-tree script's tree lines, per corner (columns: clock pins, first,
mean and last arrival, skew, last with the late derate, and the macro clock
pins' first and last, ns):

.. code-block:: text

   ss_100C_1v60   core    8786   2.403   2.534   2.722  0.319   2.858    2.428   2.626
   ss_100C_1v60   cell    1310   1.664   1.689   1.719  0.055   1.805        -       -
   ss_100C_1v60   pkt     3453   2.231   2.291   2.354  0.123   2.471        -       -
   ss_100C_1v60   reg       88   2.201   2.218   2.242  0.041   2.354        -       -
   tt_025C_1v80   core    8786   1.333   1.405   1.523  0.190   1.599    1.342   1.495
   tt_025C_1v80   cell    1310   0.906   0.928   0.954  0.048   1.002        -       -
   tt_025C_1v80   pkt     3453   1.241   1.275   1.312  0.071   1.378        -       -
   tt_025C_1v80   reg       88   1.206   1.219   1.238  0.031   1.300        -       -
   ff_n40C_1v95   core    8786   0.886   0.950   1.030  0.144   1.082    0.896   1.018
   ff_n40C_1v95   cell    1310   0.599   0.627   0.650  0.051   0.683        -       -
   ff_n40C_1v95   pkt     3453   0.821   0.855   0.881  0.059   0.925        -       -
   ff_n40C_1v95   reg       88   0.795   0.805   0.815  0.020   0.856        -       -
   ss_100C_1v60   scan_clk  13637   2.920   3.065   3.239  0.319   3.401    2.945   3.143
   tt_025C_1v80   scan_clk  13637   1.636   1.717   1.827  0.190   1.918    1.646   1.799
   ff_n40C_1v95   scan_clk  13637   1.093   1.161   1.237  0.144   1.299    1.104   1.225

and release 1.4's (``signoff-6``):

.. code-block:: text

   ss_100C_1v60   core    8786   2.403   2.557   2.741  0.338   2.878    2.476   2.603
   ss_100C_1v60   cell    1310   1.729   1.746   1.771  0.043   1.860        -       -
   ss_100C_1v60   pkt     3453   2.127   2.218   2.277  0.150   2.391        -       -
   ss_100C_1v60   reg       88   1.884   2.210   2.287  0.403   2.401        -       -
   tt_025C_1v80   core    8786   1.335   1.419   1.531  0.197   1.608    1.375   1.460
   tt_025C_1v80   cell    1310   0.935   0.957   0.990  0.055   1.039        -       -
   tt_025C_1v80   pkt     3453   1.185   1.220   1.257  0.071   1.319        -       -
   tt_025C_1v80   reg       88   1.033   1.197   1.240  0.207   1.302        -       -
   ff_n40C_1v95   core    8786   0.896   0.960   1.037  0.141   1.089    0.929   0.994
   ff_n40C_1v95   cell    1310   0.622   0.641   0.669  0.047   0.702        -       -
   ff_n40C_1v95   pkt     3453   0.797   0.820   0.847  0.050   0.889        -       -
   ff_n40C_1v95   reg       88   0.681   0.788   0.819  0.138   0.860        -       -
   ss_100C_1v60   scan_clk  13637   2.671   3.050   3.240  0.569   3.402    2.975   3.102
   tt_025C_1v80   scan_clk  13637   1.482   1.706   1.825  0.343   1.916    1.668   1.754
   ff_n40C_1v95   scan_clk  13637   0.987   1.154   1.239  0.251   1.300    1.131   1.196

In shift, against the mean of the core tree's registers at ss, the trees
span -0.131 to +0.188 ns (core), -0.035 to +0.020 ns (cell), +0.002 to
+0.125 ns (packet) and -0.032 to +0.009 ns (reg); in release 1.4 the reg
tree reached -0.385 ns.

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
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 55 s
   PASS  crossings    12 of 12 items passed, 106 s
   PASS  bench        19 of 19 items passed, 205 s
   PASS  placement    4 of 4 items passed, 210 s
   PASS  antenna      1 of 1 items passed, 227 s
   PASS  parasitics   3 of 3 items passed, 278 s
   PASS  electrical   19 of 19 items passed, 281 s
   PASS  grid         7 of 7 items passed, 281 s
   PASS  corners      12 of 12 items passed, 282 s
   PASS  slack        48 of 48 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 335 s
   PASS  macros       11 of 11 items passed, 354 s
   PASS  power        6 of 6 items passed, 393 s
   PASS  routing      6 of 6 items passed, 421 s
   PASS  gatesim      24 of 24 items passed, 424 s
   PASS  exceptions   3 of 3 items passed, 450 s
   PASS  constrained  19 of 19 items passed, 450 s
   PASS  clocks       16 of 16 items passed, 451 s
   PASS  sdc          24 of 24 items passed, 451 s
   PASS  rtl          7 of 7 items passed, 452 s
   PASS  mutants      2 of 2 items passed, 497 s
   PASS  ir           2 of 2 items passed, 542 s
   PASS  lvs          11 of 11 items passed, 738 s
   PASS  drc          3 of 3 items passed, 1299 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aal5_sar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed, and the run took 22 minutes. The record check
compared 22 figures with ``runs/signoff.csv`` of the closing run and found
every one within its 2%, and the lock check compared the project with the
locked limits and passed, as in the closing run.

Figures against release 1.4
---------------------------

============================================= ================ ================
figure                                        release 1.4      release 1.5
============================================= ================ ================
reg tree skew at ss                           0.403 ns         0.041 ns
``scan_clk`` skew in shift at ss              0.569 ns         0.319 ns
shift window at ss                            0.385 ns         0.188 ns
``scan_clk`` insertion in shift at ss         3.240 ns         3.239 ns
``scan_clk`` insertion in shift at tt, ff     1.825, 1.239 ns  1.827, 1.237 ns
core insertion at ss, without the derate      2.741 ns         2.722 ns
core skew at ss, macro clock pins included    0.338 ns         0.319 ns
packet, cell, reg insertion at ss             2.277, 1.771,    2.354, 1.719,
                                              2.287 ns         2.242 ns
packet, cell skew at ss                       0.150, 0.043 ns  0.123, 0.055 ns
worst register clock-pin slew at tt           135.1 ps         139.8 ps
worst clock-gate clock-pin slew at tt         128.3 ps         188.4 ps
setup slack, func, ss                         +0.213 ns        +0.299 ns
worst hold or removal slack                   +0.100 ns        +0.091 ns
shift hold slack at ff (flow's report)        +0.119 ns        +0.133 ns
placement and repair buffers                  10,097           10,062
standard cells without taps                   47,051           47,941
cell area without taps                        686,742 um2      691,685 um2
power, workload window                        102.41 mW        102.44 mW
clock network power (sign-off)                16.71 mW         16.78 mW
hold-fix account                              0.73%            0.68%
trunk and branch nets on met1/met2            0.4 um           2.7 um
beyond their pins
wire length                                   5.04 m           5.05 m
DRC, router violations                        0, 0             0, 0
============================================= ================ ================

Cells by class (``make cell-count``):

.. code-block:: text

   class                           release 1.4          release 1.5
                                   cells  area um2      cells  area um2
   logic                           30900  516536.6      30900  516756.9
   placement and repair buffers    10097  100141.0      10062   99705.6
   clock tree                       3930   60189.0       3951   59179.3
   port buffers                      435    2292.2        424    2254.7
   hold cells                        954    3993.8        847    3583.4
   delay cells                       100     996.0        111    1096.1
   antenna buffers and diodes        466    1934.4        533    2000.7
   scan gates and tie cells          169     659.4        167     651.9
   spare cells                         0       0.0        946    6456.2
   standard cells without taps     47051  686742.5      47941  691684.7

Power in the workload window by class (``make power-classes``):

.. code-block:: text

   class                                 release 1.4 mW   release 1.5 mW
   logic                                          7.148            7.154
   placement and repair buffers                   6.602            6.589
   clock tree                                    16.682           16.744
   port, hold, delay and antenna cells            0.962            0.935
   spare cells                                        -            0.000
   macros                                        71.017           71.017
   all                                          102.411          102.439
   of it leakage                                  0.145            0.145

Release 1.5 meets the margin targets of its reg tree, its shift window and
``scan_clk``'s skew with room, and setup at ss is +0.299 ns (+0.320 ns on a
seeded draw of the whole flow, trial b12-seed). It is not better than release
1.4 on every clock figure. With the spare cells in, the tree builder drew the
packet tree later (2.354 against 2.277 ns at ss) and the cell tree wider
(0.055 against 0.043 ns), one core gate copy that drives its registers
itself reaches 139.8 ps at tt at a register (135.1 ps), the clock gate
``u_csr_port.read_data_gate`` sees 188.4 ps at tt on the 958 um net from its
``clkinv_8``, and the clock network takes 0.06 mW more (sign-off's figure). ``scan_clk``'s
insertion in shift is 1 ps under release 1.4's, and 2 ps over it on the
seeded draw (3.241 ns). Every one of these is inside its limit. The trunk
and branch nets hold 2.7 um on met1 and met2 beyond their pins, against
0.4 um, under the check's limits of 10 um a net and 50 um in all.

The per-layer table of the trunk and branch nets is
``runs/trunk_layers_1.5.tsv`` (102 nets), written by ``make trunk-layers`` on
the closing layout and committed as generated, beside those of releases 1.3
and 1.4.

Not checked
-----------

The tree lines above were read from the project's clock-tree check of the
closing layout; the clocks check of sign-off passed on it and its own figures
were not compared line by line. The flush of the receive FIFO with
``cell_clk`` held is a sketch only (``runs/spare_cells.rst``), and no spare
cell has carried a fix.
