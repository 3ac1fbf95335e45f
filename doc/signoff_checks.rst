Sign-off checks of the project
==============================

The sign-off command judges function, timing and layout at every corner, but
four targets of ``aal5_sar`` lie outside it: the scan chains must shift, no
control output may be unknown after reset, each clock tree must meet its own
skew and insertion limits, and the hold cells must stay within their area
budget. Each of these has a short script in ``checks/`` with a make target in
``checks/checks.mk``. Every script prints one line, ``CHECK NAME PASS`` or
``CHECK NAME FAIL`` with its figures, and exits non-zero on a failure. A
missing file, a missing section or a line that it cannot read is a failure.
Logs and reports are written to ``build/checks``. Utilization, keep-outs, pin
sides and chain structure are held by ``checks/floorplan_check.py`` (see
:doc:`floorplan`).

=================== ============================ ==========================================
target              script                       limit
=================== ============================ ==========================================
check-scan-shift    scan_shift.py                every chain shifts exactly its length
check-reset-x       reset_x.py                   no control output unknown after reset
check-clock-tree    clock_tree.py                skew 0.6 ns and insertion 3.5 ns per tree,
                                                 shift arrival within 0.4 ns of the core mean
check-hold-account  hold_account.py              hold cells at most 8% of standard-cell area
checks              all four
handoff-check       handoff_check.py             every hand-off view read back
=================== ============================ ==========================================

The simulations and timing sessions use at most ``CHECK_THREADS`` (3)
threads. The tools are called through the variables of ``tools/tools.mk``.

``make signoff`` builds the design from synthesis to the hand-off views, runs
``signoff run signoff/aal5_sar.toml --record``, and then the floorplan check,
the four scripts above on the final layout and netlist, the hand-off read-back
and the cell count. Each step runs even when an earlier one fails, and the
target fails if any did. The clock-tree check and the hold-fix account read
the flow's final parasitics there, which are extracted as sign-off extracts
them. The hand-off views are built before the sign-off command runs, since
the configuration names the labelled hand-off GDS
(``build/handoff/aal5_sar.gds``) as the layout that drc and lvs check.

Scan shift
----------

