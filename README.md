# Pampas-RTR torus router

Pampas-RTR is the router of one node of a 3-D torus. It links the node to its six neighbors (+X, -X, +Y, -Y, +Z, -Z) in rings of up to 64 nodes, and to the host through two injection and two reception ports. Packets of 32 to 256 bytes move as 128-bit flits under virtual cut-through, on four virtual channels a link: two adaptive ones and two dimension-order escape channels that change class at each ring's dateline. Every link checks a CRC on each word and replays lost flits (go-back-N). The design is built in ASAP7 at 850 MHz as six hardened `link_port` partitions and the `torus_router` top, which holds the 8x8 crossbar, the switch allocator, the credit and congestion broadcast, the register port and the PLL.

![torus_router, routed, partitions merged](runs/torus_router_route.png)

The picture shows the routed router from its merged stream on M4, M6 and the cell outlines (`make runs/torus_router_route.png`): the six partitions along the south edge with their register files, the hub's wiring in the north strip above them, and the arm with the PLL rising from the strip's east end.

**Release 2.0 is commit `740da83`.** One `make signoff` from a clean checkout of that commit, with `build/` empty (`make signoff SIGNOFF_FLAGS=--record`), rebuilt both levels to GDS and their hand-off views and gave: `link_port` SIGNOFF PASS; `torus_router` SIGNOFF PASS, 28 checks. Of the project's checks, all pass (top floorplan, SLVT share, channels, PLL halo and keep-out, both VDDA checks, forwarded clocks, scan shift through every chain of both levels, four-state reset, the register port's window, the partition's clock tree and the top's clock insertion) except one, which stays open: the skew over both levels (82.7 ps against 58.8 ps). Release 2.0 makes the top smaller and cuts its repair cells at their causes: the arm stands over the strip's east end, so the die's bounding box fell from 135,596 to 113,010 um2; the management clock keeps a short insertion in functional mode, so the ECO's hold cells, which pad the register port, fell from 1,141 to 76 (60 of them behind `reg_*` inputs, against 994); and hold repair uses the kit's delay cells and pads only the ends that miss, while the router's noise cures, which no limit asks for, stay off. The top's placed cells fell from 59,071 to 46,421 and its own power from 19.2 to 17.1 mW. The run and the trials before it are recorded in [runs/12-release-2.0.rst](runs/12-release-2.0.rst), and every figure below comes from it unless its row says otherwise. Release 1.2 (`88c59f9`, [runs/11-release-1.2.rst](runs/11-release-1.2.rst)) stays buildable from its commit.

The RTL was frozen at commit `28228d2`. Two changes have been made since, each with the report that called for it. At `93e59d8`, `escape_open_q` in the switch allocator takes a descending inner range (`[PORTS][1:0]` for `[PORTS][2]`), with the same element names and logic, because sign-off's register check crossed the bits of the ascending one (`runs/08-clock-tree-and-budgets.rst`). At `5dbe961`, `clock_reset` takes the management clock from a clock mux of its own (`u_mgmt_mux`), whose two inputs both take `ref_clk` and whose test input alone the layout delays, so that the management registers meet the core registers in scan without a delayed functional clock (`runs/12-release-2.0.rst`, trials T1 to T3). The frozen partition outline is 58.32 x 116.64 um, 52.0% utilized by the synthesized cells and SRAMs, twice as tall as wide.

## Targets and results

"Release run" is `make signoff` at `740da83` from a clean checkout: sign-off's whole run of each level, then the project's checks (`make project-checks`), on the same routed layouts. Flow figures, cell counts and port-group slacks were read on those same layouts.

