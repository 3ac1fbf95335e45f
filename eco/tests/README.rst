Held-clock tests
================

``held_clock_tb`` checks the block when the far clock of two of its FIFOs
stops while the core is reset. The Interface (Resets) of release 1.5 asks
that each reset last two cycles of every clock of the FIFOs that it flushes,
so the locked bench never holds a clock. Here ``cell_clk`` or ``pkt_clk`` is
held still, low, from before ``core_rst_n`` falls, with traffic in flight on
that side, and released after ``core_rst_n`` has risen, either during the
initialization pass or well after it. Everything that the block shows
afterwards must be what the Interface (Resets) gives for a core reset alone, with the first-edge
additions of its subsection Held interface clock: the frames, cells and
counts of the fresh traffic, and nothing else of what the reset cleared.

The top reuses the PHY models, packet source and sink, register host and SRAM
models of ``tb/`` and instantiates ``aal5_sar`` at its default ``FIFO_DEPTH``.
``+hold=cell_clk`` or ``+hold=pkt_clk`` picks the clock. The cell run has
four rounds and the packet run five. Each round has old traffic that drains
and is checked, a hold, a core reset under it, the register checks, a new
configuration, and fresh traffic in both directions. The core reset lasts 16
core cycles, or exactly two in the rounds marked short. A release after the
pass comes once the register checks and the new configuration are done, with
the clock still held. A release in the pass comes 100 core cycles after
``core_rst_n`` rises, and the register checks and the configuration follow
the end of the pass with the clock running.

Rounds
------

===== ========== ============================================ ========== =====================================
run   round      in flight when the clock stops               reset,     FIFOs
                                                              release
===== ========== ============================================ ========== =====================================
cell  mid-cell   a receive cell and a transmit cell, each     16, after  receive (write side held), transmit
                 between word 6 and word 20 of 27                        (read side held, cell on the bus)
cell  boundary   word 27 of a transmit cell, with the next    16, after  transmit, at the cell boundary
                 cell whole in the FIFO behind it
cell  pass       as the mid-cell round                        short, in  receive, transmit
cell  toggle     a transmit cell between word 6 and word 20,  16, after  transmit, with a new cell chosen for
                 receive idle                                            the PHY of the cell on the bus
pkt   mid-packet a packet between its 15th word and its last  16, after  packet-in (write side held),
                 three, a frame on ``pkt_out`` with a word               packet-out (read side held, frame
                 offered and ``pkt_out_ready`` high                      open)
pkt   boundary   the first word of a frame on ``pkt_out``     16, after  packet-out (no frame open),
                 that is not taken, and the first word of a              packet-in (first word in flight)
                 packet with ``pkt_in_ready`` high
pkt   late       as the boundary round, with                  16, after  packet-out (first word withdrawn)
                 ``pkt_out_ready`` held low until the third
                 edge after the release
pkt   pass       as the mid-packet round                      short, in  packet-in, packet-out
pkt   pass       as the boundary round                        16, in     packet-out, packet-in
      boundary
===== ========== ============================================ ========== =====================================

The reset column gives the length of the core reset in core cycles and
whether the release comes after the initialization pass or in it. The rounds
run in the order of the table, numbered from 1 in each run.

In the boundary round of the cell run, ``cell_clk`` runs at 160 ns until it
stops, so that the UTOPIA side takes cells more slowly than the calendar sends
them and a whole cell waits behind the one on the bus. It resumes at 20 ns.

The toggle round sets up the case in which the done toggle of the cell
finished after the release reaches the core after a new cell has been chosen
for the same PHY. Every calendar slot names the transmit VC of that PHY, fresh
packets for it are queued before the release, and ``cell_clk`` resumes a whole
number of cell times (48 core cycles) after ``core_rst_n`` rose. The first
choice then comes three core cycles after the transmit FIFO leaves its flush
and two core cycles before the toggle, which clears the busy bit that the
choice has set. That PHY takes cells at its line rate into a buffer of two, so
a cell chosen on stale room is sent to a PHY without room. In the default seed
the choice is for PHY 3 at 782113 ns and the toggle arrives at 782139 ns.
``+toggle_offset=N`` moves the release by N core cycles. With the round run
alone, of the offsets from -4 to 24 that were tried only 0 and -1 hit the
window.

Checks
------

