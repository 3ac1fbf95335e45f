Release 1.2
===========

Release 1.2 is the layout that ``make signoff`` built from a clean checkout
of commit e1e6979 at eight threads (run ``signoff-4``). It differs from
release 1.1 (commit 0c13859) in the scan clock: ``scan_clk`` enters on the
north edge at x = 2,300 um and reaches the four root multiplexers through
repeated clock cells on the core trunk's rule, the packet root is a
``mux2_8``, and the trees are balanced in shift to the core tree's mean. Its
insertion in shift fell from 7.786 ns to 3.564 ns at ss, which still misses
the specification's 3.5 ns (run record Scan clock of release 1.2). The flow's
timing sessions now read the wires before the constraints, so that every port
budget takes the reference register that sign-off takes, and the clock-tree
check holds ``scan_clk`` to the insertion and skew limits. The RTL and the
testbench are those of release 1.0.

Closing run
-----------

``make signoff`` took 75 minutes. The layout flow rebuilt the tree stage and
the final DEF of the trial ``scan-t14`` bit for bit. Sign-off's verdict:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 741 s
   PASS  clocks       16 of 16 items passed, 1076 s
   PASS  electrical   19 of 19 items passed, 730 s
   PASS  lvs          11 of 11 items passed, 1740 s
   PASS  drc          3 of 3 items passed, 3257 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aal5_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts on the same layout:

.. code-block:: text

   CHECK scan_shift PASS 8 chains, 13627 flip-flops, lengths core 2203/2181/2166/2226 pkt 1737/1716 cell 1310 reg 88 (final.v)
   CHECK reset_x PASS 27 control outputs known at 601 samples (rtl)
   CHECK reset_x PASS 27 control outputs known at 601 samples (build/flow/final.v)
   CHECK clock_tree FAIL worst skew 0.361 ns, insertion 3.061 ns, shift arrival 0.211 ns from the core mean, scan_clk insertion 3.564 ns, skew 0.361 ns; 1 faults
   CHECK hold_account PASS 1242 hold cells, 5861.9 um2, 0.78% of 749509 um2 (budget 8%); crossings 0.12%, macro pins 0.02%, scan segments 0.07%, other 0.57% (final.def)
   CHECK handoff-readback PASS (0 of 13 views failed)

The clock-tree script's one fault is ``scan_clk``'s insertion in shift at ss,
3.564 ns, which stands in ``signoff/pending``. Its functional trees, the
``scan_clk`` skew and the shift window meet their limits at every corner, and
``scan_clk``'s insertion meets 3.5 ns at tt (2.025 ns) and ff (1.355 ns). The
floorplan check passed on the placed design and the settings (outline,
utilization, macros, keep-outs, pins, layers and chains), and ``make
cell-count`` ran. ``make signoff`` therefore ended with an error, from the
clock-tree script alone.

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
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  bench        19 of 19 items passed, 446 s
   PASS  coverage     3 of 3 items passed, 511 s
   PASS  antenna      1 of 1 items passed, 566 s
   PASS  placement    4 of 4 items passed, 611 s
   PASS  crossings    12 of 12 items passed, 618 s
   PASS  grid         7 of 7 items passed, 731 s
   PASS  gatesim      24 of 24 items passed, 971 s
   PASS  parasitics   3 of 3 items passed, 974 s
   PASS  electrical   19 of 19 items passed, 976 s
   PASS  slack        48 of 48 items passed, 990 s
   PASS  macros       11 of 11 items passed, 992 s
   PASS  corners      12 of 12 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1063 s
   PASS  power        6 of 6 items passed, 1125 s
   PASS  routing      6 of 6 items passed, 1162 s
   PASS  rtl          7 of 7 items passed, 1261 s
   PASS  exceptions   3 of 3 items passed, 1339 s
   PASS  clocks       16 of 16 items passed, 1339 s
   PASS  constrained  19 of 19 items passed, 1339 s
   PASS  sdc          24 of 24 items passed, 1340 s
   PASS  ir           2 of 2 items passed, 1501 s
   PASS  lvs          11 of 11 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 3554 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aal5_sar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed, and the run took 59 minutes. The record check
compared 22 figures with ``runs/signoff.csv`` of the closing run and found
every one within its 2%. The release run compared the locked limits (lock
passed). The pending row of ``scan_clk``'s shift insertion is one of the
project's own, so the command does not judge it.

Flow and sign-off timing
------------------------

The flow's sessions read the extracted wires before the constraints, as
sign-off's do, so ``at_mean_arrival`` gives every port budget the reference
register that sign-off takes, or one within 0.6 ps of its latency (measured
on release 1.1's layout, where the old order took registers up to 102 ps
apart). On the closing layout the flow's final report gives these worst
slacks against sign-off's:

