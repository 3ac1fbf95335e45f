Interface
=========

The block ``aal5_sar`` has five clock inputs, four resets, the UTOPIA Level 2
port, two packet streams, the DMA pass-through, the register port and the scan
ports. Every input is sampled and every output is driven on the rising edge of
its own clock. The only parameter, ``FIFO_DEPTH``, is the number of words in each
of the four asynchronous FIFOs (even, 32 to 56).

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ==============================================
port             dir width description
================ === ===== ==============================================
core_clk         in  1     core clock, 77.76 MHz
cell_clk         in  1     UTOPIA clock, 50 MHz
pkt_clk          in  1     packet and DMA clock, 62.5 MHz
reg_clk          in  1     register port clock, 25 MHz
scan_clk         in  1     scan shift clock, 20 MHz, used while test_mode is high
core_rst_n       in  1     core reset, active low, asynchronous assertion
cell_rst_n       in  1     UTOPIA domain reset, active low
pkt_rst_n        in  1     packet domain reset, active low
reg_rst_n        in  1     register domain reset, active low
test_mode        in  1     selects scan_clk on all four clock trees and bypasses the reset synchronizers
scan_en          in  1     scan shift enable
scan_in          in  8     scan chain inputs
scan_out         out 8     scan chain outputs, low in functional operation
================ === ===== ==============================================

test_mode and scan_en are held low in functional operation.

UTOPIA (cell_clk)
~~~~~~~~~~~~~~~~~

The block is the ATM-layer master of a UTOPIA Level 2 bus with cell-level
handshake and four PHYs at addresses 0 to 3. Address 31 is the null address.

================ === ===== ==============================================
port             dir width description
================ === ===== ==============================================
utp_rx_data      in  16    receive word, first octet in bits 15:8
utp_rx_soc       in  1     start of cell, with the first word
utp_rx_prty      in  1     odd parity over utp_rx_data
utp_rx_clav      in  1     cell available at the polled PHY
utp_rx_enb_n     out 1     receive enable, active low
utp_rx_addr      out 5     receive poll and select address
utp_tx_data      out 16    transmit word, first octet in bits 15:8
utp_tx_soc       out 1     start of cell, with the first word
utp_tx_prty      out 1     odd parity over utp_tx_data
utp_tx_enb_n     out 1     transmit enable, active low
utp_tx_addr      out 5     transmit poll and select address
utp_tx_clav      in  1     room for a whole cell at the polled PHY
================ === ===== ==============================================

Packet streams (pkt_clk)
~~~~~~~~~~~~~~~~~~~~~~~~

A word moves at each rising edge at which both valid and ready are high.
Packet bytes are in network order, the first byte of a word in bits 31:24.
Once pkt_out_valid is high, it and the word stay until the word moves, except
at a core or packet-domain reset (see Resets).

================ === ===== ==============================================
port             dir width description
================ === ===== ==============================================
pkt_in_data      in  32    packet word
pkt_in_valid     in  1     word valid
pkt_in_ready     out 1     block accepts a word
pkt_in_first     in  1     first word of a packet
pkt_in_last      in  1     last word of a packet
pkt_in_bytes     in  2     valid bytes in the last word, 0 meaning 4
pkt_in_vc        in  8     VC of the packet, sampled with first
pkt_in_uu        in  8     CPCS-UU byte, sampled with last
pkt_out_data     out 32    frame word
pkt_out_valid    out 1     word valid
pkt_out_ready    in  1     neighbour accepts a word
pkt_out_first    out 1     first word of a frame
pkt_out_last     out 1     last word of a frame
pkt_out_bytes    out 2     valid bytes in the last word, 0 meaning 4
pkt_out_vc       out 8     VC of the frame, valid with every word
pkt_out_queue    out 4     output queue of the frame, valid with every word
pkt_out_uu       out 8     CPCS-UU byte of the frame, valid with last
pkt_out_error    out 1     frame cut short by a core reset, valid with last
================ === ===== ==============================================

