Floorplan
=========

``aal5_sar`` is laid out flat on a core of 3,122.94 um by 2,083.52 um. Ten
SRAM macros take the middle of the core: the six payload banks in two rows of
three around a central channel, and the four 256x32 macros in a row on the
south edge. Logic fills the channel, a column on each side of the macro field
and a band above each bank row. The figures below come from the layout run
described in `Layout results`_, whose netlist has 30,912 cells and 13,627
flip-flops. The floorplan script derives every size from the netlist, so the
figures move with the netlist.

Outline
-------

Utilization is standard-cell area plus macro area over core area, measured on
the netlist as it is after every flip-flop has taken its scan twin. The
outline aims at 45% and a width of 1.5 times the height.

======================================== ==================
quantity                                 value
======================================== ==================
standard cells after scan                495,612 um2
macros (six 512x32, four 256x32)         2,470,081 um2
core area at 45%                         6,590,428 um2
core width, whole sites of 0.46 um       3,144.56 um
core height, whole rows of 2.72 um       2,097.12 um (771 rows)
utilization                              44.97%
margin from die to core                  10.12 um (x), 10.88 um (y)
die                                      3,164.80 um by 2,118.88 um
======================================== ==================

The margins are whole sites and whole rows, so that the core's corner lies on
the placement grid.

Regions
-------

The macro field is 2,209.38 um wide: three banks of 683.10 um and two gaps of
80.04 um, which is 80 um rounded up to whole sites. The width that the field
leaves, 935.18 um, is shared between the two columns in proportion to the
register area of the units that each column holds (67,246 um2 west, 177,573
um2 east, the DMA stages counted east).

The gaps are the only way between the manager band and the channel other than
the columns, and carry the buffer manager's requests and capture registers,
the bank address to the west-edge pins of banks 1 and 4 and the register
port's read data. Global routing of the first placement, at 60 um, left 471
vertical gcell edges over capacity in the gap between banks 3 and 4, and a
trial at 80 um left one. After the clock trees, about 260 nets cross that gap
at the middle of the bank row. At 80 um the gap has 174 met2 and 87 met4
tracks, 248 with the reserve of `Routing`_, so it carries them only with the
cell padding of that section, which moves part of the load to the gap between
banks 4 and 5.

============== ===================== ===================== ============================================
region         x (um)                y (um)                contents
============== ===================== ===================== ============================================
west column    10.12 to 266.80       whole height          UTOPIA receive and transmit, the two cell
                                                           FIFOs, the front end of reassembly
east column    2,476.18 to 3,154.68  whole height          packet ports and FIFOs, both DMA stages
table row      266.80 to 2,476.18    10.88 to 408.38       four 256x32 macros
manager band   macro field           408.38 to 647.16      buffer manager
south banks    macro field           647.16 to 1,063.66    banks 3, 4 and 5
channel        macro field           1,063.66 to 1,613.16  address, write and capture registers of the
                                                           bank bus, the engines, register file and
                                                           calendar
north banks    macro field           1,613.16 to 2,029.66  banks 0, 1 and 2
north band     macro field           2,029.66 to 2,107.96  register port's own registers, under its pins
============== ===================== ===================== ============================================

The manager band takes half of the height that the table row, the two bank
rows and the smallest channel leave (see `Channel`_). The north band keeps
80 um, since the placer draws the register file and the calendar to the
engines in the channel and leaves the band with little more than the
register port's own 88 registers. The channel takes the rest. The rule on
macro top edges below moves each bank row by up to a gcell.

Macros
------

The floorplan script finds the macros by master and instance name, places
them with ``place_macro -exact`` and fixes them. Bank j holds bits 191-32j
down to 160-32j of a row.

