# Pampas-RTR torus router

Pampas-RTR is the router of one node of a 3-D torus: six links (+X to -Z) in rings of up to 64 nodes, two injection and two reception ports to the host, 128-bit flits under virtual cut-through on four virtual channels a link, and a CRC with go-back-N replay on every link. It is built in ASAP7 as six hardened `link_port` partitions and the `torus_router` top, which holds the 8x8 crossbar, the switch allocator, the credit and congestion broadcast, the register port and the PLL. It comes in two speed grades with one function, one RTL and one floorplan.

![torus_router_950, routed, partitions merged](runs/torus_router_950_route.png)

The routed 950 MHz top from its merged stream (M4, M6 and cell outlines; `make runs/torus_router_950_route.png`): six partitions along the south edge, the hub above them, the arm with the PLL at the east end.

**Release 4.0 is commit `5e4775e`** for the 850 MHz grade: both levels laid out again from one RTL, with the switch allocator's fit check and the link restart's drain exit mended, and signed off in its release run (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout). **Release 4.2 is commit `9da3b49`** for the 950 MHz grade: the grade's top laid out again with its partition clock taps aimed at 200 ps and a second setup pass in its routed ECO, over release 4.1's partition and shorter partition tree, and the testbench's accounting of packets lost at a link restart mended; both levels of the grade signed off in its release run (`make signoff-950 SIGNOFF_FLAGS=--record`, [runs/19](runs/19-release-4.2.rst)). Release 4.1 (`144696d`) failed sign-off's gate-level `restart` test on its top ([runs/18](runs/18-release-4.1.rst)). The 850 MHz levels rebuild unchanged at `9da3b49` (the top's ECO and final DEFs compared with `8112d78`, and those with release 4.0's at `144696d`). The 850 MHz figures below come from release 4.0's run ([runs/17](runs/17-release-4.0.rst)), the 950 MHz figures from release 4.2's run. Later commits change only the register port check's self-test (`98a61b1`), documents and records.

ECO 1's script, patches and sign-off configuration (`eco/`, `flow/eco1.mk`, `flow/eco1_checks.mk`, `flow/torus_router/eco1*`, `tools/eco1.mk`, `designs/torus_router_eco1.json`, `signoff/torus_router_eco1.toml`) stay in the tree outside the build and CI. The RTL holds ECO 1's change, so they no longer apply; they run at commit `95fb18f`, release 3.1.

## Targets

