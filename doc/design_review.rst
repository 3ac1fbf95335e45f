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

Area and power recovery of release 1.4
--------------------------------------

The changes from release 1.3 to trial a10 (commits ``e4bf245`` to
``f0d120a``) were reviewed before the closing run, by a reviewer with no part
in them, on the requirements, the plan, the scripts, the draft of the buffer
floor, the trials a10, a10-seed and a11 and the rebuilt release 1.3. Trial
a10 met the three targets of the release (10,067 placement and repair
buffers, 686,307 um2 without taps, 103.21 mW), and a partial sign-off run on
a11, whose final DEF equals a10's, passed slack, electrical, clocks, routing,
antenna and IR drop. Found sound: the order of the sizing passes and their
rejection of a size that pushes an input net over the target, hold in every
mode and corner, recovery and removal on the reset tree, ``scan_en`` in
shift (setup +27.64 ns, hold +3.26 ns at ss), skew, insertion and the shift
window, and the trunk nets' 3.8 um on met1 and met2. No limit, derate,
uncertainty or port budget was loosened. The fixes were built in trials a12
to a14 (``runs/area_1.4.rst``).

==== ======== ============================================ ============================================== =====================================
id   severity failing case                                 fix or reason for none                         covering test or run
==== ======== ============================================ ============================================== =====================================
I1   blocker  The second route draw fails its bound. With  Fixed. The trunk and branch nets are routed    Trials a13 and a14 each against a
              the detailed router's seed set (trial        first (the router's -first_nets,               seeded draw (runs/area_1.4.rst):
              a10-seed, runs/area_1.4.rst), scan_clk's     tools/route_options.tcl) within their          scan_clk 3.277 against 3.274 ns and
              shift insertion at ss moved from 3.313 to    met3-met4 range, so they take the straight     3.240 against 3.242 ns, at most 0.003
              3.273 ns, 0.040 ns against the 0.03 ns       tracks before the signal nets.                 ns apart.
              allowed. core_trunk_50_net, 1,150 um between
              its pins, is routed 1,335 um in a10 and
              1,248 um in the seed draw, because the trunk
              rule needs three met4 tracks side by side
              and the free ones depend on the order in
              which the router takes the nets. The same
              draw moved hold in shift at ff from +0.113
              to +0.022 ns and in reg_clk at ff from
              +0.149 to +0.034 ns. The repeats at four,
              six and eight threads are bit-identical
              (cmp), so they show only that the flow is
              deterministic. The record leaves the miss
              open.
I2   major    None of this release's three targets is      Fixed. make cell-count fails over 13,000       Both fail on release 1.3 (26,109
              checked by a script that can fail.           placement and repair buffers or 700,000 um2    buffers, 762,830 um2, 105.50 mW) and
              cell_count.py and power_classes.py only      without taps, make power-classes at 105.5 mW   pass on a10 and a14.
              print tables, and power-classes in make      or more, and both run in make signoff.
              signoff passes at any power. A rebuild with
              26,109 buffers, 762,830 um2 or 105.6 mW
              would pass make signoff. The a10 margins are
              small: 686,307 um2 leaves 13,693 um2 (2.0%)
              under 700,000 um2, and 103.207 mW leaves 2.3
              mW.
I3   major    The upper levels of the fanout trees are     Not fixed in this release. The trees stay as   Cell count's net table of the closing
              built over the limits. On the placement      built by place and the repair finishes their   run: buffers on scan_en and the core
              estimates as built (a timing session before  upper levels; the buffer floor's designed      reset.
              legalization and repair), the leaves and the trees are the measure of what is left (539
              600 um level stay under 0.38 ns. Of the 34   buffers for scan_en). Listed in the README.
              buffers of the 1,200 um and 2,400 um levels
              and the roots, 17 drive nets over the 0.4 ns
              target and 5 over the 0.5 ns limit, and both
              roots reach 2.116 ns. Repair then added 388
              buffers behind the trees at detailed
              placement (331 on scan_en, 57 on _02329_),
              resized 200 of the 846 buf_16 (78 to buf_2,
              45 to clkbuf_1) and put 341 buffers behind
              leaves that met the target as built. The
              final layout has about 715 repair buffers
              behind tree buffers. The 646 buf_16 that
              remain take 17,782 um2, more than the 13,693
              um2 left under the area target. The buffer
              floor on release 1.3 builds the scan_en tree
              from 539 cells, mostly buf_8. As built, 31
              tree buffers drive one load and 48 drive
              two.
