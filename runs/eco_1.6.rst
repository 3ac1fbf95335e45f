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

Directed tests
--------------

``eco/tests`` holds one directed test per held clock, on the locked
testbench's models (``eco/tests/README.rst``). Each holds its clock still
across a core reset with traffic in flight, releases it and checks every
word, cell and count after, in four rounds for cell_clk and five for
pkt_clk, two of them with a core reset of two core_clk cycles and a clock
resumed during the initialization pass. ``make eco-tests`` runs both on
``rtl/``, where each must fail with the old words read again, and on the
patched copy, where each must pass. The checks of the first edges after the
resume as the Interface (Held interface clock) allows them are the default.
The stricter checks that allow no old cell or word at all stay as an option,
and on the patched copy they fail as listed:

.. code-block:: text

   cell_clk on rtl/: fails as expected ... RX_DROP_OFF reads 1 with cell_clk held after the core reset, expected 0, the core took old words from the receive FIFO
   pkt_clk on rtl/: fails as expected ... TX_DROP_OFF reads 2 with pkt_clk held after the core reset, expected 0, the core took old words from the packet-in FIFO
   cell_clk on build/eco/rtl: pass as expected
   pkt_clk on build/eco/rtl: pass as expected
   cell_clk strict first-edge check on patched RTL: fails as listed in runs/eco_1.6.rst: ... transmit cell on VC 204 started at edge 3, 50.0 ns after cell_clk resumed, is cell 1 of the 4 left from before the core reset
   pkt_clk strict first-edge check on patched RTL: fails as listed in runs/eco_1.6.rst: ... pkt_out sent a word of the frame open before the core reset at edge 2 after pkt_clk resumed (last 0, error 0) (and 3 more listed)
   eco-tests: pass, four outcomes as expected and the strict first-edge checks as listed

``make eco-tests-netlist`` runs the default checks on a netlist with the
kit's cell models. It passes on the resynthesized netlist and on the ECO's
final netlist, and fails on release 1.5's synthesized and final netlists.

Metal ECO stage
---------------

``make eco-layout`` runs ``eco/metal_eco.py stage`` on release 1.5's final
database, which the flow rebuilds in ``build/flow`` and ``make
start-check`` compares with the closing run ``signoff-7`` (final DEF, SHA-256
``6b3dfbeb...``, eight threads). The stage works in these steps:

1. Both netlists are evaluated on 512 random vectors of every register,
   memory output and input port, with scan_en low, and every register's
   next state, clear and preset, every clock gate's enable, every memory
   input and every output port is compared. The points that differ must all
   be registers named in ``eco/registers.txt``, and each of them must differ
   on a pin that both masters have, or the stage fails. The comparison only
   finds the changed points: the proof of the result is sign-off's equiv.
2. For each new signal, buffers whose every load takes it are driven whole
   and the other pins move one by one. Existing nets that carry a signal of
   the reference's cone are found by value, never by name, and only nets
   with slew room at ss may take a new load. Trees of one or two spare gates
   that give the signal, each signal entering once so that no clear can
   glitch, are placed on the free spares by an estimate of wire length
   against each gate's drive, and a long new wire takes up to two pairs of
   spare inverters of one group.
3. ``eco/metal_eco.tcl`` takes the spare inputs off their ties, connects
   them, moves the pins, and destroys the wires of every net whose pins
   changed. The router routes those nets again and keeps every other wire.
   It fails on a cell that was added, removed, resized or moved, on a
   routing fault and on an antenna fault, since a diode would be a cell.
   Nets whose wires the router moved beside a new route join the change
   list.
4. The result is extracted with the flow's rules at ss, tt and ff and timed
   by the flow's own report in both modes at every corner, recovery and
   removal included, with its slew and load limits. ``eco/new_paths.tcl``
   times each new or rerouted net under the mode's case analysis. A new net
   over 98% of the slew limit, or an existing one that gained slew over it,
   sends the stage back to step 2 without that spare or that net, up to six
   times, and the stage fails with the worst paths after the last.
5. The changed netlist must equal the reference at every compared point,
   and with test_mode high, scan_en low or high, every changed clear must
   follow the input ports alone.

``flow/eco.tcl``, the timing ECO, adds and sizes cells and is not run on the
ECO: the stage may only take other spares or wires. ``make
eco-stage-faults`` shows it failing on three bad inputs:

.. code-block:: text

   eco-stage-faults: inverters_only fails as it must: metal eco: no tree of spare gates gives the signal of u_rx_fifo.wr_code[0]$_DFFE_PP0P_/RESET_B
   eco-stage-faults: other_change fails as it must: metal eco: u_buffer_manager.g_ram[0].u_ram.macro csb0 differs but is not among the registers that the change names
   eco-stage-faults: out_of_reach fails as it must: metal eco: no spares within reach carry the signal of u_rx_fifo.wr_code[0]$_DFFE_PP0P_/RESET_B (0 placements)

With the spares beyond reach the first attempt routed a tree from the
manager band, missed the slew limit on its new nets and on the nets that it
loaded, and the second found no placement without them.

The test-mode step failed on a copy of the ECO's netlist with input A0 of the
receive FIFO's spare multiplexer moved from core_rst_n to the synchronizer's
register:

.. code-block:: text

   metal eco: with test_mode high and scan_en 0, u_rx_fifo.wr_code[0]$_DFFE_PP0P_/RESET_B depends on u_rx_fifo.write_peer_reset.second_stage

