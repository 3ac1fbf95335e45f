Buffer floor of release 1.3
===========================

Release 1.3 (commit 275c34d) carries 26,109 placement and repair buffers,
176,983 um2, on 13,189 root nets of its final layout. The root net of a buffer
is the net driven by the first cell ahead of it that the repair did not put
in. This record classes every one of them by what it is needed for and gives
the floor, the buffers that the design needs on that placement. It was run by
``make buffer-floor BUFFER_FLOOR_LAYOUT=DIR`` (``checks/buffer_floor.py`` and
``checks/buffer_floor.tcl``), with ``DIR`` the flow build of a clean checkout
of 275c34d after ``make final``. The target reads that build's final DEF and
ss extraction (``parasitics/final_ss.spef``), builds nothing and writes only
into ``build/buffer_floor``. It took 7 minutes at one thread.

The trace finds 26,123 cells with a repair name. The hold repair resized 14
of them to delay cells, which the cell count counts as delay cells, so they
are followed through but not classed. The 26,109 are 20,668 ``rebuffer``,
5,390 ``load_slew`` and 51 ``max_cap`` cells. After detailed placement there
were 4,229 ``load_slew`` cells, and the repairs after the clock tree add the
rest.

Method
------

Two timing sessions at ss (``sky130_fd_sc_hd__ss_100C_1v60``) on the
extraction, one in each mode, list every root net with its driver, the
driver's input on each sink's worst path, each buffer and each sink pin with
its place, pin capacitance, slew, latest arrival and setup and hold slack.
The functional session covers every root net, and the shift session the
high-fanout nets. The functional session also lists 326 unbuffered signal
nets between synthesized cells, up to 60 in each band of routed length, for
the wire model.

Every net without its buffers is modeled on the rectilinear spanning tree of
its pins at their placed locations. The wire has a capacitance per um of that
tree and a resistance per um, and the tree is an RC tree whose runs are split
half to each end. The driver's delay and slew come from the Liberty tables at
the whole load. Each pin adds its Elmore delay, and its slew is the root sum
of squares of the driver's slew and ln 4 times that delay. The clock floor of ``make tree-floor`` fits
R and C by layer to routed clock nets, but a net without its buffers has no
route, so the same kind of fit is made here per um of the spanning tree. C is
fitted by least squares to the extracted wire capacitance of the sample nets,
and R to the timer's delay from each driver's output to its sinks. The
macros' read data pins take their drive and the 0.0276 pF limit from the
typical views, so the nets that they drive are estimates.

=================== ================
wire model          value
=================== ================
C                   0.1896 fF/um
C per pin           0 (fitted below zero and dropped)
R                   1.250 ohm/um
=================== ================

The model is held against the timer on the extraction at the farthest sink
of each sample net, and at every load of the buffered nets as they stand,
each buffer or root driver into its own loads (the stage check). The script
fails when an error is over its bound.

================================================ ============ ========== =========
error                                            measured     mean       bound
================================================ ============ ========== =========
wire delay, 326 nets, 95th percentile            0.006 ns     -0.001 ns
delay from the driver input, 307 nets, 95th pct  0.031 ns     +0.006 ns  0.06 ns
slew at the farthest sink, 95th percentile       0.046 ns     +0.013 ns  0.06 ns
total load of the 127 nets over 100 um           27.9%        +3.1%      40%, mean 10%
stage check, 1,157 loads over 0.3 ns in either   0.086 ns     +0.022 ns  0.06 ns mean
================================================ ============ ========== =========

The delay check takes the 307 nets whose worst path to that sink is also its
latest, since the timer's latest arrival at a sink can come through another
input of the driver (up to 1.8 ns apart). On the buffered nets the largest
slew is 0.420 ns in the timer and 0.504 ns in the model, and 3 loads are over
0.5 ns in the model against none in the timer, so the model errs slightly on
the slow side. Five of the sample nets against the extraction:

=========== ======= ===== ====== ====== ======= ======= ======= ======= ======= =======
net         driver  sinks tree   routed C model C SPEF  delay   delay   slew    slew
                          um     um     pF      pF      model   timer   model   timer
=========== ======= ===== ====== ====== ======= ======= ======= ======= ======= =======
``_08676_`` a22oi_2 1     32.0   30.3   0.0061  0.0055  0.385   0.378   0.286   0.273
``_15527_`` fa_2    1     100.6  100.0  0.0191  0.0236  1.071   1.095   0.233   0.252
``_08574_`` inv_8   12    306.3  299.9  0.0581  0.0521  0.196   0.181   0.232   0.214
``_17575_`` inv_16  1     697.2  701.0  0.1322  0.1249  0.349   0.317   0.222   0.248
``_03347_`` inv_16  3     641.2  661.5  0.1216  0.1249  0.248   0.229   0.218   0.211
=========== ======= ===== ====== ====== ======= ======= ======= ======= ======= =======

