Placed cell count of layout-4
=============================

Synthesis gives 30,902 standard cells and ten macros, and the routed
layout-4 holds 61,337 standard cells without its well taps. The count was
broken down by class with ``make cell-count FLOW_BUILD=build/layout4``
(``checks/cell_count.py``), on the synthesized netlist and on the layout's DEF
after detailed placement and at the end of the flow. A cell counts as logic
when its name is in the synthesized netlist, so the scan flip-flops, which
keep their names when they are swapped, count as logic. Inserted cells are
classed by the name that each step gives them, and the rest by master.

Cells by class
--------------

============================== ================= ================= =================
class                          synthesis         detailed place    final
                               cells / um2       cells / um2       cells / um2
============================== ================= ================= =================
logic                          30,902 / 410,304  30,722 / 505,765  30,637 / 505,373
scan output gates              0                 8 / 50            8 / 50
tie cells                      0                 130 / 488         130 / 488
port buffers                   0                 0                 440 / 2,097
placement and repair buffers   0                 25,262 / 159,344  24,556 / 161,258
clock tree                     0                 0                 3,767 / 39,093
hold cells                     0                 0                 1,350 / 10,605
delay cells                    0                 0                 114 / 1,107
antenna repair buffers         0                 0                 106 / 647
antenna diodes                 0                 0                 229 / 573
well taps                      0                 53,868 / 67,400   53,868 / 67,400
standard cells                 30,902 / 410,304  109,990 / 733,047 115,205 / 788,691
fill and decaps (apart)        0                 0                 452,604 / 3,235,119
============================== ================= ================= =================

Without the taps, the final layout has 61,337 cells and 721,292 um2, the
figures of ``runs.csv``. Logic grows by 95,000 um2 from synthesis to
placement because the 13,627 flip-flops take their scan twins and the repair
upsizes cells. Repair removed 180 of the synthesized inverters during
placement and 85 more cells later. The repair gives tied pins tie cells of
their own, named after the cell that they feed. The antenna
repair buffers (``antbuf``, ``antload``) appear during routing. Delay cells
are port buffers and repair buffers that the hold repair resized, and the
hold account counts them with the hold cells.

============= ================ ======
repair kind   detailed place   final
============= ================ ======
rebuffer      21,146           20,395
load_slew     4,096            4,141
max_cap       20               20
============= ================ ======

Where the placement buffers went
--------------------------------

The ``rebuffer`` cells all come from timing-driven global placement. A
rebuild of the same netlist and scripts had 21,166 of them after global
placement and no other inserted cell. The design repair of the detailed
placement stage then added the 4,096 ``load_slew`` and 20 ``max_cap``
buffers. Each buffer of ``7_detailed_place.def`` was followed back through
the other inserted buffers to the first driver that synthesis made, which
gives the net that it was put on. The 25,262 buffers lie on 12,875 nets:

=========================== ======== =======
buffers on the net          nets     buffers
=========================== ======== =======
1                           9,093    9,093
2 to 4                      2,913    7,246
5 to 19                     842      6,273
20 and more                 27       2,650
=========================== ======== =======

======== ====== ============ ===================================== ===============================
buffers  sinks  driver       net                                   kinds
======== ====== ============ ===================================== ===============================
1,657    14,020 port         ``scan_en``                           rebuffer
385      1,976  ``mux2i_1``  ``_01977_``, core reset after its     341 rebuffer, 44 load_slew
                             test-mode multiplexer
36       202    ``or2_2``    ``_03050_`` (segmenter)               rebuffer
33       145    ``or2_4``    ``_03025_`` (segmenter)               rebuffer
31       30     ``conb_1``   ``_18016_`` (buffer manager)          rebuffer
29       149    ``or3b_1``   ``_03112_`` (payload buffer)          rebuffer
28       148    ``mux2_2``   ``_05262_`` (UTOPIA transmit)         23 rebuffer, 5 load_slew
26       7      ``sdfxtp_2`` ``u_payload_buffer.pin_addr[4]``      20 rebuffer, 6 load_slew
25       79     ``sdfxtp_2`` ``u_csr_port.access_wdata[4]``        rebuffer
======== ====== ============ ===================================== ===============================

The module of a net is that of its driver where synthesis named it, or else
that of the nearest named cells downstream. By module the buffers are spread
widely: segmenter 3,222, packet output port 2,688, buffer manager 2,675,
register port 2,659, reassembly 1,998, payload buffer 1,885, packet output
FIFO 1,843, DMA pipe 1,461, and ports 1,823.

Finding
-------

Two nets took a little over 2,000 buffers. ``scan_en`` is held by case
analysis in the functional constraints, yet the placer buffered its 14,020
loads as a timed net, and the core reset took 385. The other 23,000 are
timing repair spread thin: 9,093 nets took one buffer each and 7,246 buffers
sit on nets of two to four. That is the placer's rebuffering of ordinary
logic nets across every module, not a few high-fanout nets.
`Placement with 80 um bank gaps` measured 10,424 cells fewer without
timing-driven placement but an east channel end that overflowed, so its
choice stands.

Not checked: whether the placer would have put fewer buffers on
``scan_en`` had the net been left out of its repair, and the share of the
rebuffered nets whose slack needed them.
