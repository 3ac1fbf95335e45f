Sign-off timing of the routed layout
====================================

The first routed layouts, after `Global routing after the clock trees`, were
timed by the sign-off command (``--only slack,electrical,clocks``) on their
final DEF. The flow's own timing of the same layouts, with the same
constraints and the kit's calibre extraction rules, met setup and hold at
every corner in both modes.

First layout
------------

Sign-off agreed on setup (+1.17 ns against the flow's +1.04 ns at the slow
corner) and passed the clock checks, and failed three things:

.. code-block:: text

   fail hold/shift/tt_025C_1v80: -0.14207 ns (at least 0), u_pkt_out_fifo.rd_code[0]$_DFFE_PP0P_/Q to u_pkt_out_fifo.read_pointer_sync.first_stage[0]$_DFF_PP0_/D; 67 of 42057 endpoints miss
   fail slew/func/ss_100C_1v60: 67 pins over; worst wire38529/A 0.8519 ns (at most 0.5)
   fail port_buffers: 57 ports meet logic with no buffer or pad between: pkt_in_bytes[0], ...

The failing holds are shift paths between two trees, from a packet or cell
register to the first stage of a synchronizer in the core. Sign-off's timer
reads each ``clkbuf_16`` of the long ``scan_clk`` branches at about 0.10 ns
at the typical corner, the flow's timer at about 0.21 ns, with the same wire
load (0.10 and 0.11 pF). Stages that drive short wires read alike in both.
The flow therefore balanced the shallow trees' branches to arrivals that
sign-off sees 0.5 ns early. The flow never buffered the packet ports, and its
design repair left long nets behind hold cells over the slew limit.

The clock-tree stage also missed the core trunk's root buffer type and gave
no trunk net its double-width rule.

Fixes
-----

* the branches repeated every 200 um with ``clkbuf_8`` in place of every
  600 um with ``clkbuf_16``
* ``buffer_ports`` before the trees
* repair after routing keeps a fifth of each slew limit in hand
* the trunk rule on every core net that drives only tree cells (316 nets)

Second layout
-------------

.. code-block:: text

   fail hold/shift/tt_025C_1v80: -0.23943 ns (at least 0), u_pkt_in_fifo.gen_entry[19].word[23]$_DFF_P_/Q to u_segmenter.in_data[23]$_DFF_P_/D; 53 of 42057 endpoints miss
   fail hold/shift/ff_n40C_1v95: -0.23732 ns (at least 0), ...; 100 of 42057 endpoints miss
   fail slew/func/ss_100C_1v60: 28 pins over; worst _30878_/S 1.168 ns (at most 0.5), load_slew38537/A 1.168 ns (at most 0.5)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
   PASS  clocks       16 of 16 items passed

Shorter stages brought the two timers closer per stage (0.096 ns against
about 0.12 ns), but a branch now has 16 of them, and the core branch took
three ``clkdlybuf4s50_2`` to match branches that sign-off reads faster.
Crossings in shift still miss hold by up to 0.24 ns. The slew misses are the
``test_mode`` net to the four root multiplexers at the die's edges, which the
functional constraints hold and repair therefore left, and the scan outputs,
which the same constraints hold low, had no buffer.

============================= ============= ============= =========== ==========
layout                        setup ss (ns) hold worst    slew pins   unbuffered
                                            (ns)          over        ports
============================= ============= ============= =========== ==========
first                         +1.174        -0.142        67          57
second                        +2.0          -0.239        28          8
============================= ============= ============= =========== ==========

Third and fourth layouts
------------------------

A margin of 0.3 ns on every shift hold took 9,075 hold cells, 9.6% of the
cell area, over the budget of 8%, and cost the core clock 1.4 ns of setup,
so it was dropped. The ECO's shift pass now puts a ``dlygate4sd1_1`` in front
of the end of each path between two trees with under 0.3 ns of hold, after
the branches are balanced again (224 of them). Design repair also takes the
held nets of ``test_mode`` and ``scan_en``, and the scan outputs get a buffer
each. The fourth layout also repairs the placement's nets again after
legalising, which had moved some of its buffers far from their nets and left
the core clock at -3.14 ns before the trees (+0.024 ns after).

.. code-block:: text

   third:  fail hold/shift/ss_100C_1v60: -0.42534 ns (at least 0), u_csr_port.request$_DFFE_PP0P_/Q to u_csr_port.request_sync.first_stage$_DFF_PP0_/D; 34 of 42057 endpoints miss
   fourth: fail hold/shift/tt_025C_1v80: -0.21079 ns (at least 0), u_rx_fifo.wr_code[4]$_DFFE_PP0P_/Q to u_rx_fifo.write_pointer_sync.first_stage[4]$_DFF_PP0_/D; 65 of 42057 endpoints miss
   fourth: fail hold/shift/ff_n40C_1v95: -0.20884 ns (at least 0), u_csr_port.hold_wdata[24]$_DFF_P_/Q to u_csr_port.access_wdata[24]$_DFF_P_/D; 123 of 42057 endpoints miss
   fourth: fail slew/func/ss_100C_1v60: 25 pins over; worst load_slew37131/A 0.8053 ns (at most 0.5)

In the third layout sign-off put the register tree 1.1 ns ahead of the core
tree in shift at the typical corner, where the flow had them 0.01 ns apart:
the 13 ``clkbuf_8`` stages of its branch and its tree read about 0.08 ns a
stage faster in sign-off. Balancing the branches with the flow's timer cannot
close the crossings while the two timers disagree by that much. A branch for
the core tree of the same length and stages as the others would make the two
timers' errors cancel, and is the next step.

============================= ============= ============= =========== ==========
layout                        setup ss (ns) hold worst    slew pins   unbuffered
                                            (ns)          over        ports
============================= ============= ============= =========== ==========
first                         +1.174        -0.142        67          57
second                        +2.0          -0.239        28          8
third                         +0.760        -0.425        29          0
fourth                        +1.164        -0.211        25          0
============================= ============= ============= =========== ==========

Only the groups slack, electrical and clocks were run, and the clock checks
passed on every layout. Every other check of the sign-off command, the decks
among them, was not run.