====== ============================================ ====== ========== ==========
role   instance                                     orient x (um)     y (um)
====== ============================================ ====== ========== ==========
bank 0 ``u_payload_buffer.g_bank[0].u_bank.macro``  R0     266.80     1,613.16
bank 1 ``u_payload_buffer.g_bank[1].u_bank.macro``  R0     1,029.94   1,613.16
bank 2 ``u_payload_buffer.g_bank[2].u_bank.macro``  R0     1,793.08   1,613.16
bank 3 ``u_payload_buffer.g_bank[3].u_bank.macro``  MX     266.80     647.16
bank 4 ``u_payload_buffer.g_bank[4].u_bank.macro``  MX     1,029.94   647.16
bank 5 ``u_payload_buffer.g_bank[5].u_bank.macro``  MX     1,793.08   647.16
ctx A  ``u_buffer_manager.g_ram[1].u_ram.macro``    MX     266.80     10.88
ctx B  ``u_buffer_manager.g_ram[2].u_ram.macro``    MX     843.18     10.88
links  ``u_buffer_manager.g_ram[0].u_ram.macro``    MX     1,419.56   10.88
tx ctx ``u_buffer_manager.g_ram[3].u_ram.macro``    MX     1,995.94   10.88
====== ============================================ ====== ========== ==========

In both macro LEFs the data pins of port 0 (``din0``, ``dout0``, ``wmask0``
and the lowest address bits) lie on the bottom edge, and those of port 1 on
the top edge. R0 therefore turns port 0 of the north row down onto the
channel, and MX turns port 0 of the south row up onto it. The orientations of
the architecture are kept. The rest of port 0 (``addr0[8:2]``, ``csb0``,
``web0`` and ``clk0`` of a bank) lies on the west edge, 40 to 185 um from the
port-0 edge, which the orientations also keep next to the channel. These pins
face the 80 um gap to the west of the bank, or the west column for banks 0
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
dma_north    exclusive 2,616.48 2,080.80 to 3,013.92 2,108.00        ``u_dma_pipe.north_stage`` (144), under its pins
dma_south    exclusive 2,616.48 10.88 to 3,013.92 38.08              ``u_dma_pipe.south_stage`` (144), over its pins
capture_j    inclusive ``dout0`` span of bank j, 21.76 um deep,      the 32 bits of ``u_payload_buffer.bank_q`` whose D
                       5 um off the channel edge of the bank         is on a ``dout0`` pin of bank j
fifo_tx      inclusive 10.12 1,039.04 to 253.00 1,338.24             storage of ``u_tx_fifo`` (1,064)
fifo_rx      inclusive 10.12 1,338.24 to 253.00 1,653.76             storage of ``u_rx_fifo`` (1,120)
fifo_pkt_in  inclusive 2,714.46 897.60 to 3,154.68 1,338.24          storage of ``u_pkt_in_fifo`` (2,912)
fifo_pkt_out inclusive 2,697.90 1,338.24 to 3,154.68 1,795.20        storage of ``u_pkt_out_fifo`` (3,136)
============ ========= ============================================= ===================================================

The DMA regions are 10 rows deep and as wide as the DMA pins, which keeps the
two stages at opposite edges and the bus in the east column.

The storage of each FIFO (its ``gen_entry`` registers) is held at the outer
edge of its column, north or south of the channel's middle as its pins lie.
Each region is sized for the storage's scan-twin area at a density of 0.4 and
is at most as wide as the column less 14 um. Left free, the placer spread the
56 registers of a ``u_pkt_out_fifo`` entry along the read bits, up to 1.6 mm
from their gate. In the region they lie within about 0.85 mm.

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
north ``reg_clk``, ``reg_rst_n``, ``csr_*``                    6.80 um   macro field              80
north ``dma_in_data[143:0]``                                   2.76 um   east column              144
south ``core_clk``, ``core_rst_n``, ``scan_clk``,              2.76 um   gap between ctx B and    21
      ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``              links
south ``dma_out_data[143:0]``                                  2.76 um   east column              144
===== ======================================================== ========= ======================== =====

