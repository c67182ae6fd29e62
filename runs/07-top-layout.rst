Top floorplan, clocks and routing
=================================

The first routing of the top (``06-top-routing.rst``) overflowed around the hub. This record
covers the changes that took the top to a clean route and through its sign-off run, in the
order in which the runs found the causes.

Floorplan
---------

The hub's crossbar, allocator and broadcast wiring runs along the north strip on M2, M4 and
M6 only, since M7 is vertical. The strip grew from 55 to 90 um and the hub region's density
fell from 45% to 28%, which keeps the hub about 220 um wide. Global routing overflow fell
from 22,013 tracks to 19, and detailed routing then took about a minute.

The placement regions are released after placement. With them in place, the legalizer pushed
repair buffers of no region out of the hub, up to 160 um from their nets: one allocator
request from ``u_port_yn`` missed setup by 424 ps through such a detour.

Sign-off then found two faults of the abutted link ports: no buffer between 2,517 ports and
their logic, and 2,508 link nets with no wire to extract. The partitions now stand 10.8 um
above the south die edge. The link ports sit on the die edge below their partition pins, and
every port has a buffer; the link ports' buffers lie in the rows of that strip.

Clocks
------

- The clock-tree stage's figure of -609 ps in ``03-top-placement.rst`` was the shift mode's.
  The stage's return from the shift mode left the functional mode without a timing scene, so
  every repair and report after it timed the shift mode alone. The repairs now time both modes
  in one session (``add_scan_mode``).
- Shift clocked the management registers about 400 ps before the core registers, and hold
  repair padded every core-to-management path by that much, past the crossings' bound of one
  core period in functional mode. The management tree is now delayed at its root by 11 cells,
  to 860 ps against 853 ps for the core registers.
- The forwarded clocks hung from the core tree's leaves. Their ports were 140 to 640 ps after
  the registers of their interfaces (estimate on the tree database, ``check-forwarded-clocks``).
  Each is now fed from its partition's tap or from the core root and delayed to match.
- Once routed, the extracted link slack differs from the placement estimate by up to 40 ps,
  and the link nets leave little room. The ECO stage moves delay cells at each partition's tap
  until both sides of its link ports keep 40 ps or are even.

Power grid
----------

The partitions draw about 31 mW each through their M6 pins, four times the top's own density.
With M7 straps every 10.8 um and M8 every 25 um, sign-off read a VDD drop of 6.6% at the centre
of ``u_port_xp``. A grid model with the partitions' power alone (``analyze_power_grid`` on the
floorplan, bumps as sources) read these variants:

=========================================================  ============
grid                                                       model drop
=========================================================  ============
M7 0.544 um / 10.8 um, M8 1.6 um / 25 um, M9 1.6 um         11.04%
M7 every 5.4 um                                             8.16%
M7 every 5.4 um, M8 2 um / 12.5 um                          2.75%
as above, M8 every 8.32 um, M9 2 um                         1.92%
as above, M7 0.8 um, M8 every 6.24 um                       1.46%
as the fourth row, bumps every 40 um                        1.18%
=========================================================  ============

Sign-off read 2.05% on the fourth row's grid, so the fifth is built. The bump pitch stays at
50 um.

PLL and checks
--------------

Wires to the PLL's M4 pins broke M4 spacing to its obstruction (30 router markers at sign-off).
The PLL abstract now clears its pins by 0.096 um and stops at their ends. The project's PLL
check had counted 12 wires that end on the PLL's ``setting`` pins as wires over the PLL, because
its LEF reader dropped pins whose names end in a bracket; that is fixed.

Sign-off runs
-------------

The whole run of the top on the layout of commit ``778d990`` (the fourth grid row above, the
first ECO) ended SIGNOFF FAIL with 21 checks passed::

    PASS  drc          3 of 3 items passed, 2943 s
    PASS  lvs          7 of 7 items passed, 1168 s
    PASS  routing      6 of 6 items passed, 1270 s
    FAIL  ir           3 of 4 items passed, 1865 s
            fail drop/VDD: 2.0481 % (at most 2), 14.3 mV at u_port_xp (29.16, 69.477)
    FAIL  slack        41 of 42 items passed, 562 s
            fail setup/func/SS: -0.012763 ns (at least 0), link_xp_in_fwd[90] to u_port_xp/link_in_fwd[90]
    FAIL  electrical   11 of 13 items passed, 557 s
            fail slew/func/SS: 5 pins over; worst load_slew71129/A 0.2248 ns (at most 0.2)
    ERROR sdc          0 of 1 items passed, 4157 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    OPEN  rtl          5 of 6 items passed, 1264 s
    SIGNOFF FAIL torus_router (not signed off): 21 passed; failed: ir, slack, clocks, electrical,
    sdc, constrained, exceptions; open: rtl, record