| target | limit | 850 MHz | 950 MHz |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS: `link_port` 29, `torus_router` 30 checks | PASS: `link_port_950` 29, `torus_router_950` 30 checks |
| core clock | period | 1.176 ns | 1.052 ns |
| partition setup at SS / hold | 0 ps, 5% OCV | +31.6 / +9.3 ps | +4.3 / +6.9 ps |
| top setup at SS / hold, both modes | 0 ps | +35.5 / +7.7 ps | +36.1 / +10.8 ps |
| flat timing, both levels (func setup SS, func hold FF, scan hold FF) | 0 ps | +27.1 / +14.8 / +8.0 ps | +11.2 / +1.2 / +0.7 ps |
| crosstalk, func setup SS / hold FF with neighbours | 0 ps | +6.2 / +8.3 ps | +9.6 / +6.6 ps |
| top clock insertion | 646.8 ps | 624.4 ps | 609.1 ps |
| skew over both levels | 5% of the period | 84.5 ps against 58.8, **open** | 83.4 ps against 52.6, **open** |
| static IR drop, partition / top | 1% / 2% | 0.91% / 1.80% (sign-off) | 0.45% / 1.94% (sign-off) |
| VDDA drop | 1% | 0.34% (sign-off), 0.58% (net check) | 0.34% (sign-off), 0.58% (net check) |
| power, whole router | release 2.2's 206.0 mW | 204.8 mW (sign-off): each partition 30.7, top's own cells 17.5, PLL 2.8 | 225.2 mW (sign-off): each partition 34.1, top's own cells 17.9, PLL 2.8 |
| throughput, every port | 1 flit a cycle | 1.000 (108.8 Gb/s) | 1.000 (121.6 Gb/s) |
| header latency | 13 cycles | 12 | 12 |
| SLVT share, partition / top / all | 28% | 0.2 / 9.1 / 3.0% | 1.3 / 24.2 / 8.5% |
| placed cells, partition / top / all levels | about 174,000 | 18,759 / 52,526 / 165,080 | 19,343 / 53,339 / 169,397 (SLVT check's count) |
| top synthesized cells | 36,000 | 34,708 | 34,865 (synthesis report) |
| channels, PLL keep-out, scan (8 chains), reset, register port window | project checks | pass | pass (the window check's self-test failed in the run on its old bad input, mended in `98a61b1`) |
| forwarded clocks, scan tree balance | project checks | pass | pass: within 23.4 ps at SS, 8.4 ps at FF; management 11.7 ps after the core (26.3) |

## Building

Needs, on the build machine: the team's synthesis, place-and-route, simulation and equivalence tools ([tools/README.rst](tools/README.rst)), OpenROAD and OpenSTA, Verilator, KLayout, the ASAP7 kit and the OpenROAD flow's platform files (`FLOW_HOME`, `PDK_ROOT`), and the `signoff` command, which is the project's sign-off. `make model` needs rumur (Debian package `rumur`).

The test command, which CI runs (about 20 minutes on 15 cores):

    make ci

It runs the lock, design, bench, coverage and mutant checks of both levels, the bench of both grade levels, the partition's placement and its equivalence with the RTL, the early constraint checks of every level of both grades, the floorplan and scan check, the reset check and the project checks' self-test.

`make signoff` builds every level of both grades to GDS with the hand-off views (`build/handoff` for the 850 MHz part, `build/handoff_950` for the 950 MHz part; integration notes), runs the whole sign-off of all four configurations, the project checks, crosstalk and flat timing of every top and the power report of each grade (`make power-report`, sign-off's power by level and threshold). `make signoff-950` runs the 950 MHz grade's part alone. `make GRADE=950 TARGET` runs any stage or report on the grade under `build/grade_950`. Stages run again only when their inputs' content changes.

## Closed and open

Closed: the RTL, models and self-checking bench, with the allocator's exact fit check and the restart's drain exit (specification, Allocator and Link restart), the testbench cases that show each fault on the RTL before the mend (stream run A7 to A11, restart run L10 to L12) and the link model's finding M5; both grades laid out from that RTL and signed off at both levels in their release runs (850 MHz in release 4.0, 950 MHz in release 4.2), with every project check of either grade but the skew passing (the register port check's self-test, which failed in the 950 MHz run on its old bad input, was mended after it), flat timing and crosstalk met on both tops; the bench's allowance for packets that the allocator grants toward a link in the cycles after it leaves UP, which the 950 MHz top's gate-level `restart` test had exposed; the documents' credit loop (`R = 20 + 2P`, full rate to 22 cycles of PHY latency, as measured on the mended RTL), the least core frequency for `PLL_CONFIG` and the twelve points of the interface and specification.

Open ([signoff/pending](signoff/pending), [runs/19](runs/19-release-4.2.rst)):
- the skew over both levels, and the scan tree's, on every top (design review K2);
- the 950 MHz top's flat hold at FF is thin on the link inputs (+1.2 ps in function, +0.7 ps in scan shift);
- the 850 MHz link inputs keep 6.2 ps of setup at the partitions' pins against their 22 ps margin (integration notes, Partition budgets);
- the link inputs' setup window in the 950 MHz partition (G5, +4.3 ps at sign-off); link ports are timed from the mean clock arrival, not the forwarded clocks (K6, G4);
- G9 to G11 of the design review, and of G12 the neighbours' frequency and the PHY's latency, which lie outside the block;
- two weaknesses of the bench (runs/19): from random starts the RTL's input buffer assertion can fire in the first core cycles (2 of 36 starts), before the partitions' reset reaches them through a register stage; and the restart allowance can also cover a packet that was held and delivered whole, whose loss would then not be reported;
- a neighbour of release 3.1 or earlier keeps the old drain exit on its side of the link (integration notes);
- release 2.2's open items, listed in its record ([runs/14](runs/14-release-2.2.rst)).

## Documents

In [doc/](doc/): the specification (with its 950 MHz speed grade section), the interface, the integration notes and the design review.