The clock and scan pins of the south edge fit between the two middle table
macros, so that ``core_clk`` and ``scan_clk`` enter at the centre of the south
edge without passing under a macro. The placed order of every pin, with its
layer and position, is written to ``build/flow/aal5_sar.pins`` for the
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
0     core   bit 0          2,219
1     core   bit 1          2,191
2     core   bit 2          2,177
3     core   bit 3          2,189
4     pkt    bit 4          1,737
5     pkt    bit 5          1,716
6     cell   bit 6          1,310
7     reg    bit 7          88
===== ====== ============== ===============

The lengths are those of the closing layout, whose placement sets the cuts.
The order of every chain is written to ``build/flow/scan_chains.txt`` for the
shift simulation.

Clock trees
-----------

Each functional clock has one tree, built from the output of its root
multiplexer. The multiplexers are placed at their clock pins and fixed there
before the trees are built: ``u_core_clk_mux`` at the middle of the south
edge, ``u_cell_clk_mux`` on the west edge, ``u_pkt_clk_mux`` on the east edge
and ``u_reg_clk_mux`` on the north edge. The tree builder makes no copies of
them, so every register and macro of a domain hangs on its own root. The
``pkt_clk`` tree is one tree from the east edge, and it reaches both DMA
stages, at the north and south ends of the east column.

The trees are balanced to a skew of 0.4 ns, which leaves 0.2 ns of the
0.6 ns limit for routing. Clock nets that reach no register or macro pin are
routed on met3 and met4, and every such net of the core tree carries the rule
``core_trunk``: twice the width and twice the spacing on met3 and met4. The
farthest core sink lies 3.1 mm from the ``core_clk`` pin, and the core tree is
the only one whose insertion comes near its limit (see `Layout results`_).

In shift, ``scan_clk`` drives every tree through the A1 input of its root
multiplexer. Each root has a branch of its own from the ``scan_clk`` pin,
which runs round the macros on a 20 um grid with a ``clkbuf_8`` every
200 um. The flow's timer read stages that drive 600 um of wire twice as slow
as sign-off's, and stages of 200 um still about 0.08 ns slower each. A domain
whose registers arrive early in shift takes delay cells in front of its A1
pin, ``clkdlybuf4s50_2`` while a whole one fits and
``clkbuf_2`` after, until its mean arrival lies within half a ``clkbuf_2`` of
the latest tree's. The functional paths carry none of this delay. The branches
are balanced on placement estimates when the trees are built, and again on
extracted wires in the ECO, and every branch cell is kept out of repair.

``scan_en`` reaches every scan flip-flop and clock gate through the buffer
tree that design repair builds at detailed placement.

Core clock tree
---------------

The core tree is built in three parts by ``flow/core_tree.tcl``. The root
multiplexer is resized to ``mux2_8`` and legalized again at its new width. A
trunk of ``clkbuf_16`` cells runs from it to 8 taps, one repeated path a tap,
with a cell every 1.2 mm along a way round the macros. The taps are the
weighted centres (k-means) of the root's clock pins, each gate pin weighted by
the registers behind it. The leaf cells on the tap nets are the clock gates,
sized to their ``_4`` variant, and one ``clkbuf_8`` for each group of
registers and macros that no gate drives. A gate whose registers span more
than 600 um (half-perimeter) is first copied, one copy for each 600 um of
span and at most 8.

Below the taps the tree builder works in two passes. It first builds the tree
of every leaf cell to its registers. These trees are then held while it builds
the tree of every tap to its leaf cells, so that it balances each tap tree on
the arrival behind every leaf. The taps still differ by their trunk stages and
their own trees, so each tap cell takes delay cells at its input until the
middle of its register arrivals (halfway between the earliest and the latest)
lies within half a ``clkbuf_2`` delay of the latest tap's. The delay cells are
``clkdlybuf4s50_1`` (0.75 ns at the slow corner) while a whole one fits, then
``clkbuf_2`` (0.2 ns). A leaf whose middle arrival still lies more than 0.2 ns
before the latest leaf's is padded in the same way. The ``clkdlybuf4s50_1``
cells count as delay cells in the hold-cell account. The cell, packet and
register trees are built afterwards by the tree builder alone, with the core
tree held. ``set core_tree stock`` in ``flow/settings.tcl`` builds the core
tree with the tree builder instead.

