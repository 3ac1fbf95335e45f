Slot protocol model check
=========================

The buffer manager's slot ownership protocol is checked with two Murphi models
in ``model/murphi``. The first,
``slot_messages.m``, treats the protocol as messages between the owners of
slots and lets them arrive in any order. The second, ``slot_pipeline.m``, steps
through the cell time cycle by cycle with the RAM schedule, the read latency of
the macros and the buffer manager's registers of :doc:`specification`. Both
models pass with the rules and fixes below, which the specification must take
over.

``make model`` generates C with rumur (Debian package ``rumur``), compiles it
with ``cc -O2 -mcx16 -pthread``, runs both verifiers on four threads and fails
when either finds an error or runs past five minutes. The target is defined in
``model/model.mk``, and its products and logs go to ``build/model``. It is not
run in CI.

Message model
-------------

The owners of slots are the free list, the receive chain of each VC, the
output queues, the segmenter's private chain, the transmit chain of each VC,
and the messages in flight between them. Each engine talks to the buffer
manager through a channel of one message, so a sender waits until its last
message has been taken. The buffer manager takes the requests of the five
engines in any order.

============== ========================== ==================================================
message        from, to                   effect
============== ========================== ==================================================
POP            receive or segmenter, BM   asks for the free list's head
SLOT, EMPTY    BM, receive or segmenter   answer to POP, SLOT carrying the slot
FREE           any engine except reader,  pushes a chain (head, tail, count) onto the free
               BM                         list
RELINK         receive, BM                appends a frame to its output queue
APPEND         segmenter, transmit chain  appends a packet to the VC's transmit chain
QPOP           reader, BM                 pops the head frame of a queue and frees it; the
                                          buffer manager reads the last slot's link word
                                          in the same step
READ, DATA,    register port, context     read-modify-write of RX_CTX or TX_CTX; the
WRITE          owner                      context is held for the port from READ to WRITE
============== ========================== ==================================================

A message that its receiver does not expect in its state is an error: an
answer without a request, a WRITE outside a held context, a QPOP for a frame
that is not the head of its queue, or a request kind that the buffer manager
does not take from that engine. The receive engine and the scanner share the
receive contexts, and the scheduler and the segmenter's append share the
transmit contexts, and each of their context updates is one atomic step, as
each is one window in the schedule.

Pipeline model
--------------

The pipeline model has the phase counter, the link RAM, ctx B, the transmit
context, the payload banks (one row), the free list and queue registers, and
the engines' registers within their windows. Each rule is one phase of the
schedule table of :doc:`specification`, with the RAM access of that pin cycle.
A read at pin cycle p samples the array, its data is in the capture register
at the end of p+1, and the engine uses it at p+2 or later. A write updates the
array at its pin cycle. The phases without any access (7 to 9, 17, 23, 25 to
27, 32 to 35, 38, 40, 43 and 45 to 47) are not stepped, and the merges made at
23, 38 and 43 are done at the write's pin cycle from the same registers. No
stall or bypass is modelled, since the specification states none.

Each cell time the model chooses the receive cell (none, or a middle cell, a
good last cell or a bad last cell of either VC), the segmenter's work (none, a
cell, or a drop of the open packet), the calendar's VC, whether the reader has
room, the VC that the scanner finds stale, and the register port's access
(none, or RX_CTX or TX_CTX of either VC with a new output queue).

The pipeline exercises the frame reader's read of the last slot's link word at
28 and queue pop at 31 against a relink onto the same queue at 6, the free list
going empty and refilling within one cell time, and the register port's
read-modify-write of RX_CTX at 41 and 44 against a receive update at 0 to 3 and
a timeout free at 36 to 39 of the same VC.

Sizes
-----

Slot numbers, VCs and queues are scalarsets, so the checkers reduce states by
symmetry. The receive chain limit (255 cells at full size) scales to one less
than the number of slots, and the widths of the count fields scale with it.

