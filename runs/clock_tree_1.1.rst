Core clock tree of release 1.1
==============================

Release 1.0 missed the core insertion limit at the slow corner by a wide
margin: 4.52 ns against 3.5 ns in run ``signoff-2``, from a tree whose floor
had been computed at 3.42 ns. The floor was computed again, term by term from
the kit's tables and its max extraction rules, for every structure that could
lower it (Floorplan, section Core clock tree). That calculation put the
release's own floor at 4.03 ns, not 3.42 ns, because the old figure had taken
met2's table for the trunk wire, and found the lowest floor, 2.89 ns, with
``core_clk`` on the north edge, an inverting root, a clock-inverter trunk and
taps that drive their leaves directly. That structure was built. Every trial
below ran on the placement of the closing run of release 1.0 (commit
``bed3aa2``) with the flow of the day, and the routed figures come from
``checks/clock_tree.py`` on the layout extracted as sign-off extracts it.

Attempts
--------

==== =============================================== ================= ================ ========================================
id   structure                                       tree stage, ss    routed, ss       what failed or was learned
==== =============================================== ================= ================ ========================================
A    one Steiner trunk of ``clkinv_16`` to 107 taps, balanced to 5.85  not routed       ``swapMaster`` refused ``mux2i_4``
     repeaters where a net's wire reached 1.2 mm     ns                                 (output Y, not X), so the root stayed
                                                                                        ``mux2_8`` and the first build ran on the
                                                                                        wrong polarity. Once the cell was
                                                                                        replaced, the shared wire budget made
                                                                                        stages short: 6 trunk cells to a tap.
B    the same trunk, repeaters from the taps up at   balanced to 7.27  not routed       19 trunk cells on the worst path, one at
     0.20 pF a net                                   ns                                 almost every fork.
C    a hub and one repeated path to each of 20       balanced to 4.36  not routed       The hub drove 20 inverter inputs, 0.71 ns
     branch points                                   ns                                 with 0.80 ns of slew.
C2   first cell of each path a ``clkbuf_16``         balanced to 4.36  not routed       Hub 0.28 ns. The tap cells were padded
                                                     ns                                 past the latest leaf, since the last
                                                                                        delay cell drives a tap's large input.
C3   taps padded by what all their leaves need       balanced to 4.00  3.823, skew      The ECO's function pass failed placement
                                                     ns                0.574            (DPL-0036) on three slew buffers.
C4   one ``clkbuf_16`` behind each gate of up to 32  balanced to 3.65  3.412, skew      Placement estimates price the trunk at
     registers, taps padded two fine steps short     ns                0.465            the default width: the far registers came
                                                                                        out earliest, the padded near ones latest.
C5   balance read on trial global routes             balanced to 3.49  3.291 (final),   Before the first leaf tree the clocks were
                                                     ns                skew 0.338       still ideal, so some balancing read wire-
                                                                                        free arrivals.
C6   clocks propagated before balancing              3.26 ns           3.084 (final),   ``core_clk`` still on the south edge.
                                                                       skew 0.276
N1   ``core_clk`` on the north edge                  3.09 ns           2.906 (final),   Sign-off on the trial: 6 slew misses on
                                                                       skew 0.334       tree nets (the root into the hub, two
                                                                                        delay cells into taps), and 865 clock
                                                                                        pins over 0.15 ns of slew at tt.
N2   ``clkinv_8`` hub, ``clkbuf_8`` last delay cell  3.16 ns           2.951, skew      Slew misses gone. Clock pins at tt still
     before a tap                                                      0.333            up to 0.21 ns behind leaves of 32
                                                                                        registers over 300 um.
N3   one clock buffer for each 16 registers of a     3.73 ns           3.470, skew      The gates drove buffers spread over their
     gate, at the group's centre                                       0.359            registers: 373 slew misses at ss.