I4   major    trunk_layers.py passes a truncated layout.   Fixed. The check fails when END COMPONENTS,    Fails on the DEFs cut at 30% and 90%
              With a10's final DEF cut at 30% and at 60%   END NETS or END DESIGN is missing, when the    and on one with a changed NETS count;
              of its NETS section, it reads 99 of the 106  nets read differ from the NETS count, and      passes a14, fails release 1.3.
              trunk nets and prints PASS (exit 0), because needs both --limit and --total-limit.
              it checks neither the NETS count nor END
              NETS. Without --limit it prints REPORT and
              exits 0, so a call that drops the limit
              cannot fail.
I5   major    The buffer floor of release 1.3              The floor stays at the constraints' 0.5 ns     runs/buffer_floor.rst, table of
              (runs/buffer_floor.rst, not yet committed)   limit, which the class rule defines, and the   cases.
              gives 6,179 as the floor with every tree     record now states that the flow's 0.4 ns aim
              designed to the 0.5 ns limit itself (worst   gives 8,467 and why the stage check's 95th
              modeled slew 0.44 to 0.50 ns), while the     percentile makes that the floor a flow can be
              flow's sizing and repair aim at 0.4 ns. At   held to. The option named was dropped from the
              0.4 ns its own table gives 8,467, 37% more,  script.
              and the record says that its sensitivity
              cases ran with the stage check's bound
              lifted, because the check failed with C 30%
              higher (mean +0.074 ns). Near the limit the
              model's stage error has a 95th percentile of
              0.086 ns, against the 0.06 ns bound of the
              other rows, and the check passes only
              because that row's bound is on the mean
              (+0.022 ns). A tree designed to 0.50 ns in
              the model can therefore reach about 0.59 ns
              in the timer.
I6   minor    The clock pin of                             The specification's 150 ps limit holds at      make check-clock-tree: a14 registers
              u_csr_port.hold_gate.gate_cell (sdlclkp_4)   registers' clock pins (the locked clock slew   135.1 ps, gates 128.3 ps.
              sees 160 ps of slew at tt on a10 and on the  limit), so no fix was made to the gate. The
              seeded draw, in both modes. Release 1.3's    clock-tree check now holds every register and
              worst clock-gate pin gave 134 ps in the same macro clock pin to 150 ps at tt and reports
              session. Sign-off's clocks check passes a11  the clock gates' worst beside it. A trial that
              at 133.31 ps because it reads the 13,627     put the other trees' 114 gates at their
              register clock pins only, so no check reads  registers (a12) broke the reg tree's skew
              the clock gates' pins. Timing-driven         (0.646 ns) and the shift window (0.441 ns) and
              placement without its kept buffers moved     was dropped.
              this reg_clk gate to (1718, 1784), in the
              gap between banks 1 and 2 and 250 um south
              of the north band (release 1.3 (1017,
              1972)). The tree builder's leaf net
              clknet_leaf_1__01035_ (buf_16 driver) grew
              from 495 um to 817 um, 232 um of it on met1.
I7   minor    The run record does not say what sign-off    Fixed in the record, which lists the sign-off  The closing run's verdict.
              has and has not checked on the candidate     checks run on the trials. The closing run runs
              layout. Sign-off ran power on a10 (103.21    every check.
              mW) and, after the record was committed,
              antenna, placement, electrical, slack
              (+0.374 ns), routing, clocks and IR drop
              (0.55%) on a11, whose final DEF equals
              a10's, and all passed. DRC, LVS, equivalence
              of the final netlist, structure, crossings,
              grid and the release bars were not run. The
              equivalence run (build/a10_equiv.log) read
              7_detailed_place.v, and later stages resized
              2,295 cells from the tree repair to global
              route and 427 in the shift ECO.
