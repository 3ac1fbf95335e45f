Reg tree skew
=============

The reg tree clocks the register port's 88 registers from ``u_reg_clk_mux``.
The tree builder builds it whole, with two clock gates below the root:
``u_csr_port.hold_gate`` (44 registers of the held write) and
``u_csr_port.read_data_gate`` (32 registers of the read data). Twelve
registers hang on no gate: the ``core_status_sync`` stages, ``host_state``,
``csr_ack``, ``request`` and the register reset's synchronizer. At ss the
tree's skew rose from 0.098 ns in release 1.3 to 0.403 ns in release 1.4, and
with it the shift window (0.155 to 0.385 ns) and ``scan_clk``'s skew in shift
(0.302 to 0.569 ns), since in shift the reg tree hangs on the core tree's
branch as it is.

Both layouts were traced with ``make clock-trace``, which now also follows
the earliest clock pins (``TRACE_EARLIEST``) and can trace a flow stage on the
flow's own wires (``TRACE_STAGE``). Release 1.3 was rebuilt from ``275c34d``
and release 1.4 is trial a14, equal to the build of ``1cfaf27``. The table
gives the earliest and latest clock pin of each group at ss, in ns, on
placement estimates (after the tree and after its repair), on global routes,
and extracted (after fill, after the balance stage, and final).

.. code-block:: text

   stage             release 1.3                           release 1.4
                     ungated      hold gate    read gate    ungated      hold gate    read gate
   8_cts_tree        2.128 2.141  2.131 2.135  2.127 2.136  2.270 2.279  2.271 2.275  2.268 2.276
   10_global_route   2.325 2.342  2.261 2.269  2.265 2.314  2.358 2.402  2.295 2.304  2.231 2.295
   12_fill           2.213 2.230  2.189 2.191  2.241 2.286  2.314 2.324  2.271 2.283  2.118 2.238
   12_balance        2.212 2.230  2.188 2.190  2.240 2.283  1.891 2.111  2.272 2.284  2.118 2.238
   final             2.209 2.227  2.187 2.189  2.240 2.285  1.884 2.104  2.276 2.287  2.127 2.247

The tree builder balanced both trees within 0.014 ns on its own wire model,
with gates and ungated registers alike, so it does not balance against the
gates' clock pins, as the release 1.4 record supposed. The routed wires then
spread each tree to about 0.1 ns in release 1.3 and 0.2 ns in release 1.4.
Release 1.4 lost the rest in the balance stage, which took two chain buffers
off the ungated branch:

.. code-block:: text

   balance: reg tree latest 2.324 ns, latest without chain buffers 1.971 ns, 2 chain buffers removed, 2.282 ns as predicted

   release 1.4, 12_fill, earliest ungated register
   u_reg_clk_mux.mux_cell      mux2_2     0.012  0.320
   clkbuf_0__01035_            clkbuf_8   0.320  0.614   <- single load, counted as a chain buffer
   clkbuf_2_0__f__01035_       inv_2      0.615  0.737
   clkbuf_3_0__f__01035_       inv_1      0.737  0.880
   clkbuf_4_0_0__01035_        clkbuf_8   0.880  1.280
   clkbuf_5_1_0__01035_        bufbuf_16  1.286  1.811   <- removed by the balance stage
   clkbuf_6_1__f__01035_       clkbuf_16  1.812  2.081
   clkbuf_leaf_3__01035_       buf_16     2.082  2.270

The stage takes a buffer out when every leaf below it stays within half the
buffer's delay of the tree's floor, which is the latest leaf less all the
chain buffers above it. In release 1.4 the tree builder drove the reg tree's
root net with a single clkbuf_8 (an inv_6 in release 1.3, and inverters
never counted as chain buffers). That buffer sits above every register, so
every leaf's floor lost its 0.294 ns, and the floor fell to 1.971 ns, though
no removal can move a buffer that every register sits below. Against that
floor the 0.53 ns bufbuf_16 above the ungated registers passed the test, and
they ended 0.40 ns before the gated ones. The stage judged only the latest
leaf, so its prediction held (2.282 ns) while the skew rose.

Fix
---

The balance stage no longer removes the other trees' buffers. It sizes
their cells on the extracted routes instead (``flow/balance.tcl``): each step
tries every other size of the same polarity (``balance_buffer_cells`` and
``balance_inverter_cells`` in ``flow/settings.tcl``) on each buffer or
inverter that lies above the latest leaf and not the earliest, or the other
way round, and keeps the size that narrows the tree's spread most, by at
least 3 ps, without making its latest register later or its worst slew
worse. A cell above every register is never tried. The sized cells are
legalised with the rest of the layout locked, and their nets are routed
again.

