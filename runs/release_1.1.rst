Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` built from a clean checkout
of commit 0c13859 at eight threads (run ``signoff-3``). It differs from
release 1.0 (commit bed3aa2) in the pin plan and the core clock tree, which
now meet the core insertion limit (``runs/clock_tree_1.1.rst``), and in four
hand-off faults that were fixed: the hand-off constraints are plain SDC that
sources nothing, sign-off's DRC and LVS read the labelled hand-off GDS, the
flow's timing summary has rows for recovery, removal and the
``set_max_delay`` bounds, and the floorplan document gives the core's real
size. The RTL and the testbench are those of release 1.0.

Closing run
-----------

``make signoff`` took 74 minutes. The layout flow rebuilt the tree stage and
the final DEF of the trial ``tree-n5`` bit for bit. Sign-off's verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3341 s
   PASS  lvs          11 of 11 items passed, 1871 s
   PASS  slack        48 of 48 items passed, 777 s
   PASS  clocks       16 of 16 items passed, 1198 s
   PASS  electrical   19 of 19 items passed, 755 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aal5_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts on the same layout:

.. code-block:: text

   CHECK scan_shift PASS 8 chains, 13627 flip-flops, lengths core 2194/2221/2192/2169 pkt 1737/1716 cell 1310 reg 88 (final.v)
   CHECK reset_x PASS 27 control outputs known at 601 samples (rtl)
   CHECK reset_x PASS 27 control outputs known at 601 samples (build/flow/final.v)
   CHECK clock_tree PASS worst skew 0.377 ns, insertion 3.071 ns, shift arrival 0.206 ns from the core mean (final.def)
   CHECK hold_account PASS 1012 hold cells, 7928.9 um2, 1.05% of 758574 um2 (budget 8%); crossings 0.41%, macro pins 0.01%, scan segments 0.07%, other 0.55% (final.def)
   CHECK handoff-readback PASS (0 of 13 views failed)

The floorplan check passed on the placed design and the settings (outline,
utilization, macros, keep-outs, pins, layers and chains), and
``make cell-count`` ran. Sign-off's drc and lvs read
``build/handoff/aal5_sar.gds``, the labelled GDS that goes to the chip.

Release run
-----------

In the same checkout, with its build folder as ``make signoff`` left it, the
release bars were then applied:

.. code-block:: text

   signoff run signoff/aal5_sar.toml --release --out build/signoff/release

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 378 s
   PASS  bench        19 of 19 items passed, 398 s
   PASS  antenna      1 of 1 items passed, 506 s
   PASS  coverage     3 of 3 items passed, 510 s
   PASS  placement    4 of 4 items passed, 518 s
   PASS  crossings    12 of 12 items passed, 518 s
   PASS  grid         7 of 7 items passed, 657 s
   PASS  parasitics   3 of 3 items passed, 767 s
   PASS  electrical   19 of 19 items passed, 768 s
   PASS  corners      12 of 12 items passed, 783 s
   PASS  slack        48 of 48 items passed, 784 s
   PASS  macros       11 of 11 items passed, 794 s
   PASS  gatesim      24 of 24 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 958 s
   PASS  power        6 of 6 items passed, 998 s
   PASS  routing      6 of 6 items passed, 1053 s
   PASS  rtl          7 of 7 items passed, 1112 s
   PASS  exceptions   3 of 3 items passed, 1132 s
   PASS  constrained  19 of 19 items passed, 1133 s
   PASS  clocks       16 of 16 items passed, 1133 s
   PASS  sdc          24 of 24 items passed, 1138 s
   PASS  ir           2 of 2 items passed, 1301 s
   PASS  lvs          11 of 11 items passed, 1831 s
   PASS  drc          3 of 3 items passed, 3430 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aal5_sar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed, and the run took 57 minutes. The record check
compared 22 figures with ``runs/signoff.csv`` of the closing run and found
every one within its 2%. The release run compared the locked limits (lock
passed).

Figures against release 1.0
---------------------------

=========================================== ================ ================
figure                                      release 1.0      release 1.1
=========================================== ================ ================
core insertion at ss, without the derate    4.522 ns         3.071 ns
core skew at ss, macro clock pins included  0.483 ns         0.377 ns
setup slack, func, ss                       +1.415 ns        +1.596 ns
worst hold or removal slack                 +0.043 ns        +0.042 ns
shift window at ss                          0.329 ns         0.206 ns
hold-fix account                            2.05%            1.05%
worst clock-pin slew at tt                  95 ps            144 ps
power                                       99.7 mW          107.6 mW
static IR drop                              0.52%            0.55%
placed cells, without taps                  61,276           62,466
cell area                                   746,725 um2      758,574 um2
DRC, router violations                      0, 0             0, 0
=========================================== ================ ================

The layout holds 11,849 um2 of cells more than release 1.0, most of them the
core tree's gate copies and the buffers behind them, which bring every clock
pin's slew within sign-off's 150 ps at tt. The clock network takes 19.7 mW
against 12.0 mW.

Hand-off views
--------------

``make signoff`` built every view of ``make handoff`` from the final layout,
and ``make handoff-check`` read each back once:

.. code-block:: text

   netlist aal5_sar.v      PASS  read_verilog: 566912 instances, 556 ports, linked
   netlist aal5_sar_pg.v   PASS  read_verilog with supplies: 566912 instances, 558 ports, linked
   spef aal5_sar_ss.spef   PASS  read_spef with the netlist: 63187 nets, every driver of a net annotated (800 ...
   sdc aal5_sar.func.sdc   PASS  plain SDC, read_sdc with the netlist in 3 sessions: clocks cell_clk core_clk ...
   sdc aal5_sar.shift.sdc  PASS  plain SDC, read_sdc with the netlist in one session: clocks scan_clk, no warning
   lef aal5_sar.lef        PASS  read_lef and link of a one-instance top: 556 ports, 558 pins
   lib aal5_sar_ss.lib     PASS  pg_pin VDD, VSS, latency cell_clk 1.64, core_clk 3.02, pkt_clk 2.83, reg_clk ...
   lib aal5_sar_tt.lib     PASS  pg_pin VDD, VSS, latency cell_clk 0.92, core_clk 1.72, pkt_clk 1.55, reg_clk ...
   lib aal5_sar_ff.lib     PASS  pg_pin VDD, VSS, latency cell_clk 0.62, core_clk 1.16, pkt_clk 1.03, reg_clk ...
   gds aal5_sar.gds        PASS  top aal5_sar, 3164.80 x 2118.88 um as the LEF, labels met2 389, met3 167, met5 84
   pins aal5_sar.pins      PASS  generated by flow/handoff_views.py from the pins of build/flow/final.def; 640 ...

The tt and ff SPEF lines read as the ss line. The pin file gives
``core_clk`` on the north edge at 1,418.87 um, and the integration notes'
tables were regenerated from it. None of the views is committed; ``make
handoff`` rebuilds them from the committed scripts.

Not run or open
---------------

* The SRAMs have typical views only, and DRC and LVS take them as black
  boxes; every figure that involves a macro is an estimate, and the hold at
  the macro inputs (+0.130 ns at ff) must be checked at the chip with a fast
  view.
* The hand-off Liberty views model the functional mode only.
* The flow's own final report reads -0.057 ns of shift hold at ff on the
  ``pkt_out`` outputs against its own pick of the ``scan_clk`` reference
  register, where sign-off's timing reads +0.211 ns (integration notes,
  Test). The flow's ECO does not repair these paths.
* No top-level route to the pins was tried.
