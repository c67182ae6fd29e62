# Pampas-RTR torus router

Pampas-RTR is the router of one node of a 3-D torus. It links the node to its six neighbors (+X, -X, +Y, -Y, +Z, -Z) in rings of up to 64 nodes, and to the host through two injection and two reception ports. Packets of 32 to 256 bytes move as 128-bit flits under virtual cut-through, on four virtual channels a link: two adaptive ones and two dimension-order escape channels that change class at each ring's dateline. Every link checks a CRC on each word and replays lost flits (go-back-N). The design is built in ASAP7 at 850 MHz as six hardened `link_port` partitions and the `torus_router` top, which holds the 8x8 crossbar, the switch allocator, the credit and congestion broadcast, the register port and the PLL.

![link_port partition, placed](runs/link_port_place.png)

The picture shows one `link_port` partition after detailed placement: the input buffer's register files in the northern half, the replay buffer's in the southern half, link pins on the south edge.

## Targets and results

Figures come from commit `PENDING_COMMIT` and the runs named in the last column; [runs/runs.rst](runs/runs.rst) has the table of runs.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.176 ns | partition placed: WNS +0.035 ns; top: not placed yet | place-link_port |
| hold at SS and FF | 0 ps | not signed off | |
| port throughput, every port and direction | 1 flit a cycle (109 Gb/s) | 1.000 flit a cycle (108.8 Gb/s) | bench, workload |
| header latency without contention | 13 cycles | 12 cycles | bench, latency |
| SLVT share of cells | 28% | partition 7.1% placed, top 3.9% synthesized | synthesis, place-link_port |
| partition utilization, outline 2:1 | 52% | 52.0% of the synthesized area in 58.05 x 116.10 um; 59.8% placed | place-link_port |
| channels between partitions | 12 um | 6 um | floorplan-torus_router |
| cells, all levels | about 174,000 | 119,988 synthesized at NUM_VC 4 | synthesis |
| top's own cells | 18,000 planned | 38,166 synthesized | synthesis |
| static IR drop, core rails | 1% partition, 2% top | not run | |
| PLL supply drop | 1% | not run | |

## What is closed and what is open

Closed: the RTL of every unit, the self-checking testbench (12 of 12 runs pass, 30 of 30 and 20 of 20 mutants caught at the partition level), synthesis of both levels, equivalence of the partition's netlist, the partition's floorplan, scan insertion and placement, and the top's floorplan.

Open: see [signoff/pending](signoff/pending) for each miss with its figure. The design is not signed off.

## Using it

The tools the project needs are installed on the build machine: the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD and OpenSTA, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 kit and the OpenROAD flow's platform files are read where they are installed.

The test command, which CI runs:

    make ci

It runs the lock, design and bench checks of both levels, the partition's flow through global placement and detailed placement, its equivalence with the RTL, the early constraint checks of both levels and the floorplan and scan check. Other targets: `make synth`, `make place-link_port`, `make route-link_port`, `make floorplan-torus_router`, `make model` (the protocol models, outside CI) and `make signoff`.

The documents are in [doc/](doc/): the specification, the interface and the design review.