In the designed tree only the trunk, that is the root net and the output
nets of the trunk cells, carries the rule ``core_trunk``. The tap trees, leaf
trees and delay cells are routed with the default rule. Given to every core
net that drives only tree cells, as in the stock tree, the rule took in 3,656
nets of an earlier designed tree, most of them chains of delay cells.

.. figure:: images/clock_tree.png
   :width: 100%

   Core trunk of the closing layout as routed: the trunk nets from the root
   multiplexer at the ``core_clk`` pin (south) to the 8 taps in red, the tap
   nets in blue and the trunk, tap and root cells in black. Drawn by
   ``make clock-image`` from the final DEF.

The floor of the core insertion at the slow corner (ss, 1.60 V, 100 C) is the
delay of one repeated path from the ``core_clk`` pin to the farthest core
register, from the kit's Liberty tables and its extraction rules:

=============================================== ===========
part                                            delay (ns)
=============================================== ===========
port transition and ``mux2_8`` into 0.03 pF     0.50
four trunk stages, see below                    1.62
tap tree to the leaf cells, two levels          0.60
gate (``sdlclkp_4``) and one level to 30 regs   0.70
total, before balancing                         3.42
=============================================== ===========

A met3 wire of double width (0.6 um) at double spacing has 78 ohm/mm (0.047
ohm per square) and about 0.135 pF/mm (coupling of 0.040 fF/um to each
neighbour and 0.048 fF/um of fringe over met2 in the max rules, with the
area term of the wider wire). Met4 is close to it. The Elmore delay of 1 mm is
then 5 ps, so a stage is set by the load that its cell drives. A
``clkbuf_16`` (input 0.0075 pF) that drives 1 mm of it and the next cell,
0.14 pF at an input slew of 0.22 ns, takes 0.43 ns with an output slew of
0.24 ns, and one that drives 1.2 mm takes 0.46 ns with 0.28 ns. Stages of
1.2 mm therefore keep the slew well under the 0.5 ns limit, also on the
placement estimate's 0.215 pF/mm, and cost 0.39 ns a millimetre. The
farthest tap lies 3.2 mm from the pin (1,600 um in x and 1,570 um in y), so
its path has cells at the root and at 1.2, 2.4 and 3.2 mm: 0.46, 0.46, 0.40
and 0.30 ns for the last, which drives the tap tree.

Below a tap there are about 1,100 registers behind 35 to 200 leaf cells.
Fanouts of 8 to 10 reach them in two levels of clock buffers on short wires
(0.3 ns each), and a gate with its 20 to 60 registers needs one level more.
The floor of 3.42 ns leaves 0.08 ns of the 3.5 ns limit for balancing, which
in a tree of equal arrivals adds the spread between the latest leaf and the
rest. The limit can therefore be met at the slow corner only by a tree whose
every part stays at this floor. The SRAM views are typical only, so the
arrivals at the macro clock pins are estimates.

Routing
-------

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