DMA pass-through (pkt_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ==============================================
port             dir width description
================ === ===== ==============================================
dma_in_data      in  144   sampled at every rising edge
dma_out_data     out 144   dma_in_data from exactly two rising edges earlier
================ === ===== ==============================================

The two stages have no reset and no enable. After any reset, and in the first
two cycles after power-up, dma_out_data is undefined until two edges have passed.

Register port (reg_clk)
~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ==============================================
port             dir width description
================ === ===== ==============================================
csr_req          in  1     access request
csr_write        in  1     1 for a write, held with csr_req
csr_addr         in  11    word address, held with csr_req
csr_wdata        in  32    write data, held with csr_req
csr_ack          out 1     access done
csr_rdata        out 32    read data, valid while csr_ack is high
================ === ===== ==============================================

Protocols
---------

UTOPIA receive
~~~~~~~~~~~~~~

A cell is 27 words: two header words (GFC, VPI, VCI, PTI, CLP in UNI format),
one word holding HEC and UDF, and 24 payload words.

Polling. The PHY addressed by utp_rx_addr at rising edge k drives utp_rx_clav
for that address before edge k+1, and the block samples it at edge k+1. The
block changes the address at every edge while it is polling, and polls the
four PHYs in turn.

Selection and transfer. The PHY that is selected is the one whose address was
sampled at the last rising edge at which utp_rx_enb_n was high. The block
drives utp_rx_enb_n low for exactly 27 consecutive edges for each cell. At each
edge at which the PHY samples utp_rx_enb_n low, it drives its next word, so
that the block samples word i of the cell one edge after the i-th edge with
utp_rx_enb_n low. utp_rx_soc is high with word 0 alone.

The block selects a PHY only when the PHY reported utp_rx_clav high at its
latest poll, the receive FIFO has room for 27 words and the core is out of
reset. It can select the next PHY in the edge that follows the 27th enable, so
consecutive cells are 28 edges apart. PHYs are served round robin. A
selection that a core reset cuts before its enable still counts as that PHY's
turn, so after the reset the PHY can wait up to three cells.

Errors. A word with a parity error, a first word without utp_rx_soc or a
later word with it marks the cell as errored. The cell is still transferred in
full, then dropped by the core and counted in RX_DROP_ERR.

UTOPIA transmit
~~~~~~~~~~~~~~~

Polling is as on receive, with utp_tx_addr and utp_tx_clav. The block drives the
selected PHY's address on utp_tx_addr with utp_tx_enb_n high for one edge, then
drives 27 words with utp_tx_enb_n low. The PHY samples a word at each rising
edge at which utp_tx_enb_n is low. utp_tx_soc is high with word 0. The HEC and
UDF word is sent as zero, and the PHY inserts the HEC.

A cell is started only when all its 27 words are in the transmit FIFO and the
PHY that the cell is for reported room at its latest poll. After sending a cell
to a PHY, the block polls that PHY again and reports the new status to the
core. Until then the core sends that PHY nothing more, so at most one cell for
each PHY is in the transmit FIFO, and a PHY that reports no room is not chosen
and holds up no other. A PHY that withdraws its room after a cell has been
chosen for it holds up the cells behind that cell in the FIFO until it reports
room again.

The transmit header is rebuilt from the VC number v (PHY p = v[7:6]): GFC 0,
VPI = VPI[p], VCI = VCI_BASE[p] + v[5:0] modulo 65,536, PTI = 000 or 001 on
the last cell of a packet, CLP 0.

Receive VC lookup
~~~~~~~~~~~~~~~~~

A cell from PHY p with VPI equal to VPI[p] and VCI in VCI_BASE[p] to
VCI_BASE[p] + 63 modulo 65,536 belongs to VC {p, VCI - VCI_BASE[p]}. Any other
cell is dropped and counted in RX_DROP_VC. A cell whose PTI has its most
significant bit set (OAM and resource management cells) is dropped and counted
in RX_DROP_VC. PTI bit 0 marks the last cell of a frame.

Packet in
~~~~~~~~~

The packet engine presents a packet as words with pkt_in_first on the first
and pkt_in_last on the last (both on a packet of one word). pkt_in_vc is
sampled with pkt_in_first and pkt_in_uu with pkt_in_last. A packet must hold
1 to 12,232 bytes.

The segmenter cuts the packet into cells, adds pad and the eight-byte trailer
(UU, CPI = 0, length, CRC-32) as the AAL5 CPCS-PDU format defines it (AAL5
SAR thesis, section 2.1.6.2), and sends the cells on the packet's VC. A packet
is dropped whole, and counted, in these cases:

- its VC's transmit enable is low at the commit of any of its cells
  (TX_DROP_OFF); a cell is committed up to FIFO_DEPTH / 12 + 2 cell times
  after the word that completes it arrives
- it would take a 256th cell (TX_DROP_LONG)
- a slot cannot be had within TX_QUOTA, the PHY's limit or the free list
  (TX_DROP_BUF)

When more than one case applies, the first in this list counts.

Each word that arrives while no packet is open, without pkt_in_first, is
discarded and counted in TX_DROP_ORPHAN. A word with pkt_in_first while a
packet is open closes the open packet as dropped (TX_DROP_ORPHAN) and starts
the new one. After a drop the rest of the packet is discarded without a further
count. A dropped packet is no longer open, so a word with pkt_in_first ends its
discard without a count. After a packet or core reset, words are discarded
without a count until one with pkt_in_first.

Packet out
~~~~~~~~~~

Each frame that passes the trailer check is delivered as words, with
pkt_out_first on the first word and pkt_out_last, pkt_out_bytes and pkt_out_uu
on the last. pad and trailer are stripped. pkt_out_vc and pkt_out_queue are
constant over a frame. The block serves the 16 output queues round robin, one
whole frame at a time, and frames of one queue leave in the order they
completed.

pkt_out_error is high only on a beat that closes a frame that was cut short by
a core reset. That beat has pkt_out_last high, pkt_out_bytes 0 and undefined
data, and the neighbour must discard the frame.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake. The host raises csr_req with csr_write,
csr_addr and csr_wdata and holds them until it sees csr_ack high. The block
raises csr_ack when the access is done, with csr_rdata valid for a read, and
holds it until it samples csr_req low, then lowers it. The host may raise the
next request once it has seen csr_ack low. Writes to read-only fields and
accesses to unused addresses are acknowledged and have no effect, and reads
of unused addresses return zero.

An access to a table in RAM waits for the register window of the cell time, so
an access takes at most about 48 core cycles plus four reg_clk cycles of
synchronization in each direction.

Registers
---------

Addresses are word addresses. Fields not listed read as zero. All registers
and tables are in the core clock domain and return to the values below on a
core reset (tables after the initialization pass).

Control and status
~~~~~~~~~~~~~~~~~~

======= ================ ===== ======= ===================================================
address name             bits  reset   description
======= ================ ===== ======= ===================================================
0x000   ID               31:0  0x5A55  read only, block identifier
0x001   CONTROL          0     0       receive enable, cells are dropped and counted in RX_DROP_OFF while low
                         1     0       transmit enable, the calendar sends nothing while low
0x002   STATUS           8:0   256     read only, free slots
                         16    1       read only, initialization pass done
0x004   VPI[0..3]        7:0   0       VPI of PHY 0 to 3 (0x004 to 0x007)
0x008   VCI_BASE[0..3]   15:0  0       first VCI of PHY 0 to 3 (0x008 to 0x00B)
0x00C   RX_QUOTA         8:0   128     slots that receive may hold, up to 256
0x00D   TX_QUOTA         8:0   128     slots that transmit may hold, up to 256
0x00E   RX_USED          8:0   0       read only, slots held by receive
0x00F   TX_USED          8:0   0       read only, slots held by transmit
0x010   PHY_LIMIT[0..3]  8:0   32      transmit slots that each PHY may hold (0x010 to 0x013)
0x014   PHY_USED[0..3]   8:0   0       read only, transmit slots held by each PHY (0x014 to 0x017)
0x018   TIMEOUT          2:0   0       age limit in ticks, 0 disables the scanner, at most 6
                         31:16 0       tick period in units of 256 cell times, minus one
0x020   QUEUE_LEN[0..15] 8:0   0       read only, frames waiting in output queue 0 to 15 (0x020 to 0x02F)
======= ================ ===== ======= ===================================================

Statistics
~~~~~~~~~~

Each counter is 16 bits, read only, wraps, and is cleared by a core reset.

======= ================ =========================================================
address name             counts
======= ================ =========================================================
0x040   RX_CELLS         cells written to a receive chain
0x041   RX_FRAMES        frames relinked onto an output queue
0x042   RX_CRC_ERR       frames freed for a CRC error
0x043   RX_LEN_ERR       frames freed for a length that does not match the cell count
0x044   RX_ABORT         frames freed for a zero length
0x045   RX_TIMEOUT       chains freed by the timeout scanner
0x046   RX_OVERSIZE      chains freed when a cell arrives at 255 cells
0x047   RX_DROP_ERR      cells dropped for parity or SOC errors
0x048   RX_DROP_VC       cells dropped for an unknown VC or a non-user PTI
0x049   RX_DROP_OFF      cells dropped while receive or the VC is disabled
0x04A   RX_DROP_BUF      cells dropped for want of a slot (quota or free list)
0x04B   RX_DROP_RESET    cells lost to a cell-domain reset in flight
0x04C   TX_CELLS         cells sent to the transmit FIFO
0x04D   TX_PACKETS       packets queued on a transmit chain
0x04E   TX_DROP_OFF      packets dropped for a disabled VC
0x04F   TX_DROP_LONG     packets dropped at more than 255 cells
0x050   TX_DROP_BUF      packets dropped for want of a slot
0x051   TX_DROP_ORPHAN   words dropped for a missing first word, and open packets closed by a new one
0x052   TX_DROP_RESET    packets lost to a packet-domain reset in flight
0x053   FR_FRAMES        frames sent on pkt_out
0x054   FR_DROP_RESET    frames cut short by a packet-domain reset
======= ================ =========================================================

Tables
~~~~~~

============= ====================== ===================================================
address       name                   access
============= ====================== ===================================================
0x100 + v     RX_CRC[v]              read only, running CRC of VC v
0x200 + v     RX_CTX[v]              read, write changes bits 27:24 and 28 only
0x300 + v     TX_CTX[v]              read, write changes bit 31 only
0x400 + s     LINK[s]                read only, link word of slot s
0x500 + n     CALENDAR[n]            read and write, n = 0 to 63
============= ====================== ===================================================

RX_CTX[v]: head slot (7:0), tail slot (15:8), cells in the chain (23:16, 0 when
no frame is open), output queue (27:24), receive enable (28), timestamp in
ticks (31:29).

TX_CTX[v]: head slot (7:0), tail slot (15:8), queued packets (24:16), transmit
enable (31).

LINK[s]: next slot (7:0), last cell of a frame (8), frame length in bytes
(22:9, valid in the first slot of a frame), VC (30:23).

CALENDAR[n]: VC (7:0), slot enable (8).

The register port's write to RX_CTX or TX_CTX is a read-modify-write in one
window of the cell time. It changes only the configuration bits and never loses
an update that an engine makes to the same word in the same cell time.

Behaviour
---------

Cell time
~~~~~~~~~

Work in the core is paced by a cell time of 48 core cycles. In each cell time
the block commits at most one received cell, segments at most one transmit
cell, sends at most one cell to the transmit FIFO and reads at most one cell of
an outgoing frame. With traffic offered in both directions it therefore
carries one cell each way every 48 core cycles (1.62 M cells/s), above the 1.41
M cells/s of four STM-1 lines.

Receive
~~~~~~~

Each accepted cell is written to a free slot and appended to its VC's chain.
The running CRC-32 is the AAL5 CRC (generator 0x04C11DB7, preset to all ones,
most significant bit first, complemented) over the whole CPCS-PDU. On the last
cell the trailer is checked, and the frame is relinked onto the VC's output
queue, or freed and counted, in this order of checks:

1. length field zero: RX_ABORT
2. CRC residue not 0xC704DD7B: RX_CRC_ERR
3. length L with (L + 8) not in (48 (n - 1), 48 n] for a chain of n cells: RX_LEN_ERR

Cells that are not appended are dropped and counted once, by the first of
these checks that applies:

========================================================== ============
check                                                      counter
========================================================== ============
parity or SOC error in any word of the cell                RX_DROP_ERR
CONTROL receive enable low                                 RX_DROP_OFF
VCI outside the PHY's window, VPI mismatch, or PTI bit 2   RX_DROP_VC
RX_CTX receive enable of the VC low                        RX_DROP_OFF
chain already holds 255 cells, last cell or not            RX_OVERSIZE
RX_USED at RX_QUOTA, or the free list empty                RX_DROP_BUF
========================================================== ============

A cell dropped by the second check or one of the last three also frees the
chain that it would have joined, so no frame exceeds 255 cells and a slot is
never held by a frame that cannot complete. The remaining cells of that frame
start a new chain, which fails its trailer check. When a chain is closed or freed, the
head, tail and count fields of RX_CTX are cleared and the other fields kept.
RX_CRC[v] keeps the CRC register after the last cell of a frame (0xC704DD7B
for a good frame), and the next frame's first cell starts from all ones. A
chain that is freed before its last cell leaves RX_CRC[v] at its last appended
cell's value.

Timeout. When TIMEOUT's limit is not zero, one VC is visited every cell time,
so each VC once every 256 cell times, counted from the end of the
initialization pass. A tick is (TIMEOUT[31:16] + 1) x 256 cell times, so every
VC is visited at least once a tick. Each cell writes the current tick count
(3 bits) into its VC's timestamp, and a VC whose open chain has (tick -
timestamp) mod 8 above the limit is freed and counted in RX_TIMEOUT. A chain
is therefore freed within one tick after it has grown older than the limit.
A limit of 7 is stored but never frees a chain.

