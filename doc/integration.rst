Integration
===========

``aal5_sar`` is delivered as one hard block of 3,164.80 um by 2,118.88 um in
sky130hd, with five clocks, four resets, eight scan chains and one supply
pair. Release 1.6 is release 1.5's layout with a change in metal alone
(``runs/release_1.6.rst``): ``make signoff`` rebuilds release 1.5's layout,
carries the change onto it and writes the hand-off views of the result to
``build/eco/handoff`` (GDS, LEF, netlist, Liberty and SPEF per corner, the
constraints of both modes and the pin order), as ``make handoff`` writes
release 1.5's to ``build/handoff``. Release 1.6 is built from commit
2d328da and signed off in its closing run ``signoff-8``. Its pins, pin
order, outline, clock trees and constraints are release 1.5's, and its
LEF differs only in the obstructions on met2, met3 and met4. The hand-off
constraints of shift name ``u_tx_fifo.gen_entry[46].word[0]`` as the
reference register of the ``scan_clk`` port budgets, where release 1.5's
name ``word[4]`` of the same entry. Both lie within 1 ps of the mean
arrival at every corner. The only
change at the ports is the rule for a held ``cell_clk`` or ``pkt_clk`` (see
`Resets`). The tables below give release 1.5's figures from ``signoff-7``.
Those of ``signoff-8`` equal them but for 1 to 2 ps in the shift recovery
and removal group and 2 ps on the packet tree's first arrival at ff.

Release 1.5 differs from release 1.4 in the balancing of the clock trees,
the ECO stage and 86 groups of spare gates (`Floorplan`, sections Balancing
on the routed layout and Spare cells, and ``runs/release_1.5.rst``). The
RTL, the pin places, the constraints and the scan chains' ports, domains and
lengths are those of release 1.4. The spare cells have their inputs tied
low and their outputs open, and appear in the netlist and the LEF's
obstructions like any cell. The reference registers that the hand-off
constraints name were picked again on the new layout (see `Hand-off
constraints`).

Figures that depend on the layout come from the closing run of release 1.5,
named as in ``runs/runs.csv``:

========== ===============================================================
run        what it is
========== ===============================================================
signoff-7  the closing run, ``make signoff`` from a clean checkout of
           commit 144dd9c at eight threads, with one whole sign-off run and
           the project's own checks
========== ===============================================================

The run column of each table names ``signoff-7``. The pin places are those
of release 1.4, whose pin file ``signoff-7`` rebuilt byte for byte.

Pins
----

Signal pins lie on the die edge, on met3 on the west and east edges and on
met2 on the north and south edges. Within a group the ports are in order of
name and bit, and a bus runs from south to north or from west to east. The
offsets are measured along the edge from the die's south-west corner.

===== ========================================= ===== ================== ======= ==== =========
edge  group, in order                           layer offset (um)        pitch   pins run
                                                                         (um)
===== ========================================= ===== ================== ======= ==== =========
west  ``utp_tx_*``                              met3  1,165.18-1,328.38  6.80    25   signoff-7
west  ``cell_clk``, ``cell_rst_n``              met3  1,335.18-1,341.98  6.80    2    signoff-7
west  ``utp_rx_*``                              met3  1,348.78-1,511.98  6.80    25   signoff-7
east  ``pkt_in_*``                              met3  950.98-1,311.38    6.80    54   signoff-7
east  ``pkt_clk``, ``pkt_rst_n``                met3  1,318.18-1,324.98  6.80    2    signoff-7
east  ``pkt_out_*``                             met3  1,331.78-1,726.18  6.80    59   signoff-7
north ``reg_clk``, ``reg_rst_n``, ``csr_ack``,  met2  1,092.73-1,405.53  6.80    47   signoff-7
      ``csr_addr``, ``csr_rdata``, ``csr_req``
north ``core_clk``                              met2  1,418.87                   1    signoff-7
north ``csr_wdata``, ``csr_write``              met2  1,432.67-1,650.25  6.80    33   signoff-7
north ``scan_clk``                              met2  2,300.23                   1    signoff-7
north ``dma_in_data[0]`` to ``[143]``           met2  2,617.63-3,012.31  2.76    144  signoff-7
south ``core_rst_n``, ``test_mode``,            met2  1,346.19-1,395.87  2.76    19   signoff-7
      ``scan_en``, ``scan_in[7:0]``,
      ``scan_out[7:0]``
south ``dma_out_data[0]`` to ``[143]``          met2  2,617.63-3,012.31  2.76    144  signoff-7
===== ========================================= ===== ================== ======= ==== =========