| target | limit | measured | run |
|---|---|---|---|
| partition setup at SS with 5% OCV | 0 ps at 1.176 ns | +13.0 ps (TT +102.6, FF +124.2) | release run, `link_port` |
| partition hold at SS and FF | 0 ps | +18.2 ps SS, +9.4 ps FF | release run, `link_port` |
| top setup at SS | 0 ps at 1.176 ns | +41.1 ps (TT +234.1, FF +314.3); scan +491.4 ps | release run, `torus_router` |
| top hold at SS and FF, both modes | 0 ps | func +28.6 ps SS, +9.5 ps FF; scan +20.4 ps SS, +3.2 ps FF | release run, `torus_router` |
| flat timing across both levels, PLL and management paths included | 0 ps | func setup +31.1 ps, hold +24.4 ps at SS and +10.8 ps at FF; scan hold +19.9 ps SS, +5.2 ps FF; PLL configuration hold +10.8 ps at FF, lock setup 9.3 ns | `make flat-timing` in the release clone, after its run |
| partition port budgets | per group, with margin | eleven groups, 330 to 950 ps latest; every group keeps at least 83.3 ps of setup at SS and 18.5 ps of hold at FF on the routed top | `make port-groups` on the release layout, integration notes |
| port throughput, every port and direction | 1 flit a cycle (109 Gb/s) | 1.000 flit a cycle (108.8 Gb/s) | bench, workload |
| header latency without contention | 13 cycles | 12 cycles | bench, latency |
| SLVT share of cells | 28% | partition 0.1%, top 3.2%, all levels 1.0% | release run, check-slvt |
| partition utilization, outline 2:1 | 52% | 52.0% of the synthesized cells and SRAMs in 58.32 x 116.64 um | floorplan check |
| channels between partitions | 12 um | 6.048 um | release run, check-channels |
| static IR drop, partition's share | 1% | 0.91% (6.4 mV), an estimate on the SRAM power figures | release run, `link_port` |
| static IR drop, top's share | 2% | 1.81% (12.6 mV); the partitions' own 0.91% comes on top, within the 3% per rail | release run, `torus_router` |
| PLL supply drop | 1% | 0.34% (2.4 mV) in sign-off's analysis, with 4.0 mA reaching the PLL's pins; 0.58% (4.1 mV) in the project's net check, with 95.5% of the current through the strips' metal (at least 90%) | release run, check-vdda |
| PLL halo and keep-out | no cell within 5 um, nothing routed over it | met | release run, check-pll |
| register port from the `ref_clk` edge at the pin (design review, K7) | inputs may change right after the edge | may change from 48.3 ps before the edge at SS and 16.3 ps before it at FF, with 60 pad cells behind the inputs (994 in release 1.2) | release run, check-reg-port |
| forwarded clocks against their registers | 58.8 ps | host +22.6 ps, links within 17.0 ps at SS; within 12.1 ps at FF | release run, check-forwarded-clocks |
| top clock insertion, PLL to the latest register | 646.8 ps (55% of the period, derived in the specification) | 641.1 ps | release run, check-clock-tree |
| clock skew over both levels | 58.8 ps | partition alone 38.2 ps (insertion 260.3 ps); both levels 82.7 ps | release run, check-clock-tree |
| scan shift through every chain | 8 chains | partition 8 chains of 561 to 562 flops, top 8 chains of 4,669 to 4,674 flops through its own segment and all six partitions, no wrong bit | release run, check-scan |
| coverage, lines and branches | 90% | partition 99.4% / 99.1%, top 98.8% / 98.1% | release run |
| mutants caught | 85%, 70% in control | partition 100% / 100%, top 96.7% / 90% | release run |
| cells, all levels | about 174,000 | 161,183 placed (46,421 at the top, 19,127 in each partition), without fill and taps; 12,650 fewer than release 1.2, all of them repair cells at the top | `make cell-kinds` in the release clone |
| top's own cells | 36,000 ceiling (18,000 planned) | 33,663 synthesized | release run, `torus_router` |
| top's repair cells | fewer than release 1.2's | hold 1,384 (8,566 in release 1.2), electrical 5,237 (10,448), setup 1,914 (2,279) | `make cell-kinds`, `make hold-loads` |
| top's own power | lower than release 1.2's 19.2 mW | 17.1 mW (205.0 mW less 187.9 mW of partitions and PLL) | release run, `torus_router` |
| top die | L-shaped | 380.16 x 297.27 um bounding box, 113,010 um2 (135,596 in release 1.2); the L covers 88,225 um2 | release run, floorplan report |
| DRC | no class beyond a stock block's | partition 0, top 0 (sampled windows, see below) | release run |
| LVS, routing | clean | partition and top clean (metal traced to pins, see below) | release run |

## What is closed and what is open

Closed: the RTL of every unit; the link protocol and the allocator pipeline model-checked, with the models' counterexamples as bench cases; the self-checking bench (12 runs, all passing); both levels' whole sign-off runs in one `make signoff` from a clean checkout, with the top's timing, constraint audit, DRC, LVS, equivalence and register checks; the top's clock carried on a shared trunk within its insertion target; flat timing of both levels met in both modes at SS and FF; scan shift simulated through all eight chains of both levels; the PLL's supply drop in sign-off's analysis and in the project's net check; the register port held from the `ref_clk` edge at its pin with a short management clock; the top's outline cut to the six partitions' length; and the hand-off views of both levels (`make handoff`, listed in the integration notes).

