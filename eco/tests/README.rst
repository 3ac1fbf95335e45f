Held-clock tests
================

``held_clock_tb`` checks the block when the far clock of two of its FIFOs
stops while the core is reset. The Interface (Resets) of release 1.5 asks
that each reset last two cycles of every clock of the FIFOs that it flushes,
so the locked bench never holds a clock. Here ``cell_clk`` or ``pkt_clk`` is
held still, low, from before ``core_rst_n`` falls until well after the
initialization pass, with traffic in flight on that side, and released
afterwards. Everything that the block shows afterwards must be what the
Interface (Resets) gives for a core reset alone, with the first-edge
additions of its subsection Held interface clock: the frames, cells and
counts of the fresh traffic, and nothing else of what the reset cleared.

The top reuses the PHY models, packet source and sink, register host and SRAM
models of ``tb/`` and instantiates ``aal5_sar`` at its default ``FIFO_DEPTH``.
``+hold=cell_clk`` or ``+hold=pkt_clk`` picks the clock. The cell run has
two rounds and the packet run three, each with old traffic that drains and is
checked, a hold, a core reset of 16 core cycles under it, the register checks
while the clock is still held, a new configuration, the release, and fresh
traffic in both directions.

Rounds
------

===== ========== ============================================== ==========================================
run   round      in flight when the clock stops                 FIFOs
===== ========== ============================================== ==========================================
cell  mid-cell   a receive cell and a transmit cell, each       receive (write side held), transmit (read
                 between word 6 and word 20 of 27               side held, cell on the bus)
cell  boundary   word 27 of a transmit cell, with the next      transmit, at the cell boundary
                 cell whole in the FIFO behind it
pkt   mid-packet a packet between its 15th word and its last    packet-in (write side held), packet-out
                 three, a frame on ``pkt_out`` with a word      (read side held, frame open)
                 offered and ``pkt_out_ready`` high
pkt   boundary   the first word of a frame on ``pkt_out`` that  packet-out (no frame open), packet-in
                 is not taken, and the first word of a packet   (first word in flight)
                 with ``pkt_in_ready`` high
pkt   late       as the boundary round, with ``pkt_out_ready``  packet-out (first word withdrawn)
                 held low until the third edge after the
                 release
===== ========== ============================================== ==========================================

In the boundary round of the cell run, ``cell_clk`` runs at 160 ns until it
stops, so that the UTOPIA side takes cells more slowly than the calendar sends
them and a whole cell waits behind the one on the bus. It resumes at 20 ns.

Checks
------

* While the clock is held and the initialization pass has ended, all 21
  statistics counters read zero. In the first round the other registers and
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

On the patched RTL every allowance is used once in the default seed. In the
cell boundary round the cell behind the one on the bus (VC 204) starts at the
first edge and its first word is taken 50 ns after the release. In the
mid-packet round the word offered at the first edge is taken at the second
and the closing beat follows at the third. In the boundary round the first
word of frame 25 (VC 133) is taken at the second edge and closed by the
closing beat at the third. In the late round that word is withdrawn.

``+strict_first_edge`` keeps the earlier, stricter checks, under which only
the cell on the bus and a transfer in flight at the first edge may follow
the release. The patched RTL fails them with these lines, which show the
first-edge behaviour that Release 1.6 ECO (``runs/eco_1.6.rst``, Transmit and
packet-out FIFOs) keeps:

.. code-block:: text

   round 2 (cell_clk held at a cell boundary): transmit cell on VC 204 started at edge 3, 50.0 ns after cell_clk resumed, is cell 1 of the 4 left from before the core reset
   round 1 (pkt_clk held mid-packet): pkt_out sent a word of the frame open before the core reset at edge 2 after pkt_clk resumed (last 0, error 0)
   round 2 (pkt_clk held before a first word): pkt_out started frame 25 of VC 133, queued before the core reset, after the reset and cut it (4 bytes, error 1)

Choices where the documents are silent
--------------------------------------

* A transfer with valid and ready both high when the clock stopped is in
  flight at the reset and completes at the first edge. The word that
  ``pkt_out`` offered then may be taken, and a packet whose first word
  ``pkt_in`` took then may be lost or sent whole.
* ``RX_DROP_RESET`` may read 0 or 1 for the receive cell cut by the hold.
* The rest of a receive cell on the bus is taken from the PHY after the
  release and discarded.

Running
-------

``make eco-tests`` (``eco/tests.mk``) runs both on release 1.5's RTL, where
each must fail with the line that names old words read from its FIFO, and on
the patched copy in ``ECO_RTL_DIR``, where each must pass. It then runs both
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
instead (13 s to build, 8 to 16 s a run), with the same outcomes and listed
lines at other times. Plain Verilator is not used for netlists.
On a resynthesized netlist it gave transmit cells without start of cell from
26 us on, with and without unit cell delays.

Not covered
-----------

``reg_clk`` held, ``core_clk`` held, a clock held high, and cell and packet
resets with a held clock. The transmit FIFO holds one whole waiting cell in
the boundary round, so the flush of later waiting cells is not seen. A word
of an open frame not taken at the second edge, a one-word old frame and
``pkt_out_ready`` high at the first edge without a transfer in flight are
not exercised. The make targets run the default seed only
(``+seed=N`` changes the traffic). ``scan_out``,
the DMA pass-through and the ports of the running side during the reset are
left to the locked bench.