I8   minor    Tree buffers are put at their group's centre Fixed. Each tree buffer takes the place of its Trial a14 (runs/area_1.4.rst).
              with no regard to macros or regions. 18 of   group's member nearest the group's centre.
              846 land on a macro and 17 inside the
              EXCLUSIVE DMA regions. Legalization moves
              the 18 by 55 to 273 um (detailed placement:
              max displacement 287.2 um), away from the
              group that they serve. The root goes to the
              port's pin on the die edge, outside the
              rows.
I9   minor    Global route on a10 ends with 7 gcell edges  The record states the edges and their places.  Global route log of the closing run.
              over the adjusted capacity (release 1.3:     Trial a14 ends global route with one edge over
              none), and 1.6% of the die is above 100%     the adjusted capacity and none short of
              (0.5%). The tightest area, 118% at (993.6,   tracks.
              1035.0) to (1021.2, 1062.6) um, lies in the
              80 um gap between banks 3 and 4, the case of
              row L1, whose covering run showed zero
              overflow. The sources of those edges include
              the tree nets fanout175_net and
              fanout769_net, and 7 tree buffers stand in
              the bank gaps. Detailed routing is clean,
              but the ECO's reroutes land in the same gap.
              runs/area_1.4.rst gives the place but not
              the link to L1 or to the trees.
I10  minor    size_for_slew skips cells by their names     Fixed. Sizing keeps clock gates, latches and   Trials a13 and a14.
              (__clk, __dlclkp), not by the nets that they the synchronizers' stages by their pins and
              drive. Data cells with clock names are never names, not by cell names. Registers are still
              sized and go to buffering instead: 80 tree   sized after the tree, since a register's clock
              buffers that repair turned into clkbuf_1 to  pin loads it within 0.05 fF at every size;
              clkbuf_8, the repair's own clkbuf cells      holding them (a13) left 58 limit misses to the
              (load_slew121742 clkbuf_8 on the worst path) ECO.
              and the clkinv cells that repair put on
              logic (_32445_ clkinv_2 on the worst path).
              Logic cells on clock nets (the tree
              builder's buf_16 clkbuf_leaf_*, the root
              muxes) rest only on their net's CLOCK type.
              It also sizes flip-flops, synchronizer first
              stages included
              (u_cell_scheduler.done_sync.first_stage[0]
              sdfrtp_1 to sdfrtp_4), and after the trees
              are balanced (12 flip-flops in the shift
              ECO), so clock-pin loads change after
              balancing.
I11  minor    Setup at ss fell from +1.076 to +0.373 ns    The record states the margin. On a14 setup at  Sign-off slack of the closing run.
              (+0.374 ns in sign-off on a11, +0.322 ns on  ss is +0.213 ns and its seeded draw +0.238 ns.
              the seed draw)
              (u_timeout_scanner.tick_count[0] to
              u_buffer_manager.free_count[8]). The launch
              clock arrives 0.29 ns after the capture
              clock, and three repair buffers on the
              spread net behind _18756_ take 1.02 ns. The
              ECO repairs any setup miss. The setup repair
              after the tree is a no-op with the
              -few_cells option (-0.651 ns on 11 endpoints
              left), so setup rests on the global-route
              repair, which starts at -1.320 ns on 34
              endpoints.
I12  minor    After the trunk fix the router still warns   Fixed in part. The check has a total limit of  make trunk-layers on a14: 0.4 um in
              at every route that core_trunk_76_net misses 50 um beside 10 um a net. The taper length was all.
              the layers of its rule (DRT-9860), and the   not added.
              trunk rule's taper grew from 1.9 um on 5
              nets to 58.9 um. trunk_layers.py passes
              core_trunk_76_net at 3.6 um against its
              limit of 10 um for each net, so the 106 nets
              could carry about 1,060 um on met1 and met2
              beyond their pins without a failure. The
              check reads layers only, not the
              default-width taper.
I13  minor    The records state figures that were not read Fixed. tools/README.rst gives the 53 resizes;  --
              back. tools/README.rst and commit e4dd7cb    the record marks a1 to a9 as read from reports
              give about 140 resizes at global route, but  since lost; the equivalence check of a10 read
              a10's log shows 53 resized and one pin swap. the placed netlist of the committed scripts,
              The trials a1 to a9 rest on figures whose    equal to a11's.
              reports no longer exist. The floorplan check
              of a10 is reported as passed, but build/
              keeps no log of it. build/a10 holds two
              runs, because stages 1 to 7 were rebuilt at
              14:33 with the committed settings after its
              final layout (14:22), so its
              detailed_place.log is not the one behind
              a10's final layout (the rebuilt stage equals
              a11's).
