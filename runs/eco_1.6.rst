Release 1.6 ECO
===============

Release 1.6 changes the FIFO flush of release 1.5 so that a core reset
empties the receive and packet-in FIFOs while cell_clk or pkt_clk is held
still. The change is made in metal on release 1.5's layout. Its RTL is
``rtl/`` with the patch ``eco/fifo_reset.patch``, which ``make eco-rtl``
applies to a copy in ``build/eco/rtl``.

Each of the four asynchronous FIFOs has one side on core_clk and a far side
on cell_clk or pkt_clk. A core reset reaches the far side through the peer
reset synchronizer of that side (``write_peer_reset`` or
``read_peer_reset``), whose output falls with core_rst_n at once and rises
two far edges after core_rst_n rises. The far side registers it
(``wr_peer_in_reset`` or ``rd_peer_in_reset``) before it reaches the side's
status outputs, so the flush itself needs far clock edges.

====================== ============ ============ ================
FIFO                   far side     far clock    held-clock fault
====================== ============ ============ ================
``u_rx_fifo``          write        cell_clk     yes, fixed
``u_pkt_in_fifo``      write        pkt_clk      yes, fixed
``u_tx_fifo``          read         cell_clk     no
``u_pkt_out_fifo``     read         pkt_clk      no
====================== ============ ============ ================

The fault
---------

With cell_clk held still through a core reset, the write side of
``u_rx_fifo`` keeps its write pointer, because it is cleared only by the
registered flush on a cell_clk edge. The core side leaves reset with its
read pointer at zero, synchronizes the old write code and shows its value
as the word count. After the initialization pass reassembly reads that many
words from entry 0 on, words that it had already taken before the reset
among them, and appends the cells that they form to receive chains. When
cell_clk resumes, the write pointer is cleared at its second edge while the
read pointer stands where those reads left it. The six-bit count (FIFO_DEPTH 56) then wraps, and the two pointers stay apart until the
next flush with both clocks running. The testbench record names the fault
under mutant 21 (Testbench, Mutants), and release 1.5 excludes it by its
reset rule (Interface, Resets). ``u_pkt_in_fifo`` has the same structure on
pkt_clk, so a held pkt_clk makes the segmenter read old packet words again
and send packets a second time.

The two directions differ because only the FIFOs that the core writes have
a report back from the far side. ``rd_peer_flush_done`` is cleared
asynchronously by ``rd_peer_released``, which needs no far edge, and the
core's write side stays flushed until that report is set again. The FIFOs
that the core reads have no such report, and the core takes the far write
code as it finds it.

Receive and packet-in FIFOs
---------------------------

The far side writes. The table follows ``u_rx_fifo`` with cell_clk resumed
after the initialization pass, W being the write pointer when the clock
stopped. ``u_pkt_in_fifo`` behaves the same on pkt_clk.

======== ============================================= ================== ==================
edge     write side, both releases                     wr_code, 1.5       wr_code, 1.6
======== ============================================= ================== ==================
held     wr_index and wr_lap hold W, wr_flushing low   code of W          0 from the reset
1        wr_peer_in_reset rises. A word of the cell    W+1 after a push   0, held in reset
         in flight can still be pushed to entry W.
2        wr_index and wr_lap cleared, the peer reset   0                  0, reset released
         synchronizer releases wr_peer_released
3        wr_peer_in_reset falls                        0                  0
4        wr_free shows 56 again                        follows pushes     follows pushes
======== ============================================= ================== ==================

In release 1.5 the core's rd_count shows W after the reset, and the core
reads W old words while the clock is held. At edge 2 the count becomes the
distance from 0 back to the core's read pointer. In release 1.6 the core
sees rd_count 0 from the reset until new words arrive.

The clock can stop before a cell, during one or after one.

* Before a cell, with whole cells waiting in the FIFO. Release 1.5 reads
  them again together with the older words of the lap. Release 1.6 discards
  them when core_rst_n falls.
