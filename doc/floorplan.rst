Floorplan
=========

``aal5_sar`` is laid out flat on a core of 3,144.56 um by 2,097.12 um. Ten
SRAM macros take the middle of the core: the six payload banks in two rows of
three around a central channel, and the four 256x32 macros in a row on the
south edge. Logic fills the channel, a column on each side of the macro field
and a band above each bank row. The figures below come from the layout run
described in `Layout results`_, whose netlist has 30,613 instances (10 of them
macros) and 13,632 flip-flops. The floorplan script derives every size from
the netlist, so the figures move with the netlist.

Outline
-------

Utilization is standard-cell area plus macro area over core area, measured on
the netlist as it is after every flip-flop has taken its scan twin. The
outline aims at 45% and a width of 1.5 times the height.

======================================== ==================
quantity                                 value
======================================== ==================
standard cells after scan                495,928 um2
macros (six 512x32, four 256x32)         2,470,081 um2
core area at 45%                         6,594,520 um2
core width, whole sites of 0.46 um       3,144.56 um
core height, whole rows of 2.72 um       2,097.12 um (771 rows)
utilization                              44.98%
margin from die to core                  10.12 um (x), 10.88 um (y)
die                                      3,164.80 um by 2,118.88 um
======================================== ==================

The margins are whole sites and whole rows, so that the core's corner lies on
the placement grid.

Regions
-------

The macro field is 2,289.42 um wide: three banks of 683.10 um and two gaps of
120.06 um, which is 120 um rounded up to whole sites. The width that the field
leaves, 855.14 um, is shared between the two columns in proportion to the
register area of the units that each column holds (67,281 um2 west, 177,580
um2 east, the DMA stages counted east).

The gaps are the only way between the manager band and the channel other than
the columns, and carry the buffer manager's requests and capture registers,
the bank address to the west-edge pins of banks 1 and 4 and the register
port's read data. The placer puts the pacing calendar and about half of the
register port in the manager band, under banks 3 and 4, and their wires to
the channel, the scheduler and the register pins also pass the gap between
those banks. At 80 um global routing left 201 gcell edges of that gap short
of tracks, almost all of them vertical (run record Release 1.7 layout trials,
section Global routing at 80 um gaps). At 120 um the gap has 261 met2 and 130
met4 tracks, 371 with the reserve of `Routing`_, and the closing layout
routes with no gcell edge short of tracks (`Layout results`_). Gaps of
100 um also routed, but left ``core_clk`` 1.8 ns short before the clock
tree's repair, against 0.47 ns at 120 um (same record, section Trials).
Holding the calendar in the channel with a region made it worse, because the
placer then split the buffer manager's logic across the south bank row.

============== ===================== ===================== ============================================
region         x (um)                y (um)                contents
============== ===================== ===================== ============================================
west column    10.12 to 245.18       whole height          UTOPIA receive and transmit, the two cell
                                                           FIFOs, the front end of reassembly
east column    2,534.60 to 3,154.68  whole height          packet ports and FIFOs, both DMA stages
table row      245.18 to 2,534.60    10.88 to 408.38       four 256x32 macros
manager band   macro field           408.38 to 647.16      buffer manager, pacing calendar, part of the
                                                           register port
south banks    macro field           647.16 to 1,063.66    banks 3, 4 and 5
channel        macro field           1,063.66 to 1,613.16  address, write and capture registers of the
                                                           bank bus, the engines, the rest of the
                                                           register port
north banks    macro field           1,613.16 to 2,029.66  banks 0, 1 and 2
north band     macro field           2,029.66 to 2,107.96  register port's own registers, under its pins
============== ===================== ===================== ============================================

The manager band takes half of the height that the table row, the two bank
rows and the smallest channel leave (see `Channel`_). The north band keeps
80 um, since the placer leaves it little more than the register port's own
88 registers. The channel takes the rest. The rule on macro top edges below
moves each bank row by up to a gcell.

Macros
------

The floorplan script finds the macros by master and instance name, places
them with ``place_macro -exact`` and fixes them. Bank j holds bits 191-32j
down to 160-32j of a row.

====== ============================================ ====== ========== ==========
role   instance                                     orient x (um)     y (um)
====== ============================================ ====== ========== ==========
bank 0 ``u_payload_buffer.g_bank[0].u_bank.macro``  R0     245.18     1,613.16
bank 1 ``u_payload_buffer.g_bank[1].u_bank.macro``  R0     1,048.34   1,613.16
bank 2 ``u_payload_buffer.g_bank[2].u_bank.macro``  R0     1,851.50   1,613.16
bank 3 ``u_payload_buffer.g_bank[3].u_bank.macro``  MX     245.18     647.16
bank 4 ``u_payload_buffer.g_bank[4].u_bank.macro``  MX     1,048.34   647.16
bank 5 ``u_payload_buffer.g_bank[5].u_bank.macro``  MX     1,851.50   647.16
ctx A  ``u_buffer_manager.g_ram[1].u_ram.macro``    MX     245.18     10.88
ctx B  ``u_buffer_manager.g_ram[2].u_ram.macro``    MX     848.24     10.88
links  ``u_buffer_manager.g_ram[0].u_ram.macro``    MX     1,451.30   10.88
tx ctx ``u_buffer_manager.g_ram[3].u_ram.macro``    MX     2,054.36   10.88
====== ============================================ ====== ========== ==========

In both macro LEFs the data pins of port 0 (``din0``, ``dout0``, ``wmask0``
and the lowest address bits) lie on the bottom edge, and those of port 1 on
the top edge. R0 therefore turns port 0 of the north row down onto the
channel, and MX turns port 0 of the south row up onto it. The orientations of
the architecture are kept. The rest of port 0 (``addr0[8:2]``, ``csb0``,
``web0`` and ``clk0`` of a bank) lies on the west edge, 40 to 185 um from the
port-0 edge, which the orientations also keep next to the channel. These pins
face the 120 um gap to the west of the bank, or the west column for banks 0
and 3. The table macros in MX turn port 0 north, onto the manager band. No
orientation puts the west-edge pins on the channel, since the edge that holds
them is perpendicular to it.

