Specification
=============

``aal5_sar`` is the AAL5 segmentation and reassembly queue manager of a quad
STM-1 ATM-to-packet interworking chip. Cells from four PHYs arrive on a UTOPIA
Level 2 port, are reassembled per VC into frames in a shared buffer of 256
cell slots, checked against the AAL5 trailer and queued on 16 output queues
for a packet engine. Packets from the packet engine are cut into cells, queued
per VC and sent to the PHYs at the rate that a 64-slot pacing calendar sets. A
144-bit DMA bus of the host interface passes through the block. The block is
built flat in sky130hd at 77.76 MHz with ten SRAM macros. Ports, protocols and
registers are in :doc:`interface`.

Data flow
---------

.. code-block:: text

   UTOPIA rx -> rx cell FIFO -> reassembly --+                 +-> frame reader -> pkt out FIFO -> pkt_out_
   (cell_clk)                 (core_clk)     |                 |
                                             +-> payload banks +
                                             |   link RAM      |
   pkt_in_  -> pkt in FIFO  -> segmenter ----+   context RAMs  +-> cell scheduler -> tx cell FIFO -> UTOPIA tx
   (pkt_clk)                                                                        (core_clk)      (cell_clk)

   dma_in_data (north) -> stage 1 (north edge) -> stage 2 (south edge) -> dma_out_data (south)

Units
-----

One module per file. RAM macros, clock gates, clock muxes and synchronizers
stand behind wrappers.

=================== ================== ===============================================================
module              clock              function
=================== ================== ===============================================================
aal5_sar            all                clock root muxes, reset synchronizers, unit instances
utopia_rx           cell_clk           receive master, polling, selection, parity and SOC check
utopia_tx           cell_clk           transmit master, per-PHY room report, cell send
async_fifo          two                Gray-pointer FIFO of FIFO_DEPTH words, four instances
pkt_in_port         pkt_clk            ``pkt_in_*`` handshake into the packet-in FIFO
pkt_out_port        pkt_clk            ``pkt_out_*`` handshake out of the packet-out FIFO, closing beat
dma_pipe            pkt_clk            two 144-bit stages
reassembly          core_clk           cell staging, VC lookup, partial CRC, receive window
segmenter           core_clk           packet staging, pad, trailer and CRC, segmenter window
cell_scheduler      core_clk           calendar slot service, header build, transmit window
pacing_calendar     core_clk           64 entries of VC and enable
frame_reader        core_clk           output queue service, pad and trailer strip, reader window
timeout_scanner     core_clk           one VC per cell time, stale chain free
buffer_manager      core_clk           cell-time counter, RAM port arbitration, free list, output
                                       queues, slot accounting, initialization pass
payload_buffer      core_clk           six bank wrappers, address, write and capture registers
csr_port            reg_clk, core_clk  request and acknowledge handshake, registers, statistics
crc32_step          none               CRC-32 next-state functions shared by the engines
sram_512x32         core_clk           wrapper of sky130_sram_2kbyte_1rw1r_32x512_8
sram_256x32         core_clk           wrapper of sky130_sram_1kbyte_1rw1r_32x256_8
clock_gate          any                wrapper of sky130_fd_sc_hd__sdlclkp_1
clock_mux           any                wrapper of the root clock multiplexer
sync_2ff            any                two-stage synchronizer
reset_sync          any                reset synchronizer with test_mode bypass
=================== ================== ===============================================================

Memories
--------

Only port 0 of each macro is used. Port 1 is held deselected with its clock
tied low. Every macro is deselected while test_mode is high, so scan shift
never writes a RAM. The macros have no reset.

=============== ================================= ===== ===================================================
role            macro                             count word
=============== ================================= ===== ===================================================
payload banks   sky130_sram_2kbyte_1rw1r_32x512_8 6     address {slot, half}; bank j holds bytes 4j to 4j+3
                                                        of each 24-byte half cell, so one row is 192 bits