* During a cell. utopia_rx resumes the cell at the first edge, pushes one
  more word at edge 1 and refuses the rest, because ``cell_kept`` is cleared
  at the next word while wr_flushing is high. The rest of the cell is still
  taken from the PHY. In release 1.6 the word of edge 1 lands in entry W
  but no code shows it, and the flush clears the index at edge 2.
* After a cell, with the FIFO read empty. W is rarely zero, so release 1.5
  still reads the last W words again. Release 1.6 reads nothing.

utopia_rx can select a cell at edge 1 on the ``core_ready`` and ``wr_free``
of before the stop, and at edges 2 and 3 wr_free is 0. That cell's first
word reaches the FIFO at edge 5, after the flush, and is kept only when the
core is ready by then, as after the assertion of a core reset with the
clock running. In ``pkt_in_port`` the ready flop can accept one word at
edge 1. The FIFO refuses its push at edge 2, so the word is lost with its
packet, and the segmenter, which leaves reset waiting for ``pkt_in_first``,
skips the rest of that packet. pkt_in_ready stays low at edges 2 to 4.

A clock that resumes while core_rst_n is still low gives the same sequence,
and the write side stays flushed until two far edges after core_rst_n
rises. Release 1.5 is then correct as long as the far clock has two edges
before the core side leaves reset, which is its reset rule.

Verdict: fault in both FIFOs, because the core reads words again that it
has already taken, and reports a word count that no write made.

Transmit and packet-out FIFOs
-----------------------------

The far side reads. The table follows ``u_tx_fifo`` with cell_clk resumed
after the initialization pass. Both releases behave the same.

=========== ====================================================== ==========================
edge        read side (cell_clk)                                   write side (core)
=========== ====================================================== ==========================
held        rd_peer_released and rd_peer_flush_done low from the   wr_flushing high, no cell
            reset, rd_peer_in_reset low, rd_count as before it     is chosen
1           rd_peer_in_reset rises. utopia_tx in IDLE or LAST can
            still start the first waiting cell on the count before
            this edge, which raises rd_flush_hold
2           rd_peer_released rises. Without a held flush the read
            pointer is cleared, with one rd_flush_pending is set
            and the cell goes on
3           rd_peer_flush_done rises, or one edge after the
            pointer is cleared behind the cell's last word
3, then two                                                        wr_flushing falls, the
core cycles                                                        scheduler resumes
=========== ====================================================== ==========================

* Before a cell, with cells waiting. The first waiting cell can start at
  edge 1 if its PHY had room, and is sent in full from words that nothing
  has overwritten, because the core wrote no word since the reset. The
  later cells are flushed at its end.
* During a cell. ``rd_flush_hold`` keeps the flush back, the cell is
  finished and the flush follows at its end.
* After a cell, with the FIFO empty. The flush is applied at edge 2 and
  reported at edge 3.

This is the sequence that release 1.5 gives with cell_clk running when
core_rst_n falls just before a cell_clk edge, so the UTOPIA port sees
nothing new. The only difference lies in the core. The done toggle of the
cell that was finished reaches the core after its write side has left the
flush, where ``busy`` is no longer forced clear. If the scheduler chose
that PHY in the two or three core cycles before the toggle arrives, the
toggle clears its ``busy`` bit early. utopia_tx starts that new cell, and
clears the PHY's room, before the next slot check, because the FIFO holds
nothing ahead of it. That check finds no room, and no second cell is chosen
for the PHY.

``u_pkt_out_fifo`` has the same sequence on pkt_clk. ``pkt_out_port`` can
pop one word at edge 1 on the old count and offer it, and it sees the flush
at edge 2. If the neighbour took that word and a frame is then open, the
closing beat follows, and an untaken first word is withdrawn. The frame
reader starts no frame before wr_flushing falls.

Verdict: no fault, because the far side reads only words that the core
wrote before the reset, in their order, and the core writes nothing until
the far side has flushed.

