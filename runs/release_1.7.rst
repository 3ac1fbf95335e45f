Release 1.7
===========

Release 1.7 mends three faults of release 1.6 at their cause, in the RTL, and
folds release 1.6's metal change into ``rtl/``. Its layout is built anew from
synthesis, since the scheduler and the register port change logic and add
registers that no spare cell can carry. The trials that found its floorplan
are in ``runs/release_1.7_trials.rst``.

Faults and mends
----------------

Transmit at half rate with FIFO_DEPTH 32. The cell scheduler took a calendar
slot only when the transmit FIFO had room for a whole cell at its check in
phase 19, and utopia_tx starts a cell only once all 27 words are in the FIFO.
The cell pushed in one cell time starts on UTOPIA around phase 5 of the next,
so at the next check only about six of its words had left, and a 32-word FIFO
showed about ten free entries. Every second slot passed unused. The scheduler
now offers each word on ``wr_en`` until the FIFO takes it (``wr_free`` not
zero) and takes a slot once the previous cell's words are all in, so a cell is
chosen while the one before it is still on the bus. utopia_tx still starts a
cell only when it is whole in the FIFO.

A register write in flight at a core reset acknowledged inside the reset and
lost. The acknowledge that the core had raised at phase 44 was already inside
``core_status_sync``, a reg_clk synchronizer that only ``reg_rst_n`` cleared,
and the host side took it with a stale ready. The synchronizer is now also
cleared at once by ``core_rst_n``, through a reset released in reg_clk, so an
acknowledge launched before a core reset is never taken. The status that the
synchronizer holds can therefore fall without a reg_clk edge, so the host side
is held in two flops, ``request`` and ``done`` (``csr_ack``), and each step
changes one of them: idle, wait, acknowledged, done. The cleared status
decides only the step out of idle and the step out of wait, each in one flop.
The hold registers load at every idle edge with a request and the read data
at every wait edge, so neither depends on a decision that the other flop
could take differently.

A receive cell selected after ``core_rst_n`` falls. The copy of core ready in
cell_clk passed a two-stage synchronizer that only ``cell_reset_n`` cleared,
so for two cell_clk edges after the assertion the receive side still saw the
core ready. Both port copies of core ready (cell_clk and pkt_clk) are now also
cleared at once by ``core_rst_n`` through resets released in their own
domains. utopia_rx takes its copy through one flop and falls back to polling
at the select step when that flop is low, so a selection decided at the first
edge after the assertion puts the address out but never the enable. The
packet-in side already closed at its first edge through the FIFO's flush and
keeps that behaviour.

Release 1.6's metal change. ``async_fifo``'s ``PEER_CLEARS_WRITE_CODE``,
which clears the write code of the receive and packet-in FIFOs at the peer
reset, is now in ``rtl/``. The scripts and the patch of that ECO stay in
``eco/`` and ``checks/mask_changes.py``, outside the build and CI; they run at
commit 8ec4d13.

Tests
-----

Each test fails on release 1.6's RTL (``rtl/`` of 8ec4d13 with
``eco/fifo_reset.patch``) and passes on release 1.7's.

============================ ====================================== ======================================
test                         release 1.6                            release 1.7
============================ ====================================== ======================================
``make fifo-depth``,         96.00 core cycles a transmit cell;     48.00 and 48.00 core cycles a
transmit at depth 32 and 56  lines dry 564 times in 1,300 cell      transmit cell; no line dry
                             times at depth 32                      (receive 47.99 at both)
``make core-reset``,         trials 32 to 37 and 39 fail:           82 accesses: 7 acknowledged before
``reset_csr``                ``csr_ack`` 76.7 ns inside the reset,  the reset, 75 after the pass, every
                             the write lost, stale read data        value as expected
``make core-reset``,         3 of 175 resets enable a PHY at the    no enable after the first edge; 9
``reset_select``             second cell_clk edge                   selected before the assertion enabled
                                                                    at it
============================ ====================================== ======================================

The figures come from the runs described in ``tests/core_reset/README.rst``
and ``tb/README.rst``. The held-clock tests (``make held-clock``, now under
``tests/held_clock``) pass on ``rtl/`` and keep their listed strict
first-edge failures. The sign-off bench is locked at twelve runs, so the two
core reset runs have their own top. Both pass on the synthesized netlist and
on the final netlist of the closing run (below).

Closing run
-----------

