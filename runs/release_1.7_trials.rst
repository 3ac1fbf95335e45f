Release 1.7 layout trials
=========================

Release 1.7 changes the RTL in four places (``runs/release_1.7.rst``), so its
layout is built anew from synthesis. The flow of release 1.5, run unchanged on
the new netlist, failed global routing. These trials found the cause and the
floorplan that the closing run uses. Each ran the committed flow from
synthesis on the netlist of commit 1cf62ec (30,603 cells, 13,632 flip-flops),
with the settings named, to the stage given.

Global routing at 80 um gaps
----------------------------

The first run (``flow-17a``) stopped in global routing:

.. code-block:: text

   global route: 1124 gcell edges over the adjusted capacity after repair, 201 short of tracks
   Error: global_route.tcl, 70 global routing left 201 gcell edges short of tracks

Every overflowed edge lay in the gap between banks 3 and 4 and in the
manager band below it, almost all of them vertical. Release 1.5's placement
had the calendar in the channel (median y 1,452 um) and the register port
between the channel and the north band. This one put the calendar's 640 cells
and half of the register port into the manager band (median y 536 and 636
um), and their wires to the channel, the scheduler and the register pins had
to pass the gap. Global placement itself was no worse (routing estimate 1.105
of the target at its first check against 1.060).

To find which change moved them, the same flow ran on four netlists at four
threads (``exp-A`` to ``exp-D``). The results show no single cause: the
placement moves as a whole with small netlist changes.

========= ============================================ =========== ============= ==========
run       RTL                                          floorplan   worst before  global
                                                                   repair (ns)   routing
========= ============================================ =========== ============= ==========
exp-A     release 1.6                                  as 1.5      -0.836        13 over
exp-B     release 1.6 with the new scheduler           as 1.5      -1.788        1 over
exp-C     release 1.7 but the old scheduler            one site    -2.979        17 over
                                                       east
exp-D     release 1.7                                  one site    -0.851        201 short
                                                       east
========= ============================================ =========== ============= ==========

The floorplan column notes that the bank field moved one site east in C and
D, because the west column's share of the register area rose. Thread counts
do not change results: exp-D at four threads and ``flow-17a`` at eight gave
the same overflow, edge for edge.

Trials
------

Judged at the clock tree's repair (worst core_clk slack before repair, the
latest leaf that the tree is balanced to) and at global routing. Area is the
standard-cell area without taps at the end of the flow, where the run got
there (``checks/cell_count.py``).

======== ======== ======== ====== ============ ======== ============= ============ =======================
run      gaps     calendar copies worst before balanced global        area (um2)   outcome
         (um)     region   of     repair (ns)  to (ns)  routing
                           (min)
======== ======== ======== ====== ============ ======== ============= ============ =======================
flow-17c 80       channel  4      --           --       31 short      --           overflow in the same gap
P        100      channel  4      -4.916       3.262    5 over        --           eco_shift: clock-pin
                                                                                   slew 0.51 ns at ss
flow-17d 100      channel  4 (1)  -4.990       3.422    8 over        725,027      buffers 12,624
K3       100      channel  2      -4.868       2.918    8 over        717,514      buffers 12,514
K2       100      none     2      -1.816       3.048    6 over        --           stopped
K4       120      channel  2      -1.545       3.009    3 over        --           stopped
K5       120      none     2      -0.470       2.934    5 over        707,210      chosen
L1       120      none     4      -0.479       2.943    2 over        706,835      as K5
L2       120, 80  none     2      +0.229       3.016    1 short       --           overflow
L3       120, 80  none     4      +0.228       3.037    60 over       707,151      as K5
======== ======== ======== ====== ============ ======== ============= ============ =======================

(1) with wide leaves built by the tree builder, see below.

The calendar region held the calendar's 576 registers in the north half of
the channel at the middle of the field. It kept the calendar and the register
port out of the manager band, but the global placer places a region's members
apart from the rest, and the buffer manager's accounting logic then split
across the south bank row. The worst path before repair ran from
``u_timeout_scanner.tick_count[0]`` to ``u_buffer_manager.rx_used[7]`` and
crossed the gap between banks 3 and 4 three times (16.9 ns of arrival against
12.2 ns). The repair bought the time back with 1,913 buffers and 1,791 sizings
after global routing.

In run P, the shift ECO stopped after its third round on one clock pin:

.. code-block:: text

   u_csr_port.timeout_tick[4]$_DFF_PP0_/CLK    0.50    0.51   -0.01 (VIOLATED)

A leaf buffer drove nine of the 19 registers of the TIMEOUT register's gate,
from the manager band through the gap into the channel, 1,158 um from corner
to corner. The core tree gives a gate one copy for every 200 um of spread but
never fewer than four registers a copy, so this gate got four. Run flow-17d
built such wide leaves with the tree builder instead; their trees were 1.3 ns
deep and set the tree's balance at 3.422 ns, which left ``scan_clk``'s shift
insertion at 3.951 ns derated at ss. Copies of two registers serve the gate
without a wide leaf (K runs), and that rule replaced the tree builder's.

K5 and L1 differ only in the copy rule and reach the same area and slack.
The asymmetric gaps of L2 and L3 passed global routing only at four registers
a copy and set the tree's balance later. Commit 1d12b10 took K5's settings.

Clock-pin slew
--------------

The closing run of commit 1d12b10 (``signoff-9``) rebuilt K5's layout and
failed one sign-off check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 555 s
           fail slew/func/tt_025C_1v80: 162.21 ps (at most 150), u_pkt_out_fifo.gen_entry[19].word[26]$_DFF_P_/CLK; 41 of 13632 pins over
   SIGNOFF FAIL aal5_sar (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The 41 pins are three copies of packet-out FIFO entry gates, each driving one
``clkbuf_16`` leaf buffer. The worst buffer drove 15 registers over 395 um,
661 um of routed wire, an estimated load of 0.097 pF. The core tree split a
gate by its whole spread and count, and a group could still be that heavy.

========= ============================================= ============ ======== ================
run       rule                                          gate copies  balanced worst clock pin
                                                                     to (ns)  at tt (ps)
========= ============================================= ============ ======== ================
signoff-9 copies by spread and count                    649          2.934    162.2 (sign-off)
T1        leaves over 0.09 pF split among buffers at    649          3.118    stopped
          their groups' centres
T2        copies added while a group is over 0.09 pF    682          2.916    149.68 (sign-off)
T3        the same at 0.08 pF                           734          3.015    shift ECO failed
========= ============================================= ============ ======== ================

T1 left each gate driving wires to two or three buffers, which made those
leaves the latest. T3 added 85 copies, balanced the tree later, and the shift
ECO stopped on two data nets over their slew limit (0.82 and 0.51 ns). T2's
sign-off of clocks, slack and electrical passed on its layout (setup +0.381
ns, hold +0.073 ns), with the worst clock pin 0.32 ps under the limit. Commit
966f411 takes T2's rule, and its closing run rebuilds T2's layout.

Area
----

Every layout of the new netlist ends between 706,800 and 725,000 um2 without
taps (T2: 708,446 um2), against release 1.5's 691,685 um2 and the target of
700,000 um2. At
detailed placement K5 is only 4,000 um2 above release 1.5's (609,657 against
605,638 um2). The rest comes later: the core tree balances 0.13 ns later
(1,781 delay cells against 1,360), global routing finds 3,635 drivers over
the flow's 0.4 ns slew aim against 2,385 and adds 909 buffers against 516,
and the placement and repair buffers of the packet-out FIFO rise from 582 to
966.