Transmit
~~~~~~~~

A packet is cut into cells as it arrives. Its cells join the VC's transmit
chain only when the packet is complete, so a dropped packet never reaches the
line. The pacing calendar has 64 slots and advances one slot per cell time.
When the slot is enabled and names a VC that is enabled, has a queued packet,
and whose PHY has room and no cell in the transmit FIFO, the head cell of that
VC is sent and its slot freed. Otherwise the slot passes unused. One calendar
slot is 25,312.5 cells/s, so a line at the STM-1 cell rate needs 14 slots.

Slot accounting
~~~~~~~~~~~~~~~

The 256 slots are one pool. RX_USED counts slots in receive chains and output
queues. TX_USED counts slots in packets being segmented and in transmit chains,
and PHY_USED[p] those of VCs on PHY p. A slot is charged when it is taken from
the free list and released when it returns there. A cell or packet is refused
when taking a slot would make RX_USED exceed RX_QUOTA, TX_USED exceed
TX_QUOTA or PHY_USED[p] exceed PHY_LIMIT[p]. The sum of the four PHY limits
should not exceed TX_QUOTA, and RX_QUOTA plus TX_QUOTA should not exceed 256,
so that neither direction and no PHY can starve another.

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================================ ==========================================================
case                                             outcome
================================================ ==========================================================
register write to RX_CTX or TX_CTX while the     both take effect, the engine's fields and the register's
VC carries traffic                               bits are each kept
register read of a table word that an engine     the read returns the word before or after the engine's
updates in the same cell time                    update, never a mix; which one is free
two engines taking or returning slots in one     each is done in its own window, in the order
cell time                                        receive, segmenter, scheduler, frame reader, scanner
timeout scanner and a cell of the same VC in     the cell's update comes first; the scanner then sees the
one cell time                                    new timestamp and does not free the chain
timeout frees a chain whose frame is still       the later cells start a new chain that fails its trailer
arriving                                         check and is freed
calendar slot names a VC with nothing queued     the slot passes unused
two calendar slots in a row name VCs of one PHY  the second passes unused unless the first cell has been
                                                 sent and the PHY has room again
