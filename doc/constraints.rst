Constraints
===========

``aal5_sar`` is timed in two modes. The functional mode ``func`` times the four
functional clocks with ``test_mode`` low, and the scan shift mode ``shift``
times ``scan_clk`` through all four trees with ``test_mode`` high. Each mode has
its own file in ``constraints/`` (``aal5_sar.func.sdc`` and
``aal5_sar.shift.sdc``), and both read ``aal5_sar.common.sdc`` for the port
drivers and loads, the derates and the slew limit. Synthesis, layout and
sign-off read the same files at every corner.

Clocks
------

Every clock is created on its port. In ``func`` the root multiplexers pass the
functional clocks, and in ``shift`` they pass ``scan_clk`` to every tree. Setup
uncertainty is 3% of the period and hold uncertainty is 50 ps in both modes.

=========== ====== =========== ================= ================
clock       mode   period (ns) setup uncertainty hold uncertainty
=========== ====== =========== ================= ================
core_clk    func   12.86       0.386 ns          0.05 ns
cell_clk    func   20.0        0.60 ns           0.05 ns
pkt_clk     func   16.0        0.48 ns           0.05 ns
reg_clk     func   40.0        1.20 ns           0.05 ns
scan_clk    shift  50.0        1.50 ns           0.05 ns
=========== ====== =========== ================= ================

The clocks are ideal until the tree is built. Once the flow sets
``clock_tree_built``, every clock is propagated.

Derates and limits
------------------

Cells and nets are derated by 5% early and late, which covers on-chip variation
at each corner. The RAM macros have a typical view only, so their own arcs are
derated by 10%, and every figure that rests on them is an estimate.

The macro views limit the slew at the address pins (``addr0``) and at the
mask pins (``wmask0``) to 0.04 ns, where their tables end. No cell of the
library meets that limit. The layout therefore reads run-time copies of the
views without it, and the constraints hold every net of the design, these pins
included, to 0.5 ns, which is the limit that the same views give the macros'
other inputs. The pins are listed under ``[[timing.macro_pin]]`` in the
sign-off configuration. The payload banks' mask pins are tied high and carry
no slew.

Ports
-----

The budgets are those of the specification. An input delay is the part of the
period that is spent outside the block, counted from the mean clock arrival at
the block's registers (``at_mean_arrival``), so the insertion delay of the tree
neither helps nor hurts a port path. Minimum delays are 0 ns, so each port
keeps a hold check against its own clock.

============================== ========= =========== ============ ==================
ports                          clock     input (ns)  output (ns)  left in the block
============================== ========= =========== ============ ==================
``utp_*``                      cell_clk  9.0         10.0         10.4 / 9.4 ns
``pkt_in_*``, ``pkt_out_*``    pkt_clk   6.5         7.0          9.02 / 8.52 ns
``dma_in_data``                pkt_clk   7.0                      8.52 ns
``dma_out_data``               pkt_clk               7.0          8.52 ns
``csr_*``                      reg_clk   16.0        16.0         22.8 / 22.8 ns
============================== ========= =========== ============ ==================

The time left is the period less the budget and the setup uncertainty, for
inputs and outputs in that order.

Every input is driven by a ``sky130_fd_sc_hd__buf_4``, which stands for the
receiver or pad output at the block's edge. The five clock inputs are driven
by a ``sky130_fd_sc_hd__buf_8``, as behind a chip-level clock buffer. Every
output drives 20 fF, the input of a ``buf_4`` at the neighbour (about 2.4 fF)
and about 100 um of met3 or met4 between the two. Longer chip-level wires are
repeated at the top and are part of the port budget.

The four resets are asynchronous inputs in ``func`` and have no budget there.
Each is bounded as a crossing, below.

Crossings
---------

The functional clocks are asynchronous to each other, and every crossing is
between ``core_clk`` and one of the other three. No crossing is cut. Each
direction of each clock pair has one ``set_max_delay -ignore_clock_latency``
and one ``set_false_path -hold``, so every path between the clocks keeps an
upper bound and loses only a hold check that has no meaning between unrelated
clocks.

The bound is 12.86 ns, one core period, which is the shorter period of every
pair. Two consecutive codes of a Gray pointer leave their register at least one
source period apart, and that is never less than 12.86 ns. A skew between the
bits below the bound therefore lets a synchronizer sample at most one changing
bit. The bound is also well inside the two destination cycles of each
synchronizer, which are 25.7 ns in the core, 40 ns in the cell domain, 32 ns
in the packet domain and 80 ns in the register domain.

FIFO words and the register port's held address, write data and read data are
launched by registers that the other domain reads only after a synchronized
pointer, request or acknowledge has passed two destination stages. The same
bound therefore leaves such a word settled for at least one destination period
before it is used, and these paths need no exception of their own.

A reset is asserted asynchronously and reaches only the clear pins of the
reset synchronizers, in its own domain and in the peer sides of the FIFOs. It
has the same bound of 12.86 ns from its port and no hold check. Its release is
timed within each domain from the synchronizer's last stage.

Shift mode
----------

In ``shift`` every register is clocked by ``scan_clk``, so every port is timed
against it as the tester drives and strobes it. Inputs change between 0 and
10 ns after the mean clock arrival at the registers, and outputs are strobed
10 ns before the next edge. This leaves the block 38.5 ns of the 50 ns cycle.
``scan_en`` has the same budget, because the tester sets it together with the
chain inputs, and its buffer tree, which reaches every scan flop and clock gate
of the die, needs a few nanoseconds of it. ``scan_en`` is not held, so the same
constraints also time a capture cycle on ``scan_clk``. The resets are timed
inputs in ``shift`` too, since ``test_mode`` bypasses the synchronizers and the
tester drives the clear pins directly.

The crossings of ``func`` are ordinary paths in ``shift``. Their launch and
capture registers sit on different trees, and such a path sees the difference
of the two trees' arrivals as skew. Setup has ample margin at 50 ns. Hold does
not, because a synchronizer's first stage is driven straight from a register
of the other domain. The ``scan_clk`` branches are built so that every
register's arrival lies within 0.4 ns of the core tree's mean, so at most
0.8 ns of skew reaches such a path, and the hold repair that it needs is
counted under crossings in the hold account. Chains stay inside one domain, so
shift paths themselves see only the skew of one tree.

Exceptions
----------

===== ============================================ ==========================================================
mode  exception                                    reason
===== ============================================ ==========================================================
func  ``set_case_analysis 0 test_mode``            The root muxes pass the functional clocks, and the reset
                                                   synchronizers are in the reset paths.
func  ``set_case_analysis 0 scan_en``              Every clock gate follows its functional enable, and every
                                                   scan flop loads D.
func  ``set_case_analysis 0 scan_in[*]``           The chip holds the chain inputs low outside test mode.
func  ``set_max_delay 12.86`` from the four resets Assertion is asynchronous and is bounded to one core
                                                   period.
func  ``set_false_path -hold`` from the resets     Asynchronous assertion has no hold relation.
func  ``set_max_delay 12.86`` between core_clk and Gray pointers, synchronized levels and qualified words
      each of cell_clk, pkt_clk and reg_clk, both  are bounded to the shorter period of the pair.
      ways
func  ``set_false_path -hold`` for the same six    Unrelated clocks have no hold relation.
      pairs
shift ``set_case_analysis 1 test_mode``            scan_clk drives every tree, the synchronizers are
                                                   bypassed and the macros are deselected.
===== ============================================ ==========================================================

There are no multicycle paths, clock groups or disabled arcs in either mode.
