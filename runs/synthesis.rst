Synthesis at four FIFO depths
=============================

The complete RTL was synthesized at the slow corner with the functional
constraints, at each accepted FIFO depth. Synthesis ran at high effort and
aimed 5% beyond the constraints' own derate. Each netlist was then timed at
ss_100C_1v60 with ideal clocks, once as synthesized with buffers added for
fan-out alone, and once after a placement trial. The trial placed the banks
and the four 256x32 macros in the rows of the first floorplan, put the pins at
random, and ran global placement and design repair with no timing repair. It
is a rough guide to wire delay, not a layout of the flow, and its slack moves
by about a nanosecond from one netlist to the next.

Cell counts
-----------

The figures below are for the RTL that registers the receive word ahead of the
partial CRC.

============ ======== ========= ===================== ======================= ============== =============
FIFO_DEPTH   cells    registers standard cells (um2)  trial worst slack (ns)  trial TNS (ns) repair buffers
============ ======== ========= ===================== ======================= ============== =============
32           23,894   10,036    314,130               -2.33                   -11.61         4,050
40           26,148   11,244    348,576               -0.91                   -4.18          4,810
48           28,443   12,420    378,048               -1.38                   -6.09          4,934
56           30,124   13,596    409,375               -1.94                   -6.87          5,664
============ ======== ========= ===================== ======================= ============== =============

The counts include the 10 macros, the clock gates (297 at depth 32, 393 at
depth 56) and the 4 root muxes, and no buffers for fan-out, which layout adds.
Each step of 8 entries adds about 1,180 registers and 2,100 cells.

Depth 56 comes nearest the planned 36,000 cells and is chosen. With the
buffers of design repair the netlist holds about 35,800 cells, before the
clock trees, hold repair and taps. A first sweep on the previous RTL gave
24,409 to 30,059 cells and the same choice, and the RTL default of
``FIFO_DEPTH`` is now 56, so ``make`` builds the chosen netlist.

Synthesis settings
------------------

At medium effort and with no margin of its own, synthesis built each netlist to
just meet its estimate. Both settings were compared on the previous RTL.

============================ =========== ============== ==============
setting, depth               cells       trial WNS (ns) trial TNS (ns)
============================ =========== ============== ==============
medium, no margin, 48        30,426      -1.25          -7.73
high, 5% margin, 48          28,599      -0.97          -4.85
medium, no margin, 56        31,159      -0.86          -1.79
high, 5% margin, 56          30,059      -1.73          -8.16
============================ =========== ============== ==============

High effort saved 1,100 to 1,800 cells at both depths. The timing effect is
mixed and within the trial's spread, so the margin stays, as the synthesis
estimate advises, and is judged again at the first placement of the flow.

Worst paths
-----------

At depth 56, before placement, every clock meets in both modes. The worst path
of each group:

====== ============ ========== ===== ========================================= ====================================================
mode   group        slack (ns) depth start                                     end
====== ============ ========== ===== ========================================= ====================================================
func   core_clk     2.16       16    u_reassembly.check_abort                  u_buffer_manager.g_queue[11].frames[8]
func   cell_clk     6.89       24    u_rx_fifo.read_pointer_sync.second_stage  u_utopia_rx.cell_available[1]
func   pkt_clk      4.11       22    u_pkt_in_fifo.read_pointer_sync           u_pkt_in_fifo.gen_entry[26].entry_gate
func   reg_clk      21.52      3     csr_req                                   u_csr_port.csr_ack
func   recovery     10.63      8     u_core_reset.second_stage                 u_pkt_in_fifo.rd_peer_in_reset
func   crossing     6.18       9     u_rx_fifo.gen_entry[50].word[18]          u_reassembly.reset_losses[2]
shift  scan_clk     22.82      0     u_payload_buffer.g_bank[5].u_bank.macro   u_payload_buffer.bank_q[0]
shift  recovery     36.32      10    core_rst_n                                u_csr_port.gen_phy_register[0].phy_limit_value[5]
====== ============ ========== ===== ========================================= ====================================================

The crossing row is the 12.86 ns bound on a receive FIFO word, which
reassembly reads through the FIFO's read multiplexer. The scan_clk row is the
bank read, a half-cycle path.

