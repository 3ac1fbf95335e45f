Clock trees of release 1.3
==========================

Release 1.2 missed the specification's insertion limit in shift: ``scan_clk``
reached the core tree's latest registers 3.564 ns after its pin at ss, against
3.5 ns (run ``signoff-4``). The branch from the pin to the core root costs
about 0.5 ns, so the trees under the roots had to get faster. The stage-by-stage
trace of that layout (``make clock-trace``) showed where the core tree's time
went:

.. code-block:: text

   sink u_pkt_out_fifo.gen_entry[20].word[21]$_DFF_P_/CLK at 3.061 ns
   u_core_clk_mux.mux_cell     mux2i_4    fall    0.026    0.174   0.149   0.134     1        6
   core_trunk_0                clkinv_8   rise    0.175    0.513   0.337   0.373    25      163
   core_trunk_64               clkbuf_16  rise    0.520    0.991   0.471   0.302     1     1136
   core_trunk_65               clkinv_16  fall    1.164    1.476   0.312   0.219     1      765
   core_trunk_66               clkinv_16  rise    1.501    1.762   0.261   0.204     6      698
   core_tap_83                 clkbuf_16  rise    1.770    2.111   0.341   0.132     8      251
   core_pad_963                clkbuf_2   rise    2.113    2.314   0.200   0.053     1        8
   core_pad_1681               clkbuf_2   rise    2.314    2.491   0.177   0.066     1        8
   ..._copy_369                sdlclkp_4  rise    2.492    2.798   0.306   0.089     1        8
   core_leaf_646               clkbuf_16  rise    2.798    3.058   0.259   0.096     6      206

The latest register sat behind two delay cells. The latest path without any
delay cell ended at 2.857 ns, so 0.20 ns of the insertion was balancing error.
The tree stage balances on global-route estimates, and those timed the first
cell of each repeated path (a ``clkbuf_16`` into 1.1 mm of the trunk rule) up
to 0.16 ns slower than its extraction, and some later stages up to 0.13 ns
faster. Leaves padded against the slow estimate came out late once routed.
The hub drove 25 path cells with 0.373 ns of slew, and each gate drove its
registers through a ``clkbuf_16``.

These changes followed, each judged on the routed and extracted layout with
``checks/clock_tree.py`` (figures without derates):

* The hub drives sub-hubs beside it, each the paths of one sector round the
  hub (``core_sub_hubs``).
* A gate drives its registers itself when their pins and an estimated wire
  load it with at most 36 fF (``core_gate_load``). Heavier gates keep the
  clock buffer.
* A new stage after fill (``flow/balance.tcl``, ``12_balance``) reads the
  arrivals on the extracted routes and takes out delay cells of leaves and taps
  that end late, and chain buffers of the tree builder's trees (buffers that
  drive one tree cell and only balance a branch) where their branch ends late.
  Only the nets of the removed cells are routed again. The shift ECO then
  balances the ``scan_clk`` branches to the core tree's new mean.
* The cell root is a ``mux2_8``, as the packet root is.
* Once routed, the delay cells that drive no more than a delay cell or a gate
  are swapped to ``clkbuf_1`` in the same stage, which brings the clock
  network's power back under release 1.2's.

The floor of each kind of structure is in the Floorplan document, section
Calibrated floors. It was computed on the release 1.2 layout while the first
trials below were built, and the structure kept was then timed again in the
calibrated model.

Trials
------

Every trial ran the layout flow at seven or eight threads, from the
floorplan (eight minutes) or, where the table says so, from the fill stage of
an earlier trial. Runs at seven and at eight threads gave the same layouts.

==== ================================================= ========== ========== ============================================
id   change                                            scan_clk   core_clk   what failed or was learned
                                                       ss (ns)    ss (ns)
==== ================================================= ========== ========== ============================================
T15  gates copied for each 10 registers within 120 um   --         --         1,392 leaves needed 149 taps and 41 paths,
     and driving them where light, one hub                                    all on the one ``clkinv_8`` hub: 0.60 ns of
                                                                              slew at 47 path cells stopped the flow's
                                                                              final report.
T16  release 1.2's gate groups (16 within 200 um),      3.407      2.812      195 of 898 gates drive their registers.
     three ``clkinv_8`` sub-hubs, the balance stage                           The balance stage took 72 delay cells out
                                                                              and put the core tree's latest register at
                                                                              2.812 ns as it had predicted. The packet
                                                                              tree ended latest in shift, 0.202 ns past
                                                                              the core mean: a ``clkbuf_1`` of its
                                                                              builder's balancing chain drove 31 um
                                                                              instead of 5 um (0.286 ns, was 0.194).