============== ===== === ====== =========== ============================================
model          slots VCs queues chain limit count fields
============== ===== === ====== =========== ============================================
slot_messages  3     2   2      2           cells 0 to 2, frames and packets 0 to 3
slot_pipeline  4     2   2      3           cells 0 to 3, frames and packets 0 to 4
============== ===== === ====== =========== ============================================

The message model with four slots explored more than 16 million states in
five minutes without finishing, so it runs with three. Three slots still give a
two-cell frame on a queue behind which a second frame is relinked while the
reader reads it, an empty free list, and a transmit packet while the receive
side holds slots.

Properties
----------

============== ==============================================================================
property       check
============== ==============================================================================
ownership      Every slot is on exactly one of the free list, a receive chain, an output
               queue, the segmenter's private chain, a transmit chain or (message model) one
               message. The walk from each list's head over its count ends at its tail. The
               pipeline model checks this at each cell-time boundary, since a slot is in an
               engine's registers inside a window.
data           Each payload carries the first slot of its frame or packet and its place in
               it. The reader finds every cell of a frame in its frame and at its place, the
               frame length of the first slot equals the cells read (pipeline model), and
               the cells read equal the cells appended.
order          Frames leave each queue in the order of their relinks, and transmit cells of
               each VC leave in the order they were segmented, whole packets with the last
               flag on the last cell.
messages       As listed for the message model.
undefined      Every idle field is undefined: an empty list's head and tail, a list tail's
               next byte, the fields of free slots, engine registers outside their windows
               and capture registers after their use. Reading one is an error.
deadlock       From every reachable state a state with every slot on the free list can be
               reached (rumur liveness property), and no state is stuck.
============== ==============================================================================

Left out
--------

* Quotas and PHY limits. A refusal for quota takes the same path as an empty
  free list, which both models cover. The slot accounting registers are not
  checked.
* Enable bits (VC, CONTROL). The register port changes only the output queue
  of RX_CTX and writes TX_CTX back unchanged, which is enough for a lost update
  to show. A cell for a disabled VC takes the path of a cell without a slot
  (rule 4), and a disabled transmit VC that of a VC whose calendar slots pass
  unused.
* Timestamps and ticks. The scanner's choice of a stale VC is free, so it may
  free a chain that took a cell in the same cell time, which the specification
  does not allow.
* The length and CRC checks, which are a free choice of a good or bad last
  cell, and frame lengths in bytes, which are counted in cells.
* Context A, bank row 1, the calendar, PHY room and done, the reader's FIFO
  room (a free choice), more than one PHY, register reads of LINK, RX_CRC and
  the calendar, resets and the initialization pass (the start state is the
  state after it).

Rules
-----

The specification does not state the following, and the models rely on them.

1. When a list's count is zero its head and tail registers have no meaning. A
   push onto it loads both, and a pop that empties it ignores the link word
   read with it.
2. Pops and pushes of one cell time are applied in schedule order (receive pop
   at 2 and push at 6, segmenter at 12 and 15, scheduler 24, reader 31, scanner
   39). No push and pop fall in one cycle. A push after a pop that emptied the
   free list sees a count of zero and loads the head register.
3. A capture register loads only at the end of the cycle after a read's pin
   cycle, and holds until the next read of its RAM. The reader's pop at 31
   uses link_q from its read at 28, and the scheduler's write at 24 uses
   ctxt_q from its read at 18.
4. The receive decision at phase 2 frees the open chain and drops the cell
   when the chain already holds 255 cells (last cell or not), when no slot can
   be had, and when the VC or receive is disabled. Otherwise it pops a slot.
5. The new slot's link word is written whole at 3 with the last flag and VC.
   The write at 5 rewrites bytes 1 to 3 of the first slot, so it carries the
   length, the VC and the first slot's own last flag, which is set only in a
   one-cell frame.