After the placement trial the wires of the macro field decide, and only
core_clk misses:

====== ============ ========== ===== ========================================= ====================================================
mode   group        slack (ns) depth start                                     end
====== ============ ========== ===== ========================================= ====================================================
func   core_clk     -1.94      33    u_cell_scheduler.entry_vc[6]              u_cell_scheduler.wr_data[3]
func   cell_clk     5.76       26    u_rx_fifo.read_pointer_sync.second_stage  u_rx_fifo.gen_entry[39].entry_gate
func   pkt_clk      2.86       23    u_pkt_in_fifo.read_pointer_sync           u_pkt_in_fifo.gen_entry[21].entry_gate
func   reg_clk      21.44      3     csr_req                                   u_csr_port.csr_ack
func   recovery     7.64       20    u_core_reset.second_stage                 u_tx_fifo.wr_peer_in_reset
func   crossing     4.31       18    u_tx_fifo.gen_entry[54].word[16]          u_utopia_tx.poll_counter[1]
shift  scan_clk     21.33      3     u_payload_buffer.g_bank[3].u_bank.macro   u_payload_buffer.bank_q[71]
shift  recovery     33.22      24    core_rst_n                                u_tx_fifo.wr_index[0]
====== ============ ========== ===== ========================================= ====================================================

The seven failing endpoints at depth 56 all end in ``u_cell_scheduler.wr_data``.
Across the four depths the core paths that came within 1 ns of the period, or
missed it, were these:

- ``u_cell_scheduler``: the VC number through the per-PHY VCI base, a 16-bit
  sum and the 27-way word select into ``wr_data`` (26 to 33 levels, -1.38 to
  -2.33 ns). The header words are constant for the whole cell, so they can be
  registered once the VC is chosen.
- ``u_buffer_manager``: the queue frame counts and ``phase`` into the link
  RAM's address and the queue counts (18 to 25 levels, down to -0.91 ns).
- The packet-out FIFO's synchronized read pointer, decoded into the free count
  and the frame reader's decision, to ``u_payload_buffer.pin_addr`` (27 to 30
  levels, -0.33 to +0.68 ns).
- ``u_pkt_in_fifo.rd_peer_in_reset`` into ``u_segmenter.packet_crc``
  (25 levels, +0.48 ns).

On the previous RTL the receive FIFO's read multiplexer fed the partial CRC in
the same cycle (22 to 26 levels, about 0 ns at every depth). With the receive
word registered that path left the twenty worst. The target for the flow's
placed timing is a core_clk WNS no worse than -0.64 ns (5% of the period), so
the header words of the cell scheduler should be registered before the
outline is frozen.

Equivalence
-----------

The equivalence check proves the netlist at depth 56 equal to the RTL, with
``scan_en`` held low and the scan outputs removed. The job passed (exit 0) in
under 20 seconds, as did the same job at depth 48. The frame reader reads
``cell_words`` past its end (``rtl/frame_reader.sv``, line 122), which leaves
an unknown value in the reference, so the job lets such a value match either
level. Two jobs that held the netlist to every value of that unknown, at depth
48, gave no proof: one ended without an answer (exit 2) after 8 min 20 s, and
one that also named the four resets was stopped after 25 minutes. The stricter
claim is not proved, and the read should be bounded in the RTL.

Early sign-off
--------------

``signoff run signoff/aal5_sar.toml --early build/synth/aal5_sar.v`` passed
lock, constrained and exceptions, and failed sdc on six items: the
configuration gives no port driver or load in either mode, and no port budget
for ``shift``. With those entries added to a copy of the configuration
(``sky130_fd_sc_hd__buf_4`` on the inputs, ``buf_8`` on the clock ports, 20 fF
on the outputs, and 0 to 10 ns for every port in ``shift``), sdc passed all 24
items at depths 48 and 56, with 18 exceptions covering 956 endpoints and the
longest bound 12.86 ns.

Not checked
-----------

Hold, the fast corner and propagated clocks were not timed, since no tree
exists yet. The trial had no scan flops, which add about 0.18 ns to each
slow-corner path, no power grid and no timing repair. Every figure that
rests on the RAM macros is an estimate, because their views are typical only.
