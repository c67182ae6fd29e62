# Pampas-RTR torus router

Pampas-RTR is the router of one node of a 3-D torus. It links the node to its six neighbors (+X, -X, +Y, -Y, +Z, -Z) in rings of up to 64 nodes, and to the host through two injection and two reception ports. Packets of 32 to 256 bytes move as 128-bit flits under virtual cut-through, on four virtual channels a link: two adaptive ones and two dimension-order escape channels that change class at each ring's dateline. Every link checks a CRC on each word and replays lost flits (go-back-N). The design is built in ASAP7 at 850 MHz as six hardened `link_port` partitions and the `torus_router` top, which holds the 8x8 crossbar, the switch allocator, the credit and congestion broadcast, the register port and the PLL.

![link_port partition, routed](runs/link_port_route.png)

The picture shows one `link_port` partition after routing (`make runs/link_port_route.png` draws it): the input buffer's register files in the northern half, the replay buffer's in the southern half, link pins on the south edge.

**The design is not signed off.** The `link_port` partition is: its whole sign-off run on commit `bd9b49c` gave SIGNOFF PASS. The top is placed and its clock tree built, but it has not been routed or signed off.

## Targets and results

Figures come from the runs named in the last column, each recorded under [runs/](runs/runs.rst) with the commit it ran on. "sign-off run" is the partition's whole `signoff run`, SIGNOFF PASS on commit `bd9b49c` (runs/05-partition-signoff.rst).

| target | limit | measured | run |
|---|---|---|---|
| partition setup at SS with 5% OCV | 0 ps at 1.176 ns | +55 ps (TT +137, FF +184) | sign-off run |
| partition hold at SS and FF | 0 ps | +17.7 ps SS, +7.6 ps FF | sign-off run |
| top setup at SS | 0 ps at 1.176 ns | placed: +90 ps, 40,681 cells; after the clock tree: -609 ps, not yet repaired | 03-top-placement |
| flat timing across both levels | 0 ps | not run | |
| port throughput, every port and direction | 1 flit a cycle (109 Gb/s) | 1.000 flit a cycle (108.8 Gb/s) | bench, workload |
| header latency without contention | 13 cycles | 12 cycles | bench, latency |
| SLVT share of cells | 28% | partition 0.7% placed, top 4.7% placed | check-slvt, place runs |
| partition utilization, outline 2:1 | 52% | 52.0% of the synthesized cells and SRAMs in 58.32 x 116.64 um | floorplan check |
| channels between partitions | 12 um | 5.994 um | check-channels |
| static IR drop, partition's share | 1% | 0.91% (6.4 mV), an estimate on the SRAM power figures | sign-off run |
| static IR drop, top's share; PLL supply | 2%; 1% | not run | |
| coverage, lines and branches | 90% | partition 99.1% / 98.7%, top 98.6% / 97.9% | sign-off run, coverage |
| mutants caught | 85%, 70% in control | partition 93.3% / 100%, top 90% / 85% | sign-off run, mutants |
| cells, all levels | about 174,000 | 115,275 synthesized, about 133,000 placed (estimate) at NUM_VC 4 | 01-cell-count-and-num-vc |
| top's own cells | 36,000 ceiling (18,000 planned) | 33,591 synthesized | 01-cell-count-and-num-vc |

## What is closed and what is open

Closed: the RTL of every unit; the link protocol and the allocator pipeline model-checked; the self-checking bench (12 runs, all passing); the `link_port` partition signed off (SIGNOFF PASS: timing at every corner and mode, zero DRC markers and router violations, IR drop within its 1% share, gate-level simulation, equivalence, coverage and mutants); the top placed with its scan chains.

Open, each listed with its figure in [signoff/pending](signoff/pending):
- the top's routing (global routing overflows by 22,013 tracks in the hub, so the north strip needs to be taller or the hub wider), GDS and whole sign-off run, and flat timing of both levels;
- the top's IR drop and the PLL supply check, which need that run's voltage files;
- a check that the forwarded core clocks leave within the tree's skew of the port registers;
- the cell count, about 23% below the planned 174,000 at every NUM_VC within the top's ceiling;
- RTL freeze has not been declared.

## Using it

The tools the project needs are installed on the build machine: the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD and OpenSTA, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 kit and the OpenROAD flow's platform files are read where they are installed (`FLOW_HOME`, `PDK_ROOT`).

The test command, which CI runs:

    make ci

It runs the lock, design, bench, coverage and mutant checks of both levels, the partition's flow through global and detailed placement, equivalence of the placed partition netlist with the RTL, the early constraint checks of both levels, the floorplan and scan check, the four-state reset check and the self-test of the project's checks. It takes about 20 minutes on 15 cores.

`make signoff` rebuilds both levels to GDS and runs the whole sign-off and the project's checks. Other targets: `make synth`, `make place-link_port`, `make route-link_port`, `make place-torus_router`, `make project-checks` and `make model` (the protocol models, outside CI; needs the rumur package).

The documents are in [doc/](doc/): the specification, the interface, the integration notes and the design review.