Delays are in ns from the driver's input with the 1.05 late derate, slews in
ns. The load of a single long net is off by up to 28% (95th percentile)
because the spanning tree does not know the route, but the mean is within
3%.

Classes
-------

Each root net gets the first class whose rule it meets, in this order:

* High fanout: ``scan_en``, ``test_mode``, the nets of which most sinks are
  register reset pins (``RESET_B``, ``SET_B``) and every net with more than
  100 sink pins. It needs its designed tree, or all its buffers where that
  tree leaves a setup slack under the margin in either mode.
* Timing: the modeled worst setup slack at ss of the net's sinks, with the
  net driven as the slew rule below drives it, is under the flow's setup
  margin of 0.05 ns (``flow/settings.tcl``). It needs all its buffers.
* Slew and capacitance: the net without buffers breaks the 0.5 ns limit of
  the constraints or the driver's ``max_capacitance`` even from the largest
  cell of the driver's family. It needs its designed tree.
* Polarity: some or all sinks take the complement of the driver through the
  repair's inverters. It needs one inverter.
* Neither: the rest, which need no buffer.

A net of the slew rule needs no buffer when the smallest cell of its driver's
family that meets the limits drives it bare. Otherwise the tree is designed
from the driver and from the largest cell of its family, and the one with
fewer buffers is taken. A designed tree cuts the sinks in halves across the
longer side of their box until a buffer at each part's median point drives
it within both limits with 0.5 ns at its own input. Each level uses the
largest buffer (``buf_1`` to ``buf_16``) whose groups the level above can
drive, levels are added until the driver drives the top, and every buffer is
then cut down to the smallest size that still meets the limits. A far single
sink gets repeaters toward the driver, each as far from its load as the limit
allows.

For the timing rule the change at each sink is the modeled delay from the
driver's output less the timer's, plus the change of the driver's own delay
with its new load (both from the same tables, the old load from the
extraction) and of the sink's delay or setup time with its new input slew.
Hold in shift is estimated from the timer's hold slack and the same change,
scaled by the early derate.

A net's needed buffers go to its class, counted as its strongest placed
buffers, and the rest of its buffers to neither.

================================ ======= ========= ========= ========= =======
class                            cells   um2       rebuffer  load_slew max_cap
================================ ======= ========= ========= ========= =======
high fanout                      725     8,267     561       164       0
timing                           122     1,323     94        28        0
slew and capacitance             4,654   57,052    3,445     1,178     31
polarity                         544     3,755     522       22        0
neither                          20,064  106,587   16,046    3,998     20
all                              26,109  176,983   20,668    5,390     51
================================ ======= ========= ========= ========= =======

