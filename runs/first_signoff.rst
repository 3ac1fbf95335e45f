First sign-off
==============

The layout of the third routed run (``runs/signoff_timing.rst``, row
``layout-3`` of ``runs/runs.csv``) was copied to ``build/release`` and signed
off with ``signoff run signoff/aal5_sar.toml -D layout=build/release -D
netlist=build/release/synth.v``. The RTL is that of commit 472c425, the
RTL freeze; the layout scripts are those committed in 5fa360a, and the
crossing list of the configuration came in 1bc1f3a.

The whole run stopped seven checks with a netlist that no reader could load:

.. code-block:: text

   ERROR rtl  yosys exited with 1: final.v:191786: ERROR: Cannot add cell `\scan_clk_cell_0'
   because a signal with the same name was already created

The scan_clk branch buffers and their output nets had the same names (63 of
each). The flow's buffer helper now names the net with a ``_net`` suffix, and
``flow/eco_names.tcl`` renamed the 63 nets of the copied database, names only.
The checks that had stopped (rtl, structure, equiv, power, ir, gatesim,
parasitics), and slack and electrical, were run again with ``--only`` on the
renamed layout, and crossings once more after its entries were listed. The
DEF was renamed while the whole run was still in its deck checks, so drc and
lvs read the renamed names against the same geometry.

Results
-------

============== ============ ========================================================
check          result       figures or failing items
============== ============ ========================================================
lock, design   pass
bench          pass         rx 48.00 and tx 48.00 core cycles a cell (record run)
coverage       pass         lines 100%, branches 99.8%
mutants        pass         three survivors with no visible effect (``tb/README.rst``)
size           pass         30,902 synthesized cells
rtl, equiv     pass         15 of 41,729 points rest on 20,000 random cycles
structure      pass
crossings      pass         12 of 12
gatesim        pass         24 of 24
placement      pass
macros, grid   pass
routing        pass         no router violation
antenna        pass
power          pass         96.6 mW, 71.0 mW of it the SRAMs' stated power
ir             pass         0.51% (9.1 mV)
slack          pass         setup +0.760 ns (func, ss), hold +0.080 ns (func, ff)
clocks         pass
electrical     fail         29 pins over 0.5 ns slew at ss, 24 at tt, 11 at ff
corners        pass
parasitics     pass
sdc, constrained, exceptions pass
drc, lvs       pass         SRAMs are black boxes
goals          pass         after the slope measurement of the bench (48.01 before)
record         open         runs/signoff.csv holds the bench figures only
============== ============ ========================================================

The project's own scripts on the same layout: scan shift through all eight
chains passes, the four-state reset check passes on the RTL and the final
netlist, the hold-fix account is 1.35% of the cell area (crossings 0.30%,
macro pins 0.00%, scan segments 0.03%, other 1.02%), and the clock-tree check
fails on the core tree's insertion delay, 5.25 ns at ss against 3.5 ns, with
skew 0.41 ns.

Shift-mode hold
---------------

The two runs disagree on shift-mode hold, and both figures stand as
printed. The whole run timed the layout before the renaming and reported
shift hold of -0.425 ns at ss, -0.347 ns at tt and -0.254 ns at ff (its
``report.json``). The ``--only`` rerun of slack on the renamed layout
reported +0.442, +0.227 and +0.123 ns, and its worst shift hold paths are the
functional ones (the ``wmask0`` pins of a table RAM at ss), because a path
inside one tree sees the same clock after the root multiplexer in both modes.
Only the renaming changed between the two, so the whole run's shift figures
are taken to have read parasitics that the name clashes had moved onto the
wrong nets; that was not shown net by net. The slack row above, and row
``signoff-1`` of ``runs/runs.csv``, give the rerun's figures; row
``layout-3`` gives the whole run's.

Timing of paths through the SRAMs rests on their typical-only views, so those
figures are estimates. Open: the slew misses, the core insertion delay and a
recorded whole run, all in ``signoff/pending``.
