Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was later worked through
the plan and the requirements. Each fault below was shown with a failing case.
The covering test is a run of the testbench (``+test=NAME``, see
:doc:`../tb/README`) or a flow run recorded in ``runs/``.

First review
------------

==== ======== ============================================ ============================================== =====================================
id   severity failing case                                 fix                                            covering test or run
==== ======== ============================================ ============================================== =====================================
R1   blocker  Cell FIFO words without the PHY number made  Each cell FIFO word carries SOC, the PHY       ``same_vci``: one VPI/VCI active on
              two cells with one VPI/VCI on PHY 0 and 1    number and an error flag. utopia_tx takes the  all four PHYs in both directions, and
              indistinguishable, so both frames failed CRC address from the word.                         ``rx_errors``: parity error on the
              and transmit used the wrong line.                                                           last word of a cell.
R2   blocker  Reassembly that waits for a whole cell and   Reassembly takes words as they arrive into a   ``workload``: rx_cycles_per_cell at
              starts at a fixed cycle misses the cycle-48  one-cell staging buffer. The rows are written  most 48 at the chosen depth. The
              start, giving 96 cycles a cell at depths 32  in the receive window, which frees the buffer  depths 32 and 56 are run through the
              to 48.                                       for the next cell while it arrives.            bench with FIFO_DEPTH set at build.
R3   major    The link word needed 33 bits, and the frame  14-bit length, next slot in byte 0, the rest   ``lengths``: frames and packets of
              reader needed the length before the trailer  in bytes 1 to 3 with the byte mask. The first  12,232 bytes and of 41 to 47 mod 48.
              cell when the pad spills into another cell.  slot holds the length; pkt_out_uu comes with
                                                           last, which waits for the trailer.
R4   blocker  After a core reset the RAMs kept old chains, A 256-cycle initialization pass clears the     ``reset_core``: core reset in
              so a slot could have two owners.             contexts and threads the free list; the ports  mid-traffic, then a cell, a packet and
                                                           stay closed until it ends.                     a register access in the first cycle
                                                                                                          the ports reopen.
R5   major    A register write to a context field, done    Every context update is a read-modify-write    ``registers``: queue and enable
              in two cell times, overwrote an engine's     in one window; the register port owns a read   changed under traffic, free slots
              update and leaked a slot per queue change.   at phase 41 and a write at 44.                 back to 256 at the end; the pipeline
                                                                                                          model of :doc:`slot_protocol`.
R6   major    A core reset in mid-frame left no last beat  The frame is closed by a beat with             ``reset_core``: closing beat during a
              on pkt_out, and cut a UTOPIA cell short.     pkt_out_last and pkt_out_error; utopia_tx      long frame, whole cells on UTOPIA
                                                           starts a cell only with all 27 words in the    transmit.
                                                           FIFO and finishes it from storage.
R7   blocker  With one shared transmit FIFO, a PHY that    utopia_tx reports each PHY's room; the         ``line_rate``: four PHYs at the
              drops its clav blocks the others, and the    scheduler skips a slot whose PHY has no room.  STM-1 cell rate, 14 slots each, no
              line rate of 1.41 M cells/s is never met.                                                   loss.
R8   major    One scan_in/scan_out pair cannot serve       scan_in[7:0] and scan_out[7:0], one or more    Scan shift simulation through every
              chains that stay inside four domains.        chains per domain.                             chain; the floorplan and scan check.
R9   major    About 384 bank-bus wires cross each cut      A central channel of about 400 um for the bus  Global-route congestion of the
              between bank columns, more than a 250 um     on met2 to met4.                               channel in the first placement run
              channel holds.                                                                              (``runs/``).
R10  major    Fixed column widths overflow the outline at  The columns take what the outline leaves       The floorplan script derives the
              some FIFO depths.                            beside the bank rows.                          regions from the measured cell area;
                                                                                                          the floorplan check in CI.