I14  minor    The documents still describe release 1.3.    Fixed with the release's documents.            --
              doc/floorplan.rst says scan_en reaches its
              loads through the tree that design repair
              builds at detailed placement, and its
              Routing section describes neither the sizing
              passes, nor the trees by place, nor the
              trunk layers held at detailed routing.
              runs/buffer_floor.rst, which area_1.4.rst
              cites, is not yet committed.
I15  minor    flow/fanout_tree.tcl opened with a four-line Fixed. The summary was dropped.                --
              summary of its steps. No tool name stands
              outside tools/ (git grep).
==== ======== ============================================ ============================================== =====================================

Reg tree, ECO timing and spare cells of release 1.5
---------------------------------------------------

The balance stage's sizing of the other trees, the removal of a late tree's
buffer level, the ECO stage's own timing and the spare cells were reviewed
before the closing run, by a reviewer with no part in them, on the
requirements, the plan, the scripts, the run records and trials b7, b7-seed
and b8 with their checks and partial sign-off runs, against release 1.4's
layout. Found sound: polarity is kept by every size and removal, every sized
or removed cell's nets are routed again, the ECO's loop is bounded and fails
loudly on a negative slack and on a failed extraction, its setup repair keeps
``-few_cells``, and the spares are tied, open, held, placed within 31.3 um of
their places and proven equal by the equivalence check. The fixes were built
in trial b10 (``runs/reg_tree.rst``, ``runs/eco_timing.rst``). Two changes
came after the review and were not reviewed: the core tree's delay cells
above its latest registers keep ``clkbuf_2`` (trial b11), and a hold slack
under the flow's margin starts an ECO repair (trial b12, the scripts of the
closing run).

==== ======== ============================================ ============================================== =====================================
id   severity failing case                                 fix or reason for none                         covering test or run
==== ======== ============================================ ============================================== =====================================
V1   minor    Trial b7 ran a ``flow/common.tcl`` that was  The records name b8, which ran the committed   Trials b8 (equal to b7), b12 and
              not committed (a comment later changed), and scripts and equals b7 byte for byte, and the   b12-seed, whose stage sums hold the
              its seeded draw b7-seed is the only seeded   seeded draw b12-seed of the final scripts.     final scripts.
              draw of those scripts.
V2   major    Taking the packet tree's two ``buf_12`` out  Fixed. Each buffer of the level is replaced    Trial b10: the copies'
              left its shared ``inv_16`` driving three     by a copy of the shared cell at its place,     loads at 0.217 ns on placement
              ``clkinv_16`` at 0.461 ns of slew at ss      driven from the shared cell's input, and the   estimates; make check-clock-tree.
              (0.291 ns at tt), the worst clock-cell input shared cell goes, so each copy drives only
              on the layout (0.390 ns in release 1.4).     its buffer's old load.
V3   major    Against release 1.4 the packet tree's        Listed as misses with their cause in the       make check-clock-tree of the closing
              insertion rose 2.277 -> 2.369 ns, the cell   README and ``runs/release_1.5.rst``. The       run against release 1.4's.
              tree's skew 0.043 -> 0.056 ns, the register  spares move the placement and the tree builder
              clock-pin slew 135.1 -> 139.5 ps and the     draws the trees again. A pass that sized
              clock gates' 128.3 -> 189.6 ps at tt         the driver of ``read_data_gate`` was tried and
              (``u_csr_port.read_data_gate``), with the    took no size: every larger one slows the
              spare cells in.                              ``inv_2`` net ahead of it past the aim. It was
                                                           dropped.
V4   major    The shift ECO's own hold repair put          Fixed. The ECO sizes its own hold cells in     ``reports/eco_shift.txt`` of b12 and
              ``buf_1`` hold cells at the ``dma_out_data`` the same round, a round repeats on a slew   of the closing run: no slew or load
              ports, at 0.50 to 0.55 ns, and the stage     or load miss too, and the stage fails on one   miss after round 1.
              ended with 76 slew misses, mended only by    left after the last round.
              the functional ECO.
