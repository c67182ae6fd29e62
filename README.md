# Pampas-RTR torus router

Pampas-RTR is the router of one node of a 3-D torus: six links (+X to -Z) in rings of up to 64 nodes, two injection and two reception ports to the host, 128-bit flits under virtual cut-through on four virtual channels a link, and a CRC with go-back-N replay on every link. It is built in ASAP7 as six hardened `link_port` partitions and the `torus_router` top, which holds the 8x8 crossbar, the switch allocator, the credit and congestion broadcast, the register port and the PLL. It comes in two speed grades with one function and one floorplan.

![torus_router_950, routed, partitions merged](runs/torus_router_950_route.png)

The routed 950 MHz top from its merged stream (M4, M6 and cell outlines; `make runs/torus_router_950_route.png`): six partitions along the south edge, the hub above them, the arm with the PLL at the east end.

**Release 3.1 is commit `95fb18f`**: release 2.2 (850 MHz, `link_port`, `torus_router_eco1`) and the 950 MHz grade (`link_port_950`, `torus_router_950`), both signed off. Every figure below comes from its release run, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, recorded in [runs/16-release-3.1.rst](runs/16-release-3.1.rst). Release history, trials and ECO detail are in [runs/](runs/runs.rst) and the integration notes.

## Targets

| target | limit | 850 MHz, release 2.2 | 950 MHz, release 3.1 |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS: `link_port` 29, `torus_router` 30, `torus_router_eco1` 31 checks | PASS: `link_port_950` 29, `torus_router_950` 30 checks |
| core clock | period | 1.176 ns | 1.052 ns |
| partition setup at SS / hold | 0 ps, 5% OCV | +32.6 / +8.9 ps | +17.1 / +7.2 ps |
| top setup at SS / hold, both modes | 0 ps | +47.9 / +4.8 ps (ECO 1's top) | +31.4 / +11.0 ps |
| flat timing, both levels (func setup SS, func hold FF, scan hold FF) | 0 ps | +43.5 / +15.1 / +6.5 ps | +10.9 / +4.0 / +3.5 ps |
| crosstalk, func setup SS / hold FF with neighbours | 0 ps | +12.2 / +9.1 ps | +4.2 / +10.6 ps |
| top clock insertion | 646.8 ps | 622.8 ps | 618.3 ps |
| skew over both levels | 5% of the period | 86.1 ps against 58.8, **open** | 76.6 ps against 52.6, **open** |
| static IR drop, partition / top | 1% / 2% | 0.91% / 1.81% (sign-off) | 0.45% / 1.92% (sign-off) |
| VDDA drop | 1% | 0.34% (sign-off), 0.58% (net check) | 0.34% (sign-off), 0.58% (net check) |
| power, whole router | release 2.2's 206.0 mW | 206.0 mW (sign-off) | 223.2 mW (sign-off): each partition 33.8, top's own cells 17.4, PLL 2.8 |
| throughput, every port | 1 flit a cycle | 1.000 (108.8 Gb/s) | 1.000 (121.6 Gb/s) |
| header latency | 13 cycles | 12 | 12 |
| SLVT share, partition / top / all | 28% | 0.2 / 7.3 / 2.4% | 2.1 / 16.6 / 6.5% |
| placed cells, partition / top / all levels | about 174,000 | 19,224 / 50,407 / 165,751 | 19,183 / 50,393 / 165,491 |
| top synthesized cells | 36,000 | 33,663 | 33,763 |
| channels, PLL keep-out, scan (8 chains), reset, register port window, forwarded clocks | project checks | pass | pass |

## Building

Needs, on the build machine: the team's synthesis, place-and-route, simulation and equivalence tools ([tools/README.rst](tools/README.rst)), OpenROAD and OpenSTA, Verilator, KLayout, the ASAP7 kit and the OpenROAD flow's platform files (`FLOW_HOME`, `PDK_ROOT`), and the `signoff` command, which is the project's sign-off.

The test command, which CI runs (about 20 minutes on 15 cores):

    make ci

It runs the lock, design, bench, coverage and mutant checks of both levels, the bench of ECO 1 and of both grade levels, the partition's placement and its equivalence with the RTL, the early constraint checks of every level of both grades, the floorplan and scan check, the reset check and the project checks' self-test.

`make signoff` builds every level of both grades to GDS with the hand-off views (`build/handoff_eco1` for the 850 MHz part, `build/handoff_950` for the 950 MHz part; integration notes), runs the whole sign-off of all five configurations, the project checks, crosstalk and flat timing of every top and the power report of each grade (`make power-report`, sign-off's power by level and threshold). `make GRADE=950 TARGET` runs any stage or report on the grade under `build/grade_950`. Stages run again only when their inputs' content changes.

## Closed and open

Closed: the RTL, models and self-checking bench, which brings the part up at the grade's `PLL_CONFIG` with `+pll_config=113`; release 2.2 signed off at both levels with ECO 1; the 950 MHz grade signed off at both levels, closed at 1.052 ns in sign-off's timing at every corner and mode, flat and with crosstalk, with sign-off's own power and drop, and with every project check but the skew passing; clock-tree checks of the core, management and scan trees at every level.

Open ([signoff/pending](signoff/pending), [runs/16](runs/16-release-3.1.rst)):
- the skew over both levels, and the scan tree's, on every top (design review K2);
- the grade's thin margins: the top's drop keeps 0.08 points of its 2% share, crosstalk setup at SS +4.2 ps, and the link inputs' 5.3 ps of setup margin in the partition (G5); link ports are timed from the mean clock arrival, not the forwarded clocks (K6, G4);
- G9 to G11 of the design review, and of G12 the neighbours' frequency and the PHY's latency, which lie outside the block;
- release 2.2's open items, listed in its record ([runs/14](runs/14-release-2.2.rst)).

## Documents

In [doc/](doc/): the specification (with its 950 MHz speed grade section), the interface, the integration notes and the design review.