R11  major    Chains stitched by location through          Chains are stitched one clock-gate group at a  Hold-fix account per corner, scan
              per-entry clock gates cross between gates at time, by location within a group.              segments within 2% of area.
              almost every hop and cost hold buffers.
==== ======== ============================================ ============================================== =====================================

Second review
-------------

==== ======== ============================================ ============================================== =====================================
id   severity failing case                                 fix                                            covering test or run
==== ======== ============================================ ============================================== =====================================
S1   major    A room report read before the previous cell  A PHY counts as busy from the choice of a      ``tx_limits``: one PHY stops after
              for the PHY had left lets a second cell for  cell until utopia_tx has sent it, polled the   taking a cell; the other three keep
              it into the shared FIFO. If the PHY then     PHY again and flipped its done toggle, so at   their rate.
              stops, that cell blocks the other PHYs.      most one cell per PHY is in the FIFO.
S2   major    Packets for a failed line fill the whole     Per-PHY transmit limits (PHY_LIMIT); a packet  ``tx_limits``: packets for the
              transmit quota, and the other lines stop.    that would exceed its PHY's limit is dropped   stopped PHY are dropped at its limit,
                                                           whole and counted.                             the others continue.
S3   major    After a packet-domain reset, the rest of an  pkt_in_first marks a packet's first word.      ``reset_pkt`` and ``tx_limits``: the
              interrupted packet is taken as a new packet  After a packet or core reset, words are        interrupted packet is discarded and
              and sent with a good CRC.                    discarded until one with pkt_in_first.         the next one kept.
S4   major    After a register-domain reset, a new access  The core captures address, data and direction  ``reset_reg``: reg_rst_n while the
              can take the acknowledge of the old one,     when it accepts a request, and reports a busy  core waits for its window, then a
              which the core was still waiting to do.      level; the register side starts no request     write in the first cycle after.
                                                           while it is high.
==== ======== ============================================ ============================================== =====================================

Changes after the first layout
------------------------------

==== ======== ============================================ ============================================== =====================================
id   severity failing case                                 fix                                            covering test or run
==== ======== ============================================ ============================================== =====================================
L1   major    With 60 um between banks, global routing     The gaps between banks are 80 um, with cell    ``runs/first_placement.rst`` (60 and
              left 471 vertical gcell edges over capacity  padding near the gaps; the columns take the    80 um trials) and the routed run of
              in the gap between banks 3 and 4, which      40 um from the outline that the cell area      ``runs/first_signoff.rst``, zero
              carries the bank address to the west-edge    sets.                                          overflow and no router violation.
              pins and the wires between the channel and
              the manager band.
L2   major    The core clock's farthest sink is about 3.6  Fixed in release 1.1. Four trees were built    ``make check-clock-tree``,
              mm from its pin; with the trunk on wide      for release 1.0, the best at 4.52 ns routed.   ``runs/clock_tree.rst`` and
              met3 and met4 wires the tree's insertion at  ``core_clk`` then moved to the north edge      ``runs/clock_tree_1.1.rst``.
              ss is 5.1 to 5.5 ns.                         (2.93 mm to the farthest sink) and the tree
                                                           was rebuilt from the lowest floor of the
                                                           floorplan's table (D1, E1 to E4).
==== ======== ============================================ ============================================== =====================================

Changes after the first sign-off
--------------------------------

The first whole sign-off run and the run records of the third and fourth
layouts were read against the requirements. Each row below was shown on
those layouts.

==== ======== ============================================ ============================================== =====================================
id   severity failing case                                 fix                                            covering test or run
==== ======== ============================================ ============================================== =====================================
C1   major    29 pins at ss over the 0.5 ns slew limit,    Repair lifts the case analysis of the test     ``runs/timer_correlation.rst``; the
              up to 1.47 ns, all on nets that case         ports and puts it back after, and the ECO and  electrical check of the closing run
              analysis holds (``test_mode`` and            the final reports count those nets.            (``runs/closure.rst``).
              ``scan_en``). The flow's timer gives such
              nets no slew.
