Placement with 80 um bank gaps
==============================

The gaps between banks went from 60 um to 80 um, after the first placement
runs left 471 vertical gcell edges over capacity in the gap between banks 3
and 4 (`First placement`). At the same time the FIFOs went to 56 words and the
receive word was registered ahead of the partial CRC, so the netlist grew to
30,124 cells and 13,596 flip-flops. Both placements below ran on that netlist
with the floorplan of the floorplan document at 80 um, global placement
routability driven at a density of 0.30, and were timed at the slow corner
with ideal clocks and wires estimated from placement.

Timing-driven placement
-----------------------

With the CRC path registered, the worst core path without timing-driven
placement is the segmenter's CRC behind the packet-in FIFO's read logic:

.. code-block:: text

   Startpoint: u_pkt_in_fifo.rd_peer_in_reset$_DFF_PP1_
   Endpoint: u_segmenter.packet_crc[14]$_DFF_P_
                                    -0.48   slack (VIOLATED)

That is 3.7% of the period, inside the 5% that the plan allows at placement,
with 10,424 cells fewer. The global route of the same placement, however,
overflowed the channel's east end:

.. code-block:: text

   met1           1010856        188741           18.67%             3 /  0 / 1004
   met3            663048        177316           26.74%             2 /  0 / 1320
   Total          3130933        621353           19.85%             5 /  1 / 2325

Without timing-driven placement the packet-out FIFO's entries packed more
tightly into the east end of the channel (2,132 of its cells there against
1,416), because its select and write-data nets were left unbuffered during
placement. Timing-driven placement buffers them as it places, and its
placement routed with 27 edges over. Both placements meet the timing rule,
so the choice rests on routing: timing-driven placement is kept.

============================== ============ ============ ========== ========== ================
placement                      core WNS     core TNS     cells      area um2   global route
============================== ============ ============ ========== ========== ================
timing driven                  +0.967 ns    0            53,176     651,913    27 edges over
not timing driven              -0.476 ns    -4.771 ns    42,752     582,491    2,325 edges over
============================== ============ ============ ========== ========== ================

The other clocks met by at least 4.5 ns in both, and scan_clk by 21.5 ns.

Not checked here: hold, propagated clocks and the fast corner. The RAM views
are typical only, so the macro paths are estimates.
