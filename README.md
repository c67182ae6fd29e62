# Pampas-RTR torus router

Pampas-RTR is the router of one node of a 3-D torus. It links the node to its six neighbors (+X, -X, +Y, -Y, +Z, -Z) in rings of up to 64 nodes, and to the host through two injection and two reception ports. Packets of 32 to 256 bytes move as 128-bit flits under virtual cut-through, on four virtual channels a link: two adaptive ones and two dimension-order escape channels that change class at each ring's dateline. Every link checks a CRC on each word and replays lost flits (go-back-N). The design is built in ASAP7 at 850 MHz as six hardened `link_port` partitions and the `torus_router` top, which holds the 8x8 crossbar, the switch allocator, the credit and congestion broadcast, the register port and the PLL.

![torus_router, routed, partitions merged](runs/torus_router_route.png)

The picture shows the routed router from its merged stream on M4, M6 and the cell outlines (`make runs/torus_router_route.png`): the six partitions along the south edge with their register files, the hub's wiring in the north strip above them, and the PLL in the arm against the east edge.

**The design is not signed off.** The `link_port` partition is: its whole sign-off run gave SIGNOFF PASS at its per-port budgets (commit `1d7fe8d`, layout unchanged through `a6d29ba`). The top is routed with a new clock tree and meets setup and hold in both modes at SS and FF in its sign-off run's timing reports and in flat timing of both levels, but its whole run failed DRC on its M7 straps and did not finish its timing and constraint checks; see the table and the open items below.

The RTL was frozen at commit `28228d2`. One declaration has changed since, at `93e59d8`: `escape_open_q` in the switch allocator takes a descending inner range (`[PORTS][1:0]` for `[PORTS][2]`), with the same element names and logic, because sign-off's register check crossed the bits of the ascending one (`runs/08-clock-tree-and-budgets.rst`). The frozen partition outline is 58.32 x 116.64 um, 52.0% utilized by the synthesized cells and SRAMs, twice as tall as wide.

## Targets and results

Figures come from the runs named in the last column, each recorded under [runs/](runs/runs.rst) with its commit:

- "partition run" is the partition's whole `signoff run` (SIGNOFF PASS) on the layout of `1d7fe8d`.
- "top run" is the top's whole `signoff run` on the layout of `a6d29ba` (SIGNOFF FAIL: DRC, with the timing and constraint checks not finished in the session).
- "final top" is the flow's own timing and the project's checks on that same layout of `a6d29ba`.

| target | limit | measured | run |
|---|---|---|---|
| partition setup at SS with 5% OCV | 0 ps at 1.176 ns | +13.0 ps (TT +102.6, FF +124.2) | partition run |
| partition hold at SS and FF | 0 ps | +18.2 ps SS, +9.4 ps FF | partition run |
| top setup at SS | 0 ps at 1.176 ns | +57.7 ps (TT +241.6, FF +317.2), read from the run's timing reports; the check itself had not finished | top run |
| top hold at SS and FF, both modes | 0 ps | func +40.0 ps SS, +14.9 ps FF; scan +29.3 ps SS, +9.7 ps FF, read from the same reports | top run |
| flat timing across both levels, PLL and management paths included | 0 ps | func setup +31.1 ps, hold +41.1 ps at SS and +13.7 ps at FF; scan hold +27.3 ps SS, +9.6 ps FF; PLL configuration hold +19.5 ps at FF, lock setup 9.5 ns | flat-timing, final top |
| partition port budgets | per group, with margin | eleven groups, 330 to 950 ps latest; every group keeps at least 65.2 ps of setup and 14.6 ps of hold at FF on the routed top | integration notes, final top |
| port throughput, every port and direction | 1 flit a cycle (109 Gb/s) | 1.000 flit a cycle (108.8 Gb/s) | bench, workload |
| header latency without contention | 13 cycles | 12 cycles | bench, latency |
| SLVT share of cells | 28% | partition 0.1%, top 3.1%, all levels 1.2% | check-slvt, final top |
| partition utilization, outline 2:1 | 52% | 52.0% of the synthesized cells and SRAMs in 58.32 x 116.64 um | floorplan check |
| channels between partitions | 12 um | 6.048 um | check-channels |
| static IR drop, partition's share | 1% | 0.91% (6.4 mV), an estimate on the SRAM power figures | partition run |
| static IR drop, top's share | 2% | 0.40% (2.8 mV) at VDD | top run |
| PLL supply drop | 1% | not measured: the VDDA bump pins lie on the PLL's own pins, so no current runs through the net's metal (check-vdda fails) | check-vdda, final top |
| PLL halo and keep-out | no cell within 5 um, nothing routed over it | met | check-pll, final top |
| forwarded clocks against their registers | 58.8 ps | host +8.3 ps, links within 18.1 ps at SS; within 9.6 ps at FF | check-forwarded-clocks, final top |
| top clock insertion, PLL to the latest register | 646.8 ps (55% of the period, derived in the specification) | 650.8 ps | check-clock-tree, final top |
| clock skew over both levels | 58.8 ps | partition alone 38.2 ps (insertion 260.3 ps); both levels 95.8 ps | check-clock-tree, final top |
| scan shift through every chain | 8 chains | partition 8 chains of 561 to 562 flops, top 8 chains of 4,669 to 4,674 flops, no wrong bit | check-scan, final top |
| coverage, lines and branches | 90% | partition 99.4% / 99.1%, top 98.8% / 98.1% | partition run, top run |
| mutants caught | 85%, 70% in control | partition 100% / 100%, top 96.7% / 90% | partition run, top run |
| cells, all levels | about 174,000 | 177,747 placed (62,985 at the top, 19,127 in each partition), without fill and taps | check-slvt, final top |
| top's own cells | 36,000 ceiling (18,000 planned) | 33,654 synthesized | top run |
| top die | L-shaped | 456.14 x 297.27 um bounding box, 135,600 um2 | top run |
| DRC | no class beyond a stock block's | partition 0; top: 161 markers of M7.W.2 (maximum M7 width 640 nm) on its 0.8 um M7 straps | partition run, top run |
| LVS, routing | clean | partition and top clean | partition run, top run |