C2   minor    The router's extraction gave clock arcs 1    Routed stages are extracted by the open        ``runs/timer_correlation.rst``; flow
              to 5% more delay than sign-off's, so the     timer's extractor with sign-off's cut          and sign-off slack of the closing
              ECO repaired paths that met.                 resistances, and the ECO reads that SPEF.      run.
C3   major    A 0.3 ns shift hold margin on paths between  The margin is 0.05 ns, as on every other hold  Hold-fix account of the closing run.
              trees stood for a timer disagreement that    path, once the flow reads sign-off's
              the correlation did not find.                parasitics.
C4   major    FIFO storage fenced beside its port left     No FIFO regions; the stock tree keeps the      ``runs/clock_tree.rst``, fourth
              each entry's clock gate outside the region,  gates beside their registers.                  attempt.
              and the stock tree's core insertion rose to
              7.8 ns with 3.2 ns of skew.
C5   minor    The outline follows the netlist, so a        The die is fixed at 3,164.80 by 2,118.88 um,   The floorplan check in CI.
              different netlist would move the die that    the specification's die area.
              RTL freeze fixed.
==== ======== ============================================ ============================================== =====================================

Designed core tree
------------------

The change of the core clock from the tree builder's stock tree to the
designed trunk and taps was reviewed on a routed trial of it, by a reviewer
who had no part in it and had the requirements, the plan, the scripts and the
trial's reports.

==== ======== ============================================ ============================================== =====================================
id   severity failing case                                 fix or reason for none                         covering test or run
==== ======== ============================================ ============================================== =====================================
D1   blocker  From the ``core_clk`` pin on the south edge  Fixed in release 1.1. The floor was computed   ``make check-clock-tree`` of the
              the limit of 3.5 ns cannot be met at ss. The again for every structure (4.03 ns for this     closing run of release 1.1
              trial reached 4.75 ns with the 5% late       one), and the structure with the lowest floor, ``runs/clock_tree_1.1.rst``.
              derate (2.67 tt, 1.78 ff). Below the worst   2.89 ns, was built: ``core_clk`` on the north
              tap the tree takes 1.18 ns against the       edge, an inverting root, a clock-inverter
              floor's 0.60 ns, with four stages of fanout  trunk and taps that drive their leaves (Core
              one (``clkbuf_1``, ``clkbuf_1``, ``buf_2``,  tree of release 1.1).
              ``buf_6``).
D2   major    The clock-tree check compares the figure     None. Insertion is the latency without the     ``make check-clock-tree``.
              without the derate with 3.5 ns, while the    derate, as the plan defines it. The check
              earlier run records quoted the derated one.  prints the derated figure beside it, and the
                                                           clock-tree run record now says so.
D3   major    The worst hold at ff is at a table RAM's     None in this layout. The SRAMs have a typical  The hold account's table of hold
              ``din0`` pin, +0.12 ns, on the typical       view only, so every macro figure is an         slack at every macro, and the caveats
              view's hold time of -0.06 ns. The 10% derate estimate. The account lists the slack at every of the integration notes.
              on the SRAMs scales their delays, not their  macro, and the integration notes say that a
              checks.                                      fast view must be checked at the chip.
D4   major    The tree stage copies 124 clock gates and    Sign-off's rtl, structure and equiv checks     The rtl, structure and equiv checks
              moves registers onto the copies, after the   read the final layout's netlist, which holds   of the closing run.
              netlist that CI proves equal to the RTL.     the copies.
D5   minor    The account leaves out the tree's delay      None. They balance the tree and count with the ``make cell-count``.
              cells (450 um2 in the trial), which are      clock tree in the cell count. The account
              clock cells.                                 counts cells placed for hold.
D6   minor    The core tree's late tail sets the shift     None. The window is measured at every corner,  ``make check-clock-tree`` (shift
              window (0.35 ns against 0.4 ns). A tree of   and the ECO pads the paths between trees.      lines) and the shift hold of the
              the same shape at the 0.6 ns skew limit                                                     closing run.
              would miss the window.