Setting ``rd_peer_in_reset`` asynchronously from ``rd_peer_released`` would
take away the old count at edge 1. It would also let core_rst_n change
rd_count and rd_flushing at any point of a cell_clk or pkt_clk cycle while
that clock runs. Those feed several registers at one edge (utopia_tx's
``start`` drives ``state``, ``busy``, ``phy_room`` and ``address``, and
pkt_out_port's flush drives ``out_valid`` and ``out_word``), which could
then take different decisions. A PHY marked busy without a cell would keep
its room bit clear until a cell reset. Release 1.5 registers the peer reset
to avoid that, so both read sides keep its logic.

RTL change
----------

The write code of the receive and packet-in FIFOs gets the peer reset as a
second asynchronous clear. The code reaches only the read side's write
pointer synchronizer, which the same core reset clears at the same time, so
the asynchronous clear has no other reader. ``wr_index`` and ``wr_lap``
keep the registered flush, because they drive ``wr_free`` and the entry
clock gates' enables, which must change only at a far edge. The parameter
``PEER_CLEARS_WRITE_CODE`` is 0 by default, which keeps ``u_tx_fifo`` and
``u_pkt_out_fifo`` as in release 1.5. No register is added and none is
renamed.

.. code-block:: diff

   --- a/rtl/async_fifo.sv
   +++ b/rtl/async_fifo.sv
   @@ -1,6 +1,7 @@
    module async_fifo #(
      parameter int WIDTH = 20,
   -  parameter int DEPTH = 48
   +  parameter int DEPTH = 48,
   +  parameter bit PEER_CLEARS_WRITE_CODE = 1'b0
    ) (
      input  logic                         test_mode,
      input  logic                         scan_en,
   @@ -76,6 +77,7 @@
      logic [INDEX_WIDTH-1:0]   wr_next_index;
      logic                     wr_next_lap;
      logic [POINTER_WIDTH-1:0] wr_code;
   +  logic                     wr_code_rst_n;
    
      logic                     rd_peer_released;
      logic                     rd_peer_in_reset;
   @@ -148,14 +150,27 @@
        if (!wr_rst_n) begin
          wr_index <= '0;
          wr_lap <= 1'b0;
   -      wr_code <= '0;
        end else if (wr_flushing) begin
          wr_index <= '0;
          wr_lap <= 1'b0;
   -      wr_code <= '0;
        end else if (wr_push) begin
          wr_index <= wr_next_index;
          wr_lap <= wr_next_lap;
   +    end
   +  end
   +
   +  // With PEER_CLEARS_WRITE_CODE the peer reset also clears the code at once, so a read side
   +  // that leaves its reset while wr_clk is held still sees no words. The code reaches only the
   +  // read side's synchronizer, which that reset clears as well. Index and lap keep the
   +  // registered flush, so wr_free and the entry enables still change only at a wr_clk edge.
   +  assign wr_code_rst_n = PEER_CLEARS_WRITE_CODE ? (wr_rst_n && wr_peer_released) : wr_rst_n;
   +
   +  always_ff @(posedge wr_clk or negedge wr_code_rst_n) begin
   +    if (!wr_code_rst_n) begin
   +      wr_code <= '0;
   +    end else if (wr_flushing) begin
   +      wr_code <= '0;
   +    end else if (wr_push) begin
          wr_code <= encode(pointer_of(wr_next_lap, wr_next_index));
        end
      end
   --- a/rtl/aal5_sar.sv
   +++ b/rtl/aal5_sar.sv
   @@ -180,7 +180,8 @@
    
      async_fifo #(
        .WIDTH(20),
   -    .DEPTH(FIFO_DEPTH)
   +    .DEPTH(FIFO_DEPTH),
   +    .PEER_CLEARS_WRITE_CODE(1'b1)
      ) u_rx_fifo (
        .test_mode(test_mode),
        .scan_en(scan_en),
   @@ -288,7 +289,8 @@
    
      async_fifo #(
        .WIDTH(52),
   -    .DEPTH(FIFO_DEPTH)
   +    .DEPTH(FIFO_DEPTH),
   +    .PEER_CLEARS_WRITE_CODE(1'b1)
      ) u_pkt_in_fifo (
        .test_mode(test_mode),
        .scan_en(scan_en),

With cell_clk running the change is not seen at the ports. The code is
cleared when core_rst_n falls instead of at the second far edge after it,
while the core side is in reset in both cases.

New reset paths
---------------

Fourteen registers change their clear pin. In functional mode each clear is
the AND of the domain reset and the peer reset synchronizer's output, and
both are released by a register on the far clock, so the release is timed
as recovery and removal on that clock. The new assertion starts at
core_rst_n and passes the clear of the peer reset synchronizer, as it does
to ``rd_peer_flush_done`` in release 1.5, under the constraints' existing
bound from the reset ports.

============================== ================================================ ========
registers                      release launched by                              clock
============================== ================================================ ========
``u_rx_fifo.wr_code[6:0]``     ``u_cell_reset.second_stage``,                   cell_clk
                               ``u_rx_fifo.write_peer_reset.second_stage``
``u_pkt_in_fifo.wr_code[6:0]`` ``u_pkt_reset.second_stage``,                    pkt_clk
                               ``u_pkt_in_fifo.write_peer_reset.second_stage``
============================== ================================================ ========

``wr_flushing`` is high at the edge that releases either clear and at the
edge after it, so the code loads zero at both. A release seen one edge
early or late changes nothing, though both checks must still be met.

In the trial synthesis of the patched copy each group's clear pin is
driven by a ``nor2_1`` with seven loads. Its inputs are the inverted domain
reset, from the ``mux2i_1`` that also feeds the domain reset's inverter,
and the inverted ``wr_peer_released``, from a ``mux2i_1`` that also drives
the D pin of ``wr_peer_in_reset``. In release 1.5's synthesized netlist the
14 write pointer registers of each FIFO share one clear net with the rest
of their domain (149 loads for the cell reset, 71 for the packet reset). In
the change only ``wr_code`` leaves that net, and ``wr_index`` and
``wr_lap`` stay on it.

Test mode
---------

test_mode makes both reset synchronizers pass their input, so in shift the
clear of ``u_rx_fifo.wr_code`` is cell_rst_n AND core_rst_n, and that of
``u_pkt_in_fifo.wr_code`` is pkt_rst_n AND core_rst_n. All three are ports
that the tester drives and holds high through a shift, and the scan
constraints time them as tester inputs. The four-state reset check passes
on the patched copy:

.. code-block:: text

   CHECK reset_x PASS 27 control outputs known at 601 samples (build/eco/rtl)

Checks of the patched RTL
-------------------------

The locked testbench, built with Verilator from the patched copy in place
of ``rtl/``, passed all twelve runs (``12 passed, 0 failed``, 149.6 s to
build and 6.5 s to run, receive and transmit at 48.00 cycles a cell).

The patched copy was synthesized once by ``make eco-synth`` at four
threads. Release 1.5's RTL gives the same netlist at four threads as at the
default eight, byte for byte, so the figures below come from the change.
The reference netlist for the ECO is made at the default thread count.
Synthesis restructures logic across the whole block for this change (the
cell mix differs in most combinational cell types), so the logic that
differs is found from the changed registers' clear pins and not from a
comparison of the two netlists.

============================ ============== ==============
synthesis                    release 1.5    patched copy
============================ ============== ==============
cells                        30,912         30,885
registers                    13,627         13,627
area (um2)                   2,880,384.5    2,880,485.9
worst slack, estimate (ns)   -2.429         -2.051
============================ ============== ==============

The register record lists the same 13,627 registers under the same names
with the same fate, pin and polarity. The instances of the 14 changed
registers carry the suffix ``$_DFFE_PN0P_`` in place of ``$_DFFE_PP0P_``,
because synthesis names the mapped register after the polarity of its
clear net. Every other instance name is unchanged.

Not checked here: the directed tests with a held clock, the netlists, and
the layout.