The pitch is the mean step, rounded to the routing tracks. Single steps of
the north register group are 6.44 or 6.90 um, and those of the two DMA
groups 2.30, 2.76 or 3.22 um. ``core_clk`` has a free place on each side in
the register group, so ``csr_req`` lies 13.34 um west of it and
``csr_wdata[0]`` 13.80 um east. The chip should route ``core_clk`` to the pin
apart from the register bus, on its own track with a space to each side.

Each group faces the logic that it serves:

=========================== =====================================================================
group                       reason for its place
=========================== =====================================================================
UTOPIA                      The chip's pad ring lies to the west. The pins are centred on the
                            channel, next to the west column that holds the UTOPIA logic and the
                            two cell FIFOs.
packet streams              The chip's plan puts the packet engine to the east. The pins are
                            centred on the channel, next to the east column with the packet ports
                            and FIFOs.
register port               The chip's plan gives the register port the north edge. The pins are
                            centred on the macro field, over the north band that holds the port's
                            88 registers.
DMA bus                     The host's bus enters north and leaves south at the east end, so it
                            runs straight down the east column. Bit i has the same offset on both
                            edges, and each stage sits under or over its own pins.
port clocks and resets      ``cell_clk``, ``pkt_clk`` and ``reg_clk`` and their resets sit inside
                            their own interface group, next to the root of their tree.
core clock                  ``core_clk`` enters on the north edge at x = 1,418.87 um, where the
                            farthest core clock pin is 2.93 mm away round the macros, against
                            3.65 mm from the middle of the south edge (`Floorplan`, section
                            Core clock tree).
scan clock                  ``scan_clk`` enters alone on the north edge at x = 2,300.23 um, 650 um
                            east of the register group and 317 um west of the first DMA input.
                            There its branches to the core and packet roots come out nearly
                            equal (`Floorplan`, section Scan clock).
resets and test             The other test pins and ``core_rst_n`` lie on the south edge in the
                            gap between the two middle macros of the south row (ctx B and the
                            link RAM), clear of both.
=========================== =====================================================================

The pin order is also a file of the hand-off, ``build/handoff/aal5_sar.pins``.
``make handoff`` generates it from the final layout, and it gives the edge,
order along the edge, port, layer and offset (um) of every pin shape, supply
pins included. That file, not this table, is the reference for the chip's pin
placement.

Clocks
------

Every clock enters on its own pin and drives one tree through a root
multiplexer that selects ``scan_clk`` while ``test_mode`` is high. The root
multiplexers of the packet and cell trees are ``mux2_8`` cells. The block
generates no clock, and the four functional clocks are asynchronous to each
other.

======== ===== =========== ==============================================
clock    pin   period (ns) clock pins of its tree
======== ===== =========== ==============================================
core_clk north 12.86       8,776 registers and the ``clk0`` pins of the 10
                           macros
cell_clk west  20.0        1,310 registers
pkt_clk  east  16.0        3,453 registers, both DMA stages included
reg_clk  north 40.0        88 registers
scan_clk north 50.0        all 13,627 registers and the ``clk0`` pins of
                           the 10 macros, through the four trees, in
                           shift only
======== ===== =========== ==============================================

Arrivals are measured from the clock pin to the clock pins of the registers
and, for ``core_clk``, the macros. They are those of the project's clock check
(``make check-clock-tree``) on the extracted final layout, without derates.
The insertion delay of a tree is its latest arrival without derate (the last
column), and the limit of 3.5 ns applies to that figure. The latest arrival
under the 5% late derate of the constraints is given beside it for
comparison. The chip should balance each clock pin as one sink whose
insertion delay is the mean below.

======== ====== ======== ========= ======== ========= ========= =========== ========
clock    corner first    mean (ns) last     skew (ns) last,     macros,     run
                (ns)               (ns)               derated   first-last
                                                      (ns)      (ns)
======== ====== ======== ========= ======== ========= ========= =========== ========
core_clk ss     2.403    2.534     2.722    0.319     2.858     2.428-2.626 signoff-7
core_clk tt     1.333    1.405     1.523    0.190     1.599     1.342-1.495 signoff-7
core_clk ff     0.886    0.950     1.030    0.144     1.082     0.896-1.018 signoff-7
cell_clk ss     1.664    1.689     1.719    0.055     1.805                 signoff-7
cell_clk tt     0.906    0.928     0.954    0.048     1.002                 signoff-7
cell_clk ff     0.599    0.627     0.650    0.051     0.683                 signoff-7
pkt_clk  ss     2.231    2.291     2.354    0.123     2.471                 signoff-7
pkt_clk  tt     1.241    1.275     1.312    0.071     1.378                 signoff-7
pkt_clk  ff     0.821    0.855     0.881    0.059     0.925                 signoff-7
reg_clk  ss     2.201    2.218     2.242    0.041     2.354                 signoff-7
reg_clk  tt     1.206    1.219     1.238    0.031     1.300                 signoff-7
reg_clk  ff     0.795    0.805     0.815    0.020     0.856                 signoff-7
======== ====== ======== ========= ======== ========= ========= =========== ========

