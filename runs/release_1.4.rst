Release 1.4
===========

Release 1.4 is the layout that ``make signoff`` built from a clean checkout
of commit 1cfaf27 at eight threads (run ``signoff-6``). It differs from
release 1.3 (commit 275c34d) in placement and repair. Timing-driven global
placement keeps none of its trial buffers, ``scan_en`` and the core reset get
buffer trees built by place, the drivers of nets over 0.4 ns of slew are
sized up before any net is buffered, the setup repair changes only the cells
that the worst paths need, and the nets of the clock trunks are held to met3
and met4 and routed first (``runs/area_1.4.rst``). The placement and repair
buffers fell from 26,109 to 10,097 against a floor of 6,179 on release 1.3's
placement (``runs/buffer_floor.rst``). The RTL, the testbench, the
constraints, their limits and margins, the pins and the scan ports are those
of release 1.3.

Closing run
-----------

``make signoff`` took 43 minutes. The layout flow rebuilt trial a14's final
DEF, netlist and ECO stage bit for bit, and its extracted parasitics but for
the date line. Sign-off's verdict:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 503 s
   PASS  power        6 of 6 items passed, 633 s
   PASS  clocks       16 of 16 items passed, 720 s
   PASS  ir           2 of 2 items passed, 836 s
   PASS  lvs          11 of 11 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 1837 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aal5_sar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable: the clean checkout stood where the
locked limits could not be read, so the closing run compared none (its line
is left out above). The release run below, in the same checkout, read them
and passed its lock check. The project's own scripts on the same layout:

.. code-block:: text

   7 passed, 0 failed   (floorplan check)
   CHECK scan_shift PASS 8 chains, 13627 flip-flops, lengths core 2185/2189/2184/2218 pkt 1737/1716 cell 1310 reg 88 (final.v)
   CHECK reset_x PASS 27 control outputs known at 601 samples (rtl)
   CHECK reset_x PASS 27 control outputs known at 601 samples (build/flow/final.v)
   CHECK clock_tree PASS worst skew 0.403 ns, insertion 2.741 ns, shift arrival 0.385 ns from the core mean, scan_clk insertion 3.240 ns, skew 0.569 ns, clock-pin slew 135.1 ps at tt (clock gates 128.3 ps) (final.def)
   CHECK hold_account PASS 1054 hold cells, 4989.8 um2, 0.73% of 686742 um2 (budget 8%); crossings 0.06%, macro pins 0.02%, scan segments 0.03%, other 0.61% (final.def)
   CHECK handoff-readback PASS (0 of 13 views failed)
   CHECK cell_count PASS final: 10097 placement and repair buffers, 686742 um2 of cells without taps (limits 13000 buffers, 700000 um2)
   CHECK trunk_layers PASS 97 nets on rule core_trunk, 0.4 um on met1/met2 beyond 10 um of their pins, worst core_trunk_77_net 0.4 um of 494.5 um
   CHECK power_classes PASS 102.41 mW in the workload window, under 105.5 mW
   make signoff exit 0 after 2571 s

The clock-tree script's tree lines at ss:

.. code-block:: text

   ss_100C_1v60   scan_clk  13637   2.671   3.050   3.240  0.569   3.402    2.975   3.102
   ss_100C_1v60   core    8786   2.403   2.557   2.741  0.338   2.878    2.476   2.603
   ss_100C_1v60   cell    1310   1.729   1.746   1.771  0.043   1.860        -       -
   ss_100C_1v60   pkt     3453   2.127   2.218   2.277  0.150   2.391        -       -
   ss_100C_1v60   reg       88   1.884   2.210   2.287  0.403   2.401        -       -

Columns: clock pins, first, mean and last arrival, skew, last with the late
derate, and the macro clock pins' first and last (ns). The reg tree's six
registers that no gate drives end 0.40 ns before those behind
``u_csr_port.hold_gate``, and in shift they set the window at 0.385 ns, 15 ps
inside the limit (``runs/area_1.4.rst``, Trial a14).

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
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  crossings    12 of 12 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  bench        19 of 19 items passed, 263 s
   PASS  antenna      1 of 1 items passed, 281 s
   PASS  placement    4 of 4 items passed, 284 s
   PASS  parasitics   3 of 3 items passed, 375 s
   PASS  electrical   19 of 19 items passed, 378 s
   PASS  corners      12 of 12 items passed, 380 s
   PASS  slack        48 of 48 items passed, 385 s
   PASS  grid         7 of 7 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 467 s
   PASS  macros       11 of 11 items passed, 507 s
   PASS  rtl          7 of 7 items passed, 554 s
   PASS  gatesim      24 of 24 items passed, 566 s
   PASS  routing      6 of 6 items passed, 618 s
   PASS  power        6 of 6 items passed, 622 s
   PASS  clocks       16 of 16 items passed, 635 s
   PASS  constrained  19 of 19 items passed, 635 s
   PASS  exceptions   3 of 3 items passed, 635 s
   PASS  sdc          24 of 24 items passed, 636 s
   PASS  mutants      2 of 2 items passed, 674 s
   PASS  ir           2 of 2 items passed, 806 s
   PASS  lvs          11 of 11 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 1873 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aal5_sar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed, and the run took 31 minutes. The record check
compared 22 figures with ``runs/signoff.csv`` of the closing run and found
every one within its 2%, and the lock check compared the project with the
locked limits and passed.

Figures against release 1.3
---------------------------

Release 1.3's figures are those of ``signoff-5`` (``runs/release_1.3.rst``);
its layout was rebuilt from commit 275c34d on this machine for the buffer
floor and the power classes, and its sign-off power came out at 105.50 mW
as recorded.

