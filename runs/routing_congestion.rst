Global routing after the clock trees
====================================

The placement of `Placement with 80 um bank gaps` routed with 27 edges over
capacity before the trees. After the trees and the repair that follows them,
on the netlist of 30,912 cells (the transmit header registered once per
cell), the first global route left 1,549 edges over, 1,761 tracks, all
within the reserve of free tracks, and the tightest area at the top of the
gap between banks 3 and 4 (the router's lines are in the tools' log
excerpts, under Global routing). About 900 tracks were short along the channel's east end, horizontally, and
about 750 vertically in the gap between banks 3 and 4. The trees alone added
about a thousand edges: their 2,300 core buffers and 400 mm of clock wire
fill the same places. At the cut x = 2,350 um the channel held 773 nets on
met1 and 511 on met3, against 468 met3 tracks at the kit's reserve of 20%.
Through the gap between banks 3 and 4 ran 258 nets, mostly between the
buffer manager in the manager band and the engines in the channel, and only
131 through the gap between banks 4 and 5.

Fixes tried
-----------

================================================ ========== ============= =========================
change                                           edges over tracks over   where
================================================ ========== ============= =========================
none (reserve 20%, density 0.30)                 1,549      1,761         east end, gap 3-4
no double-width rule on the clock trunk          1,418      1,590         same
clock trunks also on met1 and met2               1,310      1,464         same
FIFO entries held in the columns                 15,481     42,783        east column, channel
channel of 501 um, 55% of met3 to the bus        1,517      2,635         gap 3-4 only
channel of 549 um, gaps of 100 um                2,220      2,480         gap 3-4
+ reserve 5% (met1 15%), padding of one site     4          4             east end of the channel
same at 80 um gaps                               12         12            east end of the channel
+ density 0.25, reserve 10% on met1              1          1             mouth of gap 3-4
+ reserve 5% on met1                             0          0
================================================ ========== ============= =========================

Holding the entries of the transmit cell FIFO and the packet-out FIFO in the
columns next to their readers was tried again and failed as in the first
placement: their read multiplexers stayed near the writers, and every stored
bit crossed the column boundary. A taller channel cleared its east end, but
the manager band then shrank and the gap took more. The north band is nearly
empty in every placement, since the placer draws the register file and the
calendar into the channel, so the channel takes that height and the manager
band keeps half of what is left. The gaps stayed at 80 um: with the reserve
at 5% and the padding they carry their load, and 100 um did not help.

The overflow that remains after each fix lies on gcell edges that are over
by one track and have free tracks, that is, within the reserve. The cut
showed met3 where the met4 straps cross the channel losing about a quarter of
its tracks to the straps' vias down to the rails.

Result
------

With the channel at 549.46 um, a reserve of 5% on every layer, one site of
padding round every cell and a placement density of 0.25, global routing
after the trees and after its own repair is clean:

.. code-block:: text

   global route: 0 gcell edges over capacity before repair
   global route: 0 gcell edges over capacity after repair
   Total          3684110        791502           21.48%             0 /  0 /  0
   detailed route: 0 violations

Detailed routing took 19 s and left no violation of the router's checker.
On the final layout, after the ECO, the sign-off command's routing and
antenna checks pass (``--only routing,antenna``, 7 min 45 s), with 5.45 m of
signal wire. The DRC and LVS decks have not been run on this layout.