Every functional tree meets the skew limit of 0.6 ns, macro clock pins
included, and the insertion limit of 3.5 ns at every corner. The
``core_clk`` tree's latest arrival is 2.722 ns at ss (2.741 ns in release
1.4). No port is timed against ``core_clk`` in the functional mode, so its
latency moves no port budget. The reg tree's skew is 0.041 ns at ss (0.403 ns
in release 1.4), since the balance stage sizes the tree builder's cells on
the extracted routes (``runs/reg_tree.rst``). The packet tree arrives later
than in release 1.4 (2.354 against 2.277 ns at ss). The SRAM views are
typical only, so the arrivals at the macro clock pins are estimates.

The Liberty views of the hand-off hold the latency of each tree as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its clock pin.
For a rising edge at zero input slew they read as follows:

======== ============= ============= ============= =========
clock    ss (ns)       tt (ns)       ff (ns)       run
======== ============= ============= ============= =========
core_clk 2.355-2.674   1.306-1.497   0.868-1.013   signoff-7
cell_clk 1.626-1.681   0.885-0.933   0.585-0.637   signoff-7
pkt_clk  2.192-2.315   1.220-1.291   0.807-0.867   signoff-7
reg_clk  2.173-2.214   1.192-1.223   0.786-0.806   signoff-7
======== ============= ============= ============= =========

The models are written from constraints without the ``buf_8`` drivers that
the clock check assumes at the clock pins. Each arc lies under the check's
first or last arrival by an amount that depends only on the clock and the
corner, 0.009 to 0.048 ns. The chip's timer adds its own driver and slew.

Sign-off's clocks check of ``signoff-7`` passes. The mean arrivals in its
report (the ``clock_arrival`` figures, which `Port timing` uses) agree with
the means above within 1 ps for ``cell_clk``, ``pkt_clk`` and ``reg_clk``.
Its worst clock slew is 139.6 ps at tt, against its limit of 150 ps, at a
register of the packet-out FIFO in the core tree.

Scan clock
~~~~~~~~~~

``scan_clk`` runs at 20 MHz (50 ns) in shift only. It enters alone on the
north edge at x = 2,300.23 um and reaches the A1 input of each root
multiplexer through a branch of its own, so in shift every register and the
``clk0`` pin of every macro is clocked by ``scan_clk`` through its own
domain's tree. The ``clk1`` pins stay unclocked. Each branch starts with a
``clkbuf_16`` beside the pin and goes on with a ``clkinv_16`` every 1.0 mm,
and the branches to the cell and reg roots go on from the core root
(`Floorplan`, section Scan clock). Delay cells ahead of the A1 pins bring the
other trees to the mean of the core tree's registers, so the core tree's
latest registers set the insertion.

The specification holds ``scan_clk`` in shift to the skew limit of 0.6 ns and
the insertion limit of 3.5 ns over every register and macro clock pin, and
every register's arrival to within 0.4 ns of the mean at the core tree's
registers (the shift window). The figures below are from the same clock
check, without derates, and the window columns give each tree's earliest and
latest register from that mean.

====== ======== ======== ========= ======== ========= ========= =========== =========
corner sinks    first    mean (ns) last     skew (ns) last,     macros,     run
                (ns)               (ns)               derated   first-last
                                                      (ns)      (ns)
====== ======== ======== ========= ======== ========= ========= =========== =========
ss     13,637   2.920    3.065     3.239    0.319     3.401     2.945-3.143 signoff-7
tt     13,637   1.636    1.717     1.827    0.190     1.918     1.646-1.799 signoff-7
ff     13,637   1.093    1.161     1.237    0.144     1.299     1.104-1.225 signoff-7
====== ======== ======== ========= ======== ========= ========= =========== =========

====== ====== ========== ============ ============ ========
tree   corner registers  window,      window,      run
                         least (ns)   most (ns)
====== ====== ========== ============ ============ ========
core   ss     8,776      -0.131       +0.188       signoff-7
cell   ss     1,310      -0.035       +0.020       signoff-7
pkt    ss     3,453      +0.002       +0.125       signoff-7
reg    ss     88         -0.032       +0.009       signoff-7
core   tt     8,776      -0.072       +0.118       signoff-7
cell   tt     1,310      -0.013       +0.035       signoff-7
pkt    tt     3,453      -0.002       +0.068       signoff-7
reg    tt     88         -0.034       -0.003       signoff-7
core   ff     8,776      -0.064       +0.080       signoff-7
cell   ff     1,310      -0.019       +0.032       signoff-7
pkt    ff     3,453      -0.022       +0.037       signoff-7
reg    ff     88         -0.045       -0.024       signoff-7
====== ====== ========== ============ ============ ========

