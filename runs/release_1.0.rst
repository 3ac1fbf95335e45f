Release 1.0
===========

Release 1.0 is the layout that ``make signoff`` built from a clean checkout of
commit bed3aa2 (run ``signoff-2``, `Closing the first sign-off's misses`).
In that checkout, with its build folder as ``make signoff`` left it, the
release bars were then applied:

.. code-block:: text

   signoff run signoff/aal5_sar.toml --release --out build/signoff/release

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  antenna      1 of 1 items passed, 238 s
   PASS  bench        19 of 19 items passed, 396 s
   PASS  placement    4 of 4 items passed, 454 s
   PASS  crossings    12 of 12 items passed, 466 s
   PASS  grid         7 of 7 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 678 s
   PASS  electrical   19 of 19 items passed, 680 s
   PASS  slack        48 of 48 items passed, 689 s
   PASS  corners      12 of 12 items passed, 690 s
   PASS  coverage     3 of 3 items passed, 780 s
   PASS  macros       11 of 11 items passed, 785 s
   PASS  gatesim      24 of 24 items passed, 794 s
   PASS  power        6 of 6 items passed, 936 s
   PASS  mutants      2 of 2 items passed, 940 s
   PASS  rtl          7 of 7 items passed, 940 s
   PASS  routing      6 of 6 items passed, 954 s
   PASS  exceptions   3 of 3 items passed, 1037 s
   PASS  constrained  19 of 19 items passed, 1037 s
   PASS  clocks       16 of 16 items passed, 1037 s
   PASS  sdc          24 of 24 items passed, 1038 s
   PASS  ir           2 of 2 items passed, 1214 s
   PASS  lvs          11 of 11 items passed, 1658 s
   PASS  drc          3 of 3 items passed, 3365 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aal5_sar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed, and the run took 56 minutes. The record check
compared 22 figures with ``runs/signoff.csv`` of the closing run and found
every one within its 2%. The release run compared the locked limits (lock
passed).

The sign-off command's verdict is not the whole of sign-off for this block:
the project's clock-tree script fails on the same layout, on the core clock's
insertion delay at ss, 4.52 ns against 3.5 ns (`Closing the first sign-off's
misses`). Release 1.0 is therefore the best layout, and it is not signed off.
Its scan shift, four-state reset, hold-fix account and hand-off read-back
scripts pass.

Figures against the README
--------------------------

=============================== ================ ================ ======
figure                          README           release run      apart
=============================== ================ ================ ======
setup slack, func, ss           +1.415 ns        +1.415 ns        0
worst hold or removal slack     +0.043 ns        +0.043 ns        0
receive, transmit cycles a cell 48.00, 48.00     48, 48           0
power                           99.7 mW          99.73 mW         0
static IR drop                  0.52%            0.517%           0
cell area                       746,725 um2      746,725 um2      0
placed cells                    61,276           61,276           0
die area                        6,705,831 um2    6,705,831 um2    0
DRC, router violations          0, 0             0, 0             0
=============================== ================ ================ ======

The README's figures are those of the closing run, on the same build folder,
so they match exactly.

Hand-off views
--------------

``make signoff`` built every view of ``make handoff`` from the final layout,
and ``make handoff-check`` read each back once:

.. code-block:: text

   netlist aal5_sar.v      PASS  read_verilog: 564798 instances, 556 ports, linked
   netlist aal5_sar_pg.v   PASS  read_verilog with supplies: 564798 instances, 558 ports, linked
   spef aal5_sar_ss.spef   PASS  read_spef with the netlist: 62021 nets, every driver of a net annotated (816 ...
   spef aal5_sar_tt.spef   PASS  read_spef with the netlist: 62021 nets, every driver of a net annotated (816 ...
   spef aal5_sar_ff.spef   PASS  read_spef with the netlist: 62021 nets, every driver of a net annotated (816 ...
   sdc aal5_sar.func.sdc   PASS  read_sdc with the netlist: clocks cell_clk core_clk pkt_clk reg_clk, no warning
   sdc aal5_sar.shift.sdc  PASS  read_sdc with the netlist: clocks scan_clk, no warning
   lef aal5_sar.lef        PASS  read_lef and link of a one-instance top: 556 ports, 558 pins
   lib aal5_sar_ss.lib     PASS  pg_pin VDD, VSS, latency cell_clk 2.07, core_clk 4.49, pkt_clk 2.68, reg_clk ...
   lib aal5_sar_tt.lib     PASS  pg_pin VDD, VSS, latency cell_clk 1.13, core_clk 2.52, pkt_clk 1.47, reg_clk ...
   lib aal5_sar_ff.lib     PASS  pg_pin VDD, VSS, latency cell_clk 0.77, core_clk 1.68, pkt_clk 0.98, reg_clk ...
   gds aal5_sar.gds        PASS  top aal5_sar, 3164.80 x 2118.88 um as the LEF, labels met2 389, met3 167, met...
   pins aal5_sar.pins      PASS  generated by flow/handoff_views.py from the pins of build/flow/final.def; 640...

None of the views is committed; ``make handoff`` rebuilds them from the
committed scripts.

Not run
-------

* No DRC or LVS was run on the labelled hand-off GDS itself, only on the
  layout's GDS that sign-off reads, and no top-level route to the pins was
  tried.
* The hand-off Liberty views model the functional mode only.
* The SRAMs have typical views only, and DRC and LVS take them as black
  boxes; every figure that involves a macro is an estimate.
* The core clock's insertion delay at ss (4.52 ns against 3.5 ns) is open,
  and the clock-tree check fails on it, so the block is not signed off.