Fill cells take every free site after routing. The routed stages are then
extracted by the open timer's extractor with the kit's max, nominal and min
rules for the ss, tt and ff corners and the cut resistances of sign-off, and
the ECO reads those parasitics, in shift first and then in the functional
mode. Where it finds a setup or hold miss, a path between trees with under
0.05 ns of hold, a slew or load over its limit (the held nets' included), or
trees whose shift arrivals lie more than 0.1 ns apart, it repairs them with
only new and resized cells free to move, removes the wires of every net whose
pins changed, routes those nets again and fills the rows again. Where it
finds nothing it copies the layout through.

The GDS is the final DEF streamed by KLayout with the cells' and macros' own
layouts from the kit, and with the port shapes of the top cell copied from
the pin datatype (16) to the drawing datatype (20), which the DRC deck reads
as metal.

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
eco              eco.tcl                        13_eco_shift, 13_eco         an illegal placement, an open supply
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
hold by clock in each mode and corner, and for every tree the earliest, mean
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
aal5_sar.func.sdc, .shift.sdc   the constraints of each mode as signed off, and
                                ``aal5_sar.common.sdc``, which both source
aal5_sar.pins                   pin order generated from the final DEF: edge, order along the
                                edge from its west or south end, port, layer and offset (um),
                                supply pins included
=============================== =================================================================

Each timing model is written in a session with only its corner's views, from
a copy of the functional constraints without ``set_driving_cell``, since a
driving cell would be counted into every arc. A model carries no exception
with ``-to``, which here are the bounds between clocks, so the read-back holds
each model's port slack to the flat timing. The constraints of both modes
also source the sign-off command's helper for ``at_mean_arrival``, which the
chip's timer must find at the same path.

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

These figures come from ``make layout`` on the netlist of 30,912 cells with
the settings as committed, and from the stage reports of that run.

.. figure:: images/routed.png
   :width: 100%

   Routed layout (``make layout-image``), with the cells and the grid hidden:
   the channel, the two gaps of each bank row and the east column with the DMA
   bus carry most of the wire.

================= =========== ============= ================================
stage             cells       area (um2)    note
================= =========== ============= ================================
synthesis         30,912      495,612       after the scan swap
detailed place    56,122      665,647       timing-driven placement, repair
clock tree        60,387      707,184       port buffers, 3,698 tree buffers,
                                            scan branches
global route      59,838      711,048       after repair on the routes
final             61,337      721,292       after the ECO, without taps and fill
================= =========== ============= ================================

Placed with ideal clocks, the core clock meets by 0.024 ns at the slow
corner. The final utilization with taps is 49%. Global routing ends with no
gcell edge over capacity and 6.68 m of wire, detailed routing with no
violation of the router's checker, and no net breaks an antenna rule. Hold
cells and delay cells take 11,768 um2, 1.6% of the cell area: 1,126 cells of
hold repair, 224 delay cells on paths between trees in shift, and the delay
cells of the ``scan_clk`` branches.

Timing is from the wires extracted with each corner's rules, one corner a
session, with the constraints' 5% derate and propagated clocks.

======== ====== =========== ================= ================= =================
clock    mode   period (ns) setup WNS ss (ns) hold WNS tt (ns)  hold WNS ff (ns)
======== ====== =========== ================= ================= =================
core_clk func   12.86       +1.164            +0.263            +0.143
cell_clk func   20.0        +5.991            +0.279            +0.144
pkt_clk  func   16.0        +3.403            +0.257            +0.130
reg_clk  func   40.0        +17.715           +0.331            +0.181
scan_clk shift  50.0        +21.895           +0.257            +0.130
======== ====== =========== ================= ================= =================

Hold at the slow corner is at least +0.55 ns in both modes. In shift every
register arrives within 0.28 ns of the core tree's mean. The core tree's
skew, macro clock pins included, is 0.70 ns at the slow corner, over its
limit, and 0.35 and 0.21 ns at the typical and fast corners; its registers
alone lie within 0.54 ns. The other trees meet their skew at every corner.
Sign-off's own timing of this layout is in the run records. The core tree misses its insertion limit at the slow
corner, as `Clock trees`_ says.

======== =============== =============== =============== ===================
domain   skew ss (ns)    insertion ss    insertion tt    shift window, worst
                                         (ns)            corner (ns)
======== =============== =============== =============== ===================
core     0.700           5.140           2.739           0.280
cell     0.111           2.116           1.151           0.125
pkt      0.178           2.927           1.577           0.107
reg      0.072           2.234           1.218           0.127
======== =============== =============== =============== ===================

The sign-off command's routing and antenna checks pass on this layout. Not
checked here: the sign-off decks (DRC, LVS), power and IR drop. Every figure
that rests on the macros' typical-only views is an estimate.