V5   minor    The functional ECO moves and sizes the shift Fixed. ``make final`` fails on a negative      ``make final-slack``, seen to fail on
              ECO's hold cells without timing shift, and   figure in the final report, both modes at      a report with one negative slack.
              nothing in the flow fails on a negative      every corner.
              slack.
V6   major    The ECO picks the nets to route again by     Fixed. Each net's pins are compared one by     The ECO's routed nets on b10, and
              pin count, so a pin swap by the setup repair one, as instance and pin pairs.                sign-off's lvs of the closing run.
              would leave both nets' wires on the wrong
              pins.
V7   minor    ``make eco-check`` was seen to fail (at      Run again on b10 at both periods. The target   make eco-check on b10 at 10 and
              12.86 ns) only on an earlier ECO script,     now refuses a build without its input          12.86 ns.
              and on a stale build it first reran the      instead of rebuilding it. Hold, shift and a
              flow.                                        missing SPEF are not exercised, and are
                                                           listed.
V8   minor    The balance guard read slews at the driver   Fixed. The guard reads the slews at the loads  Balance log of b10.
              pins, and three sizes on b7 made slews at    of the sized cell and of the cell ahead, and
              registers worse (0.053 -> 0.084 ns at tt),   the record says that a slew may worsen up to
              which the record denied.                     0.2 ns at ss.
V9   minor    The size step for late trees never acted and It was dropped.                                --
              judged sizes on stale parasitics in the ECO.
V10  minor    The floorplan document still described the   Fixed in the floorplan document (Balancing on  --
              chain-buffer removal and said that the shift the routed layout, Scan clock, Flow). This
              correction never touches a functional tree,  review is the change's review.
              and the flow table lacked the ECO's new
              failures.
V11  minor    The receive FIFO's flush sketch names nets   The sketch is redone on the closing layout     ``runs/spare_cells.rst`` against the
              of trial s1; on b7 one of them is a          with signals named by their source. The        closing run's ``final.v``.
              ``u_buffer_manager`` decode.                 Interface's reset rule covers every clock of
              ``u_pkt_in_fifo`` keeps its write pointer    the FIFOs that a reset flushes, ``pkt_clk``
              the same way with ``pkt_clk`` held through a too, and the sketch says so.
              core reset.
V12  minor    The spare check passed an unplaced spare,    Fixed: an unplaced spare is a fault, and the   cell_count.py on a DEF with one spare
              and the floorplan check's chain trace did    trace follows ``bufbuf`` cells.                unplaced (fails), make flow-check on
              not follow ``bufbuf`` cells.                                                                b10 (passes).
V13  minor    ``runs/spare_cells.rst`` gave derated a14    Fixed: the figures are labelled, the power     --
              figures unlabelled and an old power limit,   limit noted, and both records have a note of
              and two records had no note of what was not  what was not checked.
              checked.
==== ======== ============================================ ============================================== =====================================

Metal ECO of release 1.6
------------------------

The metal ECO of release 1.6 was reviewed before its closing run by a
reviewer with no part in it, on the requirements, the analysis of the four
FIFOs in ``runs/eco_1.6.rst``, the patch and its copy, the directed tests,
the ECO stage with its outputs on a trial ECO layout, a trial of the record's
generated tables and the ECO's sign-off configuration. Found sound: the patch
clears the write code of the receive and packet-in FIFOs at the peer reset,
and only the read side's synchronizer reads that code, which the same reset
holds. The transmit and packet-out FIFOs are rightly left as they are, since
their far side reads only words that the core wrote before the reset, in
order, and the core writes nothing until it has seen the flush, and the
argument against an asynchronous status change holds. The patch applies
without offset or fuzz, or the copy fails. The trial's final DEF and
release 1.5's differ in the nets of the change list and in no component, pin
or special net. The new clears are released by registers on their capture
clocks and timed there as recovery and removal. The directed tests fail on
release 1.5's RTL and its layout netlist, pass on the patched RTL and on the
ECO's netlist, and also fail on a copy whose clear is released straight from
core_rst_n.