Every macro lies on the manufacturing grid and on the site grid in x. The
table row is flush with the south core edge, and every other macro edge is at
least 14 um from the core edge, so no row beside a macro is narrower than the
tap rule allows. Each bank's top edge lies 1.1 um above a line of the 6.9 um
global-routing grid (the table row's 1.28 um), inside the window of 0.6 to
1.6 um in which macro columns of this kit have routed.

Channel
-------

Every cut across the channel between two bank columns is crossed by the
192-bit write bus, the 192-bit read bus and the 15 address and control pins of
port 0, 399 wires in all, running west to east on met3. At a met3 pitch of
0.68 um, and with 70% of the met3 tracks given to the bus, the channel needs
at least 399 x 0.68 / 0.7 = 387.6 um, which is 393.3 um in whole cells of the
routing grid. Met1 and the rest of met3 are left to the logic in the channel.

At that height the first global routes after the clock trees overflowed along
the channel's east end, where the engines meet the packet FIFOs of the east
column, by about 900 tracks. The channel therefore takes all the height that
the manager band and the north band leave, 549.46 um, and that overflow was
gone.

Keep-outs and placement regions
-------------------------------

Each macro has a hard placement blockage 5 um wide around it, and the rows are
cut 5 um from its edge. The seven gaps between neighbouring macros of a row
(four between banks, three between table macros) have soft placement
blockages, so that global placement leaves them to routing and repair buffers.

Registers are held in regions that the floorplan script finds by name or by
their connection to a macro pin.

============ ========= ============================================= ===================================================
region       kind      box (um)                                      registers
============ ========= ============================================= ===================================================
dma_north    exclusive 2,645.92 2,080.80 to 3,043.36 2,108.00        ``u_dma_pipe.north_stage`` (144), under its pins
dma_south    exclusive 2,645.92 10.88 to 3,043.36 38.08              ``u_dma_pipe.south_stage`` (144), over its pins
capture_j    inclusive ``dout0`` span of bank j, 21.76 um deep,      the 32 bits of ``u_payload_buffer.bank_q`` whose D
                       5 um off the channel edge of the bank         is on a ``dout0`` pin of bank j
============ ========= ============================================= ===================================================

The DMA regions are 10 rows deep and as wide as the DMA pins, which keeps the
two stages at opposite edges and the bus in the east column. The capture
regions of banks 0 to 2 lie from y = 1,586.40 to 1,608.16 um and those of
banks 3 to 5 from 1,068.70 to 1,090.46 um, each 388.70 um wide.

The FIFO storage is left to the placer. ``fifo_regions`` in
``flow/settings.tcl`` can hold a FIFO's ``gen_entry`` registers at the outer
edge of its column, but it names no FIFO.

Pins
----

Signal pins are on met2 on the north and south edges and on met3 on the west
and east edges, on routing tracks, and each group is centred on the region
that it serves. Within a group the ports are ordered by name and bit, and the
bits of a bus run from south to north or from west to east. Bit i of
``dma_in_data`` and of ``dma_out_data`` lie at the same x, so the bus runs
straight down the east column.

===== ======================================================== ========= ======================== =====
side  group, in order                                          pitch     centred on               pins
===== ======================================================== ========= ======================== =====
west  ``utp_tx_*``, ``cell_clk``, ``cell_rst_n``, ``utp_rx_*``  6.80 um   channel                  52
east  ``pkt_in_*``, ``pkt_clk``, ``pkt_rst_n``, ``pkt_out_*``  6.80 um   channel                  115
north ``reg_clk``, ``reg_rst_n``, ``csr_ack``, ``csr_addr``,    6.80 um   macro field              81
      ``csr_rdata``, ``csr_req``, ``core_clk``, ``csr_wdata``,
      ``csr_write``
north ``scan_clk``                                             --        x = 2,300 um             1
north ``dma_in_data[143:0]``                                   2.76 um   east column              144
south ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, 2.76 um   gap between ctx B and    19
      ``scan_out``                                                       links
south ``dma_out_data[143:0]``                                  2.76 um   east column              144
===== ======================================================== ========= ======================== =====

``core_clk`` enters on the north edge at x = 1,437.27 um, between the read
and write data of the register port. On the layout of the study in
`Core clock tree`_, the farthest core clock pin lay 2.93 mm from the north
edge round the macros, against 3.65 mm from the middle of the south edge and
at least 3.61 mm from anywhere on the south, west or east edge.
``scan_clk`` stands alone on the north edge at x = 2,300.23 um, 632 um from
the nearest register-port pin and 347 um from the first DMA input pin, where
its branches to the core and packet roots come out nearly equal (see
`Scan clock`_). The other scan pins of the south edge fit between the two
middle table macros. The placed order of every pin, with
its layer and position, is written to ``build/flow/aal5_sar.pins`` for the
hand-off.

Power grid
----------

The grid has two nets, ``VDD`` and ``VSS``. The macros' ``vccd1`` and
``vssd1`` join them.

====== ================================== ========= ========= ============
layer  use                                width     pitch     first strap
====== ================================== ========= ========= ============
met1   rails along the cell rows          0.48 um   2.72 um   every row
met4   vertical straps outside macros     1.60 um   100 um    25 um
met4   one pair in each gap between       1.60 um   5 um      gap centre
       macros of a row                              apart
met5   horizontal straps across the die   3.20 um   100 um    25 um
====== ================================== ========= ========= ============

The met5 straps run over the macros, which block met1 to met4 only, and are
joined by vias to each macro's vertical met4 supply pins at its west and east
edges. The met4 straps stop at the macros' keep-outs, so the rows in the gaps
between macros, which a regular strap can miss, get a pair of their own. The
supply pins are 10 um of each met5 strap end on the west and east edges, 21
for each net on each edge, and sign-off feeds the grid there.

The drop is set by the met5 straps, which carry the whole current from the
two edges to the middle of the die. With N straps of width w per net, sheet
resistance 0.0285 ohm per square and die width W, the drop at the middle is
I x 0.0285 x W / (8 x N x w) = I x 0.167 ohm.

========================================= =========== ============
load                                      current     drop at middle
========================================= =========== ============
macros alone (6 x 6 mW + 4 x 4 mW)        28.9 mA     4.8 mV (0.27%)
macros and 100 mW of logic                84.4 mA     14.1 mV (0.78%)
3% of 1.8 V, on met5 alone                324 mA      54 mV
========================================= =========== ============

The logic power is an estimate until the workload run gives it. The met4
straps and met1 rails add well under 1 mV, since no point of a rail is more
than 50 um from a strap.

Scan chains
-----------

The scan swap replaces every flip-flop by its scan twin (``dfxtp`` by
``sdfxtp``, ``dfrtp`` by ``sdfrtp`` and so on, at the same drive) under the
same name, and ties its scan enable to ``scan_en``. The clock gates are
``sdlclkp`` already.

After global placement, the stitch traces each flip-flop's clock pin back
through buffers and clock gates to one of the root multiplexers
``u_core_clk_mux``, ``u_cell_clk_mux``, ``u_pkt_clk_mux`` and
``u_reg_clk_mux``. The nearest clock gate on that trace names the
flip-flop's group, and flip-flops without a gate form one group per domain.
A domain's chains take one group after the other, each time the group whose
centre is nearest to the end of the chain so far, starting from the south
centre, and run through a group in bands of six rows, in alternate
directions. A domain with several chains is cut at the group boundaries
nearest to equal lengths. The last flip-flop of a chain is never the first
stage of a synchronizer (named ``first_stage``, or taking its data from
another domain), and each chain reaches its ``scan_out`` through an AND gate
that ``test_mode`` opens, so the output stays low in functional operation.

===== ====== ============== ===============
chain domain scan_in, out   flip-flops
===== ====== ============== ===============
0     core   bit 0          2,197
1     core   bit 1          2,188
2     core   bit 2          2,207
3     core   bit 3          2,184
4     pkt    bit 4          1,739
5     pkt    bit 5          1,716
6     cell   bit 6          1,313
7     reg    bit 7          88
===== ====== ============== ===============

The lengths are those of the closing layout (run ``signoff-10``), whose
placement sets the cuts.
The order of every chain is written to ``build/flow/scan_chains.txt`` for the
shift simulation.

Clock trees
-----------

Each functional clock has one tree, built from the output of its root
multiplexer. The multiplexers are placed at their clock pins and fixed there
before the trees are built: ``u_core_clk_mux`` on the north edge,
``u_cell_clk_mux`` on the west edge, ``u_pkt_clk_mux`` on the east edge
and ``u_reg_clk_mux`` on the north edge. The tree builder makes no copies of
them, so every register and macro of a domain hangs on its own root. The
``pkt_clk`` tree is one tree from the east edge, and it reaches both DMA
stages, at the north and south ends of the east column.

The trees are balanced to a skew of 0.4 ns, which leaves 0.2 ns of the
0.6 ns limit for routing. Clock nets that reach no register or macro pin are
routed on met3 and met4, and the trunk of the core tree carries the rule
``core_trunk``: twice the width and twice the spacing on met3 and met4. The
farthest taps of the core tree lie 3.16 mm from its hub at the ``core_clk``
pin round the macros, and the core tree is the only one whose insertion
comes near its limit (see `Core clock tree`_).

In shift, ``scan_clk`` drives every tree through the A1 input of its root
multiplexer, from a branch of its own to each root (see `Scan clock`_). Every
branch cell is kept out of repair.

``scan_en`` reaches every scan flip-flop and clock gate through a buffer tree
built by place at detailed placement (``flow/fanout_tree.tcl``), as does
every other net of more than 1,000 sinks, which is the core reset after its
test-mode multiplexer. The sinks are cut in halves across the longer side of
their box until a group has at most 32 sinks within 200 um, each group gets a
``buf_16`` at the member nearest its centre, and the buffers are grouped in
the same way (8 within 600 um, 6 within 1,200 um, 4 within 2,400 um) up to a
``buf_16`` beside the driver. Design repair then finishes the upper levels,
whose wires are over the slew target. ``scan_en`` is constant in the
functional mode and has some 25 ns of setup slack in shift, so only the slew
and capacitance limits bind its tree.

Core clock tree
---------------

The core tree is built by ``flow/core_tree.tcl`` from the leaves up, and then
balanced. Every figure below is at the slow corner (ss, 1.60 V, 100 C).

The RTL's clock multiplexer, a ``mux2_2``, is replaced under its own name by
the inverting ``mux2i_4``, which passes the rising edge of ``core_clk`` as a
falling edge in 0.15 ns. A ``clkinv_8`` hub beside it drives three
``clkinv_8`` sub-hubs, and each sub-hub drives the repeated paths of one
sector round the hub, a third of them (10 of the 30 in run ``signoff-10``).
The hub's input is kept small
because the multiplexer's rising output into a ``clkinv_16`` took 0.57 ns,
over the 0.5 ns slew limit. A path's first cell, beside the hub, is a
``clkbuf_16``, whose input is a fifth of an inverter's. In release 1.2 the
hub drove all 25 path cells itself, with 0.37 ns of slew, and the first path
cell took 0.47 to 0.56 ns on that edge; the sub-hubs keep every edge above the
trunk within 0.15 ns. The other path cells are ``clkinv_16``, one every
1.15 mm along the shortest way round the macros on a 20 um grid, and the last
stands at the branch point. The root net and the nets of the trunk cells carry
the rule ``core_trunk``.

The leaves are the clock gates and the group cells. The registers of a gate
are split into k-means groups, and the gate is copied once for each group
after the first. A gate gets a group for every 200 um of spread or every 16
registers, whichever gives more, and then one more group at a time while any
group's estimated load is over 0.09 pF. The estimate is the registers' clock
pins and 0.18 fF per um of the group's half perimeter. A gate has at most 32
groups, and at most one for every two of its registers. Every gate is then
sized to ``sdlclkp_4`` and moved to the centre of its registers. A gate whose
estimate comes to at most 36 fF drives its registers itself, which gives them
up to 126 ps of slew at tt. A heavier gate drives them through one
``clkbuf_16`` beside it, since the gate itself takes 0.54 ns into 0.06 pF. A
gate left with more than 24 registers gets its tree from the tree builder
instead. Registers and macro clock pins that no gate drives are split into
groups of at most 16 within 150 um, each driven by a ``clkbuf_16`` group cell.
These sizes keep the clock pins within sign-off's slew of 0.15 ns at the
typical corner. A ``clkbuf_16`` that drove 32 registers over 300 um gave them
0.21 ns, and one that drove 15 registers with an estimate of 0.097 pF gave
0.162 ns, which set the limit of 0.09 pF.

The leaves are split into taps of at most 16 leaves within 400 um, and the
taps into branch groups of at most 6 taps within 800 um. A tap cell stands at
the centre of its leaves and drives them on one net. It is a ``clkinv_16``
where its path has left the clock inverted, and a ``clkbuf_16`` where not, so
that every register sees the rising edge. The branch cell drives the tap
cells of its group.

The paths differ in length, so the tree is balanced with delay cells at the
tap and leaf inputs: ``clkdlybuf4s50_1`` (0.9 ns) while a whole one fits, then
``clkbuf_2`` (0.2 ns). In front of a cell whose input takes more than
0.01 pF, such as an inverting tap, the last delay cell is a ``clkbuf_8``, so
that the edge stays within the slew limit. A tap first takes the delay that
all its leaves need, less two fine steps, because the last cell in front of it
is slower than its nominal delay. Each leaf whose middle arrival (halfway
between its earliest and latest register) still lies more than 0.1 ns before
the latest leaf's is then padded, in two passes. The arrivals are read on
trial global routes of the tree with its rule and propagated clocks, since
placement estimates price the trunk at the default width and make its long
paths late against the routed tree. Balanced on placement estimates, the near
leaves had been padded for 0.3 ns of trunk delay that the routed tree did not
have.

For the core tree's leaf trees the tree builder is limited to clock buffers
and clock inverters, so that no logic buffer stands in the core tree. The
cell, packet and register trees are built afterwards by the tree builder
alone, with its own cells and with the core tree held. Limited to clock cells
too, the packet tree put its port registers up to 0.3 ns after its mean
arrival, where the hand-off timing model cannot follow them.
``set core_tree stock`` in ``flow/settings.tcl`` builds the core tree with the
tree builder instead.

Balancing on the routed layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The global-route estimates on which the tree is balanced time the first cell
of each repeated path up to 0.16 ns slower than its extraction, and later
trunk stages up to 0.13 ns faster, so leaves padded against them can end late
once routed. The stage ``12_balance`` (``flow/balance.tcl``), after fill,
reads every leaf's middle arrival on the extracted routes at ss without
derates. A leaf's floor is that arrival less its own delay cells, and the
latest floor is the target. A tap then gives back a delay cell when every leaf
below it stays within half the cell's delay of the target, and each leaf does
the same with its own cells. The ``clkbuf_2`` delay cells that stay are then
swapped to ``clkbuf_1``, which takes about a third less energy for the same
delay into their small loads.

The tree builder balances the cell, packet and register trees on its own
wire model, and their extracted routes leave the branches up to 0.2 ns
apart. The same stage sizes their buffers and inverters again on the
extracted routes. One step at a time, the size
of the same polarity that narrows the tree's spread most is kept, by at least
3 ps, from the cells above the latest leaf and not the earliest or the other
way round, as long as the tree's latest register comes no later and no slew
that the cell touches passes both its old value and 0.2 ns. A cell above
every register is never tried, since it moves them all alike. Only the nets
of removed, swapped and sized cells are routed again
(``runs/reg_tree.rst``). A tree stage
built with ``clkbuf_1`` drew other routes for the trunk and came out 0.09 ns
later. The shift ECO that follows balances the ``scan_clk`` branches to the
core tree's new mean.

On the closing layout of release 1.3 (run ``signoff-5``) the tree has 79
trunk cells on 25 paths (the hub and three sub-hubs among them), 96 taps, 898
gates (619 of them copies), of which 195 drive their registers and 698 drive
them through a ``clkbuf_16``, 5 leaf trees from the tree builder, 63 group
cells and 2,058 delay cells (1,980 of them ``clkbuf_1``): 4,609 cells and
62,088 um2 with the other trees and the ``scan_clk`` branches, against 4,525
cells and 67,719 um2 in release 1.2 (``make cell-count``). Its latest register
or macro clock pin arrives 2.837 ns after the ``core_clk`` pin at ss (2.979 ns
under the late derate), with 0.302 ns of skew, and 1.611 ns at tt and
1.093 ns at ff (``make check-clock-tree`` on the extracted final layout). In
release 1.2 it reached 3.061 ns, and in release 1.1 3.071 ns.

.. figure:: images/clock_tree.png
   :width: 100%

   Core trunk of the closing layout of release 1.7 (run ``signoff-10``) as
   routed: the trunk nets
   from the root multiplexer at the ``core_clk`` pin (north) to the branch
   points in red, the tap nets in blue and the trunk and tap cells in black.
   Drawn by ``make clock-image`` from the final DEF.

Floor of the core insertion
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The floor of a tree structure is the delay at the slow corner (ss, 1.60 V,
100 C) from the ``core_clk`` pin to the farthest core clock pin along one
repeated path, before any balancing. ``make clock-floor`` computes it with
``flow/clock_floor.py`` for the structures below and writes the table, term by
term, to ``build/checks/clock_floor/floor.txt``. The script reads the core
tree's sinks from the placement before the trees (``7_detailed_place.def``),
tracing the root multiplexer's net through the clock gates to every register
and macro clock pin, and compares the release's trunk with the routed layout
(``final.def``). The figures below come from one such run on the closing
layout of release 1.0.

Cells are timed from the tables of the kit's ss Liberty file, with the slew
carried from stage to stage and the edge followed through inverting cells.
Wires are timed by their Elmore delay, which also degrades the slew. Via
resistance and the timer's effective capacitance are left out, and no derate
is applied. A trunk follows the shortest way round the macros and their 5 um
halos on the 20 um grid of the tree script. The SRAM clock pins have a typical
view only, so every figure at a macro is an estimate.

============ ============================================== ========= ======== ===========
structure    change                                          floor     margin   latest sink
                                                             (ns)      (ns)     (ns)
============ ============================================== ========= ======== ===========
A            release 1.0                                     4.03      -0.53    4.65
B            ``core_clk`` on the north edge at x = 1,510 um  3.57      -0.07    4.50
C            ``mux2i_4`` root, ``clkinv_16`` tap cells       3.29      +0.21    4.08
D            ``clkbuf_16`` stages of 1.3 mm                  3.29      +0.21    4.08
E            32 taps on a shared trunk                       2.85      +0.66    4.21
F            leaves at their registers, 32 taps              3.10      +0.41    3.88
B to F       north edge, ``mux2i_4``, ``clkinv_16`` every    2.89      +0.61    3.61
             1.2 mm, 64 taps, leaves at their registers
C to F       as above with ``core_clk`` where it is today,   3.37      +0.13    4.00
             ``clkinv_16`` every 1.6 mm, 48 taps
============ ============================================== ========= ======== ===========

Each of A to F adds its change to the one above it. The last two rows are the
best combination of the changes B to F, with ``core_clk`` on the north edge
and where it is today. The margin is taken to the specification's 3.5 ns. The latest sink is the latest arrival of all core
clock pins in the same structure, which balancing raises every other arrival
to.

Terms
~~~~~

The port driver is the ``buf_8`` that the constraints set on ``core_clk``. It
counts only the delay that its load adds, as the timer counts a driving cell.
The root is the clock multiplexer, which drives the first trunk cells beside
it. The trunk is the run of repeated cells from there to the tap cell's input.
The tap term is the tap cell and whatever it drives down to the leaf cells. The
leaf term is the clock gate, or the branch cell of ungated sinks, and any
buffer level below it, down to the latest of its registers.

============================= ========================== ==========================
term (ns)                     A                          B to F
============================= ========================== ==========================
port driver                   0.020                      0.028
root                          0.442 (``mux2_8``)         0.213 (``mux2i_4``)
trunk                         1.730, 3 ``clkbuf_16``     1.582, 4 ``clkinv_16``
                              over 3.22 mm               over 3.00 mm
tap                           1.019, tap cell and two    0.140, ``clkinv_16`` to
                              buffer levels              2 leaf cells
leaf                          0.821, gate and one level  0.929, gate and one level
total                         4.031                      2.892
============================= ========================== ==========================

The wires are taken from the max extraction rules, with which the flow
extracts the slow corner. The rules number li1 as layer 1, so met3 and met4 are
their layers 4 and 5. Each wire is taken over the layer below it, with a
neighbour on both sides at the spacing of its rule.

============================================ ========== ==========
wire                                         R (ohm/um) C (fF/um)
============================================ ========== ==========
met3, ``core_trunk`` (0.6 um, 0.6 um apart)  0.232      0.186
met4, ``core_trunk``                         0.232      0.189
met3, default width at track pitch           0.232      0.225
met4, default width at track pitch           0.232      0.187
============================================ ========== ==========

The rules hold a single width of 0.3 um for met3 and met4, so the double width
of ``core_trunk`` lowers neither R nor C in the extraction, and the double
spacing lowers C by the coupling only.
The routed clock nets of release 1.0 extract at 0.158 fF/um on the trunk and
0.163 fF/um elsewhere, fewer neighbours than the table assumes. With those
capacitances and the rules' resistance, A comes to 3.73 ns and the best
structure to 2.71 ns (latest sink 3.25 ns).

Release 1.0
~~~~~~~~~~~

The model finds the release's 8 taps within 85 um of the built ones, and its
trunk to each tap lies within 0.04 ns of the same cells on the routed lengths
of ``final.def``. The floor of 4.03 ns lies 0.61 ns above the 3.42 ns that this
section gave before. That figure took 78 ohm/mm and 0.135 pF/mm, which are the
sheet resistance of the technology LEF and the rules' table for met2. A
1.2 mm stage then drives 0.23 pF, not 0.17 pF, and takes 0.62 ns, not
0.46 ns. The tap cell and its two levels take 1.02 ns, not 0.90 ns, and the
gate with its level 0.82 ns, not 0.70 ns. The farthest register is
``u_pkt_out_fifo.gen_entry[23]``, 3.65 mm from the pin round the macros. The
latest sink, at 4.65 ns, sits behind ``u_reassembly.u_header0_gate``, which
was placed 0.93 mm from the centre of its 14 registers.

Root
~~~~

On the south edge the root can move nowhere that shortens the farthest way by
more than 40 um. The north edge at x = 1,510 um brings the farthest core clock
pin to 2.93 mm, and saves 0.46 ns. That edge carries the register port, so the
move changes the pin plan and the chip's route to the block's clock.

====== ============= ================== ================ ===========
edge   best place    farthest pin (mm)  floor of B (ns)  saved (ns)
====== ============= ================== ================ ===========
north  x = 1,510 um  2.93               3.57             0.46
south  x = 1,390 um  3.61               4.02             0.01
west   y = 1,330 um  3.67               4.03             0.00
east   y = 1,210 um  3.67               4.32             -0.29
====== ============= ================== ================ ===========

Root cell
~~~~~~~~~

The registers clock on the rising edge of ``core_clk``. ``mux2_8`` passes it
rising, in 0.34 to 0.40 ns into 0.032 pF at input slews of 0.08 to 0.22 ns.
``mux2i_4`` turns it into a falling edge, which it drives in 0.24 to 0.30 ns
into 0.046 pF. The path after an inverting root must then hold an odd count of
inverting cells. Each tap cell takes that inversion as a ``clkinv_16``, which
reaches its load about 0.2 ns sooner than a ``clkbuf_16``. ``mux2i_4`` may
drive at most 0.121 pF, so it cannot drive the inputs of 8 separate
``clkinv_16`` paths (0.31 pF). The kit has no ``mux2i_8``.

Trunk
~~~~~

A long run of equal stages on the ``core_trunk`` wire gives these delays, with
the slew at the next cell held to the 0.40 ns aim.

============= ============ ================= ============ =============
cell          stage (mm)   stage delay (ns)  ns per mm    slew (ns)
============= ============ ================= ============ =============
``clkbuf_16`` 1.2          0.623             0.519        0.371
``clkbuf_16`` 1.3          0.659             0.507        0.399
``clkinv_16`` 1.2          0.393             0.328        0.294
``clkinv_16`` 1.6          0.515             0.322        0.385
============= ============ ================= ============ =============

An inverter stage is faster by more than a third, since it lacks the buffer's
first stage. Its larger input, 0.038 pF against 0.0075 pF, is counted in these
figures, but it bars the release's eight separate paths from an inverting
root, so structure D keeps ``clkbuf_16``. Between the root and the gates the
count of inverting cells must be even (odd after ``mux2i_4``). The tap cell of
every tap, ``clkbuf_16`` or ``clkinv_16``, sets that for its own path.

Taps
~~~~

On a shared trunk the wire leaves the root as one branch and splits at the
centre of the taps, and again at the centre of every cluster of taps, four
ways at a time. Each branch starts with a repeater. The taps are the k-means
centres of the leaf cells, each tap cell driving its leaf cells on one net.

====== ========= ============ ======== ======== ============== ============== ===========
taps   floor     largest tap  span     load     ``clkbuf_16``  ``clkinv_16``  farthest
       (ns)      (leaves)     (um)     (pF)     (ns, slew)     (ns, slew)     tap (mm)
====== ========= ============ ======== ======== ============== ============== ===========
8      3.85      113          1,781    1.480    1.97, 2.18     1.35, 1.49     3.72
16     3.51      39           355      0.297    0.55, 0.46     0.31, 0.30     3.72
32     2.85      31           165      0.201    0.44, 0.32     0.22, 0.21     3.92
48     3.52      22           156      0.152    0.39, 0.25     0.19, 0.16     3.36
64     3.55      15           197      0.118    0.34, 0.21     0.16, 0.13     3.72
====== ========= ============ ======== ======== ============== ============== ===========

With 8 taps the floor keeps two buffer levels below each tap cell, since one
net to the largest tap would take 1.35 ns. From 32 taps on, every tap cell
reaches its leaves within the 0.40 ns slew aim. At 16 taps the largest tap
still takes 0.31 ns, but one wide tap reaches 0.53 ns of slew. The floors
move by up to 0.7 ns from one tap count to the next, because the tap of the
farthest register and the branch points move with the clustering. Tap counts
from 32 to 64 are equal within that scatter, and so are E and F, whose
farthest paths differ by 0.25 ns while F's latest sink comes 0.33 ns sooner.

Leaves
~~~~~~

In structure F every gate, copy and branch cell stands at the centre of its
registers. It drives them on one net where the slew stays under 0.40 ns, and
through one level of ``clkbuf_16`` otherwise, at the drive that reaches them
soonest. Of 425 leaf cells, 194 drive one net (7 of them as ``sdlclkp_1``)
and 231 need a buffer level. The slowest are gates with few registers spread
over a millimetre or more.

===================================================== ========= ========= ==========
gate                                                  registers span (um) delay (ns)
===================================================== ========= ========= ==========
``u_csr_port.gen_register_gate[15].register_gate``    18        1,508     1.80
``u_payload_buffer.u_capture_gate``, copy 2           63        1,108     1.68
``u_payload_buffer.u_capture_gate``                   52        939       1.45
``u_cell_scheduler.first_row_gate``, copy 1           135       573       1.39
``u_reassembly.u_header0_gate``                       14        1,087     1.38
===================================================== ========= ========= ==========

These gates set the latest sink of every structure from C on, 3.6 to 4.2 ns.

With ``core_clk`` where it is today, the farthest taps hold the write side of
``u_pkt_out_fifo`` (its ``gen_entry`` storage) in the north of the east
column, up to 1.99 mm from the south edge. The frame reader writes that
storage from the channel, and the packet port reads it on ``pkt_clk`` from the
east edge at y = 1,360 to 1,690 um. The read is a crossing that the
constraints bound by a 12.86 ns delay without clock latency, so the data flow
lets the storage sit nearer the channel's east end, up to about 0.6 mm nearer
the root. A region that held it beside the port failed global routing (run
record Clock trees and core insertion, section Routed). With ``core_clk`` on
the north edge, 177 of the 400 clock pins farthest from it (2.41 to 2.93 mm)
belong to ``u_buffer_manager`` in the manager band, followed by the write side
of ``u_pkt_out_fifo`` (81), ``u_reassembly`` (67) and ``u_segmenter`` (47).
The buffer manager serves the four table macros on the south edge and cannot
move north.

Lowest floor
~~~~~~~~~~~~

The lowest floor is 2.89 ns, with ``core_clk`` on the north edge,
``mux2i_4`` at the root, ``clkinv_16`` every 1.2 mm on a shared trunk to 64
taps, and every leaf at its registers. It leaves 0.61 ns under 3.5 ns along
the path to the farthest register, more than the 0.3 ns kept for balancing and
routing. Its trunk stages reach 0.42 ns of slew at the branch points, over the
0.40 ns aim and within the 0.5 ns limit. Its latest sink lies at 3.61 ns
(3.25 ns with the routed wires' capacitance), behind the spread gates above,
so the limit is met only once those gates are split by location or their
registers are placed together. With ``core_clk`` where it is today, the lowest
floor is 3.37 ns, which leaves 0.13 ns and does not keep the 0.3 ns.

Scan clock
----------

In shift, ``scan_clk`` reaches every register and macro clock pin through the
A1 input of a root multiplexer, so its insertion is the branch from its pin to
a root, that root's A1 arc and the root's tree. The latest tree through its
branch sets the figure, and delay cells raise every other tree to the core
tree's mean, which keeps the shift window.

``scan_clk`` enters alone on the north edge at x = 2,300 um, between the
register port's pins and the DMA input. From there each root has a branch of
its own, which starts with a ``clkbuf_16`` beside the pin and goes on with a
``clkinv_16`` every 1.0 mm, round the macros on the 20 um grid of the tree
script. Where the inverters would leave a branch inverted, its last cell is a
``clkbuf_16``. The branches to the cell and reg roots go on from the core
root, so that one branch, not three, runs west along the north edge's row.
The branches carry the core trunk's rule and are clock nets. The
functional constraints define no ``scan_clk``, so the global routing stage
puts a clock on its pin, which keeps the branches on met3 and met4. A
``clkbuf_16`` into 1.6 mm of the trunk rule reached 0.62 ns of slew on a
trial, which set the 1.0 mm stage.

The packet and cell roots are ``mux2_8`` in place of the RTL's ``mux2_2``,
which passes both their clocks about 0.09 ns sooner. The core root is the
inverting ``mux2i_4`` of the core tree, and the register root stays the
RTL's ``mux2_2``. Every root serves both modes.

A tree whose registers arrive in shift before the core tree's mean takes delay
cells in front of its A1 pin, ``clkdlybuf4s50_2`` while a whole one fits and
``clkbuf_2`` after, until at most half a ``clkbuf_2`` is left either way. The
core tree takes none, since its latest registers set the insertion. The trees
are balanced on placement estimates when the branches are built, and settled
on extracted wires in the ECO, which also takes delay cells back from a branch
that the extracted wires put past the core tree. The functional paths carry
none of this delay.

A tree that arrives later in shift than the core tree's mean, by more than
half the delay of a level of buffers that all its registers pass right below
the last cell they share, gives that level back, in the functional mode too:
each buffer becomes a copy of the shared cell, driven from the shared cell's
input, and the shared cell goes. Polarity and the number of stages above each
copy's loads are kept but for the buffer, and every register moves alike. In
release 1.5 this took the packet tree's two ``buf_12`` below ``clkbuf_3_0_0``
out at the tree stage, which brought its shift mean from 0.2 ns after the
core tree's to within 0.01 ns on placement estimates.

Floor of the shift insertion
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make clock-floor`` also computes the floor of the shift insertion, with
``flow/scan_floor.py``, and writes it to
``build/checks/clock_floor/scan_floor.txt``. A branch is timed from the port's
driver through its cells and wires, from the tables of the ss Liberty file and
the max extraction rules, as the core floor is. The root's A1 arc is taken
into the load of the routed root net. Each tree, from its root's output to its
latest sink, is taken as the routed layout times it at ss without derates
(``flow/scan_floor.tcl``, one timing session on the extracted layout). The
model lets the pin drive a root within 100 um directly. The
figures below come from one run on the closing layout of release 1.1 (run
``signoff-3``), whose trees take 2.890 ns (core), 1.313 ns (cell), 2.467 ns
(pkt) and 1.950 ns (reg) from their roots. The margin is taken to the
specification's 3.5 ns.

========= ================================================ ======== ======== ========
structure change                                           floor    margin   set by
                                                           (ns)     (ns)
========= ================================================ ======== ======== ========
S0        release 1.1: south edge at x = 1,348 um,         8.04     -4.54    pkt
          ``clkbuf_8`` every 200 um
S1        north edge at x = 1,392 um, two places from      7.13     -3.63    pkt
          ``core_clk``, ``clkbuf_8`` every 200 um
S2        as S1, a ``clkbuf_16`` and then ``clkinv_16``    4.27     -0.77    pkt
          every 1.6 mm on the trunk rule
S2 north  S2's branches, best place on the north edge,     3.68     -0.18    pkt
          x = 2,370 um
S2 east   best place on the east edge, y = 2,090 um        4.19     -0.69    core
S2 west   best place on the west edge, y = 1,410 um        4.33     -0.83    pkt
S2 south  best place on the south edge, x = 1,930 um       4.47     -0.97    core
S6        S2 north with a ``mux2_8`` packet root           3.68     -0.18    core
S3        designed packet tree, root at ``pkt_clk``        4.09     -0.59    pkt
S3        designed packet tree, root at the north end of   4.17     -0.67    pkt
          the east column (``pkt_clk`` 3.49 ns)
S3        designed packet tree, root at the centre of the  3.96     -0.46    pkt
          packet sinks (``pkt_clk`` 2.94 ns)
S4        designed packet tree, best root on a 200 um      3.88     -0.38    pkt
          grid with ``pkt_clk`` within 3.2 ns
S5        packet root copied at each of 8 taps, one trunk  4.21     -0.71    pkt
          from each clock to the copies
========= ================================================ ======== ======== ========

With ``scan_clk`` beside ``core_clk`` (S2) the core tree takes 3.19 ns in
shift, but the packet branch runs 2.56 mm round the macros and the packet
tree then ends at 4.27 ns. At the best place on the north edge the two meet:
the core branch is 964 um (one ``clkbuf_16``, 0.52 ns) and the packet branch
1,581 um (0.66 ns), and the core tree ends at 3.68 ns and the packet tree at
3.59 ns. The core tree alone takes 2.89 ns from its root, and its root stands
at ``core_clk``, 2.55 mm from the packet root. A branch costs 0.4 to 0.5 ns
for its first cell and the root's A1 arc before it covers any distance, so
any place of the pin leaves one of the two trees near 3.6 ns. A ``mux2_8`` at
the packet root saves 0.03 to 0.09 ns on the packet side only.

The designed packet trees (S3 to S5) use the core floor's model of the best
core structure, each leaf at the centre of its registers. For the 56 packet
gates, 52 registers each on average, that model gives 2.56 to 3.02 ns from
the root, slower than the stock tree's 2.47 ns as built, so those rows are
estimates above what the stock tree gives rather than floors. Moving the
packet root north shortens its branch by 0.8 mm but lengthens ``pkt_clk``'s
way to the root and the tree's way south by as much.

The branch model leaves out the timer's effective capacitance and reads a
long unrepeated stage slower than the timer does: on the closing layout of
release 1.1 the packet branch reaches its A1 pin at 4.74 ns against the
model's 5.16 ns, and on trial T7 a ``clkbuf_16`` into 1.57 mm reaches it at
0.55 ns against 0.66 ns. The floors of S2 north and S6 are therefore about
0.1 ns high, which still leaves every structure short of the 0.3 ns kept for
balancing and routing. No structure was built for its floor; the structure
above is the lowest that the trials reached (``runs/scan_clock_1.2.rst``).

Calibrated floors
^^^^^^^^^^^^^^^^^

``make tree-floor`` computes the floors below with ``flow/tree_floor.py`` and
writes them to ``build/checks/clock_floor/tree_floor.txt``. ``make
clock-floor`` runs it after its own tables. The script reads each layout named
in ``TREE_FLOOR_LAYOUTS`` as ``BUILD:TRACES:SETTINGS``, which by default is the
flow's own build, the traces of ``make clock-trace`` and ``flow/settings.tcl``.
From each build it takes the routed DEF and its extraction at ss and tt. It
fits the wire to the routed clock nets of that layout and then times the
traced paths of that layout again. If any traced path total misses the routed
figure by more than 0.06 ns on any of the layouts, the target fails.

The figures below come from two layouts: the closing layout of release 1.2,
run ``signoff-4``, and trial T19 of release 1.3 (``runs/clock_tree_1.3.rst``),
whose tree the closing run of release 1.3 keeps but for the cell root and the
delay cells. They are at
ss (1.60 V, 100 C) without derates. The run takes about 80 s a layout on one
thread.

The structure of release 1.3 keeps release 1.2's pin and branches and makes
the trees under the roots faster. With the best top, gates that drive 8
registers within 60 um and designed packet and cell trees where they end
sooner, its shift floor is 3.07 ns on trial T19 and 3.13 ns on the release
1.2 layout (`Shift insertion floor`_), under the 3.3 ns that leaves room for
balancing and routing. The first trials were built while these floors were
computed (``runs/clock_tree_1.3.rst``). The variant that the closing run
built lets only light gates drive their registers and keeps the tree
builder's packet and cell trees; its floor as built is 3.328 ns on trial T26,
set by the core tree.

Stage model
~~~~~~~~~~~

A cell is timed from the kit's Liberty tables. The net it drives is an RC
tree, reduced at the driver to a pi model from the first three moments of its
admittance (O'Brien and Savarino). The cell's effective capacitance is found
together with a ramp behind a resistance that stands for its output (Dartu,
Menezes and Pileggi), as the timer's default delay calculation does. The delay
and slew at each load come from the driver's waveform passed through one pole
at that load's Elmore delay.

Every stage is timed with the edge that reaches it from a rising edge at the
clock pin, on its own rising or falling table. The tap cell is chosen as the
tree script chooses it: a ``clkinv_16`` where the cells from the root to the
tap invert an odd number of times, and a ``clkbuf_16`` where they invert an
even number. When a structure turns the edge at the trunk, every tap on the
branch point of the timed path changes with it. This matters because the
input of a ``clkbuf_16`` (7.9 fF) is a fifth of that of a ``clkinv_16``
(40.8 fF), so the branch cell that drives the taps is loaded far less.

A net of the routed layout is a spanning tree over its pins, stretched to its
routed length. A designed net is a spanning tree over its pins, stretched as
the routed nets of its kind are: the leaf nets to 0.97 times the spanning tree
of their pins (median of 1,605 nets), the hub nets to 1.01 times and the
``scan_clk`` branches to 1.02 to 1.03 times the way round the macros.

Wire
~~~~

The wire is fitted by least squares to the extraction of the routed clock
nets, separately for the default rule and for the ``core_trunk`` rule, with no
coefficient below zero. The capacitance of a net is the sum over met1 to met4
of three terms:

- its length on the layer,
- the length along which another net's wire lies on the nearest track beside
  it, counted on both sides (the next track but one for the trunk rule, whose
  spacing is double),
- the count of other nets' wires that cross it on the layers just below and
  above.

The neighbours and crossings are read from the wires of every net of the
routed DEF. For a routed net, the resistance is its length on each layer and
its vias, counted by the layer they start from. The vias that its pins need
stand at the pins and the others along the wire. A designed net has no known
vias, so its resistance is fitted as its length on each layer and one via
stack at each pin. A designed run is split into its horizontal part, on met1
and met3, and its vertical part, on met2 and met4, in the shares that the
rule's routed nets have. Its neighbours and crossings are the rule's average.
The trunk rule widens met3 and met4 only, so its nets take the default rule's
resistance on met1 and met2. Their capacitance there is one value for both
layers, fitted on the trunk nets, because the leaf nets' short runs there
carry the access to their pins.

================ ========================== ========================== ===========
layer            default rule C (fF/um,     trunk rule C (fF/um,       routed R
                 fF/um of neighbour,        fF/um of neighbour,        (ohm/um)
                 fF a crossing)             fF a crossing)
================ ========================== ========================== ===========
met1             0.135, 0.004, 0.034        0.148, 0, 0                1.69
met2             0.114, 0.010, 0.026        0.148, 0, 0                1.67
met3             0.132, 0.039, 0.061        0.111, 0.002, 0.100        0.234
met4             0.139, 0.022, 0.042        0.145, 0.010, 0.015        0.233
================ ========================== ========================== ===========

These are the fits on the closing layout of release 1.2. The routed R is the
default rule's, and the trunk rule's differs from it by less than 0.02 ohm/um.
Each via adds 9.5 ohm from li1, 4.7 ohm from met1 and 3.4 ohm from met2 or met3. The
fit on trial T19 gives the default rule's resistances within 0.02 ohm a via
and 0.001 ohm/um. Its capacitances alone differ by up to 0.003 fF/um on the
default rule and 0.023 fF/um on the trunk rule (on met1 and met2), and more in
the terms that few nets carry.

A trunk run of 1,143 um on met3 with no neighbour extracts at 0.114 fF/um.
Short trunk nets among the cells and branch nets near the taps extract at up to
0.20 fF/um. The neighbours and crossings carry most of that spread, as the rms
of the relative error of each net over 300 um shows:

============================= ============= ============= ============= =============
wire                          C, release    C, T19        R, release    R, T19
                              1.2                         1.2
============================= ============= ============= ============= =============
trunk rule, this fit          0.078         0.068         0.001         0.009
trunk rule, average wire      0.149         0.140         0.253         0.199
default rule, this fit        0.038         0.041         0.002         0.003
default rule, average wire    0.097         0.093         0.599         0.607
============================= ============= ============= ============= =============

The average wire is the earlier calibration, which took C as the total over
the routed length and R as a fit along the wire plus one via stack a pin. The
resistance per um of a trunk run on met3 ranges from 0.28 to 0.42 ohm/um,
because some runs step between two tracks every 50 um through a pair of vias.

Traced paths
~~~~~~~~~~~~

Six traced paths of each layout are timed again stage by stage. Each cell
takes the model's own slew from the stage before, and each stage is compared
with the traced arrival at the next cell's input. The check covers all six on
both layouts.

================================================= ========= ======== ========= ========
path                                              release   error    T19       error
                                                  1.2 (ns)  (ns)     (ns)      (ns)
================================================= ========= ======== ========= ========
a: core tree, latest path without delay cells     2.857     +0.032   2.691     +0.029
b: packet tree, latest path                       2.440     +0.003   2.456     +0.013
c core: ``scan_clk`` through the core root        0.669     -0.003   0.702     -0.013
c pkt: ``scan_clk`` through the packet root       1.327     +0.034   1.120     +0.025
c cell: ``scan_clk`` through the cell root        1.833     +0.011   1.726     -0.011
s cell: cell tree's latest register in shift      3.471     -0.002   3.362     -0.005
================================================= ========= ======== ========= ========

Paths c end at the input of the cell after the root, and path s cell goes on
through the cell root to its register.

Path a ends at ``u_pkt_out_fifo.gen_entry[13].word[13]`` on both layouts. The
stage model on the extracted network of each net meets every stage within
1 ps, so the errors above come from the wire alone. With the average wire,
the packet path of T19 read 0.12 ns fast, because its leaf nets in the DMA
stages extract at up to 0.24 fF/um. The cell branch of release 1.2 read
0.12 ns slow, because its runs on met3 extract at 0.12 to 0.13 fF/um. Both
are over the tolerance. The branch to the register root, outside the check,
reads 0.015 ns fast on release 1.2 and 0.025 ns fast on T19.

The check fails on bad input. With the ff extraction given as ss, T19's paths
read up to 0.19 ns fast. With the traces of one layout and the DEF of the
other, the script stops at the first traced cell that the DEF does not drive.

The check also holds on trial T21, which rebuilt trial T20 (T19 with the
cell root as ``mux2_8``) bit for bit, within 0.036 ns, and on trial T26, the
structure of the closing run, within 0.033 ns.

Top of the core tree
~~~~~~~~~~~~~~~~~~~~

The top runs from the ``core_clk`` pin to the input of the first
``clkinv_16`` of path a, at the end of its first run of 1,143 um. On T19 the
hub ``clkinv_8`` drives three ``clkinv_8`` sub-hubs beside it, each of which
drives the path cells of one sector, and the first path cell sees a falling
input.

The earlier model gave the top of three ``clkinv_8`` sub-hubs 1.107 ns on the
release 1.2 layout, and T19 reached 0.963 ns. The model grouped the 25 path
cells by place, which put 15 of them under the sub-hub of path a, and it set
each sub-hub at the centre of its group, 68 um of hub net apart. The tree
script splits the paths into sectors of equal count by the angle of their
branch points round the hub (8, 8 and 9) and places the sub-hubs beside the
hub. The model now does the same. On T19 its sectors differ from the routed
groups in 2 of the 25 paths, and its top reads 0.970 ns against 0.968 ns on
the routed nets.

================================== ========= ========= ========= =========
stage (ns)                         earlier   now,      now, T19  T19
                                   model     release             routed
                                             1.2
================================== ========= ========= ========= =========
port and root                      0.178     0.175     0.178     0.179
hub to the sub-hubs                0.175     0.165     0.167     0.167
sub-hub to the path cells          0.243     0.184     0.185     0.181
first run                          0.512     0.439     0.439     0.436
at the first inverter              1.107     0.964     0.970     0.963
================================== ========= ========= ========= =========

The sub-hub drove 118 fF in the earlier model and drives 76 fF now. Its sharper
edge (0.149 ns of slew against 0.223 ns) takes 0.037 ns off the first run, and
the fitted wire of that run takes another 0.036 ns.

The trunk then carries the turned edge. On the release 1.2 layout, the top of
T19 changes path a as follows:

=================================== ================ ================ ==========
stage (ns)                          as built         T19's top        change
=================================== ================ ================ ==========
``core_clk`` to the first inverter  1.069            0.964            -0.105
``core_trunk_61`` into 1,140 um     0.367 fall       0.318 rise       -0.049
``core_trunk_62`` into 63 um        0.188 rise       0.174 fall       -0.014
``core_trunk_63`` to five taps      0.307 fall       0.180 rise       -0.127
tap of path a                       0.244            0.369            +0.125
                                    (``clkinv_16``)  (``clkbuf_16``)
gate and leaf buffer                0.715            0.729            +0.014
path a                              2.889            2.733            -0.156
=================================== ================ ================ ==========

The earlier model charged the turned edge 0.191 ns at the tap alone. The
branch cell ``core_trunk_63`` drives 299 fF with five ``clkinv_16`` taps and
159 fF with five ``clkbuf_16`` taps, and that pays for the slower tap. The
model predicts path a 0.156 ns faster. T19 is 0.166 ns faster as routed, on its
own trunk nets.

An edge is taken as sharp up to 0.15 ns of output slew at ss, on the edge that
reaches the registers rising. Between the root and the trunk, no cell may
drive more than its sharp-edge load. The other edge must stay within the
0.5 ns slew limit, as must every input on the top.

========== =========== ================ ===============
cell       input (pF)  sharp load,      sharp load,
                       falling output   rising output
                       (pF)             (pF)
========== =========== ================ ===============
mux2i_4    0.0086      0.023            0.002
mux2_8     0.0051      0.047            0.040
clkinv_8   0.0216      0.076            0.082
clkinv_16  0.0408      0.129            0.140
clkbuf_8   0.0042      0.071            0.047
clkbuf_16  0.0079      0.119            0.078
========== =========== ================ ===============

The loads are for 0.10 ns at the input. The kit has ``mux2i_1``, ``mux2i_2``,
``mux2i_4`` and ``mux2_1`` to ``mux2_8``, and no ``mux2i_8``. Each structure
below is timed along the whole of path a with the tap that its parity calls
for, on each layout's own trunk, tap and leaf.

========================================== ======= ======= ======= ===== =======
structure                                  first   tap in  path a  rule  path a,
                                           (ns)    (ns)    (ns)          T19 (ns)
========================================== ======= ======= ======= ===== =======
release 1.2 as built, ``clkinv_8`` hub     1.069   1.930   2.889   no
T19's top, three ``clkinv_8`` sub-hubs     0.964   1.635   2.733   yes   2.720
``clkinv_16`` hub                          0.993   1.854   2.813   no    2.806
root to two ``clkbuf_16`` sub-hubs         0.950   1.622   2.720   yes   2.709
root to five ``clkbuf_8`` sub-hubs         0.930   1.601   2.699   yes   2.683
``clkinv_8`` hub, five ``clkbuf_16``       1.012   1.873   2.832   yes   2.684
``clkinv_8`` hub, three shared runs        1.193   1.968   2.927   yes   2.911
========================================== ======= ======= ======= ===== =======

The root is the ``mux2i_4`` throughout. First is at the first inverter's input,
tap in at the tap's input, and path a at the register of path a, on the layout
of release 1.2. As routed, release 1.2 reaches them at 1.062, 1.909 and
2.857 ns, and T19 at 0.963, 1.621 and 2.691 ns. The shared runs are
``clkbuf_16`` cells, each driving the path cells of one sector at the far end
of its run. The T19 column is the same structure on T19's trunk. The rule
column marks a structure whose cells before the first run keep a sharp edge.
T19's own top is at the limit: 0.149 ns on release 1.2, 0.148 ns on its routed
nets and 0.150 ns in the model of the tree script's settings on T19, which the
rule counts as a miss.

The fastest top within the rule is the ``mux2i_4`` root driving five
``clkbuf_8`` sub-hubs beside the hub's place, 2.699 ns on release 1.2 and
2.683 ns on T19, 0.034 and 0.037 ns before T19's top in the model. It keeps
the edge turned, as T19 does. With the edge of release 1.2, the best is five
``clkbuf_16`` behind the ``clkinv_8`` hub, 2.832 ns on release 1.2, where its
branch cell and ``clkinv_16`` taps cost 0.13 ns, and 2.684 ns on T19.

================ ============================================ ========= =========
root cell        best top within the rule                     path a    parity at
                                                              (ns)      the trunk
================ ============================================ ========= =========
``mux2i_4``      five ``clkbuf_8`` sub-hubs                   2.699     turned
``mux2i_2``      ``clkbuf_8`` hub, five ``clkbuf_8``          2.893     turned
``mux2_8``       ``clkinv_8`` hub, five ``clkbuf_8``          2.894     turned
``mux2i_1``      ``clkbuf_8`` hub, five ``clkbuf_8``          2.915     turned
``mux2_4``       ``clkinv_8`` hub, five ``clkbuf_8``          2.959     turned
``mux2_2``       ``clkbuf_16`` hub, three ``clkinv_8``        3.010     turned
``mux2_1``       ``clkbuf_8`` hub, five ``clkbuf_8``          3.083     as built
================ ============================================ ========= =========

These are on the release 1.2 layout. The non-inverting roots take 0.24 to
0.35 ns into their first load, against 0.15 ns for ``mux2i_4``, which
therefore stays the root.

Leaf cells
~~~~~~~~~~

A leaf cell drives a group of registers placed on a square grid whose half
perimeter is the span, from the centre of the grid. Every register is taken as
``sdfrtp_2``, whose clock pin (2.45 fF at ss, 2.55 fF at tt) is the largest of
the core tree's registers. Most of them are ``sdfxtp_1`` (1.72 fF at ss). The
input slew is what the tap of path a gives in the model on release 1.2,
0.147 ns at ss and 0.095 ns at tt. The clock pins are held to 120 ps at tt, a
margin of 30 ps under sign-off's limit of 150 ps.

A gate that drives its registers itself, ss delay from its clock input to the
latest register over the worst clock-pin slew at tt (ns):

========== ============== ============== ============== ==============
registers  60 um          100 um         150 um         200 um
========== ============== ============== ============== ==============
4          0.412 / 0.095  0.453 / 0.125  0.504 / 0.162  0.555 / 0.201
6          0.414 / 0.098  0.445 / 0.121  0.484 / 0.150  0.523 / 0.179
8          0.437 / 0.117  0.473 / 0.144  0.519 / 0.176  0.564 / 0.211
10         0.454 / 0.131  0.491 / 0.158  0.537 / 0.191  0.583 / 0.225
12         0.479 / 0.151  0.521 / 0.182  0.575 / 0.223  0.628 / 0.263
16         0.529 / 0.191  0.584 / 0.233  0.650 / 0.283  0.715 / 0.337
========== ============== ============== ============== ==============

========================================= ============== ================== ==========
leaf                                      largest load   group at that      delay at
                                          within 120 ps  load               ss (ns)
                                          at tt (fF)
========================================= ============== ================== ==========
``sdlclkp_4`` to its registers            35             8 within 60 um     0.437
``sdlclkp_4`` and a ``clkbuf_16``         96             16 within 150 um   0.666
group cell ``clkbuf_16``                  96             16 within 150 um   0.356
group cell ``clkbuf_8``                   63             16 within 60 um    0.359
========================================= ============== ================== ==========

The gate alone takes 8 registers within 60 um in 0.437 ns, where the gate and
its ``clkbuf_16`` take 0.591 ns. Its 35 fF at tt agrees with the tree script's
``core_gate_load`` of 36 fF, under which a gate drives its registers itself
(195 of 898 gates on T19). The gate of path a drives 16 registers over 564 um
and keeps its ``clkbuf_16``, so path a's leaf is the same on both layouts.

Packet and cell trees
~~~~~~~~~~~~~~~~~~~~~

On release 1.2 the packet tree's latest path passes the tree builder's
``clkbuf_1``, ``clkbuf_2`` and ``buf_2``, and it would end at 1.883 ns without
them. On T19 the balance stage has taken out the ``buf_2``, and the latest
path ends at 2.456 ns through ``clkbuf_1`` and ``clkbuf_2``, 1.889 ns without
them. The cell tree's latest path has no such cells on either layout.

A designed tree has the root at its place, a hub beside it, a ``clkbuf_16``
first on each path and then a ``clkinv_16`` every 1,150 um on the trunk rule.
The farthest tap drives the leaves that the sinks around the farthest sink
fill, at most 16. Each leaf is a gate driving 8 registers within 60 um. The
root, hub and tap span are the fastest for which root and hub stay sharp. The
balancing allowance is the core tree's latest register less its latest path
without delay cells: 0.204 ns on release 1.2 and 0.122 ns on T19.

=================================== ================ ================
term (ns), release 1.2              packet tree      cell tree
=================================== ================ ================
port driver                         0.029            0.028
root ``mux2i_4``                    0.150            0.099
hub                                 0.141            0.253
                                    (``clkinv_8``,   (``clkbuf_8``,
                                    5 paths)         2 paths)
first run                           0.475 (1,150 um) 0.404 (937 um)
trunk ``clkinv_16``                 0.278 (586 um)
tap ``clkinv_16``                   0.153 (3 leaves) 0.185 (4 leaves)
leaf                                0.415            0.422
floor                               1.641            1.393
with the allowance                  1.845            1.597
as built                            2.440            1.963
floor on T19, with its allowance    1.756            1.510
as built on T19                     2.456            1.961
=================================== ================ ================

The farthest packet sink is ``u_dma_pipe.south_stage[1]``, 1,866 um from the
root round the macros, and the farthest cell sink lies 1,067 um from its root.

Whole core tree
~~~~~~~~~~~~~~~

The floor of the core tree follows path a with a top, its routed trunk and
taps, and either its leaf as built or the gate driving 8 registers within
60 um. Each top takes the taps that its parity calls for.

================================== ======= ========== ======== ======= ========== ========
path a with                        release with       margin   T19     with       margin
                                   1.2     allowance  (ns)     (ns)    allowance  (ns)
                                   (ns)    (ns)                        (ns)
================================== ======= ========== ======== ======= ========== ========
top and leaf as built              2.889   3.093      +0.407   2.720   2.842      +0.658
T19's top                          2.733   2.937      +0.563   2.722   2.844      +0.656
best top                           2.699   2.903      +0.597   2.683   2.805      +0.695
best leaf                          2.612   2.816      +0.684   2.451   2.573      +0.927
T19's top and best leaf            2.456   2.660      +0.840   2.452   2.574      +0.926
best top and best leaf             2.422   2.626      +0.874   2.413   2.535      +0.965
================================== ======= ========== ======== ======= ========== ========

On release 1.2, T19's top gives 0.156 ns, the best top another 0.034 ns and
the leaf 0.277 ns. The farthest core sink, ``u_segmenter.in_data[30]`` at
3.02 mm round the macros, has a floor of only 1.985 ns as a designed tree,
since it sits alone behind its tap.

Shift insertion floor
~~~~~~~~~~~~~~~~~~~~~

The shift insertion is the ``scan_clk`` port driver, the branch to a root, the
root's A1 arc and that tree. The branches are taken as routed without their
delay cells. A tree as built is its root and the next cell in the model, then
the traced arrivals to its latest register, balancing delay cells included. A
designed tree is timed to one register, with the allowance.

On T19 the branches hold one delay cell, on the register branch.

====== ======== ======= ======== ======= ======== ========
tree   root     at the  A1 arc   tree    model    traced
                root                     (ns)     with delay
                (ns)                              cells (ns)
====== ======== ======= ======== ======= ======== ========
core   mux2i_4  0.438   0.252    2.645   3.335    3.348
pkt    mux2_8   0.807   0.338    2.154   3.299    3.268
cell   mux2_2   1.388   0.327    1.639   3.354    3.362
reg    mux2_2   0.792   0.444    1.834   3.070    3.245
====== ======== ======= ======== ======= ======== ========

The floor of the structure built on T19 is 3.354 ns, set by the cell tree,
0.146 ns under the specification's 3.5 ns. The core tree follows at 3.335 ns.
On T26, with the cell root at drive 8, the core tree sets it at 3.328 ns
(traced 3.321 ns), the packet tree follows at 3.279 ns and the cell tree at
3.228 ns.

============================================= ======= ======= ======= ======= ======= =======
structure                                     core    pkt     cell    reg     floor   set by
                                              (ns)    (ns)    (ns)    (ns)    (ns)
============================================= ======= ======= ======= ======= ======= =======
T19 as built                                  3.335   3.299   3.354   3.070   3.354   cell
T19, cell root ``mux2_8``                     3.335   3.299   3.287   3.070   3.335   core
T19, the faster tree of each domain           3.057   2.602   2.895   3.070   3.070   reg
T26 as built                                  3.328   3.279   3.228   3.066   3.328   core
T26, the faster tree of each domain           3.017   2.511   2.761   3.066   3.066   reg
release 1.2 as built                          3.565   3.311   3.332   3.055   3.565   core
release 1.2, T19's top                        3.438   3.311   3.332   3.055   3.438   core
release 1.2, T19's top, cell root ``mux2_8``  3.438   3.311   3.266   3.055   3.438   core
release 1.2, the faster tree of each domain   3.127   2.722   2.959   3.055   3.127   core
============================================= ======= ======= ======= ======= ======= =======

The faster tree of a domain is the tree as built or the designed tree,
whichever ends sooner. The register tree has no designed alternative.

A ``mux2_8`` cell root takes 0.067 ns off the cell tree in the model: its A1
arc with the next cell's input is 0.276 ns against 0.327 ns, and the next cell
gains 0.020 ns from the sharper edge. The floor then moves to the core tree
at 3.335 ns, 0.019 ns lower. On release 1.2, T19's top takes the core tree from
3.565 to 3.438 ns, with the core tree taken as path a plus the allowance.

Trial T20 is T19 with the ``mux2_8`` cell root, built again. Its traces, delay
cells included, give the core tree 3.312 ns, the packet tree 3.250 ns, the
register tree 3.221 ns and the cell tree 3.214 ns, so the core tree sets its
shift insertion. Its cell tree from the root's A1 input to the latest register
takes 1.858 ns against 1.963 ns on T19. The model gives 0.071 ns of that
0.105 ns for the root. The rest comes with the tree built again, whose first
cell is an ``inv_8`` instead of an ``inv_4``.

With the pin moved along the north edge on the 20 um grid, branches of a
``clkbuf_16`` and then a ``clkinv_16`` every 1,000 um on the trunk rule and no
delay cells, and each tree as built or designed, whichever is faster:

======== ========== ========= ============ ============ ============
x (um)   core way   pkt way   floor,       floor, T19   set by on
         (um)       (um)      release 1.2  (ns)         T19
                              (ns)
======== ========== ========= ============ ============ ============
610      842        3,344     3.265        3.156        pkt
1,010    442        2,944     3.153        3.045        pkt
1,430    22         2,524     2.903        2.830        reg
1,810    402        2,144     3.005        2.934        reg
2,290    882        1,664     3.140        3.066        reg
2,410    1,002      1,544     3.377        3.299        reg
======== ========== ========= ============ ============ ============

The lowest floor is at x = 1,430 um, beside ``core_clk``, where the core branch
is its first cell alone: 2.903 ns on release 1.2 and 2.830 ns on T19. At
today's place (x = 2,300 um) it is 3.140 and 3.066 ns. A core branch longer
than 1,000 um takes a second cell, which costs about 0.24 ns, as at
x = 2,410 um.

Limits of the model
~~~~~~~~~~~~~~~~~~~

The model was calibrated on the closing layout of release 1.2 and on trial
T19, and checked on those and on trials T21 and T26. The wire
of a net still varies about the fit, by 7 to 8% rms on trunk nets over 300 um
and by 4% on leaf nets, and on both layouts path a and the branch to the packet
root read 0.025 to 0.034 ns slow. A long trunk run on met1 extracts far below
the fit (about 0.08 fF/um for 769 um of ``scan_clk``'s core branch on T20,
against 0.125 to 0.148 fF/um in the fits). A designed net
takes the rule's average neighbours, crossings and jog vias, so a designed
trunk in sparse wiring reads slow. The pins stand at their cells' centres, and
the designed nets are spanning trees on ideal grids. A top other than the
built one keeps the routed path cells, runs and trunk, and only the cells
above the first run and the taps change. The tap cells change with the parity only on the branch point of
path a, which is the only one on the path. The designed trees are timed along
one path to one tap, with a fixed balancing allowance instead of balancing, so
those floors are estimates, as are the shift floors of trees taken as path a
plus the allowance. Delays are timed at ss only, and tt is used for the
clock-pin slew. The SRAM views are typical only, so every figure at a macro
clock pin is an estimate. The earlier tables of this document come from the
model before calibration, which ``flow/clock_floor.py`` and
``flow/scan_floor.py`` still use.

Routing
-------

Timing-driven global placement weights the critical nets but keeps none of
its trial buffers (``place_keep_resize``), so that design repair buffers only
the nets that need it. Ahead of every buffering repair, the drivers of nets
with a pin over 0.4 ns of slew are sized up within their family, earliest
arrival first, to the smallest size that brings the net under 0.4 ns without
pushing the net ahead of it over. Clock gates, latches and the
synchronizers' stages keep their cells. The setup repair changes only the
cells that the worst paths need. On release 1.3's netlist these steps brought
the placement and repair buffers from 26,109 to about 10,100
(``runs/area_1.4.rst``), against a floor of 6,179 on its placement
(``runs/buffer_floor.rst``). The closing layout of run ``signoff-10`` has
11,089.

Signals and clocks are routed on met1 to met4. Every layer keeps 5% of its
tracks in reserve for detailed routing. At the kit's usual 20% the channel's
east end and the gap between banks 3 and 4 overflowed by about 1,750 tracks
after the clock trees. Global placement runs at a target density of 0.25,
and every cell keeps one site free on each side at every legalisation, which
leaves free tracks between the cells. The tie cell ``conb_1`` keeps its own
site on each side even without that padding, because it breaks rule npc.2
beside some cells.

Every port that switches has a buffer, placed before the trees. Setup and
hold are repaired after the trees on placement estimates, hold in shift
first, then setup and hold in the functional mode, each in a session with all
three corners loaded. Design repair also takes the nets of ``test_mode`` and
``scan_en``, which the functional constraints hold. Repair is repeated on
the global routes, which are routed again from scratch where the mended
routes overflow, and keeps a fifth of every slew limit in hand. The stage
fails on any gcell edge short of tracks. An edge over its capacity less the
layer's 5% reserve, but within its tracks, is reported and let through,
because it only leaves detailed routing less room there. Antennas are repaired on the global
routes with a margin of 30% on the antenna ratio, and after detailed routing
with a diode and a new route until none is left.

Hold keeps 0.05 ns in hand, for the wire that detailed routing adds to the
shortest paths. In shift the paths between two trees see the difference of
their ``scan_clk`` branches. The ECO's shift pass puts a ``dlygate4sd1_1`` in
front of the end of every path between two trees with less than 0.05 ns of
hold, the margin of every other hold path, since the flow's timer reads
sign-off's figures on those paths to within 5 ps (`Timer correlation` in the
run records). A margin of 0.3 ns on every shift path once took 9,075 hold
cells, 9.6% of the cell area.

Repair runs with the case analysis of ``test_mode``, ``scan_en`` and the scan
inputs lifted, and every load of a tie cell has a tie cell of its own, because
the flow's timer gives a constant net no slew and sign-off's does.

The nets of the trunk rule, the core trunk and the ``scan_clk`` branches, are
held to met3 and met4 at every detailed route and routed before the other
nets, with only their way into each pin below. Otherwise the router lays a
trunk partly on met1 in the top row, where the rule keeps the default width,
and a trunk's length follows the order in which the router takes the nets
(``runs/area_1.4.rst``, Clock trunks on their layers). ``make trunk-layers``
fails on more than 10 um of any such net on met1 or met2 beyond 10 um of its
pins, or 50 um in all.

Fill cells take every free site after routing. The routed stages are then
extracted by the open timer's extractor with the kit's max, nominal and min
rules for the ss, tt and ff corners and the cut resistances of sign-off, and
the ECO reads those parasitics, in shift first and then in the functional
mode. Where it finds a setup or hold miss, a path between trees with under
0.05 ns of hold, a slew or load over its limit (the held nets' included), or
trees whose shift arrivals lie more than 0.1 ns apart, it repairs them with
only new and resized cells free to move, removes the wires of every net whose
pins changed, routes those nets again and fills the rows again. A net under
95% of the slew limit keeps its driver and its wire. Each round is extracted
as the routed stages are and timed at every corner in its mode, and another
round follows while setup or hold is negative or a limit is missed, up to
three; after the third the stage fails with its worst paths
(``reports/eco_MODE_paths.txt``, ``runs/eco_timing.rst``). Where it finds
nothing it copies the layout through.

The GDS is the final DEF streamed by KLayout with the cells' and macros' own
layouts from the kit, and with the port shapes of the top cell copied from
the pin datatype (16) to the drawing datatype (20), which the DRC deck reads
as metal.

Spare cells
-----------

The layout carries spare gates, so that a functional fix can be made in the
metal layers alone. The spare stage (``flow/spares.tcl``) adds them to the
global placement once the scan chains are stitched, and detailed placement
legalises them with the other cells. They come in groups of ten gates and
one tie cell.

====================================== ========= ===========
cell                                   per group area (um2)
====================================== ========= ===========
``inv_2``                              2         3.75 each
``nand2_2``, ``nor2_2``, ``or2_2``     1 each    6.26 each
``and2_2``                             1         7.51
``xor2_1``, ``a21oi_2``, ``o21ai_2``   1 each    8.76 each
``mux2_2``                             1         11.26
``conb_1`` (tie)                       1         3.75
group                                  11        75.07
====================================== ========= ===========

A fix in this design is most often one more term in a control signal, such
as an enable, a clear or a reset held under a second condition, so each
group has two-input gates of both polarities and two inverters. The
multiplexer takes a value from another source, the exclusive OR compares a
bit, and the AOI and OAI cells form an enable from three terms in one level.
At drive 2 a spare can drive about 300 um of new wire within the 0.5 ns slew
limit at ss. There are no spare flip-flops (see below).

The core is divided into a grid of 12 by 8 regions of about 262 um square.
Every region that holds at least 100 logic cells in the global placement
gets groups in proportion to its logic cells, 64 groups in all, with the
largest remainders rounded up and at least one group a region. Within a
region, the cells are cut in halves along the longer side until there is
one part a group, and each group goes to the cell nearest its part's mean.
Only cells outside the macros' keep-outs and the placement regions mark a
place. Another 22 groups are placed the same way at the registers of the
units where a fix is most likely, found by instance name.

==================== ============================================== ======
unit                 registers                                      groups
==================== ============================================== ======
``u_rx_fifo``        read pointer and ``write_pointer_sync``        2
``u_rx_fifo``        write pointer and ``read_pointer_sync``        2
``u_rx_fifo``        flush and peer-reset registers of both sides   2
``u_reassembly``     every register                                 4
``u_segmenter``      every register                                 4
``u_cell_scheduler`` every register                                 4
``u_csr_port``       every register                                 4
==================== ============================================== ======

The receive FIFO's flush and peer-reset registers lie up to 500 um east of
its pointers, next to the reset synchronizers, and so get groups of their
own.

The gates of a group stand in one row beside the tie cell, with the padding
of `Routing`_ between them, and every input is tied to the tie cell's low
output. Outputs are left open. The cells and the tie nets are set
``dont_touch`` once the supplies are connected, since the database refuses a
new connection on such a cell. The slew sizing skips them, and design
repair, the timing repairs, the fanout trees (a tie net has 21 loads) and
the ECO leave them as they are. The stage writes every spare cell with its
place to ``build/flow/spare_cells.txt``.

``make cell-count`` counts the spares as a class of their own, inside the
limit of 700,000 um2 and outside the 13,000 placement and repair buffers. It
fails when a listed spare cell is missing or has another master, when an
input is off its group's tie net or an output is on a net, and when a cell
lies more than 50 um from where the spare stage put it. ``make
power-classes`` gives their power as a class. The 86 groups take 6,456 um2,
under 1% of the cell area, and 2.8 nW of leakage in run ``signoff-10``.

A spare flip-flop would need a clock. Held with ``dont_touch`` on a clock
net, it stops the tree builder, which has to move its clock pin to a leaf
buffer (ODB-0370). Left free, it is a scan flip-flop off every chain, which
the floorplan check fails, or a plain flip-flop, which breaks full scan. A
fix that needs a new register therefore needs a new placement.

Flow
----

The layout flow is a set of make targets in ``flow/flow.mk``, one a stage,
each of which writes the placer's database and a DEF to ``build/flow``. The
place and route tool runs the Tcl stages, and ``tools/README.rst`` names it.

================ ============================== ============================ ======================================
target           scripts                        writes                       fails on
================ ============================== ============================ ======================================
floorplan        floorplan.py, floorplan.tcl    1_floorplan                  a macro or register not found, a
                                                                             macro off the grid or overlapping
pins             pins.py, pins.tcl              2_pins, aal5_sar.pins        a port without a side or a pin
scan_swap        scan_swap.tcl                  3_scan_swap                  a flip-flop without a scan twin
pdn              pdn.tcl                        4_pdn                        a supply pin or grid shape left open
global_place     global_place.tcl               5_global_place               a constraint that matches nothing, an
                                                                             illegal macro, an open supply pin
scan_stitch      scan_stitch.tcl                6_scan_stitch,               a flip-flop outside the four domains,
                                                scan_chains.txt              an unconstrained endpoint
spares           spares.tcl                     6_spares, spare_cells.txt    a unit's pattern that matches no
                                                                             register, an open supply
detailed_place   detailed_place.tcl             7_detailed_place             an illegal placement, an open supply,
                                                                             an unconstrained endpoint
cts              cts.tcl, core_tree.tcl,        8_cts_tree, 8_cts,           an illegal placement, an open supply
                 scan_clock.tcl                 reports/cts.txt
cts_repair       repair_timing.tcl              9_cts_repair_shift,          an illegal placement, an open supply
                                                9_cts_repair
global_route     global_route.tcl               10_global_route,             a gcell edge short of tracks after
                                                10_global_route.guide        repair
detailed_route   detailed_route.tcl             11_detailed_route,           an illegal placement, an open supply
                                                reports/drc_route.rpt
fill             fill.tcl                       12_fill                      an illegal placement
(extraction)     extract.tcl                    parasitics/STAGE_CORNER.spef an extraction that writes no SPEF
eco              eco.tcl                        13_eco_shift, 13_eco,        an illegal placement, an open supply,
                                                reports/eco_MODE.txt         a miss left after three rounds, a
                                                                             failed extraction
final            final.tcl, merge_gds.py        final.odb, final.def,        an illegal placement, an open supply
                                                final.v, final.gds           or grid, a master without a layout
layout           all stages to final
handoff          handoff.tcl, handoff_views.py  build/handoff/               a view that cannot be written
flow-check       checks/floorplan_check.py                                   a check of the table below
flow-congestion  congestion.tcl                 reports/congestion.txt
flow-image       placed_image.tcl               doc/images/placed.png
layout-image     routed_image.tcl               doc/images/routed.png
clock-image      clock_image.py                 doc/images/clock_tree.png
================ ============================== ============================ ======================================

A stage runs again only when the checksum of one of its inputs changes (the
netlist, the constraints, the views, ``flow/settings.tcl``, its scripts or the
previous stage's DEF), so a file that is touched but not changed redoes
nothing. ``FLOW_THREADS`` (8) sets the threads of every stage, and the
settings of every stage are in ``flow/settings.tcl``. The flow to detailed
placement takes under a minute, and the whole layout to the GDS about five.

Each of the stages ``detailed_place``, ``cts``, ``cts_repair``,
``global_route`` and ``final`` also writes ``reports/STAGE.txt``: setup and
hold by clock in each mode and corner, recovery and removal in a row of their
own (``async``), the ``set_max_delay`` bounds between clocks in another
(``max_delay``), and for every tree the earliest, mean
and latest arrival at its register and macro clock pins, with the skew and,
in shift, the farthest arrival from the core tree's mean. Each mode and
corner is timed in a session of its own with only that corner's views, on
placement estimates, global routes or the wires extracted with that corner's
rules. Before the trees only the slow corner is timed, with ideal clocks.

``make handoff`` writes the views for chip integration to ``build/handoff``
(``HANDOFF_DIR``) from the final layout and its parasitics, and
``make handoff-check`` reads each of them back (:doc:`signoff_checks`, section
Hand-off read-back).

=============================== =================================================================
file                            contents
=============================== =================================================================
aal5_sar.gds                    the final GDS, with every pin shape on the pin (16) and drawing
                                (20) datatypes of its metal, and the port's name as a text label
                                on the label datatype (5) at the centre of each pin shape
aal5_sar.lef                    abstract with the outline, the signal pins with their antenna
                                data, and the supply pins ``VDD`` and ``VSS`` with their edge
                                pins and every met4 and met5 strap of the grid. Obstructions
                                are the merged shapes of each layer from li1 to met5, with the
                                straps cut out and the wells left out
aal5_sar_ss.lib, _tt, _ff       timing model of one corner each in the functional mode, with
                                ``pg_pin`` groups, every signal pin related to ``VDD`` and
                                ``VSS``, and the clock tree latency of each clock pin
aal5_sar.v                      final netlist, without supply pins
aal5_sar_pg.v                   final netlist, with supply pins
aal5_sar_ss.spef, _tt, _ff      parasitics of the final layout, extracted with the maximum,
                                nominal and minimum RC rules
aal5_sar.func.sdc, .shift.sdc   the constraints of each mode in one file of plain SDC each,
                                with the common part written in and every port budget resolved
                                on the final layout (``flow/handoff_sdc.tcl``)
aal5_sar.pins                   pin order generated from the final DEF: edge, order along the
                                edge from its west or south end, port, layer and offset (um),
                                supply pins included
=============================== =================================================================

Each timing model is written in a session with only its corner's views, from
a copy of the functional constraints without ``set_driving_cell``, since a
driving cell would be counted into every arc. A model carries no exception
with ``-to``, which here are the bounds between clocks, so the read-back holds
each model's port slack to the flat timing. The hand-off constraints source
nothing: each port budget names the register clock pin that
``at_mean_arrival`` picks on the final layout, as ``-reference_pin``.

Sign-off's DRC and LVS read ``aal5_sar.gds`` from this folder, so the GDS that
is handed off is the one that is checked.

The macro views are run-time copies in ``build/flow/views``. The LEF copies
give every input pin an antenna gate area of 0.06 um2, which the kit's LEF
lacks, and the Liberty copies drop the 0.04 ns slew limit of the address and
mask pins, which the constraints replace.

``checks/floorplan_check.py`` holds the placed DEF and the settings to the
floorplan, and fails on a missing file or section.

=========== =========================================================================
check       holds
=========== =========================================================================
utilization 45% +/- 1 point at ``4_pdn`` (no taps), ratio 1.5 +/- 2%
macros      ten macros fixed on the grid, flush or 14 um from the core edge, port-0
            data pins of every bank facing the channel, table order and south edge
keep-outs   a 5 um hard blockage round every macro, a soft one in every gap, no cell
            in a keep-out
pins        every port on its side, the DMA pins at the east end, supply pins only
            at the west and east edges
layers      signals on met1 to met4, rails on met1 and straps on met4 and met5
chains      eight chains from ``scan_in[i]`` to ``scan_out[i]``, each on one domain
            (core 4, pkt 2, cell 1, reg 1), every scan flip-flop on exactly one,
            none ending on a synchronizer's first stage
=========== =========================================================================

Layout results
--------------

These figures come from the closing run of release 1.7, ``make signoff`` from
a clean checkout of commit 966f411 at eight threads (run ``signoff-10``), and
from the stage databases and logs of its layout flow.

.. figure:: images/routed.png
   :width: 100%

   Routed layout of run ``signoff-10``, with the cells and the grid hidden.

================= =========== ============= ================================
stage             cells       area (um2)    note
================= =========== ============= ================================
synthesis         30,603      410,588       before the scan swap
detailed place    40,996      609,657       spare cells, fanout trees,
                                            sizing, repair
clock tree        46,677      687,548       port buffers, the four trees,
                                            scan branches, repair
global route      48,113      706,080       after repair on the routes
final             48,786      708,446       after the balance stage and the
                                            ECO, without taps and fill
================= =========== ============= ================================

The cells are standard cells without macros, taps and fill. The final
utilization with taps is 49%. Global routing ends with 12 gcell edges over
the adjusted capacity and none short of tracks, detailed routing with no
violation of the router's checker, and no net breaks an antenna rule. Hold
cells and delay cells outside the trees take 4,380 um2, 0.62% of the cell
area (``make check-hold-account``). The final area is 8,446 um2 over the
limit of 700,000 um2 of `Spare cells`_, which ``make cell-count`` fails.

Timing is from the wires extracted with each corner's rules, one corner a
session, with the constraints' 5% derate and propagated clocks. The flow's
final report gives these figures.

======== ====== =========== ================= ================= =================
clock    mode   period (ns) setup WNS ss (ns) hold WNS tt (ns)  hold WNS ff (ns)
======== ====== =========== ================= ================= =================
core_clk func   12.86       +0.381            +0.245            +0.128
cell_clk func   20.0        +5.726            +0.297            +0.160
pkt_clk  func   16.0        +2.064            +0.280            +0.144
reg_clk  func   40.0        +19.055           +0.340            +0.190
scan_clk shift  50.0        +21.074           +0.226            +0.115
======== ====== =========== ================= ================= =================

Removal is +0.077 ns at ff in the flow's report.

The tree figures below are those of the project's clock check
(``make check-clock-tree``) on the extracted final layout, without derates.

======== =============== =============== =============== ===================
tree     skew ss (ns)    insertion ss    insertion tt    shift window, ss
                         (ns)            (ns)            (ns)
======== =============== =============== =============== ===================
core     0.328           2.784           1.582           0.172
cell     0.047           1.537           0.857           0.072
pkt      0.119           2.384           1.334           0.063
reg      0.058           2.127           1.154           0.089
scan_clk 0.328           3.292           1.881           --
======== =============== =============== =============== ===================

The shift window is set by the core tree's own earliest registers,
0.172 ns before its mean. Every tree meets its skew and insertion limits at
every corner in both modes, macro clock pins included.

Every register clock pin meets the slew limit of 150 ps at tt. The worst, in
storage entry 2 of ``u_pkt_out_fifo``, sees 149.8 ps in the clock check and
149.7 ps in sign-off's clocks check. Sign-off passes every check on this
layout. ``make cell-count`` fails on the project's area aim above and ``make
power-classes`` on its power aim (`Integration`, section Caveats). Every
figure that rests on the macros' typical-only views is an estimate.