D7   minor    The root sits 238 um west of the middle of   Fixed in release 1.1: ``core_clk`` is on the   The tree stage's root line and the
              the south edge, so the north-east core       north edge, where the farthest core clock pin  floor table of the floorplan.
              corner is 3.90 mm from the pin.              is 2.93 mm away round the macros.
D8   minor    A 1.2 mm trunk stage on the placement        None. The routed trunk's worst stage slew is   Slew limits of the closing run.
              estimate reads 0.415 ns of slew at ss, over  0.30 ns, and no stage breaks a limit.
              the repair's aim of 0.40 ns.
D9   minor    The floorplan document still gave the 0.3 ns Fixed.                                         --
              shift crossing margin.
==== ======== ============================================ ============================================== =====================================

Core tree of release 1.1
------------------------

Moving ``core_clk`` to the north edge and building the core tree from an
inverting root, repeated clock-inverter paths and taps that drive their
leaves was reviewed on a routed trial of it, by a reviewer who had no part in
it and had the requirements, the plan, the scripts and the trial's reports.
The reviewer also traced every clock path of the trial for polarity (all
8,776 core registers, the 10 macro clock pins and every clock gate see an
even count of inversions from ``core_clk`` and from ``scan_clk``) and found
clock-gate enable timing, recovery from ``core_rst_n``, SRAM capture and
hold, the trunk's rule and the drift between the trial routes and the final
extraction sound.

==== ======== ============================================ ============================================== =====================================
id   severity failing case                                 fix or reason for none                         covering test or run
==== ======== ============================================ ============================================== =====================================
E1   major    Three clock nets over the 0.5 ns slew limit  The hub is a ``clkinv_8``, which the root      Sign-off's electrical check and the
              at ss in both modes: the ``mux2i_4`` root    drives with a 0.35 ns edge, and the last delay final timing report of the closing
              rising into the ``clkinv_16`` hub (0.567 ns) cell in front of a tap's large input is a      run. The report was seen failing on
              and two lone ``clkdlybuf4s50_1`` driving     ``clkbuf_8``. The final timing report now      the trial's final layout with these
              inverting taps (0.595 and 0.591 ns). The ECO stops the flow on any slew, load or fanout     six misses.
              cannot repair held tree nets, and the flow   miss, since repair leaves the trees alone.
              saved the layout.
E2   minor    The integration notes, the pending list and  The notes, the run records and the review      ``make handoff``, the hand-off
              the review rows D1 and D7 still gave the     rows give the figures of the closing run of    read-back and the clock-tree check of
              release 1.0 tree and pin plan.               release 1.1, and the pending row is removed    the closing run.
                                                           once that run's clock-tree check passes.
E3   minor    ``core_clk`` stood one pitch from            ``core_clk`` has a free place on each side in  The pin file of the hand-off.
              ``csr_req``, which a synchronizer samples,   its group, so its neighbours are two pitches
              and from ``csr_wdata[0]``, inside the        away, and the integration notes say that the
              register port's pins.                        chip should route it apart from the bus.
E4   minor    In shift ``scan_clk`` arrives 8.1 ns after   None. The limits hold for the four functional  ``make check-clock-tree`` (shift
              its pin at ss, and no document said whether  trees. The specification now says so, and      lines).
              the 3.5 ns insertion limit applies to it     that ``scan_clk`` is held to the shift window
              (release 1.0 had the same).                  of 0.4 ns instead.
==== ======== ============================================ ============================================== =====================================

Scan clock of release 1.2
-------------------------

The specification's skew and insertion limits hold in shift too, where
``scan_clk`` clocks every register and macro. Row E4 above had scoped them to
the functional trees, and is reopened here. The new branch structure (pin on
the north edge, repeated ``clkbuf_16`` and ``clkinv_16`` on the trunk rule, a
``mux2_8`` packet root, balancing that also takes delay cells back) was
reviewed on a routed trial by a reviewer who had no part in it and had the
requirements, the plan, the scripts and the trial's reports. The reviewer
traced the polarity of every branch, the slew and load of every branch net at
ss, insertion and skew at tt and ff, the shift window, hold between trees at
ss and ff, the rerouting of a removed delay cell's net, the pin's place and
the packet root's effect on ``pkt_clk``, and found them sound. Hold at tt,
DRC and LVS of that trial and the scan shift simulation were left to the
closing run.