N4   gates copied for each 16 registers within       3.23 ns           3.066, skew      No limit miss, no clock pin over 0.15 ns
     200 um, group cells of 16 within 150 um, tree                     0.395            at tt, and 19 of sign-off's checks pass.
     builder above 24 registers                                                         The packet tree, built of clock cells
                                                                                        only, put its port registers 0.3 ns after
                                                                                        its mean, and the hand-off model's input
                                                                                        hold at ss missed the flat figure by
                                                                                        0.31 ns against the read-back's 0.25.
N5   clock cells only in the core tree's leaf trees  3.23 ns           3.071, skew      Kept. Packet tree 2.72 to 2.85 ns; the
                                                                       0.377            hand-off read-back passes all 13 views.
==== =============================================== ================= ================ ========================================

The tree-stage figures are the arrival that the leaves were balanced to,
derated, on placement estimates (A to C4) or on trial global routes (C5 on);
the routed figures are the latest core register or macro clock pin without
the derate. C6 and N1 to N5 ran the whole flow to the final layout. The
insertion limit is met from C5 on. Trials A to C6 ran on uncommitted states
of the tree script; N1 is commit 2665183, N2 3bc0eb9, N4 8bf59ea and N5
701b8cc.

The kept tree through the stages
--------------------------------

``checks/clock_tree.py`` on the layout of the closing run (identical to
N5), without derates:

================================ ========= ========= ========= ==============
stage                            ss last   tt last   ff last   skew ss (ns)
                                 (ns)      (ns)      (ns)
================================ ========= ========= ========= ==============
tree stage (``8_cts.def``)       3.334     1.950     1.367     0.396
global route                     3.335     1.951     1.367     0.396
(``10_global_route.def``)
final, extracted                 3.071     1.749     1.173     0.377
================================ ========= ========= ========= ==============

At the tree stage and at global route the check reads the DEF with
placement estimates, since the DEF carries no routes' parasitics, so those
two rows are alike; the balance itself was read on trial global routes in
the tree stage (3.23 ns derated). The limit is met with 0.17 ns at the tree
stage and 0.43 ns routed.

The latest register of the closing layout, ``u_csr_port.access_addr[0]`` at
3.071 ns, sits behind tap 43, whose path runs: root ``mux2i_4`` 0.18 ns, hub
``clkinv_8`` 0.55 ns (28 paths, 0.42 ns of slew), first path cell
``clkbuf_16`` 1.12, ``clkinv_16`` 1.49, branch cell 1.79, tap ``clkbuf_16``
2.13, two ``clkbuf_2`` delay cells 2.52, gate 2.86 and its ``clkbuf_16``
3.07 ns. It is a padded leaf: the unpadded paths to the far corners reach
their registers at about the same time, which is what the balance aims at.

What the routed trace showed
----------------------------

On C4 the path to the far north-east registers ran: root 0.24 ns, hub 0.52,
first path cell 1.03, two inverters 1.42 and 1.77, branch cell 2.23, tap
2.45, gate 2.79, leaf buffer 3.09 ns, and those registers were the earliest
of the tree. Registers near the root sat behind 1.1 ns of delay cells and
arrived at 3.41 ns. The placement estimate had timed each 1.2 mm trunk stage
about 0.1 ns slower than the routed wire, so the balance padded the near
leaves for trunk delay that did not exist. Reading the arrivals on trial
global routes with the trunk's rule took 0.12 ns off the latest arrival, and
propagating the clocks before the first read another 0.21 ns.

Moving the root to the north edge took the farthest core clock pin from
3.65 mm to 2.93 mm round the macros and the latest arrival from 3.08 to
2.91 ns. Sizing the leaves for sign-off's clock-pin slew of 0.15 ns at tt
cost 0.12 ns.

Sign-off's checks ran on two trials with ``--only``, each in a folder of its
own. On N1, structure, equiv, crossings, rtl, parasitics, corners, slack,
constrained, exceptions and sdc passed, and electrical and clocks failed as
the table says. On N4, those and placement, macros, grid, routing, power and
ir passed, 19 in all. Not run on the trials: the DRC and LVS decks, the
bench on the netlists, and the project's scan, reset and hold-account
scripts; the closing run (``runs/release_1.1.rst``) ran them all. The SRAM views
are typical only, so every arrival at a macro clock pin is an estimate.