At ss the insertion is 3.239 ns, within the specification's limit of 3.5 ns
by 0.261 ns, and at tt (1.827 ns) and ff (1.237 ns) it meets the limit too.
The skew (0.319 ns at most) and the window (0.188 ns at most) meet their
limits at every corner, and the project's clock check passes on
``signoff-7``. The core tree's own latest registers set the insertion and the
window. In release 1.4 the insertion was 3.240 ns at ss with 0.569 ns of skew
and a window of 0.385 ns, set by the reg tree's ungated registers
(``signoff-6``), in release 1.3 3.321 ns (``signoff-5``), in release 1.2
3.564 ns (``signoff-4``), and in release 1.1, with the pin on the south edge,
7.786 ns (``signoff-3``). The floors of the structures that were tried are
given in `Floorplan`, sections Floor of the shift insertion and Calibrated
floors, and the trials of release 1.3 in ``runs/clock_tree_1.3.rst``.

In ``signoff-7`` sign-off puts the mean ``scan_clk`` arrival over the 13,627
registers at 3.062 ns (ss), 1.714 ns (tt) and 1.157 ns (ff), within 3 ps of
the clock check's mean over registers and macros, and the register farthest
from that mean 0.173 ns after it at ss (a capture register of
``u_buffer_manager.g_ram[2]`` in the core tree). The chip should balance the
``scan_clk`` pin as one sink with this mean. The clock check's latest arrival
under the late derate is 3.401 ns at ss in ``signoff-7``.

Port timing
-----------

Every port is timed against its own clock. A budget counts from the mean
arrival of that clock at the block's registers, so the tree's insertion delay
neither helps nor hurts a port path. An input may change from the mean
arrival until the input budget after it, and is sampled at the next edge. An
output changes no earlier than the mean arrival and settles no later than the
output budget before the next edge. Each input is assumed to be driven by a
``sky130_fd_sc_hd__buf_4``, each clock pin by a ``sky130_fd_sc_hd__buf_8``,
and each output to drive 20 fF, which stands for about 100 um of wire and the
neighbour's input buffer. A longer chip-level wire must be repeated at the top
and counted in the budget.

============================ ========= ========== =========== ============== ===================== ========
ports                        clock     input (ns) output (ns) left in block  mean arrival (ns),    run
                                                              in, out (ns)   ss, tt, ff
============================ ========= ========== =========== ============== ===================== ========
``utp_*``                    cell_clk  9.0        10.0        10.4, 9.4      1.688, 0.927, 0.627   signoff-7
``pkt_in_*``, ``pkt_out_*``  pkt_clk   6.5        7.0         9.02, 8.52     2.290, 1.275, 0.855   signoff-7
``dma_in_data``              pkt_clk   7.0                    8.52           2.290, 1.275, 0.855   signoff-7
``dma_out_data``             pkt_clk              7.0         8.52           2.290, 1.275, 0.855   signoff-7
``csr_*``                    reg_clk   16.0       16.0        22.8, 22.8     2.217, 1.219, 0.805   signoff-7
============================ ========= ========== =========== ============== ===================== ========

The time left in the block is the period less the budget and the setup
uncertainty. The mean arrivals are sign-off's. In shift every port,
``scan_en`` and the resets included, is timed against ``scan_clk`` with 10 ns
for the tester on each side. The constraints are described in `Constraints`.

Every port group meets its budgets at every corner in sign-off's timing. The
worst slack of each group in the functional mode follows. Setup is worst at
ss and hold at ff, and an input's slack is that of the register behind the
pin.

============================ ============ ============ ============ ============ ========
ports                        input setup  input hold   output setup output hold  run
                             (ns)         (ns)         (ns)         (ns)
============================ ============ ============ ============ ============ ========
``utp_*``                    +8.286       +0.247       +7.415       +0.273       signoff-7
``pkt_in_*``, ``pkt_out_*``  +3.935       +0.212       +5.661       +0.305       signoff-7
``dma_in_data``              +6.050       +0.216                                 signoff-7
``dma_out_data``                                       +7.122       +0.298       signoff-7
``csr_*``                    +17.927      +0.172       +20.522      +0.314       signoff-7
============================ ============ ============ ============ ============ ========

The worst input setup of the packet group that sign-off reports is at
``pkt_in_valid``, and its worst output setup at ``pkt_in_ready``. At ss the
registers of ``u_pkt_out_port.out_word``, behind ``pkt_out_ready``, have worse
paths from inside the block (from the pointer synchronizer of the packet-out
FIFO), and sign-off's endpoint reports do not show the input's own paths to
them. The read-back's flat timing of the hand-off netlist and constraints
puts the worst input setup of the block at ss at +3.93 ns in ``signoff-7``.

