# Pampas-RTR torus router

Pampas-RTR is the router of one node of a 3-D torus. It links the node to its six neighbors (+X, -X, +Y, -Y, +Z, -Z) in rings of up to 64 nodes, and to the host through two injection and two reception ports. Packets of 32 to 256 bytes move as 128-bit flits under virtual cut-through, on four virtual channels a link: two adaptive ones and two dimension-order escape channels that change class at each ring's dateline. Every link checks a CRC on each word and replays lost flits (go-back-N). The design is built in ASAP7 at 850 MHz as six hardened `link_port` partitions and the `torus_router` top, which holds the 8x8 crossbar, the switch allocator, the credit and congestion broadcast, the register port and the PLL.

![link_port partition, routed](runs/link_port_route.png)

The picture shows one `link_port` partition after routing (`make runs/link_port_route.png` draws it): the input buffer's register files in the northern half, the replay buffer's in the southern half, link pins on the south edge.

**The design is not signed off.** The `link_port` partition is: its whole sign-off run gave SIGNOFF PASS on commit `bd9b49c`, and again with the extended bench on commit `e52ded4`. The top is routed, streamed and through a whole sign-off run, which failed: see the table and the open items below.

The RTL is frozen at commit `28228d2`. No RTL file has changed since, through the partition's sign-off and the top's full pass. The frozen partition outline is 58.32 x 116.64 um, 52.0% utilized by the synthesized cells and SRAMs, twice as tall as wide.

![torus_router top, routed](runs/torus_router_route.png)

The picture shows the routed top (`make runs/torus_router_route.png`): the six partitions over the port strip and its buffers along the south edge, the hub in the north strip with the host pins above it, the register and clock logic at the foot of the arm, and the PLL against the east edge.

## Targets and results

Figures come from the runs named in the last column, each recorded under [runs/](runs/runs.rst) with the commit it ran on:

- "partition run" is the partition's whole `signoff run` (SIGNOFF PASS, commit `e52ded4`).
- "top run" is the top's whole run on the layout of commit `778d990` (SIGNOFF FAIL).
- "final top" is the run of the checks named in `runs/07-top-layout.rst` on the layout of commit `aa89a7b`, the flow at the head of this README. DRC, LVS, equivalence, gate-level simulation, crossings, coverage and mutants were not run again on that layout.

| target | limit | measured | run |
|---|---|---|---|
| partition setup at SS with 5% OCV | 0 ps at 1.176 ns | +55 ps (TT +137, FF +184) | partition run |
| partition hold at SS and FF | 0 ps | +17.7 ps SS, +7.6 ps FF | partition run |
| top setup at SS | 0 ps at 1.176 ns | -28.6 ps, 333 link inputs of `u_port_xp`, `u_port_zp` and `u_port_zn` | final top |
| top hold at SS and FF, both modes | 0 ps | +5.6 ps (scan FF), func +11.5 ps FF, +16.3 ps SS | final top |
| flat timing across both levels | 0 ps | setup -37.8 ps (func SS), hold -8.3 ps (scan SS), all on host port paths | flat-timing, final top |
| port throughput, every port and direction | 1 flit a cycle (109 Gb/s) | 1.000 flit a cycle (108.8 Gb/s) | bench, workload |
| header latency without contention | 13 cycles | 12 cycles | bench, latency |
| SLVT share of cells | 28% | partition 0.1%, top 3.7%, all levels 1.3% | check-slvt, final top |
| partition utilization, outline 2:1 | 52% | 52.0% of the synthesized cells and SRAMs in 58.32 x 116.64 um | floorplan check |
| channels between partitions | 12 um | 6.048 um | check-channels |
| static IR drop, partition's share | 1% | 0.91% (6.4 mV), an estimate on the SRAM power figures | partition run |
| static IR drop, top's share | 2% | 1.72% (12.0 mV) at VDD | final top |
| PLL supply drop | 1% | 0.000% (VDDA fed straight from its bumps) | check-vdda, final top |
| PLL halo and keep-out | no cell within 5 um, nothing routed over it | met | check-pll, final top |
| forwarded clocks against their registers | 58.8 ps | host +45.7 ps, links within 25.3 ps at SS; within 23.1 ps at FF | check-forwarded-clocks, final top |
| core tree insertion and skew | 352.8 ps, 58.8 ps | partition 251.7 / 49.7 ps; top 913.5 / 282.5 ps | check-clock-tree, final top |
| coverage, lines and branches | 90% | partition 99.4% / 99.1%, top 98.8% / 98.1% | partition run, top run |
| mutants caught | 85%, 70% in control | partition 100% / 100%, top 96.7% / 90% | partition run, top run |
| cells, all levels | about 174,000 | 179,726 placed (61,844 at the top, 19,647 in each partition), without fill and taps | check-slvt, final top |
| top's own cells | 36,000 ceiling (18,000 planned) | 33,584 synthesized | top run |
| top die | L-shaped | 456.14 x 297.27 um bounding box, 135,600 um2 | top run |