By root net, against the floor (the designed trees' own cells and area):

================================ ======= ======= ========= ======= =========
class                            nets    placed  um2       floor   floor um2
================================ ======= ======= ========= ======= =========
high fanout                      25      2,975   22,047    725     11,829
timing                           14      122     1,323     122     1,323
slew and capacitance             2,492   10,362  89,176    4,788   51,098
polarity                         544     1,021   6,257     544     3,755
neither                          10,114  11,629  58,181    0       0
all                              13,189  26,109  176,983   6,179   68,004
================================ ======= ======= ========= ======= =========

The floor of release 1.3's placement is 6,179 buffers and inverters, 68,004
um2, against 26,109 placed. On 100 nets the designed tree needs more cells
than the repair placed (134 in all), so the slew class needs 4,788 cells where
4,654 of its placed buffers count as needed. Of the 544 polarity nets, 85 take
the complement at every sink, where a driver of the complementary function
would do without the inverter. The layout no longer holds 195 of the
synthesized inverters.

The floor moves with the wire model and the limit as follows, each case a run
of the report on the same census. With C 30% higher the stage check fails
(mean +0.074 ns against 0.06 ns), so those cases ran with that bound lifted.

====================================================== =======
case                                                   floor
====================================================== =======
as fitted                                              6,179
wire C 30% higher, about the 95th percentile of load   8,265
slew limit 0.4 ns, the fifth in hand of the repair     8,467
wire C 30% higher and slew limit 0.4 ns                11,609
setup margin 0.05 ns plus the model's 0.031 ns         6,179
====================================================== =======

Every case stays under 13,000 buffers, half of what release 1.3 placed. No
net joins the timing class when the margin takes in the model's delay error.

The floor is stated at the constraints' 0.5 ns limit, as the class rule
defines it. The flow's sizing and repair aim at 0.4 ns, and a designed tree
whose worst slew the model puts at 0.50 ns can reach about 0.59 ns in the
timer, since the stage check's 95th percentile error near the limit is
0.086 ns (its bound is on the mean, +0.022 ns against 0.06 ns). The 8,467 of
the 0.4 ns case is therefore the floor that a flow aiming at the 0.4 ns
target can be held to, and 6,179 the lower bound at the limit itself.

High-fanout nets
----------------

=========== ======= ====== =========== ====== ==== ====== ========================================
net         driver  sinks  spread um   placed tree levels designed sizes
=========== ======= ====== =========== ====== ==== ====== ========================================
``scan_en`` port    14,633 3,135x2,091 2,206  539  9      3 buf_2, 8 buf_4, 96 buf_6, 315 buf_8,
                                                          34 buf_12, 83 buf_16
``_01977_`` mux2i_1 1,931  2,702x1,186 398    97   8      3 buf_1, 1 buf_2, 6 buf_4, 5 buf_6,
                                                          51 buf_8, 26 buf_12, 5 buf_16
core_rst_n  port    15     2,021x55    43     9    5      2 buf_1, 2 buf_4, 1 buf_6, 2 buf_8,
                                                          1 buf_12, 1 buf_16
``_03063_`` or2b_2  180    720x792     36     11   3      2 buf_6, 6 buf_8, 2 buf_12, 1 buf_16
``_03070_`` inv_12  156    613x827     32     9    2      3 buf_6, 4 buf_8, 1 buf_12, 1 buf_16
``_08570_`` inv_4   127    433x885     29     5    2      4 buf_12, 1 buf_16
``_03377_`` and2_4  137    756x726     27     6    2      1 buf_8, 1 buf_12, 4 buf_16
``_01710_`` and2_1  122    607x901     25     6    2      1 buf_4, 1 buf_6, 4 buf_12
``_03040_`` or2_2   106    520x827     23     5    2      4 buf_12, 1 buf_16
``_05262_`` mux2_4  148    397x903     22     8    2      1 buf_4, 2 buf_6, 2 buf_8, 3 buf_12
15 others                              134    30          ten resets, ``test_mode`` and four nets
                                                          of over 100 sinks
=========== ======= ====== =========== ====== ==== ====== ========================================

``_01977_`` is the core reset after its test-mode multiplexer. The worst
modeled slew of each designed tree is 0.30 to 0.50 ns, and seven of the small
reset nets need no tree. With the designed trees the worst modeled setup
slack is 0.564 ns in the functional mode (``_01710_``) and 24.755 ns in shift
(``core_rst_n``), so none of these nets needs its placed buffers for setup.
The worst estimated hold slack in shift is -0.029 ns, on ``reg_rst_n`` (3
sinks, 13 placed buffers, a designed tree of 2), so about 0.08 ns of the delay
that its buffers now give would come back as hold cells. The next is 0.293 ns
(``pkt_rst_n``).

``scan_en`` is held at 0 by case analysis in the functional constraints, so
no path check applies to it there. In shift it is timed from the tester
against the 50 ns period of ``scan_clk``:

====================== =========== ===============
``scan_en`` in shift   placed tree designed tree
====================== =========== ===============
setup slack at ss      24.779 ns   29.902 ns
hold slack at ss       1.071 ns    3.799 ns (estimate)
worst slew             0.398 ns    0.500 ns (model)
====================== =========== ===============

Neither shift setup nor shift hold binds ``scan_en``. Only the slew and
capacitance limits set its tree, 539 buffers in 9 levels.

Fixes
-----

The classes call for these changes, in the order of the buffers they take:

* Keep no trial buffer of timing-driven placement where no limit needs it.
  20,064 buffers (106,587 um2) are needed by nothing, 16,046 of them
  ``rebuffer`` cells, and 10,114 nets need none of their buffers.
* Size drivers before buffering. A larger cell of the driver's own family
  frees 4,016 nets of every buffer, and 1,872 of the designed trees assume a
  larger driver.
* Build designed trees for the high-fanout nets. They need 725 buffers where
  the 25 nets carry 2,975, ``scan_en`` 539 of its 2,206 and the core reset 97
  of its 398.
* Design the slew repair's trees by level and size. The 2,492 nets that the
  limits bind carry 10,362 buffers where trees of 4,788 suffice.

Only 14 nets (122 buffers) need their buffers for setup, because the
functional setup slack at ss is over 1 ns.

Not checked
-----------

The floor is a model figure on release 1.3's placement. The designed trees
were not built, placed, routed or timed, and a new placement will move the
sinks and so the floor. Hold at tt and ff without the buffers was not
estimated, nor hold in the functional mode, and the hold repair may need
some of the delay that the buffers now give. A larger driver loads the net
ahead of it, which the floor does not follow. The timing class counts every
placed buffer of its nets, though fewer may do. The polarity class assumes
one inverter a net wherever its sinks see the complement. Nets driven by the
macros rest on their typical views. The check fails, with a ``CHECK
buffer_floor FAIL`` line, on a missing or truncated table, an unparsed line,
a census that disagrees with the trace, a layout without buffers and a wire
model over its bounds.