The clock arrivals at the port registers stay close to the mean, as
sign-off's clocks check measures them (the largest distance of a port
register's clock arrival from the mean, at ss):

========= ================ ========== ========
clock     port registers   skew (ns)  run
========= ================ ========== ========
cell_clk  56               0.021      signoff-7
pkt_clk   472              0.049      signoff-7
reg_clk   80               0.024      signoff-7
scan_clk  13,627 (shift)   0.173      signoff-7
========= ================ ========== ========

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``aal5_sar.func.sdc`` and ``aal5_sar.shift.sdc`` of the hand-off hold the
constraints of each mode as sign-off reads them, each in one file of plain
SDC that sources nothing and defines no procedure or variable. ``make
handoff`` generates them with ``flow/handoff_sdc.tcl`` on the final layout,
from the files in ``constraints/``: the common part is written in place, and
each port budget is resolved to the options that sign-off's ``at_mean_arrival``
gives, ``-clock`` and ``-reference_pin``. The reference pin is the clock pin of
the register whose arrival lies nearest the mean arrival of its clock at ss,
tt and ff. A pin was kept rather than a number, because the pin's arrival
moves with the corner and with the latency that the chip adds ahead of the
block's clock pin, as the mean arrival does, while a number would hold at one
corner only.

======== ============================================================== =================== =========
clock    reference pin                                                  from the mean (ps), run
                                                                        ss, tt, ff
======== ============================================================== =================== =========
cell_clk ``u_tx_fifo.rd_peer_flush_done$_DFF_PP0_/CLK``                 +1, +1, 0           signoff-7
pkt_clk  ``u_pkt_in_fifo.gen_entry[53].word[42]$_DFF_P_/CLK``           +1, +1, 0           signoff-7
reg_clk  ``u_csr_port.csr_rdata[31]$_DFF_P_/CLK``                       0, +1, +5           signoff-7
scan_clk ``u_tx_fifo.gen_entry[46].word[4]$_DFF_P_/CLK``                -1, 0, +1           signoff-7
======== ============================================================== =================== =========

The pins were picked on the final layout of ``signoff-7`` (release 1.5), and
the header of each file lists them again with these distances. Sign-off
picks its register at each corner on its own, so it may name another one. On
the netlist with the hand-off SPEF, the flat timing of the read-back under the
hand-off constraints (`Sign-off checks`, section Hand-off read-back) puts the
worst input setup at ss at +3.93 ns, the +3.935 ns of sign-off's
``pkt_in_valid`` path above; the read-back's Liberty views read 0.16 ns more
at ss, 0.09 ns at tt and 0.07 ns at ff, and their output slacks lie within
0.03 ns of the flat timing's (``build/handoff/readback.txt``).

Flow and sign-off timing
~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own final report (``build/flow/reports/final.txt``) times the
final layout in one session a mode and corner, with the same extracted
parasitics as sign-off (the SPEF files differ only in their date). Its
sessions read the wires before the constraints, as sign-off does, and each
port budget takes the reference register that sign-off takes. The worst
setup and hold of each mode and corner compare as follows:

===== ====== ============ ============ ============ ============ =========
mode  corner setup, flow  setup,       hold, flow   hold,        run
             (ns)         sign-off     (ns)         sign-off
                          (ns)                      (ns)
===== ====== ============ ============ ============ ============ =========
func  ss     +0.298       +0.299       +0.320       +0.322       signoff-7
func  tt     +4.763       +4.773       +0.171       +0.169       signoff-7
func  ff     +5.057       +5.068       +0.094       +0.091       signoff-7
shift ss     +21.652      +21.649      +0.465       +0.465       signoff-7
shift tt     +22.276      +22.272      +0.216       +0.216       signoff-7
shift ff     +22.551      +22.548      +0.133       +0.133       signoff-7
===== ====== ============ ============ ============ ============ =========

The two differ by more than 3 ps only in functional setup at tt and ff
(10 and 11 ps). In ``signoff-7`` the worst functional setup at tt and ff is
the read of payload bank 1 (``u_payload_buffer.g_bank[1]``) into
``u_payload_buffer.bank_q[140]``. It is launched on the falling edge at the
macro's ``clk0`` and captured on the next rising edge, and the flow's timer
credits 0.01 to 0.02 ns of clock reconvergence pessimism on the part of the
core tree that launch and capture share. At ss the worst setup path runs
from ``u_timeout_scanner.tick_count[0]`` through two adder chains to
``u_buffer_manager.free_count[8]``, launched and captured on rising edges.
In the functional mode at ss the worst hold is the removal check at
``u_csr_port.host_state[0]``, and at ff the removal check at the clear pin of
``u_rx_fifo.rd_peer_flush_done``.