==== ======== ============================================ ============================================== =====================================
id   severity failing case                                 fix or reason for none                         covering test or run
==== ======== ============================================ ============================================== =====================================
E4   major    In shift ``scan_clk`` reached its latest     Reopened. The specification states the limits  ``make check-clock-tree``, whose
              register 7.79 ns after its pin at ss in      for both modes, and the clock-tree check holds shift tree lines fail above 3.5 ns
              release 1.1, and the limits had been scoped  ``scan_clk`` to them over every register and   (seen failing on the release 1.1
              to the functional trees.                     macro clock pin. The branches were rebuilt,    layout at 7.786 ns).
                                                           which brings the insertion to 3.564 ns at ss;
                                                           see F1.
F1   blocker  On the trial, 425 clock pins arrive over     Fixed in release 1.3. Release 1.2 kept the     The clock-tree check of the closing
              3.5 ns at ss: core registers up to 3.559 ns, miss (3.564 ns), since no pin and branch       run of release 1.3, ``signoff-5``:
              the core macros 3.545 ns and packet          structure leaves 0.3 ns. Faster trees under    ``scan_clk`` 3.321 ns at ss.
              registers 3.524 ns. The core branch puts A1  the roots (Clock trees of release 1.3, rows
              at 0.459 ns against A0 at 0.026 ns, and its  G1 to H4) bring ``scan_clk`` to 3.321 ns at
              0.23 ns edge slows the root by 0.08 ns.      ss, and the pending row is gone.
F2   major    Balancing aligns the trees' means, not their None. The core tree sets the insertion, so     The clock-tree check's tree lines.
              latest registers: the packet branch keeps a  taking that cell out lowers no figure, and
              ``clkbuf_2`` (0.23 ns) without which the     equal means keep hold between trees in shift
              packet tree would end at about 3.33 ns.      as it is on every other path.
F3   major    Two branch nets run mostly on met1 (767 of   The cell and reg branches now go on from the   Branch wire by layer in
              1,003 um and 797 of 1,049 um), reaching      core root, so that one branch, not three,      ``runs/scan_clock_1.2.rst``, and
              0.426 ns of slew at ss, although a clock on  runs along the north edge's row. On the next   sign-off's electrical check.
              ``scan_clk`` in the routing session was to   trial every branch net ran over 98% on met3
              keep them on met3 and met4.                  and met4 but the packet branch's last (17% on
                                                           met2 at the root).
F4   minor    The clock-tree check accepted the pre-ECO    Fixed. A session stops when any driver has     Seen failing on that pair (537
              parasitics against the final layout and      parasitics for only some of its pins.          drivers).
              read 12 ps less.
F5   minor    The flow's own clock summary leaves the      None. It is the flow's view for repair; the    ``make check-clock-tree``.
              macros out in shift and gives late-derated   clock-tree check measures the limits, with the
              arrivals, and fails on no limit.             macros and without derates, and fails.
F6   minor    The documents gave a direct drive within     Fixed in the floorplan document (the flow      --
              150 um where the floor model used 100 um,    drives no root from the pin; the model's
              called the two branches equal, and the ECO   100 um is stated as its own), the settings
              still said that sign-off reads crossings     and the ECO script.
              0.25 ns apart.