``checks/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` high and every
reset input high, keeps the functional clocks low and toggles ``scan_clk`` at
50 ns. Each of the eight ``scan_in`` bits is driven from its own 32-bit linear
feedback shift register. The bench reads ``scan_out`` just before each rising
edge and compares it with the bit that entered the chain exactly one chain
length earlier, for at least 256 bits of every chain. A chain that fails is
searched for the shift that does fit, which is then reported.

The chain lengths are counted from ``build/flow/scan_chains.txt``, which the
scan stitch writes. The netlist is the newest of the layout flow (``final.v``,
or else the highest numbered stage), simulated with the kit's cell models and
the behavioural SRAM models of ``tb/models`` in the four-state simulator.
Flip-flops are given a clock-to-output of one time unit, so that a register
whose clock passes more tree buffers than its predecessor's cannot take the new
value in the same time step. ``SCAN_NETLIST`` and ``SCAN_CHAINS`` select other
files.

The check was seen to fail on a copy of ``7_detailed_place.v`` in which the
scan input of position 1001 of chain 3 was connected to the output of
position 999. The bench reported ``chain 3 length 2166 FAILED: scan_out follows
scan_in after 2165 edges``. A chain file that is missing also fails.

Four-state reset
----------------

``checks/reset_x_tb.sv`` holds all four resets asserted for four ``reg_clk``
cycles, releases them and samples the 27 control outputs for 600 core cycles,
through the initialization pass and beyond. An unknown value at any sample is
an error, and so are wrong idle levels after the pass. The run is in the
four-state simulator, on the RTL as ``design.json`` lists it. Given
``RESET_X_NETLIST``, it also runs on that netlist with the kit's cell models.
``RESET_X_RTL_DIR`` replaces the RTL folder, for a changed copy.

The check was seen to fail on a copy of the RTL in which the reset of
``enable_n`` in ``utopia_rx`` was removed. The first of its 602 errors read
``unknown control output in reset: control=x100000000000000``, the unknown bit
being ``utp_rx_enb_n``.

Clock trees
-----------

``checks/clock_tree.tcl`` loads the layout at one corner and in one mode, and
writes the clock arrival at every register and macro clock pin. Skew and
insertion are measured on the tree as built, so the constraints' 5% OCV
derates are set back to 1.0 for this measurement (the sign-off timing counts
them). The corners are ss_100C_1v60 with maximum RC, tt_025C_1v80 with
nominal RC and ff_n40C_1v95 with minimum RC. The SRAM macros have a
typical view only, so their pins' figures are estimates at the other corners.
A routed layout is extracted with the kit's RC rules for the corner. A placed
layout with its trees is timed on wires estimated from the placement, with
the flow's layer RC at every corner, and the report says which was used.
``CLOCK_SPEF_DIR`` names a folder of ``CORNER.spef`` files to read instead.

In ``func``, each domain takes the registers and macro clock pins that its
clock reaches. Insertion is the latest arrival less the arrival at the clock
pin, and skew is the latest less the earliest arrival over all the domain's
sinks, which is stricter than the skew between related registers. In
``shift``, ``scan_clk`` reaches every register and the ``clk0`` pin of every
macro, and its insertion and skew are taken over all of them, from the
``scan_clk`` pin. Each register's ``scan_clk`` arrival is also compared with
the mean over the core tree's registers, the macros being deselected in shift.
Port 1 of each macro has its clock tied low and is not a sink. A timing
session stops when a driver has parasitics for only some of its pins, so
parasitics of another layout fail the check.

================ =============== ===========================================
figure           limit           measured at
================ =============== ===========================================
skew             0.6 ns          each functional tree, and ``scan_clk`` in
                                 shift, every corner
insertion        3.5 ns          each functional tree, and ``scan_clk`` in
                                 shift, every corner
shift arrival    0.4 ns          every register, from the core mean
================ =============== ===========================================

The layout is ``build/flow/final.def``, or else the newest ``*cts*.def`` in
``build/flow``. ``CLOCK_DEF`` selects another. Without either, the check
fails.

The check was seen to fail on a trial tree built from ``7_detailed_place``
with the tree builder's defaults and a skew bound of 0.4 ns. Its core tree
reached 5.886 ns at ss_100C_1v60, and the shallow trees arrived up to 0.760 ns
ahead of the core mean in shift. It also fails on ``8_cts`` (see `Results`_).

Hold-fix account
----------------

``checks/hold_account.tcl`` loads the layout in each mode at each corner and
finds the hold cells. These are the cells that the repair names ``hold``, and
every delay cell (``dlygate``, ``dlymetal``, ``clkdlybuf``), which synthesis
never uses. A cell that drives a clock net belongs to a tree and is left out.
For each hold cell it writes its area, its delay and the worst hold path
through it. For each macro it writes the worst hold slack of the paths from
its read data and of the paths into its other inputs.

The sessions run in OpenROAD itself (``HOLD_TIMER``), one corner and one mode
each, so that the parasitics agree with sign-off. A routed layout is first
extracted in one session per corner, with the corner's calibre rules
(maximum RC at ss_100C_1v60, nominal at tt_025C_1v80, minimum at
ff_n40C_1v95). The kit's technology LEF gives the cut layers no resistance,
so the extraction sets the values that sign-off uses:

====== ==========
cut    resistance
====== ==========
mcon   9.3 ohm
via    4.5 ohm
via2   3.41 ohm
via3   3.41 ohm
via4   0.38 ohm
====== ==========

A placed layout is timed on wires estimated from the placement.
``CLOCK_SPEF_DIR`` names a folder of ``CORNER.spef`` files to read instead.

A cell is needed in a session when the worst hold path through it would miss
hold without the cell's own delay, that is when the path's slack less the
cell's delay is negative. In that session it counts under the cause of that
path. On the layout every hold cell counts once, under its worst-case cause:
the cause of the path with the least slack less delay over the three corners
and both modes. The cause of a path is the first of these that fits:

=============== =================================================================
cause           path
=============== =================================================================
macro pins      starts or ends at an SRAM pin
scan segments   ends at a scan input (SCD) or at ``scan_out``
crossings       ends at a synchronizer's first stage, or joins registers of two
                clock domains (the domain of each register is that of its chain)
other           every other path, port paths included
=============== =================================================================

The check prints three tables:

* the cells and area that each corner and mode needs, by cause, with the
  session's worst hold slack
* every hold cell of the layout by cause, as a share of the standard-cell
  area (without taps, fill and decaps), against a plan of 2% for each cause
  and the budget of 8% for all of them
* for each macro, the worst hold slack at ff_n40C_1v95 over both modes, at
  its read data and at its inputs, and the macro-pin cells whose worst path
  starts or ends at it

The check fails when all hold cells together exceed 8% of the standard-cell
area, and when an extraction or timing session stops. A cause over its plan
is marked but does not fail. The layout is that
of the clock tree check (``HOLD_DEF``).

The check was seen to fail on a layout built for the purpose in
``build/hold_demo``, which is not committed. The flow was run to the repair
after the trees with a copy of the settings that sets ``hold_margin`` to
0.6 ns. The flow's hold repair stopped at 380 cells, short of room in the
rows for more, and the check passed that layout at 0.50%. OpenROAD's
``repair_timing -hold -hold_margin 0.6`` on the same trees, in the
functional mode at ss and ff, then placed 15,514 hold cells, most of them in
front of scan inputs, and the check failed:

.. code-block:: text

   scan segments   13564   135369.8  15.71%   2.0% over
   total           15514   154718.4  17.95%   8.0% over
   CHECK hold_account FAIL 15514 hold cells, 154718.4 um2, 17.95% of 861903 um2 (budget 8%); ...

It also failed on a copy of the trial layout in which every buffer that the
repair had added was made a ``dlygate4sd3_1``, with 9,816 hold cells, 13.03%
of the standard-cell area. ``runs/hold_account.rst`` gives the account of the
reference layout.

Results
-------

On the closing layout of release 1.1 (run ``signoff-3``) every one of these
scripts passes, with the lines that ``runs/release_1.1.rst`` quotes. The
table below is the first run of the scripts, on the layout of an early clock
tree stage (``8_cts``, placed, wires estimated from the placement) and on the
netlist of detailed placement, which was then the newest that the flow wrote.
That stage had no hold repair yet.

================== ======= ===================================================================
check              result  figures
================== ======= ===================================================================
scan shift         pass    8 chains, 13,627 flip-flops: core 2,201, 2,191, 2,187 and 2,197,
                           pkt 1,737 and 1,716, cell 1,310, reg 88 (``7_detailed_place.v``)
scan shift         fail    chains 0 to 5 show nothing at ``scan_out``, on a netlist written
                           from ``8_cts``
four-state reset   pass    27 control outputs known at 601 samples, on the RTL and on both
                           netlists
clock trees        fail    core insertion 5.662 ns at ss_100C_1v60 (3.208 ns at tt), skew at
                           most 0.466 ns; in shift, 5,522 registers not reached by scan_clk,
                           the others within 0.407 ns of the core mean
hold-fix account   pass    no hold cell yet; five delay cells on the scan_clk branches are
                           tree cells and are left out
================== ======= ===================================================================

In ``8_cts``, placement repair has copied the root multiplexers of core_clk and
pkt_clk (``clone_1_u_core_clk_mux_mux_cell`` and
``clone_1_u_pkt_clk_mux_mux_cell``) and connected only their ``A0`` and ``S``
inputs. The registers behind the copies get no clock in shift, which both the
clock tree check and the shift simulation show. Routing, extraction and the
fast-corner hold repair had not been run, so the clock figures rest on placement
estimates, and those at the macro pins on the macros' typical view.

Hand-off read-back
------------------

``make handoff-check`` reads every view that ``make handoff`` wrote back into
a tool that did not write it, and writes ``readback.txt`` into the hand-off
folder, one line a view with ``PASS`` or ``FAIL`` and its figures. It exits
non-zero when any view fails. A view that is missing, and a read that cannot
run or stops on an error, fail. The timing sessions run in OpenROAD
(``HANDOFF_READER``, 4 threads) one after another, and the GDS is read by
KLayout's Python module. Their logs and the one-instance top are kept in
``readback/`` beside the views. The check took about three minutes on the
release 1.0 layout.

================ ================================================ ===============================================
view             read-back                                        fails on
================ ================================================ ===============================================
netlists         ``read_verilog`` and ``link_design`` with the    an error or no link
                 cell and macro views, with and without supplies
SPEF             ``read_spef`` in a session with ``aal5_sar.v``   a warning, or a driver of a loaded net without
                 and the corner's views                           parasitics
SDC              run command by command in an interpreter that    a first line that does not say it was
                 knows only the commands and queries of SDC 2.1,  generated, a sourced file, a procedure, a Tcl
                 then ``read_sdc`` in a session with the netlist  variable or any other command outside SDC, or
                 (``func`` at ss, tt and ff)                      any warning, such as a query that matches
                                                                  nothing
LEF              ``read_lef`` and link of a top whose one         a port of the netlist without a pin
                 instance of ``aal5_sar`` has every port on a
                 top port, at each corner
Liberty          ``read_liberty`` and link of the same top, with  a port without a pin, no power and ground
                 the functional constraints read on it            ``pg_pin``, a clock pin without clock tree
                                                                  latency, no constrained port path, or a port
                                                                  slack more than 0.25 ns from the flat timing
GDS              KLayout                                          a top cell other than ``aal5_sar``, a bounding
                                                                  box other than the LEF outline, labels on a
                                                                  layer that differ in number from its pin
                                                                  shapes or its LEF signal pins, a pin shape
                                                                  missing from datatype 20, a LEF pin without a
                                                                  label or a label of no LEF pin
pin order        read as text against the LEF                     a first line that does not say it was
                                                                  generated, a gap in the order of an edge, or a
                                                                  LEF signal pin not listed on its layer
================ ================================================ ===============================================

An output that drives no load (an unused read port of a macro, the unused
side of a tie cell or an antenna load buffer) has no wire to extract, so the
SPEF check leaves it out and counts it. In each SPEF session the functional
constraints of the hand-off are read with the netlist, and the worst setup and
hold slack from the inputs and to the outputs are taken. The same figures of
the timing model in the one-instance top must lie within 0.25 ns of them at
the same corner. The top reads a copy of the functional constraints without
``set_propagated_clock`` and without the reference pins, which lie inside
the block, because the model's arcs already hold the block's clock latency.
The figures cannot match exactly, because the model's tables are read at the
top's slews and loads, and its clock latency stands in for the mean clock
arrival that the port budgets refer to.

The hand-off constraints must stand alone, because a chip's timer has no
sign-off installation to source. Each file is therefore run first in an empty
Tcl interpreter in which only the SDC commands and object queries exist, each
doing nothing, and ``set`` is allowed only for ``sdc_version``. The first
command that the interpreter cannot run, such as ``source``, ``proc``,
``expr``, ``if`` or a ``$`` variable, fails the view with its line number, as
does argument expansion (``{*}``). The constraints in ``constraints/``, which
sign-off reads, do not pass this check and need not.

The check was seen to fail on a copy of the views in which the pin
``utp_rx_soc`` had been removed from the LEF. Two lines failed, and the check
exited 1::

   lef aal5_sar.lef        FAIL  1 ports without a LEF pin, such as utp_rx_soc
   gds aal5_sar.gds        FAIL  1 labels of no LEF pin, such as ['utp_rx_soc']

It was also seen to fail on a copy of the release 1.0 views
(``build/handoff_sourced``, the other views linked to the originals) in which
the line ``source /opt/signoff/sdc.tcl`` had been added to
``aal5_sar.func.sdc`` after ``set_units``. OpenROAD read that file without a
warning, since the sourced file exists on this machine, but the plain SDC
check stopped at it, and the check exited 1::

   sdc aal5_sar.func.sdc   FAIL  not plain SDC, line 11: invalid command name "source", see ...
   CHECK handoff-readback FAIL (1 of 13 views failed)

On the views themselves the check passes, with ``plain SDC, read_sdc with
the netlist in 3 sessions`` for ``func`` and in one session for ``shift``.

Results on the fourth routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These results come from the views of a copy of the fourth routed layout
(``layout-4``), built without running any layout stage again. Every view
passed.

============ ====== ===================================================================
view         result figures
============ ====== ===================================================================
netlists     pass   567,819 instances with fill and taps, 556 ports (558 with ``VDD``
                    and ``VSS``)
SPEF         pass   62,070 nets at ss, tt and ff, every loaded driver annotated, 799
                    outputs that drive no load
SDC          pass   ``func`` with four clocks, ``shift`` with ``scan_clk``, no warning
LEF          pass   556 ports, 558 pins
Liberty      pass   ss, tt and ff, in the table below
GDS          pass   top cell ``aal5_sar``, 3,164.80 by 2,118.88 um, labels met2 389,
                    met3 167, met5 84
pin order    pass   640 pin shapes: west 94, north 224, east 157, south 165
============ ====== ===================================================================

The model's worst port slack (ns) in the one-instance top, with its difference
from the flat timing in brackets, and the clock tree latency of ``core_clk``
as the model gives it at the smallest input slew:

====== ============ ============== ============== ============== ==============
corner core latency setup, inputs  setup, outputs hold, inputs   hold, outputs
====== ============ ============== ============== ============== ==============
ss     4.87         3.60 (+0.20)   5.04 (-0.03)   1.54 (+0.16)   1.38 (-0.05)
tt     2.59         6.30 (+0.09)   6.72 (-0.03)   0.83 (+0.12)   0.72 (-0.04)
ff     1.69         7.30 (+0.07)   7.37 (-0.01)   0.53 (+0.09)   0.45 (-0.02)
====== ============ ============== ============== ============== ==============

At the inputs the model reads up to 0.20 ns more slack than the flat timing,
so the chip should not count that much of an input's slack as margin. The
macros have a typical view only, so the figures at ss and ff are estimates
where a path or the core tree reaches a macro pin. The check runs no DRC or
LVS itself (sign-off runs them on the labelled GDS), does not route a top to
every pin through the obstructions, and has no model of the shift mode to
read, since none is written.
