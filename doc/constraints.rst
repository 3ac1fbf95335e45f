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
launched by registers whose value the other domain uses only after a
synchronized pointer, request or acknowledge has passed two destination
stages. The register side loads read data at every reg_clk edge while it
waits, and the value it keeps is the one loaded at the edge that takes the
synchronized acknowledge. The same bound therefore leaves every used word
settled for at least one destination period, and these paths need no exception
of their own.

A reset is asserted asynchronously and reaches only the clear pins of reset
synchronizers, in its own domain and in the peer sides of the FIFOs.
core_rst_n also reaches those that clear the copies of core ready in cell_clk
and pkt_clk and the register port's status in reg_clk. A reset has the same
bound of 12.86 ns from its port and no hold check. Its release is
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

The reasons below are also the comments above each line in the constraint
files. Sign-off counted 18 exceptions in the two modes, none without a reason
and none that matches no path, and 956 endpoints that they touch (run
``signoff-1`` in ``runs/runs.csv``).

``func``:

=================================================== ===================================================== ==================================
exception                                           reason                                                what it rests on
=================================================== ===================================================== ==================================
``set_case_analysis 0`` on ``test_mode``            test_mode is low in functional operation, so the root the chip holds ``test_mode`` low
                                                    muxes pass the functional clocks and the reset
                                                    synchronizers are in the reset paths
``set_case_analysis 0`` on ``scan_en``              scan_en is low in functional operation, so every      the chip holds ``scan_en`` low
                                                    clock gate follows its functional enable and every
                                                    scan flop loads D
``set_case_analysis 0`` on ``scan_in[*]``           the chip holds the chain inputs low outside test      the chip holds ``scan_in`` low
                                                    mode, which keeps the scan data pins of the chain
                                                    heads out of functional timing
``set_max_delay 12.86`` from the four resets        the resets are asserted asynchronously and reach only crossings check, reset scheme
                                                    the clear pins of reset synchronizers in their own
                                                    domain and in the peer domains,
                                                    and one core period bounds the wire to the farthest
``set_false_path -hold`` from the four resets       assertion is asynchronous to every clock and has no   crossings check, reset scheme
                                                    hold relation
``set_max_delay 12.86`` from ``cell_clk`` to        the receive FIFO's write pointer and words, the       crossings check, synchronizer and
``core_clk``                                        transmit FIFO's read pointer and flush handshake, and qualified schemes
                                                    PHY room and done, bounded to one core period
``set_max_delay 12.86`` from ``core_clk`` to        the transmit FIFO's write pointer and words, the      crossings check, synchronizer and
``cell_clk``                                        receive FIFO's read pointer and flush handshake, and  qualified schemes
                                                    core ready, bounded to one core period
``set_max_delay 12.86`` from ``pkt_clk`` to         the packet-in FIFO's write pointer and words, and the crossings check, synchronizer and
``core_clk``                                        packet-out FIFO's read pointer and flush handshake,    qualified schemes
                                                    bounded to one core period
``set_max_delay 12.86`` from ``core_clk`` to        the packet-out FIFO's write pointer and words, the    crossings check, synchronizer and
``pkt_clk``                                         packet-in FIFO's read pointer and flush handshake,    qualified schemes
                                                    and core ready, bounded to one core period
``set_max_delay 12.86`` from ``reg_clk`` to         the register request, with address, direction and     crossings check, synchronizer and
``core_clk``                                        write data held while it is high, bounded to one core qualified schemes
                                                    period
``set_max_delay 12.86`` from ``core_clk`` to        the acknowledge, with read data held while it is      crossings check, synchronizer and
``reg_clk``                                         high, core busy and core ready, bounded to one core   qualified schemes
                                                    period
``set_false_path -hold`` for each of the six pairs  hold has no meaning between unrelated clocks          the clocks come from unrelated
                                                                                                          sources (Specification, Clocks
                                                                                                          and resets)
=================================================== ===================================================== ==================================

``shift``:

=================================================== ===================================================== ==================================
exception                                           reason                                                what it rests on
=================================================== ===================================================== ==================================
``set_case_analysis 1`` on ``test_mode``            test_mode is high for the whole of shift, so scan_clk the tester holds ``test_mode`` high
                                                    drives all four trees through the root muxes, the
                                                    reset synchronizers are bypassed and every RAM macro
                                                    is deselected
=================================================== ===================================================== ==================================

Neither mode has a multicycle path, a false path between two points of one
clock, a clock group or a disabled arc, so no exception needs a proof or a
testbench assertion of its own. The bound of 12.86 ns between clocks holds
only where a crossing follows one of the schemes of the specification
(Specification, Crossings). The crossings check of sign-off requires a listed
scheme for every crossing and asynchronous input of the netlist, and finds
that scheme's structure there. It passed with 12 of 12 entries in
``signoff-1``.
The testbench has no assertion on the crossings themselves (for example,
that a Gray pointer changes one bit at a time at its synchronizer).

The three cases on ``test_mode``, ``scan_en`` and ``scan_in`` in ``func``
hold only if the chip ties or drives these pins as stated. The same pins
are timed in ``shift``, where ``scan_en`` and ``scan_in`` are free inputs.