link RAM        sky130_sram_1kbyte_1rw1r_32x256_8 1     LINK[s], one word a slot
receive ctx A   sky130_sram_1kbyte_1rw1r_32x256_8 1     running CRC-32 of each VC
receive ctx B   sky130_sram_1kbyte_1rw1r_32x256_8 1     RX_CTX[v]
transmit ctx    sky130_sram_1kbyte_1rw1r_32x256_8 1     TX_CTX[v]
=============== ================================= ===== ===================================================

Field layouts of LINK, RX_CTX and TX_CTX are those of the register tables in
:doc:`interface`. The link word is written whole when a slot is filled, and
later writes use the byte mask: byte 0 alone to append a slot or a chain, and
bytes 1 to 3 alone to put the frame length into a frame's first slot.

A read's request is registered beside the macro, so the macro samples it at
the end of the cycle in which the request register drives its pins (the pin
cycle p). Read data leaves the macro after the falling edge in cycle p+1 and is
taken by a capture register at the end of p+1, with no logic between the
macro pins and that register. The data is therefore usable in cycle p+2, and a
write that depends on it has its pin cycle at p+3 at the earliest.

Cell time and schedule
----------------------

A free-running counter in the buffer manager divides time into cell times of
48 core cycles (phase 0 to 47), and each engine owns fixed pin cycles of each
RAM. An engine's read-modify-write of a context word lies inside its own
window, no two windows on one RAM overlap, and every free-list, queue and
accounting update is made in one cycle of its owner's window. Updates are
therefore never lost or interleaved, without any arbitration, and the
throughput of one cell each way per cell time is a property of the schedule.

========== ======== ========================================================================
phase      engine   pin-cycle use
========== ======== ========================================================================
0          receive  ctx A read, ctx B read, link read of the free-list head
2          receive  decision (accept or drop), free-list pop, accounting
3          receive  ctx A write, ctx B write, link write of the new slot, bank write row 0
4          receive  link write of the old tail's next slot (byte 0), bank write row 1
5          receive  link write of the frame length into the first slot (bytes 1 to 3)
6          receive  link write to relink the frame onto its queue or free the chain (byte 0)
10         segment  link read of the free-list head, transmit ctx read
12         segment  decision, free-list pop, accounting
13         segment  link write of the new slot, bank write row 0
14         segment  link write of the previous slot's next (byte 0), bank write row 1
15         segment  link write to append the packet to the VC chain, or free a dropped packet
16         segment  transmit ctx write (packet end)
18         schedule transmit ctx read of the calendar slot's VC
21         schedule link read of the head slot, bank read row 0
22         schedule bank read row 1
24         schedule transmit ctx write, link write to return the sent slot to the free list
28         reader   link read of the current slot, bank read row 0
29         reader   bank read row 1
31         reader   queue pop and link write to free the frame (last cell)
36         scanner  ctx B read of the scanned VC
39         scanner  ctx B write, link write to free the stale chain
41         register read of the addressed table word (any RAM), registers and calendar
44         register write of RX_CTX or TX_CTX configuration bits, registers and calendar
========== ======== ========================================================================