6. A frame is relinked onto the output queue that its context holds at phase 0
   of its last cell's cell time. A register change of the queue takes effect
   in the next cell time, including for a frame already open.
7. The register port takes a request into the core only when it is registered
   by phase 40. It reads at 41, merges the configuration bits at 43 and writes
   the whole word at 44 of the same cell time. A request that arrives later
   waits for the next cell time.
8. The scanner frees a chain only when the context holds cells, and clears
   head, tail and cell count, keeping the queue, enable and timestamp.
9. The segmenter frees a dropped packet's private chain at 15 of the cell time
   in which the drop is decided. A drop decided outside its window (a word with
   pkt_in_first, a packet-domain reset) waits for the next window.
10. The segmenter's link write at 15 is made only when the VC's transmit chain
    holds a packet. Otherwise the context write at 16 sets the chain's head.
11. The scheduler treats the transmit chain as empty when its packet count is
    zero, and counts a packet down when the sent slot's link word has the last
    flag.
12. A transmit VC that is disabled keeps its queued packets, which are sent
    once it is enabled again.
13. The reader frees a frame with the number of cells it has read. A frame cut
    by a packet-domain reset is walked to its last slot by link reads alone,
    one slot per cell time, then popped and freed at 31, because the pop and
    the single free both need the last slot.

Counterexamples
---------------

The models found three faults in the specification as written, each a count
field that is one bit short of the pool. Each was found by the message model
with the fields at the scaled width (0 to 2 at three slots), and each passes
with the fix below.

Frame count of an output queue
   Three one-cell frames are relinked onto one queue while the reader waits.
   The third relink wraps the queue's count to zero, so the queue looks empty,
   its three slots are lost, and the next relink loads the head register over
   them. At full size: RX_QUOTA 256, pkt_out_ready held low, 256 good frames of
   at most 40 bytes on one VC. QUEUE_LEN then reads 0, STATUS reads 0 free
   slots, and no frame is delivered after pkt_out_ready rises. Fix: queue_count
   and QUEUE_LEN become 9 bits (QUEUE_LEN 8:0).

Packet count of a transmit chain
   Three one-cell packets are appended to one VC while the scheduler sends
   nothing. The third wraps TX_CTX's queued packets to zero, and the next
   packet's append loads the head over them. At full size: TX_QUOTA 256,
   PHY_LIMIT 256 for the VC's PHY, no calendar slot for the VC, 256 packets of
   at most 40 bytes. Fix: queued packets becomes bits 24:16 of TX_CTX.

Receive chain of 256 cells
   Two middle cells and a last cell arrive on one VC. The rule frees a full
   chain only for a cell that is not the last, so the last cell is appended
   and the chain's cell count wraps to zero. The chain is then freed with a
   count of zero, and its slots are on the free list without being counted. At
   full size: RX_QUOTA 256, 255 cells of a frame and then its last cell. The
   free-slot count stays 0 and every later cell is dropped (RX_DROP_BUF).
   Fix: a cell that arrives when the chain holds 255 cells frees the chain and
   is dropped whether it is the last or not (rule 4), and RX_OVERSIZE counts
   chains freed at a cell that arrives with 255 cells in the chain. The cell
   count of RX_CTX cannot be widened, since the word has no spare bit.

The RAM use totals below the schedule table are also wrong. Counting the
register port's read and write as for ctx B, the link RAM is used 15 times and
the transmit context 6 times out of 48.

No fault was found in the schedule itself. The reader's read and pop against
a relink onto the same queue, the free list going empty and refilling, and the
register port's read-modify-write against a receive update and a timeout free
of the same VC are each correct as the table places them.

Last run
--------

Times are wall-clock on four threads, including the proof of the liveness
property.

============== =========== ============ ======
model          states      rules fired  time
============== =========== ============ ======
slot_messages  2,544,479   13,303,719   108 s
slot_pipeline  949,974     1,157,225    14 s
============== =========== ============ ======