Output ports are also read differently, though none sets a figure of the
table. On an output delay with ``-reference_pin``, the flow's timer takes the
reference register's clock latency from the capture side of the check (late
for hold, early for setup) and gives common-path credit, while sign-off takes
it from the other side without credit. The final report lists no output
path, and a session of the flow's timer on the same final layout, parasitics
and constraints read in ``signoff-5`` at ss hold +0.787 ns at
``dma_out_data[50]``, where sign-off read +0.934 ns, and setup +7.367 ns at
``utp_tx_data[11]``, where sign-off read +7.495 ns. The flow's figures were
the lower ones, and a port that meets its budget in the flow meets it at
sign-off. This comparison was not repeated on ``signoff-6`` or ``signoff-7``.

DMA pass-through
~~~~~~~~~~~~~~~~

``dma_out_data`` is ``dma_in_data`` of exactly two ``pkt_clk`` rising edges
earlier. The two stages of 144 registers each have no reset and no enable,
so the bus keeps running through every reset, and ``dma_out_data`` is
undefined until two edges have passed after power-up. The first stage
(``u_dma_pipe.north_stage``) sits in a region 27.2 um deep under the north
pins, and the second (``u_dma_pipe.south_stage``) in a region of the same
depth over the south pins, both from x = 2,616.48 um to 3,013.92 um. The
path between them crosses about 2.04 mm of the die within one ``pkt_clk``
cycle and has no timing exception. Its worst setup slack is +9.220 ns at ss
and its worst hold slack +0.610 ns at ff in ``signoff-7``. One ``pkt_clk``
tree from the east edge reaches both stages, and their registers are among
the 472 port registers within 0.049 ns of the mean above.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. Each FIFO side also synchronizes
its peer's reset, and either reset flushes both sides. No port accepts a
transfer while the logic behind it, or the core, is in reset. The full
behaviour is given in `Interface`, section Resets.

============== ======== ============== ======================================================
reset          domain   minimum width  effect when asserted alone
============== ======== ============== ======================================================
``core_rst_n`` core_clk 40 ns          Clears the core, its queues, chains and calendar. A
                                       frame on ``pkt_out`` is closed by one beat with
                                       ``pkt_out_last`` and ``pkt_out_error``. An initialization
                                       pass of 256 core cycles follows the release.
``cell_rst_n`` cell_clk 40 ns          Clears the UTOPIA logic and flushes both cell FIFOs.
                                       Cells in flight are lost and counted in
                                       ``RX_DROP_RESET``. Chains, queues and contexts are kept.
``pkt_rst_n``  pkt_clk  32 ns          Clears the packet side and flushes both packet FIFOs.
                                       The packet being segmented and the frame being read out
                                       are freed and counted. The DMA stages keep running.
``reg_rst_n``  reg_clk  see below      Clears the register handshake and drops ``csr_ack``. An
                                       access that the core has taken is completed but not
                                       acknowledged.
============== ======== ============== ======================================================

In release 1.5 a pulse must last at least two cycles of each clock of the
FIFOs that it flushes, which gives the widths above (two ``cell_clk`` cycles
for ``core_rst_n`` and ``cell_rst_n``, two ``pkt_clk`` cycles for
``pkt_rst_n``). ``reg_rst_n`` flushes no FIFO, and the testbench holds it low
for three ``reg_clk`` edges.

Release 1.6 keeps that rule for ``cell_rst_n`` and ``pkt_rst_n``. Its
``core_rst_n`` needs two ``core_clk`` cycles (25.7 ns), and ``cell_clk`` and
``pkt_clk`` may run through it or be held still from before its assertion
until after its release, as a UTOPIA PHY does whose line is down. A held
clock must resume only once ``core_rst_n`` is high again, during the
initialization pass or after it. The receive and packet-in FIFOs are then
empty when the core leaves reset, and the first edges of the resumed clock
behave as those after a core reset with the clock running (`Interface`,
section Held interface clock). Release 1.6 is release 1.5's layout with this
change made in metal on 16 of its spare gates (``runs/eco_1.6.rst``).

At power-up the four resets should be asserted together with every clock
running and held for at least three ``reg_clk`` cycles (120 ns). The block
accepts the releases in any order, because no port opens while the core is
in reset. The testbench releases ``cell_rst_n``, ``pkt_rst_n`` and
``reg_rst_n`` first and ``core_rst_n`` last, and that is the order verified
at power-up. The ports open when the initialization pass has ended (3.3 us
after the core release), which ``STATUS`` bit 16 shows. Each reset alone in
mid-traffic is a run of the testbench (``tb/README.rst``).