==== ======== ============================================ ============================================== =====================================
id   severity failing case                                 fix                                            covering test or run
==== ======== ============================================ ============================================== =====================================
W1   major    With pkt_clk or cell_clk resumed while       Release 1.6's rule lets a held clock resume    The rounds of W2, which resume during
              core_rst_n is still low, pkt_in takes one    only once core_rst_n is released, during or    the pass and after it and check that
              word at the first edge, and the receive side after the initialization pass (Interface,      pkt_in takes no word from the second
              takes a whole cell from the PHY, although no Resets and Held interface clock). A resume     edge until the pass ends. A resume
              port may accept a transfer while the core is during the reset is outside the rule, and the  during the reset is not run, and the
              in reset. Release 1.5's RTL does the same,   Interface says what the ports then do.         tests' README lists it.
              but its rule forbids the hold.
W2   major    Every directed round resumed the clock after Fixed. The cell run gains a round with a       ``make eco-tests`` (patched RTL) and
              the initialization pass, none used the       two-cycle core_rst_n resumed 100 core cycles   ``make eco-tests-netlist`` on the
              core_rst_n of two core_clk cycles that the   into the pass and a round in which a cell is   resynthesized netlist, the ECO's
              Interface allows, and the finished old       chosen for the old cell's PHY before that      final netlist and release 1.5's
              transmit cell whose done toggle reaches the  cell's done toggle arrives. The packet run     (fails). Each new check was seen to
              core after the flush was argued but never    gains a two-cycle round and a boundary round   fail on a copy made to break it
              run.                                         resumed during the pass.                       (``eco/tests/README.rst``).
W3   major    The stage's comparison and its closing check The stage's comparison is a search for the     Sign-off's equiv of the closing run,
              use the same 512 random vectors. 1,267 gate  changed points, and the record calls it that.  which proves the ECO's final netlist
              outputs of the reference hold one value on   The proof that the ECO's final netlist equals  equal to the reference netlist and
              all of them (a CRC residue compare among     the reference is sign-off's equiv, which       fails on any undecided point. The
              them), and a reference with that compare cut fails on an undecided point.                   project's own equivalence job on the
              gives the same differing points.                                                            final netlist against the patched RTL
                                                                                                          ended inconclusive after 16 minutes,
                                                                                                          finding no relation between the
                                                                                                          registers without a named reset, and
                                                                                                          is listed.
W4   minor    The clear of ``u_pkt_in_fifo.wr_code`` was   Fixed. The stage takes only gate trees in      The stage's plan of the closing run
              built as pkt reset AND NOT (pkt reset AND    which each signal enters once. The trial's     (``runs/eco_1.6.rst``, Change list).
              NOT released), one signal reaching the AND   tree is no longer among its choices.
              by two paths, which gives a release pulse
              of about 0.8 ns on the seven RESET_B pins
              when the pkt reset rises while the core is
              in reset.
W5   minor    ``eco/new_paths.tcl`` lifted the case        Fixed. Slacks are taken under each mode's      The new-path table of the closing run.
              analysis of the test ports before timing, so case analysis, which is lifted for the slews
              its func figures were test-mode paths.       alone.
W6   minor    ``make check-reset-x`` and ``make            The stage checks that with test_mode high,     ``metal_eco.py test-mode`` on the
              check-scan-shift`` cannot fail on the        and scan_en low or high, every changed clear   ECO's netlist (passes), and on a copy
              test-mode control of the new clears: one     follows the input ports alone, by flipping     with A0 of the receive FIFO's spare
              ties test_mode low, the other holds every    each register in its cone.                     multiplexer moved to the register
              reset high.                                                                                 ``write_peer_reset.second_stage``
                                                                                                          (fails on that register).
W7   minor    ``cell_count.py --spares-used`` passed a     Fixed. An input of a taken spare that the      ``make cell-count`` on a copy of the
              taken spare with an open input and did not   change list gives no net must lie on its       ECO's final DEF with input B of
              read the ``tie_off`` rows.                   group's tie net, an open one fails, and a      ``spare_rx_fifo_read_1_and2_0`` off
                                                           ``tie_off`` row without its connection fails.  its net (fails on that pin), and on
                                                                                                          the ECO's layout (passes).