On release 1.4's routed layout (trial b1, the stage rerun from a14's
``12_fill``, then the ECO stages and the final extraction):

.. code-block:: text

   balance: pkt tree spread 0.156 to 0.099 ns, latest 2.278 to 2.268 ns, 4 cells sized
   balance: reg tree spread 0.206 to 0.045 ns, latest 2.324 to 2.248 ns, 6 cells sized

   CHECK clock_tree PASS worst skew 0.337 ns, insertion 2.741 ns, shift arrival 0.184 ns from the core mean,
     scan_clk insertion 3.240 ns, skew 0.337 ns, clock-pin slew 134.8 ps at tt (clock gates 128.3 ps) (final.def)

=============================== =========== ========
figure at ss                    release 1.4 trial b1
=============================== =========== ========
reg tree skew                   0.403 ns    0.062 ns
packet tree skew                0.150 ns    0.098 ns
``scan_clk`` skew in shift      0.569 ns    0.337 ns
shift window                    0.385 ns    0.184 ns
core insertion                  2.741 ns    2.741 ns
``scan_clk`` insertion in shift 3.240 ns    3.240 ns
=============================== =========== ========

The shift window and ``scan_clk``'s skew are now the core tree's own spread
in shift (-0.153 to +0.184 ns about its mean).

The packet tree with the spare cells
------------------------------------

The spare cells (``runs/spare_cells.rst``) move the placement a little, and
the tree builder then built the packet tree one level deeper. On trial b4
(every change of this release but the one below) the packet tree's latest
register came at 2.524 ns at ss (2.277 ns in release 1.4), its registers in
shift 0.169 to 0.293 ns after the core tree's mean, and the shift window,
``scan_clk``'s skew and insertion rose to 0.293, 0.443 and 3.340 ns. The
shift ECO could not help, since it only adds delay cells in front of an early
tree's root or takes back its own. The new level is two ``buf_12`` right
below the last cell that every packet register shares:

.. code-block:: text

   b4, 8_cts_tree, latest packet register
   u_pkt_clk_mux.mux_cell      mux2_8     0.024  0.312
   clkbuf_0__00942_            inv_8      0.313  0.432
   clkbuf_2_0_0__00942_        clkinv_16  0.436  0.559
   clkbuf_3_0_0__00942_        inv_16     0.563  0.673   <- shared by all 3,453 registers
   clkbuf_4_1_0__00942_        buf_12     0.677  0.965   <- with clkbuf_4_0_0__00942_, the level below it
   clkbuf_5_1__f__00942_       clkinv_16  0.968  1.112

Three attempts were made, each on b4's layout:

======= =============================================== ==========================================
attempt change                                          result
======= =============================================== ==========================================
1       the tree's cells above a tenth or more of its   nothing taken: at their loads the buf_12
        registers, and the level below the shared cell, are the fastest cells of their polarity
        sized for speed in the shift ECO                (clkbuf_16 0.056 ns slower, buf_16 0.004)
2       the other trees built from the clock cells      packet tree 2.455 to 2.551 ns at the tree
        alone, as the core tree's leaf trees are        stage (2.364 to 2.419 on b4): dropped
        (trial b5, tree stage only)
3       a level of buffers that every register passes,  packet shift mean 3.437 -> 3.280 ns
        right below the shared cell, taken out when the against the core tree's 3.200 ns, spread
        tree is late in shift by more than half their   0.130 -> 0.133 ns (trial b6, from b4's
        delay                                           ``12_balance``)
======= =============================================== ==========================================

The third is kept (``drop_tree_level`` in ``flow/common.tcl``). It runs
wherever the scan branches are balanced: at the tree stage on placement
estimates, and in the shift ECO on the extracted routes. On trial b7 it took
the two ``buf_12`` out at the tree stage, and the shift ECO then found every
tree within 0.090 ns of the core tree's mean.