T18  T15's gate groups with four sub-hubs               --         --         4,155 delay cells; 6 slew misses up to
                                                                              0.59 ns at trunk inputs stopped the final
                                                                              report. The finer groups give more paths
                                                                              and more balancing, not a faster tree.
T17  T16, the balance stage also takes chain buffers    3.362      2.813      One chain buffer came out of the packet
     of the builder's trees                                                   tree: its latest register 2.456 ns (2.596),
                                                                              skew 0.149 ns. The cell tree now ended
                                                                              latest in shift, 0.157 ns past the core
                                                                              mean, behind its ``mux2_2`` root (0.33 ns).
T19  T17's scripts at eight threads                     3.362      2.813      The final DEF equals T17's bit for bit.
T20  cell root ``mux2_8``                               3.312      2.828      ``cell_clk`` 1.868 ns (1.961). The core tree
                                                                              sets the shift insertion again; the
                                                                              balance stage found no late delay cell.
T21  T20's scripts as committed, whole flow             3.312      2.828      The final DEF equals T20's bit for bit.
T23  sign-off's power, clocks and electrical checks     (3.362)    (2.813)    All three pass, but the clock network
     on T19                                                                   takes 19.68 mW in the workload window
                                                                              against release 1.2's 18.89 mW: 2,099
                                                                              delay cells take 6.56 mW (5.67 mW for
                                                                              1,778 in release 1.2).
T22  delay cells ``clkbuf_1`` in the tree stage         3.399      2.916      Clock power 17.70 mW, but the new draw of
                                                                              placement and routes put 845 um of the
                                                                              trunk net ``core_trunk_63_net`` on met1
                                                                              (0.16 ns of wire where T20 had 0.04 ns),
                                                                              and the core skew rose to 0.413 ns.
T24  T20, the balance stage swaps the delay cells to    3.359      2.874      Clock power 18.01 mW. The swap leaves the
     ``clkbuf_1`` once routed                                                 tree as placed and routed, but 1,041 sinks
                                                                              came 0.03 to 0.12 ns later.
T25  T24's scripts as committed, whole flow             3.359      2.874      The final DEF equals T24's bit for bit.
T26  delay cells in front of a clock buffer keep        3.321      2.837      1,980 delay cells swapped. The packet tree's
     ``clkbuf_2``; of a chain the slowest buffer goes                         ``clkbuf_1`` on 30 um came out: its latest
     first                                                                    register 2.420 ns, skew 0.168 ns.
==== ================================================= ========== ========== ============================================

T18 ran beside T16 and is listed after it, and T23 is the sign-off run on
T19 that showed the clock power. T26 answers two findings of the review of T24
(Design review, rows H1 and H2): on T24 the 68 delay cells swapped in front of
a ``clkbuf_16`` input were 0.045 ns slower each, and the chain pass had taken
the ``buf_2`` nearest the leaves instead of the slow ``clkbuf_1``. T17, T24
and T26 were built from the fill stages of T16, T21 and T25, whose earlier
stages their changes leave as they are. T16 was built a second time at eight threads
and gave the same final DEF. Figures in brackets are T19's.

The clock power comes from sign-off's power check (``signoff run --only
power`` with the trial's layout), split by kind of clock cell with
``flow/clock_power.py``:

================================ ============== ============== ==============
kind (cells / mW)                release 1.2    T19            T24
================================ ============== ============== ==============
core delay cells                 1,778 / 5.67   2,099 / 6.56   2,058 / 4.89
core trunk and hubs              76 / 3.51      79 / 4.04      79 / 4.04
core taps                        96 / 3.02      96 / 2.50      96 / 2.50
core leaf buffers                893 / 0.57     698 / 0.45     698 / 0.45
core group cells                 63 / 1.37      63 / 1.36      63 / 1.36
clock gates                      1,012 / 2.27   1,012 / 2.29   1,012 / 2.28
tree builder's cells             989 / 2.47     988 / 2.46     988 / 2.46
sign-off's clock network power   18.89          19.68          18.01
================================ ============== ============== ==============

What the routed trace shows
---------------------------

On T26, whose layout the closing run rebuilt, the core tree's latest path
without delay cells runs as below (the same registers as in release 1.2). Against release 1.2 the sub-hubs take
0.10 ns off the way to the first trunk inverter, and the trunk, which now
carries the opposite edge, is 0.13 ns faster to the tap. The tap on that path
is a ``clkbuf_16`` where it was a ``clkinv_16``, 0.12 ns slower. Its first
trunk net, ``core_trunk_63_net``, runs 611 um of its 1,140 um on met1 and met2
along the north edge, where the paths leave the hub side by side, and takes
0.13 ns of wire.