The checks clocks, constrained and exceptions share the timed-out constraint audit with sdc.
Equivalence, gate-level simulation (24 runs), crossings, coverage (98.8% of lines, 98.1% of
branches), mutants (96.7%, 90% in control), power, levels and goals passed.

The final layout (flow of commit ``aa89a7b``: the fifth grid row, the ECO that also repairs
slew) went through the layout and timing checks alone, with the partition's run and views as
they were. DRC, LVS, equivalence, gate-level simulation, crossings, coverage, mutants and the
constraint audit were not run on it::

    PASS  routing      6 of 6 items passed, 1016 s
    PASS  ir           4 of 4 items passed, 1200 s
    PASS  electrical   13 of 13 items passed, 616 s
    FAIL  slack        41 of 42 items passed, 618 s
            fail setup/func/SS: -0.028583 ns (at least 0), link_xp_in_rev[15] to
            u_port_xp/link_in_rev[15]; 333 of 13250 endpoints miss, by 3.092 ns in all
    ERROR goals        0 of 2 items passed (the bench was not in this run, so it had no figures)

=====================  ======================  ======================
figure                 top run (``778d990``)   final (``aa89a7b``)
=====================  ======================  ======================
setup, func SS         -12.8 ps                -28.6 ps
setup, func TT / FF    +171.8 / +255.3 ps      +148.8 / +237.8 ps
hold, func SS / FF     +10.7 / +10.3 ps        +16.3 / +11.5 ps
hold, scan FF          +4.8 ps                 +5.6 ps
VDD drop               2.05% (14.3 mV)         1.72% (12.0 mV)
placed cells           63,077                  61,844
power                  208.5 mW                208.1 mW
wire                   718,090 um              719,311 um
=====================  ======================  ======================

The 333 failing endpoints are link inputs of ``u_port_xp`` (187), ``u_port_zp`` (127) and
``u_port_zn`` (19). The ECO read them 19 to 42 ps clear before its repairs, balanced the taps
on that (``u_port_zp`` and ``u_port_zn`` lost five delay cells each), and its hold repair then
padded these inputs; the finish stage read -26.8 ps, within 2 ps of sign-off. Balancing after
the hold repair did not finish: past ``u_port_xp`` it kept timing a layout whose repaired nets
had lost their wires, and it was stopped after 90 CPU minutes (reverted in ``aa89a7b``).

Flat timing and project checks
------------------------------

``make flat-timing`` on the final layout, with the functional constraints' SI false path
widened to the partitions' own SI pins (a copy; the committed constraints name only the top's
SI pins, and the partition's chain hop from ``u_port_zp`` to ``u_port_zn`` then reads -107 ps):

=============  ==========  =========  =================================================
mode, corner   setup WNS   hold WNS   worst paths
=============  ==========  =========  =================================================
func SS        -37.8 ps    -3.0 ps    ``u_receive0.host_data`` to ``host_out0_data``
func FF        +262.5 ps   -3.7 ps    ``host_out0_ready`` to ``u_receive0.poison_packet``
scan SS        +499.0 ps   -8.3 ps    the same hold path
scan FF        +741.4 ps   -3.8 ps    the same hold path
=============  ==========  =========  =================================================

Every failing endpoint is on a host port path. The port budgets in the flat run count from the
mean clock arrival over all 37,299 registers, partitions' included (787.8 ps at SS), where the
top's own sign-off and its forwarded host clock use the top's 10,311 registers (846.3 ps). The
PLL configuration paths keep 9.5 ns of setup and 18 ps of hold (FF), and the lock path 9.5 ns.

Project checks on the final layout: SLVT 3.7% of the top's cells and 1.3% of all levels; five
channels of 6.048 um; no cell in the PLL halo and nothing routed over the PLL; VDDA drop
0.000%; forwarded clocks within +45.7 ps (host) and 25.3 ps (links) of their registers at SS.
The clock tree check fails: 913.5 ps of insertion to the latest register against 352.8 ps,
and 282.5 ps of skew against 58.8 ps, between the partitions' clock pins and the top's gated
branches.

The equivalence proof of the top (``make equiv-torus_router``) ended with no answer after
4,386 s of its 5,400 s budget, with no difference found.