In shift ``test_mode`` bypasses every reset synchronizer, so each reset pin
reaches the clear pins of its domain directly and the tester controls them.

Test
----

============= === ===========================================================================
pin           dir use
============= === ===========================================================================
``test_mode`` in  High for the whole of scan. Selects ``scan_clk`` on all four trees, bypasses
                  the reset synchronizers, deselects every RAM macro and opens the scan
                  outputs. The chip must hold it low in functional operation.
``scan_en``   in  High to shift, low to capture. Reaches every scan flip-flop and clock gate
                  through one buffer tree. The chip must hold it low in functional operation.
``scan_in``   in  One bit a chain. The chip must hold these low outside test mode.
``scan_out``  out One bit a chain, low while ``test_mode`` is low.
============= === ===========================================================================

Every flip-flop is a scan flip-flop, and each chain stays inside one domain.
In shift every chain is clocked by ``scan_clk`` through its domain's tree.

===== ================ ================= ====== ========== ============================== ========
chain scan_in          scan_out          domain flip-flops clock in shift                 run
===== ================ ================= ====== ========== ============================== ========
0     ``scan_in[0]``   ``scan_out[0]``   core   2,185      ``scan_clk`` through core tree signoff-7
1     ``scan_in[1]``   ``scan_out[1]``   core   2,189      ``scan_clk`` through core tree signoff-7
2     ``scan_in[2]``   ``scan_out[2]``   core   2,184      ``scan_clk`` through core tree signoff-7
3     ``scan_in[3]``   ``scan_out[3]``   core   2,218      ``scan_clk`` through core tree signoff-7
4     ``scan_in[4]``   ``scan_out[4]``   pkt    1,737      ``scan_clk`` through pkt tree  signoff-7
5     ``scan_in[5]``   ``scan_out[5]``   pkt    1,716      ``scan_clk`` through pkt tree  signoff-7
6     ``scan_in[6]``   ``scan_out[6]``   cell   1,310      ``scan_clk`` through cell tree signoff-7
7     ``scan_in[7]``   ``scan_out[7]``   reg    88         ``scan_clk`` through reg tree  signoff-7
===== ================ ================= ====== ========== ============================== ========

