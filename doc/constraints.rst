Constraints
===========

``aal5_sar`` is timed in two modes. The functional mode ``func`` times the four
functional clocks with ``test_mode`` low, and the scan shift mode ``shift``
times ``scan_clk`` through all four trees with ``test_mode`` high. Each mode has
its own file in ``constraints/`` (``aal5_sar.func.sdc`` and
``aal5_sar.shift.sdc``), and both read ``aal5_sar.common.sdc`` for the port
drivers and loads, the derates and the slew limit. The same files serve
synthesis, layout and sign-off, at every corner.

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
``clock_tree_built``, the constraints propagate every clock.

Derates and limits
------------------

Cells and nets are derated by 5% early and late, which covers on-chip variation
at each corner. The RAM macros have a typical view only, so their own arcs are
derated by 10%, and every figure that rests on them is an estimate.

The macros' address and mask pins (``addr0``, ``addr1`` and ``wmask0``) carry
a 0.04 ns slew limit, at which their tables end, and which no cell of the
library meets. The layout reads run-time copies of the macro views without that
limit. The constraints hold every net of the design to 0.5 ns, the limit that
the macro views give their other inputs, and so also the address and mask pins.
These pins are listed under ``[[timing.macro_pin]]`` in the sign-off
configuration.

Ports
-----

The budgets are those of the specification. An input delay is the part of the
period that is spent outside the block, counted from the mean clock arrival at
the block's registers (``at_mean_arrival``), so the tree's insertion delay
neither helps nor hurts a port path. Minimum delays are 0 ns, so each port
keeps a hold check against its own clock.

============================== ========= =========== ============ ==========================
ports                          clock     input (ns)  output (ns)  left in the block (in/out)
============================== ========= =========== ============ ==========================
``utp_*``                      cell_clk  9.0         10.0         10.4 / 9.4 ns
``pkt_in_*``, ``pkt_out_*``    pkt_clk   6.5         7.0          9.02 / 8.52 ns
``dma_in_data``                pkt_clk   7.0                      8.52 ns
``dma_out_data``               pkt_clk               7.0          8.52 ns
``csr_*``                      reg_clk   16.0        16.0         22.8 / 22.8 ns
============================== ========= =========== ============ ==========================

The time left is the period less the budget and the setup uncertainty.

Every input is driven by a ``sky130_fd_sc_hd__buf_4``, the receiver or pad
output at the block's edge, and the five clock inputs by a
``sky130_fd_sc_hd__buf_8``, as behind a chip-level clock buffer. Every output
drives 20 fF, which is the input of a ``buf_4`` at the neighbour (about 2.4 fF)
and about 100 um of met3 or met4 between the two. Longer chip-level wires are
repeated at the top and are part of the port budget.

The four resets are asynchronous inputs and have no budget. Each is bounded as
a crossing, below.

Crossings
---------

The functional clocks are asynchronous to each other, and every crossing is
between ``core_clk`` and one of the other three. No crossing is cut. Each clock
pair has one ``set_max_delay -ignore_clock_latency`` and a
``set_false_path -hold``, so every path between the clocks keeps an upper
bound and loses only its meaningless hold check.

The bound is 12.86 ns, one core period, which is the shorter period of every
pair. Two consecutive codes of a Gray pointer leave their register at least one
source period apart, which is never less than 12.86 ns, so a skew between the
bits of less than that lets a synchronizer sample at most one changing bit. The
bound is also well inside the two destination cycles of each synchronizer
(25.7 ns in the core, 40 ns in the cell domain, 32 ns in the packet domain and
80 ns in the register domain).

FIFO words and the register port's held address, write data and read data are
launched by registers that the other domain reads only after a synchronized
pointer, request or acknowledge has passed two destination stages. The same
bound therefore leaves such a word settled for at least one destination period
before it is used. These paths need no exception of their own.

A reset is asserted asynchronously and reaches only the clear pins of the
reset synchronizers, in its own domain and in the peer sides of the FIFOs. It
has the same bound of 12.86 ns, from its port, and no hold check. Its release is
timed within each domain from the synchronizer's last stage.

Shift mode
----------

In ``shift`` every register is clocked by ``scan_clk``, so every port is timed
against it as the tester drives and strobes it. Inputs change between 0 and
10 ns after the mean clock arrival at the registers, and outputs are strobed
10 ns before the next edge. ``scan_en`` is a timed input with the same budget,
because the tester sets it together with the chain inputs. That leaves 38.5 ns
for its buffer tree, which reaches every scan flop and clock gate of the die.
``scan_en`` is not held, so the same constraints also time the capture cycle on
``scan_clk``.

The crossings of ``func`` are ordinary paths in ``shift``. Their launch and
capture registers sit on different trees, and a shift or capture path sees the
difference of the two trees' arrivals as skew. Setup has ample margin at 50 ns.
Hold does not, because a synchronizer's first stage is driven straight from the
other domain's register. The ``scan_clk`` branches are built so that every
register's arrival lies within 0.4 ns of the core tree's mean, so at most
0.8 ns of skew reaches such a path, and the hold repair it needs is counted
under crossings in the hold account. Chains stay inside one domain, so shift
paths themselves see only the skew of one tree.

Exceptions
----------

===== ============================================ ==========================================================
mode  exception                                    reason
===== ============================================ ==========================================================
func  ``set_case_analysis 0 test_mode``            functional operation: the root muxes pass the functional
                                                   clocks and the reset synchronizers are in the reset paths
func  ``set_case_analysis 0 scan_en``              functional operation: every clock gate follows its enable
                                                   and every scan flop loads D
func  ``set_case_analysis 0 scan_in[*]``           the chip holds the chain inputs low outside test mode
func  ``set_max_delay 12.86`` from the four resets asynchronous assertion, bounded to one core period
func  ``set_false_path -hold`` from the resets     asynchronous assertion has no hold relation
func  ``set_max_delay 12.86`` between core_clk and Gray pointers, synchronized levels and qualified words,
      each of cell_clk, pkt_clk and reg_clk,       bounded to the shorter period of the pair
      both ways
func  ``set_false_path -hold`` for the same six    unrelated clocks have no hold relation
      pairs
shift ``set_case_analysis 1 test_mode``            shift: scan_clk on all trees, synchronizers bypassed,
                                                   macros deselected
===== ============================================ ==========================================================

There are no multicycle paths, clock groups or disabled arcs in either mode.