F7   minor    The floor model's trunk wire (0.187 fF/um,   Fixed in release 1.3. The calibrated model     ``make tree-floor``, which fails when
              0.232 ohm/um) is not the extraction's        (``make tree-floor``) fits its wire to the     a traced path misses by more than
              (0.134 fF/um, 0.476 ohm/um with vias), and   extracted clock nets and times each driver on  0.06 ns (Floorplan, Calibrated
              the trial's 3.559 ns lies under the 3.68 ns  its effective load; its traced paths meet the  floors).
              floor.                                       extraction within 0.036 ns on four layouts.
F8   minor    The packet branch's second net stands at 98% None. It passes the router's antenna check and Sign-off's antenna check.
              of the antenna side-area limit although      sign-off's.
              repair aims at a 30% margin.
==== ======== ============================================ ============================================== =====================================

Clock trees of release 1.3
--------------------------

The faster core tree (sub-hubs under the hub, gates that drive their
registers, the balance stage on the extracted routes) was reviewed on its
routed trial T16 by a reviewer who had no part in it and had the
requirements, the plan, the scripts and the trial's reports, and the three
changes that followed (chain buffers of the tree builder's trees, the cell
root at drive 8, delay cells swapped to ``clkbuf_1``) by a second such
reviewer on trial T24. They traced the polarity of every register and macro
clock pin in both modes, replayed the balance stage's decisions, read the slew
of every clock net at ss and every clock pin at tt, hold in both modes at
every corner, the gates' enable and scan-enable timing, the rerouting of every
removed or swapped cell's nets, the cell tree's port skew and the shift window,
and found them sound. Sign-off's slack, DRC and LVS, the hold account and the
scan and reset simulations were left to the closing run.

==== ======== ============================================ ============================================== =====================================
id   severity failing case                                 fix or reason for none                         covering test or run
==== ======== ============================================ ============================================== =====================================
G1   minor    On T16 the packet tree, which the change     Fixed. The balance stage also takes chain      The clock-tree check's packet lines
              did not touch, ended at 2.596 ns at ss       buffers out of the tree builder's trees where  (T17 2.456 ns, skew 0.149 ns) and the
              (2.440 in release 1.2), 0.202 ns past the    their branch ends late, the slowest of a       closing run's.
              core mean in shift: a ``clkbuf_1`` of its    chain first (H2).
              balancing chain drove 31 um instead of 5 um
              (0.286 against 0.194 ns).
G2   minor    The settings said a gate drives its          Fixed. The settings state the figure, up to    Sign-off's clocks check: worst
              registers directly up to about 120 ps of     126 ps, 24 ps under sign-off's 150 ps.         clock-pin slew at tt.
              clock-pin slew at tt; 7 of the 195 direct
              gates were over it, up to 126.2 ps.
G3   minor    Clock cells rose to 4,651 (4,525 in release  The documents give the counts. The extra       ``runs/clock_tree_1.3.rst`` (power by
              1.2), the delay cells from 1,778 to 2,099,   delay cells raised the clock power to          kind of clock cell) and sign-off's
              with 2,946 um2 less area.                    19.68 mW (T23); swapped to ``clkbuf_1`` once   power check of the closing run.
                                                           routed, they bring it under release 1.2's.
H1   minor    On T24 the 68 delay cells swapped to         Fixed. A delay cell keeps ``clkbuf_2`` where   The clock-tree check on T26 (3.321
              ``clkbuf_1`` in front of a ``clkbuf_16``     it drives more than 5 fF.                      ns) and the closing run.
              input were 0.045 ns slower each: 1,041
              sinks up to 0.124 ns later and
              ``scan_clk`` 3.359 ns against 3.312 ns.
H2   minor    Of a chain above the same leaves the         Fixed. Buffers above the same leaves go        Trace of the packet tree on T26: the
              buffer nearest the leaves went first, a      slowest first.                                 ``clkbuf_1`` is gone, latest register
              ``buf_2``, and the ``clkbuf_1`` on 30 um                                                    2.420 ns.
              stayed.
H3   minor    ``make gate-enables`` and ``make             Fixed. Both run their sessions on one thread   ``make -n gate-enables``.
              clock-trace`` ran each session on eight      like the other timing checks.
              threads.
H4   minor    The trial record still held a placeholder.   Fixed.                                         --
==== ======== ============================================ ============================================== =====================================