## What is closed and what is open

Closed: the RTL of every unit; the link protocol and the allocator pipeline model-checked, with the models' counterexamples as bench cases; the self-checking bench (12 runs, all passing); the `link_port` partition signed off at its per-port budgets; the top's clock carried on a shared trunk, its setup and hold met in both modes at SS and FF, flat timing of both levels met, the constraint audit run to its end (87.5 minutes), the register check and the full equivalence proof of the top passing, scan shift simulated through all eight chains of both levels, and the hand-off views of both levels built (`make handoff`, listed in the integration notes).

Open, each listed with its figure in [signoff/pending](signoff/pending):
- DRC at the top: the M7 power straps are 0.8 um wide against the deck's 0.64 um maximum (rule M7.W.2);
- the top's slack, electrical, clocks, sdc, constrained and exceptions checks did not finish in its whole run, whose timing sessions most likely slowed on the functional constraints' lists of shift data pins by clock;
- the top's clock insertion misses its target by 4.0 ps (650.8 ps against 646.8 ps; one routed top met it at 639.2 ps), and the skew over both levels is 95.8 ps against 58.8 ps, which the review of the plan finds beyond any tree of this floorplan;
- the drop on the PLL's supply is not measured: the VDDA bump pins are drawn on the PLL's own pins, so no current runs through the net's metal;
- the review of the changed plan left open the register port's budget against the delayed management tree (K7) and the link ports timed from the mean rather than from the forwarded clocks (K6), see the design review;
- the top's hold buffers (13,129, nearly all on shift paths) and slew repair cells (9,695) are more than a production block would carry;
- reads past the end of arrays in `inject_port` give x in simulation; the equivalence proof treats them as free values.

The top's whole run on the layout of `a6d29ba` passed lock, size, structure, placement, design, bench, crossings, equivalence with the synthesized netlist, coverage, grid, macros, gate-level simulation (24 runs), the register check against the RTL, LVS, power, routing, IR drop and mutants. DRC failed on the top's M7 power straps, which are 0.8 um wide against the deck's 0.64 um maximum; they need narrowing, and the grid has room (VDD drop 0.40%). Its slack, electrical, clocks, sdc, constrained and exceptions checks had not finished when the session ended: each timing session was still writing its per-endpoint record after 70 minutes, most likely because the functional constraints name about 10,400 shift data pins with `-from` a clock (with `-to` alone, before `21cb0e3`, the same sessions took 9 minutes). The timing figures above are read from the reports that those sessions had written. The constraint audit ran to its end on the layout of `aa89a7b` (87.5 minutes), and its finding is fixed (`runs/08-clock-tree-and-budgets.rst`). These runs were made in a build folder of their own from the committed scripts, not as one `make signoff` from a clean checkout; a rebuild of both levels from the head of this README gave the same layouts, byte for byte.

## Using it

The tools the project needs are installed on the build machine: the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD and OpenSTA, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 kit and the OpenROAD flow's platform files are read where they are installed (`FLOW_HOME`, `PDK_ROOT`).

The test command, which CI runs:

    make ci

It runs the lock, design, bench, coverage and mutant checks of both levels, the partition's flow through global and detailed placement, equivalence of the placed partition netlist with the RTL, the early constraint checks of both levels, the floorplan and scan check, the four-state reset check and the self-test of the project's checks. It takes about 20 minutes on 15 cores.

`make signoff` rebuilds both levels to GDS, writes their hand-off views into `build/handoff` (`make handoff`, listed in the integration notes) and runs the whole sign-off and the project's checks. The top's stages are `place-torus_router`, `cts-torus_router`, `grt-torus_router` (global routing), `route-torus_router`, `eco-torus_router` (timing ECO on the routed layout) and `finish-torus_router` (extraction and GDS); each saves its database under `build/torus_router`, and a stage runs again only when the content of its inputs changes. The partition runs at 4 threads and the top at 8, since the router's results follow the thread count.

Other targets: `make synth`, `make route-link_port`, `make flat-timing` (both levels flat, each partition with its own parasitics, in both modes at SS and FF), `make project-checks` (SLVT share, channels, PLL keep-out, VDDA drop, clock trees, forwarded clocks, scan and four-state reset), `make equiv-link_port`, `make equiv-torus_router` and `make model` (the protocol models, outside CI; needs the rumur package).

The documents are in [doc/](doc/): the specification, the interface, the integration notes and the design review.