register write to CALENDAR while it is read      the new entry is used from the next cell time at latest
================================================ ==========================================================

Resets
------

Each domain's reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. A cell_rst_n or pkt_rst_n pulse must be at
least two cycles long in each clock of the FIFOs that it flushes (two core_clk
cycles for cell_rst_n, for example). A core_rst_n pulse needs two core_clk
cycles only, and cell_clk and pkt_clk may run at any rate through it, or be
held still from before its assertion until after its release (see Held
interface clock below).

Each port sees the assertion of core_rst_n at its first clock edge after it.
The assertion reaches the port's logic within 12.86 ns of the pin, the bound
that the constraints give the reset's wires, and an edge inside that time can
still act as an edge before the assertion. At the first edge pkt_in can still
accept a word, which is lost with its packet, the transmit side can start a
cell that is whole in its FIFO, pkt_out can offer one more word before the
closing beat, and a PHY whose address went out for selection before the
assertion is enabled and its cell taken in full and discarded. No other PHY is
selected while the core is in reset. After the assertion csr_ack rises only
for an access that the core performs after the initialization pass.

Apart from that first edge, no port accepts a transfer while the logic behind
it, or the core, is in reset. utp_rx_enb_n stays high except for the cell
above, pkt_in_ready stays low, and csr_ack does not rise (an acknowledge raised
before the reset is held until csr_req falls). utp_tx_enb_n stays high except
to finish a cell already started, and pkt_out_valid stays low except for the
closing beat below.