The banks are used at phases 3, 4, 13, 14, 21, 22, 28 and 29, the link RAM 15
times (the buffer manager's own free-list reads at 0 and 10 included), ctx A 3
times, ctx B 6 times and the transmit context 6 times, out of 48. The rules
that the slot-ownership model check settled (empty lists, the order of pops and
pushes in one cell time, when a request counts for the register window) are
listed in :doc:`slot_protocol`.

After the core reset is released the initialization pass writes, in cycle i of
256, zero into ctx A, ctx B and the transmit context at address i, and i+1
into the next-slot byte of LINK[i]. The free list is then slots 0 to 255 in
order, and the cell-time counter starts at phase 0.

Free list and queues
~~~~~~~~~~~~~~~~~~~~

The free list, the 16 output queues and each VC's chains are singly linked
lists through LINK[s].next. The free list and the output queues keep head,
tail and count in registers. A pop takes the head and reads its next slot
from the link word read in the same window. A push of a chain of n slots
writes the old tail's next byte with the chain's head, unless the list is
empty, in which case the head register takes it, and adds n to the count.
Relinking a frame onto a queue and freeing a frame are both single link
writes, whatever the frame's length.

The frame reader reads the link word of a frame's last slot and pops the frame
off its queue in one window. A relink onto the same queue writes that word in
the receive window, which lies outside it, so the reader either sees the
appended frame's head together with a count above one, or sees neither.

Receive
~~~~~~~

Reassembly takes words from the receive FIFO as soon as they are visible, one
a cycle, into a staging buffer of one cell: the header, and two 192-bit rows
of twelve 16-bit words each. A partial CRC of the 48 payload bytes, started
from zero, is built one word a cycle as the words arrive. A cell that is
complete at phase 0 is committed in that cell time's receive window. Its rows
are written to the banks at phases 3 and 4, which frees the staging buffer,
so the next cell's words can enter it while that cell is still arriving.

The CRC is linear, so the VC's running CRC after the cell is
A\ :sup:`384` c ⊕ p, where c is the stored CRC (all ones for the first cell of a
frame), p the partial CRC and A\ :sup:`384` the fixed 32 by 32 matrix that
advances the CRC register over 384 zero bits. This keeps the read-modify-write
of ctx A inside the receive window while the payload is still arriving.

Because the rows are written in the window and not as they fill, the staging
buffer must be free before the next cell's first payload row is complete.
With the UTOPIA bus delivering a cell every 28 cell_clk cycles (43.6 core
cycles) and the core committing one every 48, the receive FIFO holds the next
cell while the staged one waits, and the rate is the core's one cell per cell
time at every depth from 32 to 56 words.

Transmit
~~~~~~~~

The segmenter packs 32-bit words into a staging buffer of one cell, two rows
of six words, with a running CRC one word a cycle. After the last word it
fills pad up to byte 40 of a cell (into one more cell when fewer than eight
bytes are left) and adds UU, CPI, the length and the complemented CRC. A
packet's cells are linked into a private chain, which joins the VC's transmit
chain in the window of its last cell, so the cell scheduler only ever sees
whole packets. A packet dropped part way is freed by one link write.

The cell scheduler serves the calendar slot of the cell time. It reads the
VC's transmit context, the head slot's link word and both rows, builds the
27-word cell and pushes it into the transmit FIFO, then returns the slot to
the free list. It takes the slot only when the VC's PHY reported room and has
no cell in the FIFO, and every word of the previous cell has entered the FIFO.
The PHY then counts as busy until utopia_tx has sent the cell, polled the PHY
again and flipped that PHY's done toggle, which crosses into the core through a
synchronizer. The PHY's room bit is updated two cell_clk cycles before the
toggle flips, so the core never sees the toggle ahead of the room bit.

Each word of a cell is offered to the transmit FIFO until the FIFO takes it,
so the words enter as room appears and a cell is chosen while the one before
it is still leaving on UTOPIA. utopia_tx starts a cell only when all its 27
words are in the FIFO. The rate is one cell every 48 core cycles at every
depth from 32 to 56 words.

Frame reader
~~~~~~~~~~~~

The frame reader serves the output queues round robin, a whole frame at a
time. It reads each cell of the frame in its window and pushes the frame's
bytes into the packet-out FIFO, at most twelve words a cell time, when the
FIFO has room for twelve. The frame length comes from the first slot's link
word. The last word of a frame waits until the trailer's UU byte has been
read, which may be one cell later when the pad spills into an extra cell.
When the last cell has been read, the whole frame is freed by one link write.

Clocks and resets
-----------------

=========== ========= ============================================= =============== =========================
clock       period    source                                        root            tree
=========== ========= ============================================= =============== =========================
core_clk    12.86 ns  chip PLL, four times the 19.44 MHz reference  north, centre   whole die, ten macros
cell_clk    20 ns     UTOPIA clock, asynchronous                    west            west column
pkt_clk     16 ns     packet engine, asynchronous                   east            east column, DMA stages
reg_clk     40 ns     register port, asynchronous                   north           north band
scan_clk    50 ns     tester, shift only                            north, 2.3 mm   all four trees through the root muxes
=========== ========= ============================================= =============== =========================

The skew limit of 0.6 ns and the insertion limit of 3.5 ns hold in both
modes at every corner, with the SRAM clock pins included. In the functional
mode they apply to each of the four functional clocks. In shift scan_clk is
the clock of every register and macro clock pin, and the limits apply to it
from its pin to all of them. scan_clk reaches the registers through the four
trees after a branch of its own to each root, and is also held to the shift
window: every register's scan_clk arrival within 0.4 ns of the mean arrival
at the core tree's registers.

Each functional clock passes a root multiplexer that selects scan_clk while
test_mode is high. There are no divided or generated clocks. Each domain's
reset is asserted asynchronously and released by a two-stage synchronizer in
its own domain, and test_mode bypasses every reset synchronizer so that the
tester controls the resets directly.

Crossings
~~~~~~~~~

============================== ===============================================================
crossing                       scheme
============================== ===============================================================
four FIFOs                     Gray pointers through two-stage synchronizers; a word is read
                               only when the synchronized write pointer shows it
register request (reg to core) request through a synchronizer; address, data and direction
                               held stable by the register side and captured by the core when
                               it accepts the request
acknowledge (core to reg)      synchronized acknowledge; read data held stable while it is high
core busy (core to reg)        synchronized level; the register side starts no request while it
                               is high
domain resets                  reset synchronizer in each domain; each FIFO side also
                               synchronizes its peer's reset, and either reset flushes both
core ready (core to others)    synchronized into the cell and packet domains, and into the
                               register domain by the register port's status synchronizer
                               (ready, busy, acknowledge); each copy is also cleared at once
                               by core_rst_n, through a reset released in its own domain
PHY room and done (cell to     one synchronizer per bit; room is stable two cycles before done
core)                          flips
============================== ===============================================================

Modes
~~~~~

======= ========= ======= ==================================================
mode    test_mode scan_en clocks
======= ========= ======= ==================================================
func    0         0       core_clk, cell_clk, pkt_clk, reg_clk
shift   1         1       scan_clk through all four trees
======= ========= ======= ==================================================

Clock gating uses sky130_fd_sc_hd__sdlclkp with its test enable on scan_en, one
gate per register group: each FIFO entry, each 192-bit register, and each
group of context, counter or queue registers that loads together. Every
flip-flop is a scan flip-flop. There are eight chains: four in the core
domain, two in the packet domain, one in the cell domain and one in the
register domain. A chain stays inside one domain, is stitched one clock-gate
group at a time and by location within a group, and never ends on the first
stage of a synchronizer.

Core internal interface
-----------------------

The buffer manager owns every RAM port and all list state. Engines present
requests for their own pin cycles and read the shared capture registers. A
request for pin cycle p is presented while ``phase`` equals p-1 and is
registered by the buffer manager at the end of that cycle. Register-only
operations (a pop, a queue pop, accounting) are presented in the cycle that the
schedule names and take effect at its end.

Buffer manager outputs
~~~~~~~~~~~~~~~~~~~~~~

================== ====== ================================================================
signal             width  meaning
================== ====== ================================================================
phase              6      phase of the cell time, 0 to 47
slot_index         6      calendar slot of this cell time, advances at phase 0
core_ready         1      initialization pass done
link_q             32     link RAM capture register, valid two cycles after a pin cycle
ctxa_q             32     ctx A capture register
ctxb_q             32     ctx B capture register
ctxt_q             32     transmit context capture register
bank_q             192    payload capture register (from the payload buffer)
free_head          8      head of the free list
free_count         9      slots on the free list
rx_used            9      slots held by receive
tx_used            9      slots held by transmit
phy_used           4 x 9  transmit slots held per PHY
queue_head         16 x 8 head slot of each output queue
queue_count        16 x 9 frames on each output queue
================== ====== ================================================================

The buffer manager reads LINK[free_head] itself at pin cycles 0 and 10, so
that ``link_q`` holds the head's next slot at phases 2 and 12.

Engine requests
~~~~~~~~~~~~~~~

Each engine e has its own set of the following, held at zero outside its
phases. The buffer manager selects by phase, so no two engines drive a RAM in
one cycle.

======================================= =================================================
signal                                  meaning
======================================= =================================================
e_link_req, e_link_we, e_link_mask[3:0] explicit link RAM access (mask per byte, writes)
e_link_addr[7:0], e_link_wdata[31:0]
e_ctxa_*, e_ctxb_*, e_ctxt_*            the same for the context RAMs (req, we, addr,
                                        wdata; whole-word writes)
e_bank_req, e_bank_we, e_bank_addr[8:0] payload access, address {slot, half}
e_bank_wdata[191:0]                     (receive and segmenter only)
e_pop                                   pop the free list (receive at phase 2, segmenter
                                        at 12); the slot taken is free_head
e_pop_phy[1:0]                          segmenter only, PHY charged for the slot
e_free, e_free_head[7:0],               push a chain onto the free list at the engine's
e_free_tail[7:0], e_free_count[8:0],    push pin cycle (receive 6, segmenter 15,
e_free_tx, e_free_phy[1:0]              scheduler 24, reader 31, scanner 39), presented
                                        in the cycle before it like any RAM request,
                                        releasing receive or transmit (and PHY)
                                        accounting
rx_relink, rx_relink_queue[3:0],        receive only, append a frame to an output queue
rx_relink_head[7:0],                    at pin cycle 6
rx_relink_tail[7:0]
fr_queue_pop, fr_queue_pop_queue[3:0],  reader only, at phase 31: remove the head frame
fr_queue_pop_next[7:0]                  of the queue, next being its last slot's next
======================================= =================================================

The buffer manager turns a free or a relink into a byte-0 write of the list's
old tail, or a load of the list's head register when the list is empty. A
pop and a push in one window see each other's effect in schedule order.

Statistics events
~~~~~~~~~~~~~~~~~

Engines give a one-cycle pulse for each event that a statistics counter of
:doc:`interface` counts, named after the counter in lower case with the suffix
``_event`` (for example ``rx_crc_err_event``). The register port counts them.

FIFO ports
~~~~~~~~~~

``async_fifo`` has these parameters.

====================== ==================================================================
parameter              meaning
====================== ==================================================================
WIDTH                  bits in a word
DEPTH                  words, FIFO_DEPTH in every instance
PEER_CLEARS_WRITE_CODE 1 clears the write side's Gray code at once on the peer reset, so
                       the read side finds the FIFO empty when it leaves reset even with
                       wr_clk held still (set on u_rx_fifo and u_pkt_in_fifo)
====================== ==================================================================

The ports are these, with the write side on wr_clk and the read side on rd_clk.

================== ======================================================================
port               meaning
================== ======================================================================
wr_rst_n           write domain reset, already synchronized
wr_peer_rst_n      the read domain's raw reset, synchronized inside into wr_clk
wr_en, wr_data     push one word (ignored when full)
wr_free            free entries as the write side sees them
rd_rst_n           read domain reset, already synchronized
rd_peer_rst_n      the write domain's raw reset, synchronized inside into rd_clk
rd_en, rd_data     pop one word; rd_data shows the oldest word
rd_count           words available as the read side sees them
rd_flush_hold      while high, a peer reset does not flush the read side yet
wr_flushing,       high while the side is held flushed by its own or its peer's reset
rd_flushing
test_mode          bypasses the internal reset synchronizers
================== ======================================================================