* Once the initialization pass has ended, all 21 statistics counters read
  zero, with the clock still held or, in a round released in the pass, before
  any fresh traffic. In the first round the other registers and
  the contexts, calendar entries and links of the VCs used read their reset
  values too.
* Every frame on ``pkt_out`` begun after the reset is a fresh frame, whole,
  with its payload, UU byte, VC and queue, except the one old word below. A
  frame that repeats one from before the reset, or starts from its first
  word, is reported as such.
* The transmit cell on the bus when ``cell_clk`` stopped must be finished,
  and it must be the cell that was being sent. Every other transmit cell
  started after the reset is a cell of a fresh packet, all 27 words, except
  the one old cell below.
* A frame cut by the reset carries the first bytes of its own frame and
  nothing else. After ``pkt_clk`` resumes, a frame open on ``pkt_out`` is
  closed by one beat with ``pkt_out_last`` and ``pkt_out_error``, and no
  other word of it follows. Each cut frame has its own closing beat.
* In a round released in the pass, ``pkt_in`` takes no word from the second
  edge after the release until the pass ends, because the core counts as in
  reset until then. The first edge completes a transfer in flight when the
  clock stopped.
* Once the fresh traffic has drained, the counters equal the fresh cells,
  frames and packets. ``STATUS``, ``RX_USED``, ``TX_USED``, ``PHY_USED`` and
  ``QUEUE_LEN`` show every slot free, ``RX_CTX`` holds the VC's configuration,
  ``RX_CRC`` the CRC residue and ``TX_CTX`` no queued packet.

The models' own checks of the UTOPIA, packet and register handshakes hold
throughout.

First edges after the release
-----------------------------

The Interface (Held interface clock) lets the far side act once more on what
it held before it sees the reset. Edges are counted from the release of the
held clock, and the checks allow exactly this:

========== ============================================= ==============================================
clock      allowed                                       checked as
========== ============================================= ==============================================
cell_clk   the first cell waiting in the transmit FIFO   at most one old cell, the oldest unsent cell
           is started at the first edge and sent in      of its VC, whose first word is taken at edge
           full                                          3, intact in header and payload, and no old
                                                         cell after it
pkt_clk    one more word from the packet-out FIFO is     at most one old word taken at edge 2 besides
           offered at the first edge                     the transfer in flight at edge 1, with the
                                                         next bytes of its frame, then the closing
                                                         beat if a frame is open, or no word at edge 3
                                                         for a first word not taken at edge 2
========== ============================================= ==============================================

A cell started at the first edge shows its first word at the third, because
the transmit side selects the PHY one edge before it lowers
``utp_tx_enb_n``. A word offered at the first edge can be taken at the
second.

On the patched RTL every allowance is used in the default seed. In the
cell boundary round the cell behind the one on the bus (VC 204) starts at the
first edge and its first word is taken 50 ns after the release. In the
mid-packet round the word offered at the first edge is taken at the second
and the closing beat follows at the third. In the boundary round the first
word of frame 25 (VC 133) is taken at the second edge and closed by the
closing beat at the third. In the late round that word is withdrawn. The two
packet rounds released in the pass repeat the mid-packet and boundary cases,
the second with frame 76. No old waiting cell starts in the cell rounds
released in the pass or in the toggle round.

``+strict_first_edge`` keeps the earlier, stricter checks, under which only
the cell on the bus and a transfer in flight at the first edge may follow
the release. The patched RTL fails them with these lines, which show the
first-edge behaviour that Release 1.6 ECO (``runs/eco_1.6.rst``, Transmit and
packet-out FIFOs) keeps:

.. code-block:: text

   round 2 (cell_clk held at a cell boundary): transmit cell on VC 204 started at edge 3, 50.0 ns after cell_clk resumed, is cell 1 of the 4 left from before the core reset
   round 1 (pkt_clk held mid-packet): pkt_out sent a word of the frame open before the core reset at edge 2 after pkt_clk resumed (last 0, error 0)
   round 2 (pkt_clk held before a first word): pkt_out started frame 25 of VC 133, queued before the core reset, after the reset and cut it (4 bytes, error 1)
   round 4 (pkt_clk held mid-packet, two-cycle reset, resumed in the initialization pass): pkt_out sent a word of the frame open before the core reset at edge 2 after pkt_clk resumed (last 0, error 0)
   round 5 (pkt_clk held before a first word, resumed in the initialization pass): pkt_out started frame 76 of VC 133, queued before the core reset, after the reset and cut it (4 bytes, error 1)