W8   minor    ``runs/eco_1.6.rst`` still said that tests,  Fixed in the record of the closing run, which  --
              netlists and layout were unchecked and       takes the generated tables and the mask change
              lacked the change list, the new-path timing, list. The bound on rerouted nets is the count
              the spares left and the steps to repeat the  of the change list, checked against it in the
              ECO. The configuration cited a section that  record.
              did not exist.
W9   minor    The mask check allows every layer from li1   Fixed after the closing run: li1 may differ    ``make mask-changes`` on the closing
              to met4 to differ, so it agrees with         only within 0.2 um of a change of mcon, where  run's two hand-off GDS files (passes,
              [frozen] by construction and would pass a    a new contact's pad lands on a cell pin. The   li1 unchanged) and on a copy of the
              change on any of them.                       record gives each changed layer with its area  ECO's with an li1 rectangle at
                                                           and places, which agree with the router's      (100, 100) um (fails: ``li1.drawing
                                                           layers of the change list's nets.              differs away from mcon.drawing``).
==== ======== ============================================ ============================================== =====================================

Release 1.7 RTL mends
---------------------

The mends of the transmit push, the register port's reset crossing and the
receive selection were reviewed on the RTL by a reviewer who had no part in
them and had the requirements, the Interface, the Specification, the RTL of
both releases and the project's tests.

==== ======== ============================================ ============================================== =====================================
id   severity failing case                                 fix or reason for none                         covering test or run
==== ======== ============================================ ============================================== =====================================
X1   minor    All four PHYs hold cells, PHY 3 was served   Stated in the Interface (UTOPIA receive). The  A unit simulation of utopia_rx with a
              last, and core_rst_n falls 9 ns before the   RTL keeps it: no cell is lost, and the change  core reset at the select edge: order
              edge at which PHY 0 is selected. The select  would need another layout.                     PHY 0 last after the pass. No committed
              step then falls back to polling, but PHY 0                                                  test checks the order.
              already counts as served, so after the pass
              PHY 0 comes after PHYs 1, 2 and 3.
X2   minor    The assertion reaches the port logic through Stated in the Interface (Resets): an edge      ``reset_csr`` keeps each reset at
              the reset synchronizers and the clears,      within the reset's bound of 12.86 ns after     least 1 ns from a reg_clk edge and
              within the 12.86 ns that the constraints     the pin can act as before the assertion. The   accepts an acknowledge only when it
              allow. An edge inside that delay still sees  outcomes listed there are unchanged.           rose before the assertion; no
              the core ready and can raise csr_ack for an                                                 timing-annotated run was made.
              access done before the reset.
X3   minor    The constraints document and the SDC         Fixed: both say that the value used is the one The crossings check (qualified scheme
              comment said that read data is read only     loaded at the edge that takes the              for ``u_csr_port.read_data``).
              after the synchronized acknowledge, but the  synchronized acknowledge.
              register side now loads it at every wait
              edge.
X4   minor    No run lands a reset on a stalled transmit   None in the RTL. Reviewer's runs of the bench  Listed as open in the README: no
              push, so the rule that a flush never leaves  at depth 32 with cell and core resets placed   committed run resets a stalled push.
              a runt is not covered.                       on stalled pushes (seeds 1, 4 and 5): no
                                                           start on a word other than a first word and
                                                           no PHY protocol error.
X5   major    PHY 3 withdraws its room right after a cell  Stated in the Interface (UTOPIA transmit). The A run of the workload with PHY 3
              is chosen for it. Its cell waits at the head behaviour is that of releases 1.5 and 1.6,     stopped at the choice of one of its
              of the transmit FIFO, the scheduler's push   since utopia_tx sends the FIFO in order;       cells: 0 cells on PHYs 0 to 2 for
              stalls behind it, and PHYs 0 to 2 get no     dropping a head cell after a bounded wait      20 us. tx_limits stops PHY 3 only
              cell until PHY 3 reports room, although the  would be a new feature of the block.           with none of its cells in flight.
              Interface said that a stopped PHY never
              holds up the others.
==== ======== ============================================ ============================================== =====================================
