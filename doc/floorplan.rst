Floorplan
=========

``aal5_sar`` is laid out flat on a core of 3,122.94 um by 2,083.52 um. Ten
SRAM macros take the middle of the core: the six payload banks in two rows of
three around a central channel, and the four 256x32 macros in a row on the
south edge. Logic fills the channel, a column on each side of the macro field
and a band above each bank row. The figures below come from the placement run
described in `Placement results`_, whose netlist has 28,517 cells and
12,402 flip-flops. The floorplan script derives every size from the netlist,
so the figures move with the netlist.

Outline
-------

Utilization is standard-cell area plus macro area over core area, measured on
the netlist as it is after every flip-flop has taken its scan twin. The
outline aims at 45% and a width of 1.5 times the height.

======================================== ==================
quantity                                 value
======================================== ==================
standard cells after scan                455,665 um2
macros (six 512x32, four 256x32)         2,470,081 um2
core area at 45%                         6,501,657 um2
core width, whole sites of 0.46 um       3,122.94 um
core height, whole rows of 2.72 um       2,083.52 um (766 rows)
utilization                              44.97%
margin from die to core                  10.12 um (x), 10.88 um (y)
die                                      3,143.18 um by 2,105.28 um
======================================== ==================

The margins are whole sites and whole rows, so that the core's corner lies on
the placement grid.

Regions
-------

The macro field is 2,169.82 um wide: three banks of 683.10 um and two gaps of
60.26 um, which is 60 um rounded up to whole sites. The width that the field
leaves, 953.12 um, is shared between the two columns in proportion to the
register area of the units that each column holds (58,741 um2 west, 154,568
um2 east, the DMA stages counted east).

============== ===================== ===================== ============================================
region         x (um)                y (um)                contents
============== ===================== ===================== ============================================
west column    10.12 to 272.78       whole height          UTOPIA receive and transmit, the two cell
                                                           FIFOs, the front end of reassembly
east column    2,442.60 to 3,133.06  whole height          packet ports and FIFOs, both DMA stages
table row      272.78 to 2,441.68    10.88 to 408.38       four 256x32 macros
manager band   macro field           408.38 to 640.26      buffer manager
south banks    macro field           640.26 to 1,056.80    banks 3, 4 and 5
channel        macro field           1,056.80 to 1,454.46  address, write and capture registers of the
                                                           bank bus, the engines at its two ends
north banks    macro field           1,454.46 to 1,871.00  banks 0, 1 and 2
north band     macro field           1,871.00 to 2,094.40  register port and pacing calendar
============== ===================== ===================== ============================================

The height left beside the table row, the two bank rows and the channel is
split evenly between the manager band and the north band, and then moved by
the rule on macro top edges below.

Macros
------

The floorplan script finds the macros by master and instance name, places
them with ``place_macro -exact`` and fixes them. Bank j holds bits 191-32j
down to 160-32j of a row.

====== ============================================ ====== ========== ==========
role   instance                                     orient x (um)     y (um)
====== ============================================ ====== ========== ==========
bank 0 ``u_payload_buffer.g_bank[0].u_bank.macro``  R0     272.78     1,454.46
bank 1 ``u_payload_buffer.g_bank[1].u_bank.macro``  R0     1,016.14   1,454.46
bank 2 ``u_payload_buffer.g_bank[2].u_bank.macro``  R0     1,759.50   1,454.46
bank 3 ``u_payload_buffer.g_bank[3].u_bank.macro``  MX     272.78     640.26
bank 4 ``u_payload_buffer.g_bank[4].u_bank.macro``  MX     1,016.14   640.26
bank 5 ``u_payload_buffer.g_bank[5].u_bank.macro``  MX     1,759.50   640.26
ctx A  ``u_buffer_manager.g_ram[1].u_ram.macro``    MX     272.78     10.88
ctx B  ``u_buffer_manager.g_ram[2].u_ram.macro``    MX     835.82     10.88
links  ``u_buffer_manager.g_ram[0].u_ram.macro``    MX     1,398.86   10.88
tx ctx ``u_buffer_manager.g_ram[3].u_ram.macro``    MX     1,961.90   10.88
====== ============================================ ====== ========== ==========

