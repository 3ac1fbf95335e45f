# aal5_sar

`aal5_sar` is the AAL5 segmentation and reassembly queue manager of a quad
STM-1 ATM-to-packet interworking chip. It reassembles cells from a UTOPIA
Level 2 port into frames on 256 VCs and 16 output queues, and cuts packets from
a packet engine into cells paced by a 64-slot calendar. A 144-bit DMA bus
passes through it in two register stages. The block is built flat in sky130hd
at 77.76 MHz, with six 512x32 and four 256x32 SRAM macros. It is not signed off.

![placed layout](doc/images/placed.png)

## Targets and results

Figures are from the runs named, at the commit given in `runs/runs.csv`. The
SRAM views are typical only, so every timing figure that involves a macro is an
estimate.

| target | limit | measured | run |
|---|---|---|---|
| receive throughput | 48 core cycles a cell | 48.01 | bench `workload`, commit 472c425 |
| transmit throughput | 48 core cycles a cell | 48.00 | bench `workload`, commit 472c425 |
| line rate, four STM-1 PHYs | 1.41 M cells/s each way, no loss | 1,411,765 cells/s | bench `line_rate` |
| setup, ss 1.60 V 100 C, placed | within 5% of each period | core_clk +1.27 ns | `runs/first_placement.rst` |
| cells at synthesis, FIFO_DEPTH 56 | about 36,000 planned | 30,124 | `runs/synthesis.rst` |
| starting utilization | 45% | 44.97% | `runs/first_placement.rst` |
| skew per domain | 0.6 ns | open | |
| insertion delay | 3.5 ns | open | |
| hold cells | 8% of cell area | open | |
| static IR drop | 3% per rail | open | |

## What is open

The RTL, testbench, models, constraints and the flow through detailed
placement are in place. Clock trees, routing, the GDS and the full sign-off
run are open, as are the rows of `signoff/pending`.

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