## What is closed and what is open

Closed: the RTL of every unit, frozen; the link protocol and the allocator pipeline model-checked, with the models' counterexamples as bench cases; the self-checking bench (12 runs, all passing); the `link_port` partition signed off; the top routed to GDS. On the top run's layout sign-off found zero DRC markers, a clean LVS, zero router markers, the routed netlist equal to the synthesized one, and passing gate-level simulation, crossings, coverage and mutants; on the final layout zero router markers, IR drop within the top's share and every electrical limit met. DRC, LVS and equivalence were not run again on the final layout.

Open, each listed with its figure in [signoff/pending](signoff/pending):
- setup at SS on 333 link inputs of `u_port_xp`, `u_port_zp` and `u_port_zn`, by up to 28.6 ps: the ECO balances the partition taps before its hold repair, which then pads these inputs, and balancing after the repair did not finish;
- the constraint audit of the top (checks sdc, constrained, exceptions and clocks), stopped after 60 minutes at the default patience; the configuration now allows ten times the base time-out;
- the register check of the synthesized top against its RTL reads 370 allocator registers as different, and a full equivalence proof of the top has not reached an answer;
- flat timing fails on the host ports, whose budgets the flat run counts from the mean over every register, and the top's tree misses the project's insertion and skew targets.

## Using it

The tools the project needs are installed on the build machine: the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD and OpenSTA, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 kit and the OpenROAD flow's platform files are read where they are installed (`FLOW_HOME`, `PDK_ROOT`).

The test command, which CI runs:

    make ci

It runs the lock, design, bench, coverage and mutant checks of both levels, the partition's flow through global and detailed placement, equivalence of the placed partition netlist with the RTL, the early constraint checks of both levels, the floorplan and scan check, the four-state reset check and the self-test of the project's checks. It takes about 20 minutes on 15 cores.

`make signoff` rebuilds both levels to GDS, writes their hand-off views into `build/handoff` (`make handoff`, listed in the integration notes) and runs the whole sign-off and the project's checks. The top's stages are `place-torus_router`, `cts-torus_router`, `grt-torus_router` (global routing), `route-torus_router`, `eco-torus_router` (timing ECO on the routed layout) and `finish-torus_router` (extraction and GDS); each saves its database under `build/torus_router`, and a stage runs again only when the content of its inputs changes. The partition runs at 4 threads and the top at 8, since the router's results follow the thread count.

Other targets: `make synth`, `make route-link_port`, `make flat-timing` (both levels flat, each partition with its own parasitics, in both modes at SS and FF), `make project-checks` (SLVT share, channels, PLL keep-out, VDDA drop, clock trees, forwarded clocks, scan and four-state reset), `make equiv-link_port`, `make equiv-torus_router` and `make model` (the protocol models, outside CI; needs the rumur package).

The documents are in [doc/](doc/): the specification, the interface, the integration notes and the design review.
