# Pampas-RTR torus router

Pampas-RTR is the router of one node of a 3-D torus. It links the node to its six neighbors (+X, -X, +Y, -Y, +Z, -Z) in rings of up to 64 nodes, and to the host through two injection and two reception ports. Packets of 32 to 256 bytes move as 128-bit flits under virtual cut-through, on four virtual channels a link: two adaptive ones and two dimension-order escape channels that change class at each ring's dateline. Every link checks a CRC on each word and replays lost flits (go-back-N). The design is built in ASAP7 at 850 MHz as six hardened `link_port` partitions and the `torus_router` top, which holds the 8x8 crossbar, the switch allocator, the credit and congestion broadcast, the register port and the PLL.

![torus_router, routed, partitions merged](runs/torus_router_route.png)

The picture shows the routed router from its merged stream on M4, M6 and the cell outlines (`make runs/torus_router_route.png`): the six partitions along the south edge with their register files, the hub's wiring in the north strip above them, and the arm with the PLL rising from the strip's east end.

**Release 2.2 is commit `73144d1`.** It is release 2.1's block after ECO 1, a metal-only change on the spare cells of the routed top: a write to `LINK_ERRORS` or `RECEIVE_POISON` restarts the counters with the event of its own cycle, and `STATUS[2]` holds a lost lock until software clears it (interface document, register port). One `make signoff` from a clean checkout of that commit beside the specification's lock, with `build/` empty (`make signoff SIGNOFF_FLAGS=--record`), rebuilt both levels, release 2.1's routed top and ECO 1 to GDS with their hand-off views in 58 minutes and gave: `link_port` SIGNOFF PASS, 29 checks; `torus_router` (release 2.1's top) SIGNOFF PASS, 30 checks; `torus_router_eco1` (the top after ECO 1) SIGNOFF PASS, 31 checks, `frozen` among them with no cell added, removed, moved or resized, and the lock at every level. The project's checks pass on both tops except one, which stays open: the skew over both levels (86.1 ps against 58.8 ps). The crosstalk report finds both modes met with switching neighbours on both tops, the ECO's with +12.2 ps of setup at SS where release 2.1 keeps +33.2 ps. Release 2.2 also moves the bench's fault probes into sign-off's own `faults` check. The run, the ECO's trials and what the change used and cost are recorded in [runs/14-release-2.2.rst](runs/14-release-2.2.rst), and every figure below comes from it unless its row says otherwise. Release 2.1 (`3294185`, [runs/13-release-2.1.rst](runs/13-release-2.1.rst)) is rebuilt by the same commit as ECO 1's start.

The RTL was frozen at commit `28228d2`. Two changes have been made since, each with the report that called for it. At `93e59d8`, `escape_open_q` in the switch allocator takes a descending inner range (`[PORTS][1:0]` for `[PORTS][2]`), with the same element names and logic, because sign-off's register check crossed the bits of the ascending one (`runs/08-clock-tree-and-budgets.rst`). At `5dbe961`, `clock_reset` takes the management clock from a clock mux of its own (`u_mgmt_mux`), whose two inputs both take `ref_clk` and whose test input alone the layout delays, so that the management registers meet the core registers in scan without a delayed functional clock (`runs/12-release-2.0.rst`, trials T1 to T3). ECO 1 leaves `rtl/` and `tb/` as they are: its RTL and tests are the patches in `eco/`, which `make eco1-sources` applies to a copy under `build/eco1/src`. The frozen partition outline is 58.32 x 116.64 um, 52.0% utilized by the synthesized cells and SRAMs, twice as tall as wide.

## Targets and results

"Release run" is `make signoff` at `73144d1` from a clean checkout: sign-off's whole run of each level and of ECO 1's configuration, then the project's checks and the crosstalk report of both tops (`make project-checks`, `make eco1-checks`), on the same routed layouts. Release 2.1's layouts came out as in its own release run, so its figures are unchanged. Flow figures, cell counts and port-group slacks were read on those same layouts; the port-group and hold-load figures are release 2.1's run's (`3294185`), on the identical layout.

