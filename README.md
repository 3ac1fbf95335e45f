# aal5_sar

`aal5_sar` is the AAL5 segmentation and reassembly queue manager of a quad
STM-1 ATM-to-packet interworking chip. It reassembles cells from a UTOPIA
Level 2 port into frames on 256 VCs and 16 output queues, and cuts packets from
a packet engine into cells paced by a 64-slot calendar. A 144-bit DMA bus
passes through it in two register stages. The block is built flat in sky130hd
at 77.76 MHz, with six 512x32 and four 256x32 SRAM macros. It is not signed off.

![placed layout](doc/images/placed.png)

## Targets and results

Figures are from the sign-off of the routed layout in `runs/first_signoff.rst`
(RTL freeze at commit 472c425, layout scripts of commit 5fa360a), unless a row
names another run. The SRAM views are typical only, so every timing, power and
IR figure that involves a macro is an estimate. The picture above is the
placed design; `doc/images/routed.png` is the routed layout of the run after
the signed-off one (same floorplan).

| target | limit | measured | status |
|---|---|---|---|
| receive throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| transmit throughput | 48 core cycles a cell | 48.00 | met (bench `workload`) |
| line rate, four STM-1 PHYs | 1.41 M cells/s each way | 1.42 M rx, 1.40 M tx, no loss | met (bench `line_rate`) |
| receive rate at FIFO depth 32 and 56 | 48 cycles a cell | 47.99 at both | met (`make rx-depth`) |
| setup at ss 1.60 V 100 C, OCV 5%, both modes | no negative slack | +0.760 ns (core_clk) | met |
| hold at ss, tt, ff, both modes | no negative slack | +0.080 ns (func, ff) | met |
| skew per domain, SRAM clock pins included | 0.6 ns | 0.41 ns (core, ss) | met (own check) |
| insertion delay | 3.5 ns | 5.25 ns core at ss; 2.85 tt, 1.88 ff | **open** |
| shift arrivals against the core mean | 0.4 ns | 0.19 ns | met (own check) |
| hold buffers and delay cells | 8% of cell area | 1.35% | met (own check) |
| static IR drop per rail | 3% | 0.51% | met |
| slew, capacitance, fanout | Liberty and SDC limits | 29 pins over slew at ss | **open** |
| DRC, LVS, antennas, routing | clean | clean | met |
| cells at synthesis, FIFO_DEPTH 56 | about 36,000 planned | 30,902 (61,000 after layout) | depth 56 is the nearest |
| starting utilization | 45% | 44.97% | met |

## What is open

The design is not signed off. `signoff/pending` lists the misses: 29 pins
over the slew limit, the core clock's insertion delay, and a whole sign-off
run made with `--record` on one layout. The sign-off of `runs/first_signoff.rst`
was one whole run followed by runs of single checks on the same layout after
a net-name fix, so no single run yet gives every figure. RTL freeze is
declared at commit 472c425: later RTL changes need a reason from a report, a
review or a failing test.

The signed-off layout is the third routed run. The committed layout scripts
are those of the fourth (`runs/signoff_timing.rst`), which repairs the
placement again after legalizing; `make signoff` therefore rebuilds that
layout, whose core skew the flow measured at 0.70 ns at ss and which has not
been through a whole sign-off run.

## Building

The project needs the installed `signoff` command, the sky130A kit with its
SRAM macros, OpenROAD, KLayout, Verilator and the four tools that `tools/`
describes (`tools/README.rst` says which tool runs each step).

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: model tests, bench and mutants, the flow to detailed placement, the floorplan check, equivalence and early sign-off |
| `make bench` | all twelve runs of the testbench (`tb/README.rst`) |
| `make model` | the slot-ownership model check (`doc/slot_protocol.rst`), outside CI |
| `make flow` | synthesis to detailed placement |
| `make signoff` | every stage to GDS, then `signoff run signoff/aal5_sar.toml` |

The documents are in `doc/`: the specification, the interface, the floorplan,
the constraints, the design review and the sign-off scripts. Run records are
in `runs/`.