In both macro LEFs the data pins of port 0 (``din0``, ``dout0``, ``wmask0``
and the lowest address bits) lie on the bottom edge, and those of port 1 on
the top edge. R0 therefore turns port 0 of the north row down onto the
channel, and MX turns port 0 of the south row up onto it. The orientations of
the architecture are kept. The rest of port 0 (``addr0[8:2]``, ``csb0``,
``web0`` and ``clk0`` of a bank) lies on the west edge, 40 to 185 um from the
port-0 edge, which the orientations also keep next to the channel. These pins
face the 60 um gap to the west of the bank, or the west column for banks 0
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
399 x 0.68 / 0.7 = 387.6 um, which is 393.3 um in whole cells of the routing
grid. The gcell rule on the north row's top edge makes it 397.66 um. Met1 and
the rest of met3 are left to the logic in the channel.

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
dma_north    exclusive 2,588.88 2,067.20 to 2,986.32 2,094.40        ``u_dma_pipe.north_stage`` (144), under its pins
dma_south    exclusive 2,588.88 10.88 to 2,986.32 38.08              ``u_dma_pipe.south_stage`` (144), over its pins
capture_j    inclusive ``dout0`` span of bank j, 21.76 um deep,      the 32 bits of ``u_payload_buffer.bank_q`` whose D
                       5 um off the channel edge of the bank         is on a ``dout0`` pin of bank j
============ ========= ============================================= ===================================================

The DMA regions are 10 rows deep and as wide as the DMA pins, which keeps the
two stages at opposite edges and the bus in the east column.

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
0     core   bit 0          2,083
1     core   bit 1          1,979
2     core   bit 2          2,008
3     core   bit 3          2,057
4     pkt    bit 4          1,529
5     pkt    bit 5          1,508
6     cell   bit 6          1,150
7     reg    bit 7          88
===== ====== ============== ===============

The order of every chain is written to ``build/flow/scan_chains.txt`` for the
shift simulation.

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
detailed_place   detailed_place.tcl,            7_detailed_place,            an illegal placement, an open supply,
                 report_timing.tcl              reports/                     an unconstrained endpoint
flow-check       checks/floorplan_check.py                                   a check of the table below
flow-congestion  congestion.tcl                 reports/congestion.txt
flow-image       placed_image.tcl               doc/images/placed.png
================ ============================== ============================ ======================================

A stage runs again only when the checksum of one of its inputs changes (the
netlist, the constraints, the views, ``flow/settings.tcl``, its scripts or the
previous stage's DEF), so a file that is touched but not changed redoes
nothing. ``FLOW_THREADS`` (6) sets the threads of every stage, and the
settings of every stage are in ``flow/settings.tcl``. The whole flow takes
about 45 seconds.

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

Placement results
-----------------

These figures come from ``make flow-check flow-congestion`` on the netlist
of 28,517 cells with the settings as committed.

.. figure:: images/placed.png
   :width: 100%

   Placed layout of that run (``make flow-image``): the six banks around the
   channel, the table row on the south edge, the DMA regions at the north and
   south ends of the east column, and the soft blockages in the gaps.

Global placement is timing driven and routability driven at a target density
of 0.30, and detailed placement follows design repair. The cells grew from
455,665 um2 to 603,460 um2 (50,888 cells), and utilization with taps is 48%.

Timing is at the slow corner (ss, 1.60 V, 100 C) with the constraints' 5%
derate and uncertainty, ideal clocks and wires estimated from placement.

======== ====== =========== ========= ========= ==================
clock    mode   period (ns) WNS (ns)  TNS (ns)  WNS over period
======== ====== =========== ========= ========= ==================
core_clk func   12.86       +1.274    0         met
cell_clk func   20.0        +7.102    0         met
pkt_clk  func   16.0        +4.594    0         met
reg_clk  func   40.0        +19.946   0         met
scan_clk shift  50.0        +21.614   0         met
======== ====== =========== ========= ========= ==================

Global routing of the placed design, with the kit's usual capacity
adjustment of 0.2 on met1 to met4, leaves 84 overflowing gcell edges in the
channel, short by 76 tracks, and 471 vertical ones in the gap between banks 3
and 4, short by 654 tracks. The gap carries the wires between the engines in the channel
and the manager band, the bank address to the west-edge pins of banks 1 and 4,
and the register port's read data. A trial with 80 um between banks and the
same settings left 1 vertical and 59 horizontal overflowing edges.

Not checked here: hold, propagated clocks and the fast corner, which wait for
the clock tree, and detailed routing. Every figure that rests on the macros'
typical-only views is an estimate.