Choices where the documents are silent
--------------------------------------

* A transfer with valid and ready both high when the clock stopped is in
  flight at the reset and completes at the first edge. The word that
  ``pkt_out`` offered then may be taken, and a packet whose first word
  ``pkt_in`` took then may be lost or sent whole.
* ``RX_DROP_RESET`` may read 0 or 1 for the receive cell cut by the hold,
  also in the register checks of a round released in the pass.
* The rest of a receive cell on the bus is taken from the PHY after the
  release and discarded.

Running
-------

``make eco-tests`` (``eco/tests.mk``) runs both on release 1.5's RTL, where
each must fail in its first round with the line that names old words read
from its FIFO, and on the patched copy in ``ECO_RTL_DIR``, where each must
pass. It then runs both
on the patched copy with ``+strict_first_edge``, where each must fail with
exactly the listed lines above, and prints the first of them. It fails if any
of the six outcomes differs, and a strict run that passes means that the
listed behaviour has changed. ``make eco-tests-netlist ECO_TEST_NETLIST=path``
runs the default checks on a synthesized or routed netlist with the kit's
cell models, from random register values, and passes only if both pass. A
run that does not end within ``ECO_TEST_TIMEOUT`` (300 s), exits with an
error, stops on its watchdog or ends without its verdict line fails in every
mode. Builds are in ``build/eco/tests`` and compile without C++
optimization. A build takes one to three seconds and each run under one
second, on the RTL and on a netlist.

======================================== =================================
run                                       outcome
======================================== =================================
``rtl/``, both clocks                     fail, old words reread
patched RTL, both clocks                  pass
patched RTL, ``+strict_first_edge``       fail, the listed lines
patched resynthesis                       pass
release 1.5's synthesized netlist         fail, old words reread
======================================== =================================

The simulator is the one of ``tools/tools.mk`` (``SIM_VERILATE``), and
``ECO_TEST_VERILATE=verilator`` builds the RTL runs with plain Verilator
instead (17 to 19 s to build, 7 to 18 s a run), with the same outcomes and
listed lines at other times. The window of the toggle round was confirmed
with the simulator of ``tools/tools.mk`` only. Plain Verilator is not used for netlists.
On a resynthesized netlist it gave transmit cells without start of cell from
26 us on, with and without unit cell delays.

Run alone (``+round=N``), the rounds released in the pass pass on release
1.5's RTL, because the write side sees the reset and is flushed before the
core leaves the pass. They fail with old words read on a copy of release
1.5's RTL whose pass lasts 32 cycles. The check of ``pkt_in`` fails on a copy
whose ``pkt_in`` ready does not wait for the end of the pass. The rounds with
the short reset fail from their register checks on a patched copy whose core
reset takes effect only after three core_clk cycles low. The toggle round
fails on a patched copy whose transmit side keeps the PHY's room when it
starts a cell.

Not covered
-----------

A clock that resumes while ``core_rst_n`` is still low is outside the rule of
release 1.6 (Interface (Resets)), so no round does it. There the block takes
one more ``pkt_in`` word at the first ``pkt_clk`` edge, and a receive side
that held a poll answered with a cell takes that whole cell from the PHY.
``utp_rx_enb_n`` during the pass is not checked, because no cell waits at the
PHYs then, and one taken after the pass but before the new configuration
would meet a VC that is not set up. The bench sees the toggle round through
the ports alone, so a change that moves the choice out of its window would
pass unnoticed. The window was confirmed on the patched RTL by watching the
scheduler's ``choose`` and ``done_change``, not on a netlist.
``reg_clk`` held, ``core_clk`` held, a clock held high, and cell and packet
resets with a held clock. The transmit FIFO holds one whole waiting cell in
the boundary round, so the flush of later waiting cells is not seen. A word
of an open frame not taken at the second edge, a one-word old frame and
``pkt_out_ready`` high at the first edge without a transfer in flight are
not exercised. The make targets run the default seed only
(``+seed=N`` changes the traffic). ``scan_out``,
the DMA pass-through and the ports of the running side during the reset are
left to the locked bench.