.. code-block:: text

   sink u_pkt_out_fifo.gen_entry[13].word[13]$_DFF_P_/CLK at 2.823 ns
   u_core_clk_mux.mux_cell     mux2i_4    fall    0.026    0.177   0.152   0.138     1       12
   core_trunk_0                clkinv_8   rise    0.178    0.344   0.166   0.126     3       14
   core_trunk_3                clkinv_8   fall    0.346    0.522   0.177   0.146     9       73
   core_trunk_63               clkbuf_16  fall    0.527    0.909   0.382   0.193     1     1140
   core_trunk_64               clkinv_16  rise    1.035    1.344   0.309   0.249     1     1138
   core_trunk_65               clkinv_16  fall    1.395    1.568   0.173   0.092     1       63
   core_trunk_66               clkinv_16  rise    1.570    1.743   0.173   0.163     5      599
   core_tap_75                 clkbuf_16  rise    1.749    2.106   0.357   0.181    13      319
   ..._copy_412                sdlclkp_4  rise    2.115    2.461   0.347   0.087     1        4
   core_leaf_579               clkbuf_16  rise    2.461    2.807   0.346   0.215    16      552

Columns: cell, output edge, input and output arrival, cell delay and output
slew (ns), fanout and routed wire (um).

Gates that drive their registers directly move the point at which their enable
is sampled against their registers. ``make gate-enables`` gives the worst
setup and hold at every gate's enable (GATE) and scan enable (SCE) pin:

.. code-block:: text

   mode   corner         pin    timed   setup    hold
   func   ss_100C_1v60   GATE    1012   1.195   1.150
   func   ff_n40C_1v95   GATE    1012   8.802   0.331
   shift  ss_100C_1v60   GATE    1012  26.949   1.150
   shift  ss_100C_1v60   SCE     1012  24.779   1.837
   shift  ff_n40C_1v95   GATE    1012  34.440   0.331
   shift  ff_n40C_1v95   SCE     1012  33.681   0.625

In the functional mode ``scan_en`` holds SCE by case analysis. Every figure is
positive (T26, whose layout the closing run rebuilt, with the constraints'
derates; tt lies between). The worst enable setup at ss fell from +2.165 ns in
release 1.2 to +1.195 ns. It is a path from the packet output FIFO's
pointer synchronizer to a request gate of the buffer manager. Read on T16, its
data part is 1.4 ns longer than in release 1.2 (10.0 against 8.6 ns) after a
different repair of the new placement, and the gate's clock reaches the gate
0.86 ns before the launching register's clock, as in release 1.2.

Figures
-------

The closing run ``signoff-5`` rebuilt T26 bit for bit. Its clock figures
against release 1.2 (``checks/clock_tree.py`` without derates, clock power
and clock-pin slew from sign-off):

============================================= ================ ================
figure                                        release 1.2      release 1.3
============================================= ================ ================
``scan_clk`` insertion in shift, ss, tt, ff   3.564, 2.025,    3.321, 1.901,
                                              1.355 ns         1.289 ns
``scan_clk`` skew in shift at ss              0.361 ns         0.302 ns
shift window at ss                            0.211 ns         0.155 ns
core insertion at ss, skew                    3.061, 0.361 ns  2.837, 0.302 ns
packet insertion at ss, skew                  2.440, 0.120 ns  2.420, 0.168 ns
cell insertion at ss, skew                    1.963, 0.065 ns  1.868, 0.066 ns
reg insertion at ss, skew                     2.261, 0.087 ns  2.285, 0.098 ns
worst clock-pin slew at tt                    139 ps           133 ps
clock network power, workload window          18.89 mW         18.06 mW
clock cells, their area                       4,525, 67,719    4,609, 62,088
                                              um2              um2
core delay cells                              1,778            2,058 (1,980
                                                               ``clkbuf_1``)
============================================= ================ ================

Every figure that the specification limits is met. The core insertion, the
clock-pin slew, the shift window and the clock power are lower than in
release 1.2, and every tree's skew stays within 0.6 ns; the packet and
register trees' skew and the register tree's insertion rose by 0.01 to
0.05 ns. No delay is added to a functional clock path for shift: the balance
stage only takes cells out, and the cell root at drive 8 is faster in both
modes.

Not run on the trials: DRC and LVS, the bench on the netlists, the scan shift
and reset simulations and the hold account; the closing run ran them
(``runs/release_1.3.rst``). The SRAM views are typical only, so arrivals at
macro clock pins are estimates.