After core_rst_n is released, an initialization pass of 256 core cycles clears
the three context RAMs and threads all 256 slots onto the free list. The core
counts as in reset until the pass ends, which STATUS bit 16 shows.

================ ==================================================================
reset alone      effect
================ ==================================================================
core_rst_n       Everything in the core domain is cleared: registers, counters,
                 queues, chains and the calendar. A frame being sent on pkt_out is
                 closed by one beat with pkt_out_last and pkt_out_error. A cell
                 being sent on UTOPIA transmit is finished from the FIFO, which no
                 reset clears, and the transmit FIFO is flushed on the cell side at
                 the next cell boundary. A cell being received on UTOPIA is taken
                 in full from the PHY and discarded. A packet being accepted on
                 pkt_in is lost, and later words are discarded until one with
                 pkt_in_first. A register access in flight is performed after the
                 initialization pass and then acknowledged.
cell_rst_n       The UTOPIA logic and the cell side of both cell FIFOs are cleared,
                 and the core side of both is flushed. The partial cell in the core
                 and every cell that the core already saw in the receive FIFO are
                 discarded and counted in RX_DROP_RESET. A cell whose last words
                 had not yet crossed the synchronizers can go uncounted. A cell in
                 flight out of the core is lost, and every PHY counts as having
                 room again once polled. Every chain, queue and context is kept.