| target | limit | measured | run |
|---|---|---|---|
| partition setup at SS with 5% OCV | 0 ps at 1.176 ns | +32.6 ps (TT +99.7, FF +122.3) | release run, `link_port` |
| partition hold at SS and FF | 0 ps | +20.8 ps SS, +8.9 ps FF (+9.4 ps in release 2.0, whose layout had no spares) | release run, `link_port` |
| top setup at SS | 0 ps at 1.176 ns | +47.4 ps (TT +214.0, FF +299.2); scan +506.6 ps | release run, `torus_router` |
| top hold at SS and FF, both modes | 0 ps | func +41.8 ps SS, +15.2 ps FF; scan +23.1 ps SS, +4.8 ps FF | release run, `torus_router` |
| flat timing across both levels, PLL and management paths included | 0 ps | func setup +43.5 ps, hold +41.8 ps at SS and +15.1 ps at FF; scan hold +19.3 ps SS, +6.5 ps FF; PLL configuration hold +24.3 ps at FF, lock setup 9.24 ns | `make flat-timing` in the release clone, after its run |
| partition port budgets | per group, with margin | eleven groups, 330 to 950 ps latest; every group keeps at least 33.2 ps of setup at SS and 16.2 ps of hold at FF on the routed top, both on link inputs (margins 22 and 8 ps there, 20 and 10 ps elsewhere) | `make port-groups` in the release clone, integration notes |
| port throughput, every port and direction | 1 flit a cycle (109 Gb/s) | 1.000 flit a cycle (108.8 Gb/s) | bench, workload |
| header latency without contention | 13 cycles | 12 cycles | bench, latency |
| SLVT share of cells | 28% | partition 0.2%, top 7.3%, all levels 2.4% | release run, check-slvt |
| partition utilization, outline 2:1 | 52% | 52.0% of the synthesized cells and SRAMs in 58.32 x 116.64 um | floorplan check |
| channels between partitions | 12 um | 6.048 um | release run, check-channels |
| static IR drop, partition's share | 1% | 0.91% (6.4 mV), an estimate on the SRAM power figures | release run, `link_port` |
| static IR drop, top's share | 2% | 1.81% (12.7 mV); the partitions' own 0.91% comes on top, within the 3% per rail | release run, `torus_router` |
| PLL supply drop | 1% | 0.34% (2.4 mV) in sign-off's analysis, with 4.0 mA reaching the PLL's pins; 0.58% (4.1 mV) in the project's net check, with 95.5% of the current through the strips' metal (at least 90%) | release run, check-vdda |
| PLL halo and keep-out | no cell within 5 um, nothing routed over it | met | release run, check-pll |
| register port from the `ref_clk` edge at the pin (design review, K7) | inputs may change right after the edge | may change from 50.3 ps before the edge at SS and 17.6 ps before it at FF | release run, check-reg-port |
| forwarded clocks against their registers | 58.8 ps | host +5.9 ps, links within 8.5 ps at SS; within 8.6 ps at FF | release run, check-forwarded-clocks |
| top clock insertion, PLL to the latest register | 646.8 ps (55% of the period, derived in the specification) | 622.7 ps | release run, check-clock-tree |
| clock skew over both levels | 58.8 ps | partition alone 38.9 ps (insertion 256.4 ps); both levels 86.1 ps (82.7 ps in release 2.0) | release run, check-clock-tree |
| scan shift through every chain | 8 chains | partition 8 chains of 561 to 562 flops, top 8 chains of 4,669 to 4,674 flops through its own segment and all six partitions, no wrong bit; spare flops (18 and 80) stay outside the chains | release run, check-scan |
| coverage, lines and branches | 90% | partition 99.4% / 99.1%, top 98.8% / 98.1% | release run |
| mutants caught, at the default draw and at seeds 2 and 3 | 85%, 70% in control | partition 100% / 100%, 93.3% / 95%, 96.7% / 95%; top 96.7% / 100%, 90% / 90%, 90% / 95%; ECO 1's patched copy 96.7% / 100%, 90% / 90%, 90% / 95% | release run; `--only mutants --seed N` at `3294185`, and on ECO 1's copy at `e651ca2` |
| cells, all levels | about 174,000 | 165,751 placed with spares (50,407 at the top, 19,224 in each partition), 163,683 without the 1,068 spare cells; without fill and taps | `make cell-kinds` in the release clone |
| top's own cells | 36,000 ceiling (18,000 planned) | 33,663 synthesized | release run, `torus_router` |
| top's repair cells | fewer than release 1.2's | hold 3,260 (8,566 in release 1.2, 1,384 in release 2.0), electrical 5,137 (10,448, 5,237), setup 3,209 (2,279, 1,914); repair now counts crosstalk | `make cell-kinds`, `make hold-loads` |
| top's own power | lower than release 1.2's 19.2 mW | 17.4 mW (206.0 mW less 188.6 mW of partitions and PLL); 17.1 mW in release 2.0 | release run, `torus_router` |
| top die | L-shaped | 380.16 x 297.27 um bounding box, 113,010 um2 (135,596 in release 1.2); the L covers 88,225 um2 | release run, floorplan report |
| DRC | no class beyond a stock block's | partition 0, top 0 (sampled windows, see below) | release run |
| crosstalk, setup at SS and hold at FF in both modes | not negative with switching neighbours | func setup +51.2 ps without, +33.2 ps with; func hold +15.1 / +9.1 ps; scan setup +440.4 / +417.7 ps; scan hold +6.5 / +5.1 ps | `make crosstalk` in the release run |
| clock trunk, taps and reset trees | a non-default rule on each | every one of the 20 trunk and tap nets and 173 reset-tree nets has one: the tree builder's own on 7 trunk nets, double spacing on the rest | `make crosstalk` in the release run |
| spare cells | about 1 to 2% of each level's placed cells | partition 18 groups, 198 cells (1.0%); top 80 groups, 880 cells (1.7%); 11 cells a group on a 22.5 um grid | release run, floorplan and hand-off reports |
| router's own check of the routed top | no marker | 0 after detailed routing and after the ECO (1,246 in release 2.0) | release run, route and ECO logs |
| LVS, routing | clean | partition and top clean (metal traced to pins, see below) | release run |
| ECO 1: sign-off of the changed top | SIGNOFF PASS with the same limits | PASS, 31 checks; setup +47.9 ps at SS (scan +506.6); hold func +41.8 / +15.2 ps, scan +23.1 / +4.8 ps at SS / FF; power 206.0 mW | release run, `torus_router_eco1` |
| ECO 1: metal only | no cell added, removed, moved or resized | 0, 0, 0, 0; base layers, placement, pins, pin order, outline, ports and clock tree kept, with one new clock sink, a spare | release run, `frozen` |
| ECO 1: proof and tests | the changed netlist equal to the patched RTL; new tests fail on release 2.1's RTL | `equiv` and `rtl` pass; `gatesim` passes all 12 runs on it; five runs fail with the RTL patch left out (`faults`, caught by crc) | release run, `torus_router_eco1` |
| ECO 1: spare cells | a change within the spare plan | 73 cells in 13 of 80 groups, 727 left; each reaches its logic over 21.6 um on average and 69.6 um at most (the plan's pitch assumes 45 um) | release run, ECO stage and `make eco1-report` |
| ECO 1: nets routed again | the changed nets alone | 134 nets, 720.1 um of wire removed and 2,590.7 um routed; the router moved 22 more by at most 0.7 um; sign-off counts 160 | release run, ECO stage and `frozen` |
| ECO 1: new paths | met at SS and FF | setup +12.2 ps at SS, hold +26.4 ps at FF (router's timing); the counters' bit 0 lost 80 to 122 ps of setup on the five with the least slack and up to 276 ps on the others, which took farther groups | `make eco1-report` in the release run |
| ECO 1: crosstalk | not negative with switching neighbours | func setup +51.2 ps without, +12.2 ps with; func hold +15.1 / +9.1 ps; scan setup +438.2 / +415.5 ps; scan hold +6.5 / +5.1 ps | `make eco1-crosstalk` in the release run |
| ECO 1: flat timing | 0 ps | func setup +43.5 ps, hold +41.8 ps SS and +15.1 ps FF; scan hold +19.6 / +6.5 ps; PLL configuration hold +24.4 ps | `make eco1-flat-timing` in the release clone |
| ECO 1: project checks | as on release 2.1's top | all pass but the skew (86.1 ps); the used spare flop counted outside the chains; `STATUS[2]` known after every reset; its register one of 132 sinks of `clk_mgmt` at 177.1 ps (SS), within the tree's 172.6 to 178.0 ps | release run, `make eco1-checks`, `make eco1-report` |
| faults that the bench must catch | each caught by its named run | partition 10 of 10, top 6 of 6, ECO 1 1 of 1 | release run, `faults` |

## What is closed and what is open

Closed: the RTL of every unit; the link protocol and the allocator pipeline model-checked, with the models' counterexamples as bench cases; the self-checking bench (12 runs, all passing), which catches its mutant bars at the default draw and at seeds 2 and 3 at both levels; both levels' whole sign-off runs in one `make signoff` from a clean checkout, with the top's timing, constraint audit, DRC, LVS, equivalence and register checks; the top's clock carried on a shared trunk within its insertion target; flat timing of both levels met in both modes at SS and FF; the top's timing met with switching neighbours in both modes (`make crosstalk`), with the clock trunk, taps and reset trees at double spacing; spare-cell groups at both levels, listed in the hand-off; scan shift simulated through all eight chains of both levels; the PLL's supply drop in sign-off's analysis and in the project's net check; the register port held from the `ref_clk` edge at its pin with a short management clock; the top's outline cut to the six partitions' length; a router check with no marker after detailed routing and after the ECO; the hand-off views of both levels (`make handoff`, listed in the integration notes); ECO 1 on the spare cells of the routed top, signed off by its own configuration with the same limits, with its project checks, crosstalk report, flat timing and hand-off views (`make eco1-handoff`, the current views of the top); and the bench's fault probes as sign-off's own `faults` entries at both levels.

Open. The failing project check is listed with its figure in [signoff/pending](signoff/pending); the rest are weaknesses that no check fails, or limits on what a passing check shows:
- the clock skew over both levels is 86.1 ps against 58.8 ps (82.7 ps in release 2.0): three trees were tried (the old spine, the trunk, the trunk with trimmed taps), and the review of the plan (K2) finds the target beyond any tree of this floorplan;
- the review of the changed plan left open the link ports timed from the mean rather than from the forwarded clocks (K6), see the design review;
- sign-off's timing counts every coupling capacitance as grounded load and knows no switching neighbours, so its slack leaves out crosstalk's delay and its speed-up of early edges. `make crosstalk`, the router's own crosstalk-aware timing, stands in for it, as a report beside sign-off and not a sign-off check; it models no glitch, and the router's noise cures stay off (the figures are beside the setting in tools/router_settings.tcl);
- fifteen mutants survive over the three draws of the two levels, each argued in the release record as equivalent, unreachable, power-only or a cycle that the specification leaves open (one of them `u_clock_reset.fanout_rst_n` stuck at 1 at the default draw); two areas may still meet a later draw (successor bits of some store entries, `free_entries` at entries 42 to 47), and `reg_port.settled` stuck at 1 is caught by no run;
- the top's DRC ran on 234 of the die's 1,170 windows and the partition's on 36 of 72, and 346,669 markers at the top lie in rules that stock blocks break too, which sign-off does not judge;
- the partition's register check rests 186 of its 14,468 compare points on 20,000 random cycles (`u_link_rx.drop_mode`, `u_link_rx.expected_seq` and others), not on a proof;
- LVS traces the GDS's metal and vias to the cells' pins and extracts no device, since the kit has no LVS deck, and the top traces the partitions to their pins only;
- the notch's 623 pins stand 72 nm inside its edges while the router works and are drawn out to the edges only at the finish stage, so the router, asked to check the finished layout again, counts them against the notch once more (1,246 markers, all DRT-9950); sign-off's routing check and DRC of the merged GDS have no notch obstruction and pass;
- ECO 1's worst new path keeps +12.2 ps of setup at SS with switching neighbours, against +33.2 ps on release 2.1's top: the counters' bit 0 took an x1 spare gate on a late path, and the spares reached up to 69.6 um where the plan assumes 45 um. The specification's spare section proposes a denser grid over the arm's registers and more inverters for the next floorplan;
- `make equiv-eco1`, the team's equivalence tool on ECO 1's netlist, gave no answer within its budget (exit 2, no relation found between the registers after about an hour) with the patched RTL's synthesis stages as hints and again with release 2.1's, where release 2.1's netlist proves in under a minute; sign-off's `equiv` and `rtl` checks prove the changed netlist, and its `gatesim` runs every bench run on it;
- the clock-tree check measures `clk_core` only, so ECO 1's new `clk_mgmt` sink is placed by `make eco1-report` and counted by `frozen`, not judged against a limit;
- ECO 1's tests find the write's core cycle by timing a read through the same bridge, so they rest on reads and writes crossing alike; the other weaknesses of the new tests are listed in the release record;
- the spare flops' clock pins are tied low like their other inputs, so a change that uses one must route its clock from the tree, as ECO 1 did for one;
- scan hold at FF is thin: +4.8 ps at the top and +6.5 ps flat, against the flow's scan margin of 3 ps, and the partition's hold at FF is +8.9 ps, 0.5 ps under release 2.0's;
- reads past the end of arrays in `inject_port` give x in simulation; the equivalence proof treats them as free values. A reading of the RTL finds them only at indices that the pointers never reach (a 6-deep FIFO with 3-bit pointers that wrap at 5, a 3-deep store with 2-bit pointers).

## Using it

The tools the project needs are installed on the build machine: the team's synthesis, place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD and OpenSTA, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 kit and the OpenROAD flow's platform files are read where they are installed (`FLOW_HOME`, `PDK_ROOT`).

The test command, which CI runs:

    make ci

It runs the lock, design, bench, coverage and mutant checks of both levels, the lock, design and bench checks of ECO 1's configuration on its patched copy, the partition's flow through global and detailed placement, equivalence of the placed partition netlist with the RTL, the early constraint checks of both levels, the floorplan and scan check, the four-state reset check and the self-test of the project's checks. It takes about 20 minutes on 15 cores.

`make signoff` rebuilds both levels to GDS, writes their hand-off views into `build/handoff` (`make handoff`, listed in the integration notes), makes ECO 1 on the routed top and writes its views into `build/handoff_eco1` (`make eco1-handoff`), and runs the whole sign-off of `link_port`, `torus_router` and `torus_router_eco1`, the project's checks and the crosstalk report of both tops (`make crosstalk`, `make eco1-checks`, `make eco1-crosstalk`) and the ECO's timing report (`make eco1-report`). The top's stages are `place-torus_router`, `cts-torus_router`, `grt-torus_router` (global routing), `route-torus_router`, `eco-torus_router` (timing ECO on the routed layout) and `finish-torus_router` (extraction and GDS); each saves its database under `build/torus_router`, and a stage runs again only when the content of its inputs changes. The partition runs at 4 threads and the top at 8, since the router's results follow the thread count. `make signoff SIGNOFF_FLAGS=--record` also writes the runs' figures to `runs/signoff.csv`, as the release run did. Sign-off marks `lock` not applicable in a checkout that has no copy of the specification's lock beside it; the release run's checkout had one, and its `lock` check passed at both levels.

Sign-off's `faults` check puts each patch of `tests/faults` into a copy of the project and runs that level's bench, which must fail in the run named by the patch's `[[fault]]` entry in `signoff/LEVEL.toml` and pass without the patch. Faults in the partition's RTL are listed for `link_port`, and the rest for `torus_router`. To run the check alone, use `signoff run signoff/LEVEL.toml --only faults -j 4`, which takes about 5 minutes for each level.

Other targets: `make synth`, `make route-link_port`, `make flat-timing` (both levels flat, each partition with its own parasitics, in both modes at SS and FF), `make project-checks` (the top's floorplan, SLVT share, channels, PLL keep-out, VDDA drop, clock trees, forwarded clocks, scan, four-state reset and the register port's window, with its self-test on the layout before the ECO), `make cell-kinds` (the top's placed cells by kind at each stage), `make hold-loads` (the top's hold buffers by the loads they feed), `make port-groups` and `make reg-port-window` (reports of the partition port groups' slack and of the register port's window on the routed top), `make equiv-link_port`, `make equiv-torus_router`, ECO 1's stages and reports (`make eco1-sources` for the patched copy, `make synth-eco1`, `make eco1` for the changed layout and its GDS, `make eco1-report`, `make eco1-flat-timing`, `make eco1-cell-kinds` and `make equiv-eco1`) and `make model` (the protocol models, outside CI; needs the rumur package).

The documents are in [doc/](doc/): the specification, the interface, the integration notes and the design review.