``make signoff`` from a clean checkout of commit 966f411 at eight threads,
where the locked limits could be read (run ``signoff-10``), took 36 minutes.
The layout is trial T2's byte for byte (``runs/release_1.7_trials.rst``):
synthesis gave the same netlist as the trials', and the flow's final report
the same slacks and trees. Sign-off's verdict:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        19 of 19 items passed, 190 s
   PASS  crossings    12 of 12 items passed, 224 s
   PASS  slack        48 of 48 items passed, 360 s
   PASS  mutants      2 of 2 items passed, 492 s
   PASS  clocks       16 of 16 items passed, 546 s
   PASS  ir           2 of 2 items passed, 615 s
   PASS  lvs          11 of 11 items passed, 789 s
   PASS  drc          3 of 3 items passed, 1448 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7.0845e+05 power_mw=103.56 setup_slack_ns=0.38117 hold_slack_ns=0.073041 ...
   SIGNOFF PASS aal5_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clocks check's worst clock pin is 149.68 ps at tt against 150 ps
(``u_pkt_out_fifo.gen_entry[2].word[15]``). The project's own scripts on the
same layout:

.. code-block:: text

   7 passed, 0 failed   (floorplan check)
   CHECK scan_shift PASS 8 chains, 13632 flip-flops, lengths core 2197/2188/2207/2184 pkt 1739/1716 cell 1313 reg 88 (final.v)
   CHECK reset_x PASS 27 control outputs known at 601 samples (rtl)
   CHECK reset_x PASS 27 control outputs known at 601 samples (build/flow/final.v)
   CHECK clock_tree PASS worst skew 0.328 ns, insertion 2.784 ns, shift arrival 0.172 ns from the core mean, scan_clk insertion 3.292 ns, skew 0.328 ns, clock-pin slew 149.8 ps at tt (clock gates 164.7 ps) (final.def)
   CHECK hold_account PASS 835 hold cells, 4380.5 um2, 0.62% of 708446 um2 (budget 8%); crossings 0.06%, macro pins 0.02%, scan segments 0.11%, other 0.42% (final.def)
   CHECK handoff-readback PASS (0 of 13 views failed)
   CHECK cell_count FAIL final: 11089 placement and repair buffers, 708446 um2 of cells without taps (6456 um2 of them spare cells); area over 700000 um2
   CHECK trunk_layers PASS 101 nets on rule core_trunk, 29.9 um on met1/met2 beyond 10 um of their pins, worst core_trunk_5_net 2.4 um of 378.3 um
   CHECK power_classes FAIL 103.56 mW in the workload window, not under 103 mW
   held-clock-netlist: pass
   core-reset-netlist: pass

``make signoff`` therefore ends with status 2. The two failures are the
project's own aims of releases 1.4 (area) and 1.5 (power), not limits of the
requirements, and they stand as not met.

Against release 1.5
-------------------

Release 1.6 carried release 1.5's layout, so release 1.5's closing run
``signoff-7`` is the comparison.

======================================== ================ ================
figure                                   release 1.5      release 1.7
======================================== ================ ================
cells at synthesis                       30,902           30,603
flip-flops                               13,627           13,632
bank gaps                                80.04 um         120.06 um
setup, core_clk at ss                    +0.299 ns        +0.381 ns
hold, sign-off's worst                   +0.091 ns        +0.073 ns
core insertion at ss (without derate)    2.722 ns         2.784 ns
scan_clk shift insertion at ss           3.239 ns         3.292 ns
worst skew (core, ss)                    0.319 ns         0.328 ns
shift window                             0.188 ns         0.172 ns
clock-pin slew at tt                     139.8 ps         149.8 ps
hold cells and delay cells               0.68%            0.62%
placement and repair buffers             10,062           11,089
clock tree cells                         3,951            4,352
standard-cell area without taps          691,685 um2      708,446 um2
power, workload window                   102.44 mW        103.56 mW
clock network power                      16.74 mW         18.16 mW
trunk wire on met1 and met2              2.7 um           29.9 um
======================================== ================ ================

The clock network accounts for 1.42 mW of the 1.12 mW rise in power; logic
rose by 0.14 mW and the placement and repair buffers fell by 0.22 mW.

Release run
-----------

``signoff run signoff/aal5_sar.toml --release`` on the build of ``signoff-10``
took 24 minutes:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aal5_sar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check of that run catches 29 of 30 mutants over all modules and 20
of 20 in control logic; the survivor is argued in ``tb/README.rst``. Static
IR drop is 0.54% on VDD (9.79 mV) and 0.55% on VSS (9.81 mV).

Release 1.7 is commit 966f411, the build of ``signoff-10``. The commits after
it change documents and records only.