============================================= ================ ================
figure                                        release 1.3      release 1.4
============================================= ================ ================
placement and repair buffers                  26,109           10,097
standard cells without taps                   63,007           47,051
cell area without taps                        762,830 um2      686,742 um2
power, workload window                        105.5 mW         102.4 mW
clock network power                           18.06 mW         16.71 mW
static IR drop                                0.54%            0.53%
setup slack, func, ss                         +1.076 ns        +0.213 ns
worst hold or removal slack                   +0.053 ns        +0.100 ns
shift hold slack at ff                        +0.106 ns        +0.119 ns
``scan_clk`` insertion in shift at ss         3.321 ns         3.240 ns
``scan_clk`` insertion in shift at tt, ff     1.901, 1.289 ns  1.825, 1.239 ns
``scan_clk`` skew in shift at ss              0.302 ns         0.569 ns
shift window at ss                            0.155 ns         0.385 ns
core insertion at ss, without the derate      2.837 ns         2.741 ns
core skew at ss, macro clock pins included    0.302 ns         0.338 ns
packet, cell, reg insertion at ss             2.420, 1.868,    2.277, 1.771,
                                              2.285 ns         2.287 ns
reg tree skew at ss                           0.098 ns         0.403 ns
worst clock-pin slew at tt                    133 ps           135 ps
hold-fix account                              0.50%            0.73%
trunk and branch nets on met1/met2            2,311.8 um       0.4 um
beyond their pins
wire length                                   5.33 m           5.04 m
DRC, router violations                        0, 0             0, 0
============================================= ================ ================

Cells by class (``make cell-count``):

.. code-block:: text

   class                           release 1.3          release 1.4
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

   repair kind                     release 1.3          release 1.4
   rebuffer                        20668                0
   fanout (trees by place)         0                    854
   load_slew                       5390                 9063
   max_cap                         51                   179
   wire                            0                    1

Power in the workload window by class (``make power-classes``, clock gates
in the clock tree, the macros at the power that sign-off states for them):

.. code-block:: text

   class                                 release 1.3 mW   release 1.4 mW
   logic                                          6.761            7.148
   placement and repair buffers                   8.787            6.602
   clock tree                                    18.032           16.682
   port, hold, delay and antenna cells            0.911            0.962
   macros                                        71.011           71.017
   all                                          105.501          102.411
   of it leakage                                  0.145            0.145

Release 1.4 has fewer buffers, less area and less power than release 1.3,
and every check of sign-off and of the project's scripts still passes. It
has less in hand on three limits: setup at ss fell to +0.213 ns, because the
setup repair no longer buys slack with area, and the reg tree's early branch
takes the shift window to 0.385 ns and ``scan_clk``'s skew to 0.569 ns.

Clock trunks
------------

``make trunk-layers`` gives every net of the trunk rule (the core trunk and
the ``scan_clk`` branches) with its length on each layer and its length on
met1 and met2 beyond 10 um of its pins. The tables of both releases are
``runs/trunk_layers_1.4.tsv`` (97 nets, from ``signoff-6``) and
``runs/trunk_layers_1.3.tsv`` (87 nets, from release 1.3 rebuilt), written by
that target and committed as generated. In all:

======================= ============ ============ ============ ============ ==============
release                 met1 (um)    met2 (um)    met3 (um)    met4 (um)    met1/met2
                                                                            beyond pins
======================= ============ ============ ============ ============ ==============
1.3                     1,821.5      1,060.8      29,906.3     30,091.2     2,311.8
1.4                     19.0         84.1         32,169.4     34,491.4     0.4
======================= ============ ============ ============ ============ ==============

In release 1.4 only ``core_trunk_77_net`` has any wire on met1 or met2
beyond its pins, 0.4 um. The ``scan_clk`` core branch, ``scan_clk_core_0_net``,
is 997.2 um long with 1.0 um on met2 (769 um on met1 in release 1.3). The
trials show the shift insertion on a second draw of the routes: the flow
at four, six and eight threads gives the same layout, and the router's seed
set (trial a14-seed) moves ``scan_clk``'s insertion by 0.002 ns.

Hand-off views
--------------

``make signoff`` built every view of ``make handoff`` from the final layout,
and ``make handoff-check`` read each back once:

.. code-block:: text

   netlist aal5_sar.v      PASS  read_verilog: 546562 instances, 556 ports, linked
   spef aal5_sar_ss.spef   PASS  read_spef with the netlist: 47709 nets, every driver of a net annotated (810 outputs drive no load)
   sdc aal5_sar.func.sdc   PASS  plain SDC, read_sdc with the netlist in 3 sessions: clocks cell_clk core_clk pkt_clk reg_clk, no warning
   sdc aal5_sar.shift.sdc  PASS  plain SDC, read_sdc with the netlist in one session: clocks scan_clk, no warning
   lef aal5_sar.lef        PASS  read_lef and link of a one-instance top: 556 ports, 558 pins
   lib aal5_sar_ss.lib     PASS  pg_pin VDD, VSS, latency cell_clk 1.73, core_clk 2.69, pkt_clk 2.24, reg_clk 2.26 ns, ...
   gds aal5_sar.gds        PASS  top aal5_sar, 3164.80 x 2118.88 um as the LEF, labels met2 389, met3 167, met5 84
   pins aal5_sar.pins      PASS  generated by flow/handoff_views.py from the pins of build/flow/final.def; 640 pin shapes ...

The pin file is the same as release 1.3's. The integration notes
(``doc/integration.rst``) give the latencies per corner, the port timing and
the reference pins of this run.

Release 1.3 stays at commit 275c34d (tag ``release-1.3``) and release 1.2 at
e1e6979 (tag ``release-1.2``); each is rebuilt by ``make signoff`` in a clean
checkout of its commit.