Earlier trials of the stage took a stacked gate for the long wire and missed
the slew limit (an ``o21ai_2`` at 1.24 ns over 280 um), and once built the
packet-in clear as pkt reset AND NOT (pkt reset AND NOT released), which can
pulse the clear's release for about 0.8 ns. The stage now rates stacked
gates at a third of an inverter's reach and refuses a tree that takes a
signal twice (``doc/design_review.rst``, W4).

.. include:: eco_1.6_tables.rst

Sign-off of the ECO
-------------------

The closing run ``signoff-8`` (``make signoff`` from a clean checkout of
commit 2d328da, eight threads, 37 minutes) rebuilt release 1.5's layout,
whose final DEF equals that of ``signoff-7`` byte for byte (``make
start-check``: ``final.def: OK``), ran the stage, and signed off
``signoff/aal5_sar_eco.toml``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 213 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=35
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS aal5_sar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check holds ports, clock trees, base layers (every cell and fill
cell in its place), pins, pin order and outline to release 1.5's final DEF,
and the layers via4 and met5, which the change does not use. The check
holds each layer that it names to its start, so naming the layers that the
change uses fails it on the new shapes (seen on a trial with mcon to met4
named, ``layer/mcon: 22 changes`` and the like). li1 is not named, because
each new contact into a spare's pin is a via with an li1 pad, which the check
counts as a change of li1. The goals hold the four cell counts to zero and
the rerouted nets to the 35 of the change list.

Mask changes
------------

``make mask-changes`` compares release 1.5's hand-off GDS (rebuilt in the
same run) with the ECO's, layer by layer on the flattened layouts. The
base layers (wells, diffusion, poly, contacts to li1, implants), li1, via4,
met5, the pin and label layers and the markers are unchanged. A mask order
for release 1.6 therefore takes eight masks, mcon and met1 to met4 with
their vias. The li1 pads of the new contacts lie inside the li1 of the
cells' pins, so the li1 mask does not change. Areas are in um2:

=========== ======= ======= ======= ======== =====================================
layer       GDS     removed added   polygons bounding box (um)
=========== ======= ======= ======= ======== =====================================
mcon        67/44   0.64    1.10    60       (183.7, 986.1) (2781.5, 1210.0)
met1        68/20   63.06   195.49  206      (133.9, 963.6) (3092.9, 1252.2)
via         68/44   1.62    3.67    235      (134.0, 963.7) (3092.4, 1252.1)
met2        69/20   46.51   132.59  173      (134.0, 963.6) (3092.5, 1252.2)
via2        69/44   1.04    2.44    87       (136.3, 980.1) (3092.5, 1223.8)
met3        70/20   333.27  423.85  56       (136.2, 980.1) (3092.5, 1223.8)
via3        70/44   0.56    0.64    30       (692.6, 1008.0) (3089.3, 1161.9)
met4        71/20   5.21    47.97   16       (692.5, 1007.9) (3089.4, 1161.9)
=========== ======= ======= ======= ======== =====================================

.. code-block:: text

   CHECK mask_changes PASS 53 layers compared in 208 s, differing: mcon.drawing 67/44, met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20, via2.drawing 69/44, met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20

The changed layers are the router's layers of the change list's nets and
the contacts at the pins of the spare cells and moved pins, and they agree
with the frozen check, which finds via4 and met5 unchanged. The check allows
any change on mcon to met4. Since the closing run it also holds li1 to
differ only within 0.2 um of a change of mcon (``doc/design_review.rst``,
W9). Run afterwards on the closing run's two hand-off GDS files it passes
(``CHECK mask_changes PASS 53 layers compared in 230 s``, the same layers),
and on a copy of the ECO's GDS with an li1 rectangle added at (100, 100) um
it fails:

.. code-block:: text

   CHECK mask_changes FAIL li1.drawing differs away from mcon.drawing at (100.000, 100.000) (101.000, 100.500)

The hand-off LEF differs from release 1.5's in its obstructions on met2,
met3 and met4 only, where the rerouted nets' wires lie. Size, pins, their
shapes and antenna figures, and the li1, met1 and met5 obstructions are the
same:

.. code-block:: text

   met2        5416 /5416      5019217.0788 /5019353.0377   differs
   met3        3569 /3567      5205325.4295 /5205306.5526   differs
   met4        1827 /1827      5083786.7911 /5083648.1133   differs
   LEF differs: OBS met2, met3, met4

Steps to repeat the ECO
-----------------------

From a checkout of the release commit, with the locked limits readable:

1. ``make final`` rebuilds release 1.5's layout in ``build/flow`` at eight
   threads, and ``make start-check`` confirms it is the database of
   ``signoff-7``.
2. ``make eco-rtl eco-synth`` patches a copy of ``rtl/`` in
   ``build/eco/rtl`` and synthesizes it with release 1.5's script into
   ``build/eco/synth/aal5_sar.v``, the reference.
3. ``make eco-diff`` lists the points that differ, ``make eco-layout`` runs
   the stage into ``build/eco/layout`` with its GDS and final timing report,
   and ``make eco-handoff`` writes the hand-off views to
   ``build/eco/handoff``.
4. ``make signoff`` does all of this and then signs off
   ``signoff/aal5_sar_eco.toml`` with ``--record`` and runs the project's
   own checks on the ECO's layout, the directed tests on its netlist, the
   mask change list and the LEF comparison.
5. ``python3 eco/eco_record.py --layout build/eco/layout --spares
   build/flow/spare_cells.txt --out runs/eco_1.6_tables.rst`` writes the
   tables above.