Open. The failing project check is listed with its figure in [signoff/pending](signoff/pending); the rest are weaknesses that no check fails, or limits on what a passing check shows:
- the clock skew over both levels is 82.7 ps against 58.8 ps: three trees were tried (the old spine, the trunk, the trunk with trimmed taps), and the review of the plan (K2) finds the target beyond any tree of this floorplan;
- the review of the changed plan left open the link ports timed from the mean rather than from the forwarded clocks (K6), see the design review;
- three mutants survive at the top, and the bench, which is the specification's, is locked for this release. A better test must: reset the core through `core_rst_n` after traffic has left state in the hub and check that the hub and the partitions return to their reset state (`u_clock_reset.fanout_rst_n` stuck at 1); keep three or more descriptors in one partition's descriptor store at once and check the order in which their packets leave, so that a successor written into every entry in place of one is seen (`link_here` in `u_port_xn.u_vc_request`); and observe, on `u_port_xp` as on the other ports, the cycle in which a head into an empty VC with room is requested at the allocator, so that a head sent through the descriptor store in place of straight to the allocator is seen (`direct_push` in `u_port_xp.u_vc_request`);
- the top's DRC ran on 234 of the die's 1,170 windows and the partition's on 36 of 72, and 350,904 markers at the top lie in rules that stock blocks break too, which sign-off does not judge;
- the partition's register check rests 184 of its 14,468 compare points on 20,000 random cycles (`u_link_rx.drop_mode`, `u_link_rx.expected_seq` and others), not on a proof;
- LVS traces the GDS's metal and vias to the cells' pins and extracts no device, since the kit has no LVS deck, and the top traces the partitions to their pins only;
- the router's own check of the routed top leaves 1,246 markers, all of them pins on the notch's edges against the outline's blockage (also in release 1.2); sign-off's DRC of the merged GDS has no such blockage;
- scan hold at FF is thin: +3.2 ps at the top and +5.2 ps flat, against the flow's scan margin of 3 ps;
- reads past the end of arrays in `inject_port` give x in simulation; the equivalence proof treats them as free values. A reading of the RTL finds them only at indices that the pointers never reach (a 6-deep FIFO with 3-bit pointers that wrap at 5, a 3-deep store with 2-bit pointers).

## Using it

The tools the project needs are installed on the build machine: the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD and OpenSTA, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 kit and the OpenROAD flow's platform files are read where they are installed (`FLOW_HOME`, `PDK_ROOT`).

The test command, which CI runs:

    make ci

It runs the lock, design, bench, coverage and mutant checks of both levels, the partition's flow through global and detailed placement, equivalence of the placed partition netlist with the RTL, the early constraint checks of both levels, the floorplan and scan check, the four-state reset check and the self-test of the project's checks. It takes about 20 minutes on 15 cores.

`make signoff` rebuilds both levels to GDS, writes their hand-off views into `build/handoff` (`make handoff`, listed in the integration notes) and runs the whole sign-off and the project's checks. The top's stages are `place-torus_router`, `cts-torus_router`, `grt-torus_router` (global routing), `route-torus_router`, `eco-torus_router` (timing ECO on the routed layout) and `finish-torus_router` (extraction and GDS); each saves its database under `build/torus_router`, and a stage runs again only when the content of its inputs changes. The partition runs at 4 threads and the top at 8, since the router's results follow the thread count. `make signoff SIGNOFF_FLAGS=--record` also writes the runs' figures to `runs/signoff.csv`, as the release run did. Sign-off marks `lock` not applicable in a checkout that has no copy of the specification's lock beside it, as the release run's was; `make lock` compares it where it is (LOCK PASS at `740da83`).

Other targets: `make synth`, `make route-link_port`, `make flat-timing` (both levels flat, each partition with its own parasitics, in both modes at SS and FF), `make project-checks` (the top's floorplan, SLVT share, channels, PLL keep-out, VDDA drop, clock trees, forwarded clocks, scan, four-state reset and the register port's window, with its self-test on the layout before the ECO), `make cell-kinds` (the top's placed cells by kind at each stage), `make hold-loads` (the top's hold buffers by the loads they feed), `make port-groups` and `make reg-port-window` (reports of the partition port groups' slack and of the register port's window on the routed top), `make bench-probes` (faults put into a copy of the RTL, each of which a bench run must catch, see [tools/README.rst](tools/README.rst)), `make equiv-link_port`, `make equiv-torus_router` and `make model` (the protocol models, outside CI; needs the rumur package).

The documents are in [doc/](doc/): the specification, the interface, the integration notes and the design review.