The design review found the cost: with the level gone, the shared ``inv_16``
drove three ``clkinv_16`` over about 1.1 mm, at 0.461 ns of slew at ss
(0.291 ns at tt), the slowest clock-cell input on the layout (0.390 ns in
release 1.4). Since trial b10 each buffer of the level is replaced by a copy
of the shared cell at the buffer's place, driven from the shared cell's
input, and the shared cell goes. Each copy drives only its buffer's old load,
so the stage count falls by one without the long net: on b10's placement
estimates the copies' loads see 0.217 ns at ss and the packet tree's shift
mean lands 0.009 ns from the core tree's. The size step of the first attempt
never acted and was dropped.

On b10 the shift window then came to 0.205 ns, set by the core tree's own
latest registers, 0.205 ns after its mean. Every one of the core registers
within 0.08 ns of the latest sat behind a delay cell that the balance stage
had swapped to ``clkbuf_1``, which is about 0.045 ns slower than the
``clkbuf_2`` it replaces. Since trial b11 a delay cell above a register
within 0.1 ns of the core tree's latest keeps ``clkbuf_2``
(``core_pad_swap_slack``):

.. code-block:: text

   scan_clk branch pkt cells added (-removed): 5 (-clkbuf_3_0_0__00942_ -clkbuf_4_0_0__00942_
     +clkbuf_4_0_0__00942__lift -clkbuf_4_1_0__00942_ +clkbuf_4_1_0__00942__lift)
   balance: reg tree spread 0.119 to 0.033 ns, latest 2.244 to 2.234 ns, 4 cells sized
   balance: 1208 delay cells swapped to sky130_fd_sc_hd__clkbuf_1, 87 kept above registers within 0.100 ns
     of the latest (2.718 ns)
   CHECK clock_tree PASS worst skew 0.314 ns, insertion 2.717 ns, shift arrival 0.184 ns from the core mean,
     scan_clk insertion 3.237 ns, skew 0.314 ns, clock-pin slew 139.4 ps at tt (clock gates 188.4 ps) (final.def)

=============================== =========== ======== ======== ======== ======== ========
figure at ss                    release 1.4 b1       b4       b7       b10      b11
=============================== =========== ======== ======== ======== ======== ========
reg tree skew                   0.403 ns    0.062    0.050    0.054    0.038    0.038
packet tree skew                0.150 ns    0.098    0.124    0.126    0.123    0.123
cell tree skew                  0.043 ns    0.043    0.055    0.056    0.055    0.055
core tree skew                  0.338 ns    0.337    0.329    0.337    0.336    0.314
packet tree insertion           2.277 ns    2.271    2.524    2.369    2.354    2.354
core insertion                  2.741 ns    2.741    2.715    2.717    2.740    2.717
``scan_clk`` skew in shift      0.569 ns    0.337    0.443    0.337    0.336    0.314
shift window                    0.385 ns    0.184    0.293    0.183    0.205    0.184
``scan_clk`` insertion in shift 3.240 ns    3.240    3.340    3.218    3.259    3.237
clock-pin slew at tt            135.1 ps    134.8    139.3    139.5    139.3    139.4
clock gates' clock-pin slew, tt 128.3 ps    128.3    207.7    189.6    188.4    188.4
=============================== =========== ======== ======== ======== ======== ========

Trial b1 is release 1.4's routed layout with the new balance stage, b4 adds
the spare cells and the new ECO, b7 the plain level removal, b10 the copies
and b11 the kept delay cells. Three figures stay worse than release 1.4's
with the spares in: the packet tree's insertion (2.354 against 2.277 ns), the
cell tree's skew (0.055 against 0.043 ns) and the worst register clock pin
(139.4 against 135.1 ps at tt, limit 150 ps), in ``u_pkt_out_fifo.gen_entry[39]``
behind a core gate copy that drives its registers itself, a net that the
spares' placement made longer. The clock gate with the slowest clock pin is
``u_csr_port.read_data_gate``, 958 um from the ``clkinv_8`` that the tree
builder gave it, at 188.4 ps (the limit covers registers and macros). A pass
that sized such a driver took no size on b10: every larger one slows the
``inv_2`` net ahead of it past 0.2 ns at ss. It was dropped.

Not checked
-----------

The traces of release 1.3 come from its rebuild on this machine, read with
this release's constraints, which are release 1.3's. The trials b1 to b11
were judged by the flow's reports and ``make check-clock-tree``; sign-off ran
on b7 (slack, clocks, electrical, structure, crossings, constrained,
placement, routing, antenna and power) and on the closing layout only. The
effect of the copies on the packet tree's hold in the functional mode was
read from the flow's final report (+0.325 ns at ss, +0.053 ns at ff on b11),
not traced.