The chains hold 13,627 flip-flops. The order of each chain is
``scan_chains.txt`` in the layout's build folder. The chains are stitched
by place after the first global placement, so the split of the core domain's
8,776 flip-flops over chains 0 to 3 follows the placement (2,203, 2,181,
2,166 and 2,226 in release 1.3). The longest chain needs 2,218 shift cycles,
111 us at 50 ns. The worst hold in sign-off's shift
timing of ``signoff-7`` is +0.465 ns at ss, +0.216 ns at tt and +0.133 ns at
ff, and the flow's own final report reads it within 1 ps (`Flow and
sign-off timing`). At tt and ff that path runs into the ``din0`` pins of
``u_buffer_manager.g_ram[2]``.

The macros are deselected while ``test_mode`` is high, so shift never writes
a RAM, although ``scan_clk`` reaches their ``clk0`` pins. They are outside the
chains, and the block has no memory test of its own.

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``. The
macros' ``vccd1`` and ``vssd1`` are joined to them inside. The grid is fed
only at the ends of the horizontal met5 straps on the west and east edges,
and the chip must connect every one of them.

===== ===== ========================= ========================== ========= ================
net   layer west pins, x (um)         east pins, x (um)          per edge  strap centres,
                                                                           y (um)
===== ===== ========================= ========================== ========= ================
VDD   met5  0 to 10                   3,154.80 to 3,164.80       21        85.88 + 100 k
VSS   met5  0 to 10                   3,154.80 to 3,164.80       21        35.88 + 100 k
===== ===== ========================= ========================== ========= ================

Each pin is 3.20 um wide, and k runs from 0 to 20. The supply pins are the
``VDD`` and ``VSS`` ports of the LEF.

================================ =============== ========== ==========
result                           value           limit      run
================================ =============== ========== ==========
static IR drop, ``VDD``          0.54% (9.8 mV)  3%         signoff-7
static IR drop, ``VSS``          0.52% (9.4 mV)  3%         signoff-7
total power, tt                  102.4 mW                   signoff-7
of which the macros              71.0 mW                    signoff-7
of which the clock network       16.8 mW                    signoff-7
================================ =============== ========== ==========

The power is that of the testbench run ``workload`` from 90,791 ns to
130,791 ns. In that window four PHYs offer cells without pause and packets are
offered back to back on eight VCs with all 64 calendar slots enabled, so the
block carries one cell each way per 48 core cycles, and the DMA bus takes a
new random word at every ``pkt_clk`` edge. The activity comes from a
simulation without cell delays, so glitch power is not counted. By class of
cell (``make power-classes``), logic takes 7.15 mW, the placement and repair
buffers 6.59 mW (6.60 mW in release 1.4, ``signoff-6``), the clock trees
with their gates 16.74 mW (16.68 mW), the port, hold, delay and antenna
cells 0.94 mW, the spare cells 2.8 nW, and leakage 0.14 mW, almost all of it
in the macros. The drop was computed with the grid fed at all 42 strap ends of each
net. The chip's own drop to those strap ends adds to it, and both levels
share the limit of 3%.

Physical
--------

========================== ===============================================================
item                       value
========================== ===============================================================
die                        3,164.80 um by 2,118.88 um, origin at the south-west corner
core                       3,144.56 um by 2,097.12 um, 10.12 um from the west and east
                           edges and 10.88 um from the south and north edges
signal routing             met1 to met4, clock trunks on met3 and met4
power grid                 met1 rails, met4 and met5 straps
macros                     six ``sky130_sram_2kbyte_1rw1r_32x512_8`` and four
                           ``sky130_sram_1kbyte_1rw1r_32x256_8``, all inside the core
macro keep-outs (inside)   a 5 um hard placement blockage round every macro and a soft
                           one in each of the seven gaps between macros of a row
LEF obstruction            nwell, pwell, li1 and met1 to met5 over the whole die
========================== ===============================================================

The top level may route nothing over the block. Its LEF obstructs every
layer up to met5 over the whole die, since the block's own grid uses met5
across it. Routes to the pins end at the die edge on the pin's layer. The
keep-outs round the macros are inside the block and need nothing from the
top, and the abstract sets no halo of its own, so the chip's rules for
spacing at a block's edge apply.

Caveats
-------

The SRAM macros have typical views only, and their own arcs are derated by
10% at every corner. Every figure that rests on them is an estimate:
timing of paths to and from the macros, the core tree's arrivals at the macro
clock pins, the block's Liberty views, the power of 71.0 mW of the macros,
and the IR drop that it causes.

The following checks are open, were not run, or must be repeated at the chip:

* Hold at the macro inputs rests on the typical view's hold times, which the
  10% derate does not scale. The worst at ff in the hold-fix account is
  +0.133 ns at the inputs of ``u_buffer_manager.g_ram[2]`` in ``signoff-7``
  (+0.150 ns at payload bank 5 in ``signoff-6``). The chip must check hold at
  every macro pin again with a fast view of the macros.
* The Liberty views of the hand-off are written from the functional
  constraints only, so they hold no model of the shift mode. Shift timing at
  the chip needs the netlist and SPEF of the hand-off with
  ``aal5_sar.shift.sdc``.
* The reference pins of the hand-off constraints lie inside the block, so the
  files serve timing with the netlist and SPEF of the hand-off. A chip that
  times the block by its Liberty models must give the port budgets against
  the clock alone, with ideal clocks, since the models' arcs already hold
  the block's clock latency. The read-back times the models that way, and
  their port slack lies within 0.20 ns of the flat timing.
* ``signoff-7`` gave ``SIGNOFF PASS`` with 29 checks, the lock check, drc,
  lvs, bench, coverage and mutants among them, and the project's floorplan
  check, scan shift simulation, reset check, clock check, hold-fix account
  (0.68% of the cell area, 958 cells), read-back of every hand-off view, cell
  count, trunk-layer check and power classes pass on it. The release run on
  the same build passed with the release bars (``runs/release_1.5.rst``).
  Sign-off's drc and lvs read the labelled GDS of the hand-off
  (``signoff/aal5_sar.toml``), the file that goes to the chip.
* The worst clock-pin slew at tt is 140 ps, within sign-off's 150 ps by 10 ps,
  and a clock gate's clock pin (``u_csr_port.read_data_gate``) sees 188 ps.
  A chip that loads the block's clock pins more heavily than the constraints'
  ``buf_8`` drivers assume should check it again.
* DRC and LVS take the macros as black boxes, and the density rules were not
  checked. The router's checker skips some ``LEF58_ENCLOSURE`` rules and holds
  nets with a non-default rule to the LEF's spacing.
* The macro views limit the slew at the address and mask pins to 0.04 ns,
  which no cell meets. The layout and the constraints hold these pins to
  0.5 ns instead, as `Constraints`, section Derates and limits, explains.
  Sign-off holds these macro pins to that limit, and the worst is 0.419 ns
  at ss in ``signoff-7``.
* The equivalence checks compare with ``scan_en`` low and leave out the
  eight ``scan_out`` pins, which the scan shift simulation covers. Against
  the RTL, 14 of 41,729 compare points rest on 64 random runs of
  20,000 cycles rather than a proof in ``signoff-7``. Three mutants survive
  the testbench with no visible effect (``tb/README.rst``).