====== ====== ======= =========== ============== =========
mode   corner check   flow (ns)   sign-off (ns)  apart (ps)
====== ====== ======= =========== ============== =========
func   ss     setup   +2.165      +2.166         1
func   tt     setup   +4.386      +4.396         10
func   ff     setup   +4.799      +4.810         11
func   ss     hold    +0.325      +0.327         2
func   tt     hold    +0.147      +0.147         0
func   ff     hold    +0.082      +0.082         0
shift  ss     setup   +20.969     +20.967        2
shift  tt     setup   +21.896     +21.894        2
shift  ff     setup   +22.293     +22.291        2
shift  ss     hold    +0.506      +0.506         0
shift  tt     hold    +0.238      +0.238         0
shift  ff     hold    +0.120      +0.120         0
====== ====== ======= =========== ============== =========

The setup at tt and ff lies on an SRAM read path (``g_ram[2].capture[29]``),
where the flow's timer gives less common-path credit than sign-off's (31.0
against 38.7 ps on the same kind of path of release 1.1's layout).
On the output ports the two timers still part in shift. The flow's timer
takes the reference register's clock path at its late latency on a hold check,
with credit for the path that it shares with the launch, and sign-off's takes
it at the early latency without credit:

================= ============ ================ ==========
ports, shift, ff  flow (ns)    sign-off (ns)    apart (ps)
================= ============ ================ ==========
``utp_tx_addr``   +0.156       +0.286           130
``csr_rdata``     +0.182       +0.313           131
``pkt_out_bytes`` +0.254       +0.320           66
``pkt_out_data``  +0.258       +0.324           66
``dma_out_data``  +0.270       +0.327           57
================= ============ ================ ==========

The ECO repairs what the flow sees, so these ports keep more hold than
sign-off needs. Release 1.1's -0.057 ns on ``pkt_out_data`` in the flow's
report is gone.

Figures against release 1.1
---------------------------

============================================= ================ ================
figure                                        release 1.1      release 1.2
============================================= ================ ================
``scan_clk`` insertion in shift at ss         7.786 ns         3.564 ns
``scan_clk`` insertion in shift at tt, ff     4.325, 2.869 ns  2.025, 1.355 ns
``scan_clk`` skew in shift at ss              0.377 ns         0.361 ns
core insertion at ss, without the derate      3.071 ns         3.061 ns
core skew at ss, macro clock pins included    0.377 ns         0.361 ns
setup slack, func, ss                         +1.596 ns        +2.166 ns
worst hold or removal slack                   +0.042 ns        +0.082 ns
shift hold slack at ff                        +0.125 ns        +0.120 ns
shift window at ss                            0.206 ns         0.211 ns
hold-fix account                              1.05%            0.78%
worst clock-pin slew at tt                    144 ps           139 ps
power                                         107.6 mW         107.1 mW
static IR drop                                0.55%            0.54%
placed cells, without taps                    62,466           61,709
cell area                                     758,574 um2      749,509 um2
DRC, router violations                        0, 0             0, 0
============================================= ================ ================

Release 1.2 is better than release 1.1 in shift insertion, and every other
check of sign-off and of the project's scripts still passes.

Hand-off views
--------------

``make signoff`` built every view of ``make handoff`` from the final layout,
and ``make handoff-check`` read each back once:

.. code-block:: text

   netlist aal5_sar.v      PASS  read_verilog: 565088 instances, 556 ports, linked
   spef aal5_sar_ss.spef   PASS  read_spef with the netlist: 62401 nets, every driver of a net annotated (812 outputs drive no load)
   sdc aal5_sar.func.sdc   PASS  plain SDC, read_sdc with the netlist in 3 sessions: clocks cell_clk core_clk pkt_clk reg_clk, no warning
   sdc aal5_sar.shift.sdc  PASS  plain SDC, read_sdc with the netlist in one session: clocks scan_clk, no warning
   lef aal5_sar.lef        PASS  read_lef and link of a one-instance top: 556 ports, 558 pins
   lib aal5_sar_ss.lib     PASS  pg_pin VDD, VSS, latency cell_clk 1.94, core_clk 3.01, pkt_clk 2.40, reg_clk 2.23 ns, ...
   gds aal5_sar.gds        PASS  top aal5_sar, 3164.80 x 2118.88 um as the LEF, labels met2 389, met3 167, met5 84
   pins aal5_sar.pins      PASS  generated by flow/handoff_views.py from the pins of build/flow/final.def; 640 pin shapes ...

The pin file gives ``scan_clk`` on the north edge at 2,300.23 um, and the
integration notes' tables were regenerated from the run. None of the views is
committed; ``make handoff`` rebuilds them from the committed scripts.

Not run or open
---------------

* ``scan_clk``'s insertion in shift at ss, 3.564 ns against 3.5 ns, in the
  pending list. No structure's floor leaves the 0.3 ns kept for balancing and
  routing (Floorplan, section Floor of the shift insertion).
* The SRAMs have typical views only, and DRC and LVS take them as black
  boxes; every figure that involves a macro is an estimate, and the hold at
  the macro inputs must be checked at the chip with a fast view.
* The hand-off Liberty views model the functional mode only.
* The flow reads the output ports' shift hold 57 to 131 ps lower than
  sign-off at ff, for the reason above.
* The scan clock trials were judged on routed layouts, not at the tree stage
  and on global routes.
* No top-level route to the pins was tried.