pkt_rst_n        The packet-side logic and the packet side of both packet FIFOs are
                 cleared, and the core side of both is flushed. The packet being
                 segmented is freed and counted in TX_DROP_RESET, and words are then
                 discarded until one with pkt_in_first. The frame being read out
                 is freed and counted in FR_DROP_RESET. The DMA stages keep
                 running. Every other chain and queue is kept.
reg_rst_n        The register-side handshake is cleared and csr_ack goes low. An
                 access that the core has already taken is completed in the core
                 but not acknowledged. The port accepts no new request until the
                 core has finished that access.
================ ==================================================================

Held interface clock
~~~~~~~~~~~~~~~~~~~~

cell_clk or pkt_clk can be held still through a core reset and resume once
core_rst_n has been released, during the initialization pass or after it. The
logic on that clock sees the reset at its first edges after the clock resumes,
and these edges behave as the first edges after the assertion of core_rst_n do
with the clock running (see Resets). The effects of core_rst_n in the table
then hold with these additions:

* The receive FIFO and the packet-in FIFO are emptied when core_rst_n is
  asserted, without an edge of their interface clock. The core finds both empty
  when it leaves reset and reads only cells and packet words that enter them
  after the clock has resumed. The cell being received when cell_clk stopped is
  still taken in full from the PHY and discarded. A cell whose PHY address went
  out for selection at the last edge before cell_clk stopped is enabled at the
  first edge after it resumes, taken in full and discarded, and no other PHY
  is selected while the core is in reset. A word that pkt_in accepts at the
  first pkt_clk edge is lost with its packet.
* The core writes to the transmit FIFO and the packet-out FIFO only after their
  far side has been flushed and the core has seen it, three edges of the
  resumed clock and two core_clk cycles later, or later while a transmit cell
  is finished. Until then no cell is chosen for transmission and no frame is
  read out, so both wait in their queues.
* When cell_clk resumes, a cell that was being sent is finished from the FIFO.
  At the first cell_clk edge the transmit side can also start the first cell
  that was waiting in the FIFO, if its PHY had room, and send it in full. The
  later cells of the FIFO are flushed.
* When pkt_clk resumes, pkt_out can offer one more word from the packet-out
  FIFO at the first pkt_clk edge. If the neighbour takes it and a frame is then
  open, the closing beat follows, and a first word that the neighbour has not
  taken is withdrawn.

A clock that resumes while core_rst_n is still low is outside this rule. Its
port then finishes the transfer that it had begun or offered before the hold,
a receive cell taken in full from the PHY or one word on pkt_in, although the
core is in reset.
