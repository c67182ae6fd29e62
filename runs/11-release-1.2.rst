Release 1.2: the register port held from the ref_clk edge at its pin
=====================================================================

Release 1.1 (``67626c0``, ``10-release-1.1.rst``) left open the design review's K7: the
register port's earliest input delay counts from the management clock's mean arrival at the
top's registers, and the shift alignment delays that tree to about 625 ps after the ``ref_clk``
edge at the pin at SS. ``make reg-port-window`` on the release 1.1 layout read that a value
driven on ``reg_*`` for an edge must not appear at the pins before 541.8 ps after it at SS
(``reg_write``) and 269.3 ps at FF (``reg_addr[2]``), so a master on the same reference clock
would have had to hold its outputs that long. This record covers the fix and the release run
of ``88c59f9``.

Changes
-------

Register port inputs padded in the ECO (``0097155``)
  The ECO stage times the register port's inputs from the edge at the pin with an earliest
  delay of 0, which only tightens the specification's budget from the mean, and its hold
  repair pads them. It is done in the ECO alone, on the routed layout, so that every earlier
  stage stays as it was: the routed layout before the ECO equals release 1.1's byte for byte.
  A first try set the same delay in every repair stage, from the clock stage on: the flow's
  setup fell to +18.9 ps at SS and sign-off's slack check alone read +8.1 ps, the hold buffers
  on other paths moved by several hundred (405 more on link inputs), and flat timing failed by
  0.5 ps on a link input of ``u_port_xp`` (``link_xp_in_fwd[45]``), so it was not kept.

  On a scratch build of the commit, before and after the ECO: the worst hold slack on the
  register port's inputs is -562.2 ps at SS and -281.4 ps at FF before, and 30 endpoints are
  repaired with 1,141 hold buffers (125 in release 1.1's ECO, with no register port padding);
  the flow's setup stays +30.5 ps at SS. The repair overshoots: the inputs may now change
  from 309.9 ps before the edge at SS and 167.5 ps before it at FF, and the latest time at
  which they must be valid moves from 10,258.2 to 9,080.2 ps after the edge at SS, still
  far inside the 4 ns budget.

Register port check (``88c59f9``)
  ``make check-reg-port`` runs the same timing as ``make reg-port-window`` at SS and at FF
  and fails where the inputs' earliest change lies after the edge at the pin. It is part of
  ``make project-checks``. Its self-test (``selftest-reg-port``, also in the project checks)
  runs it on the routed top before the ECO, which has not padded the inputs, and passes only
  when the check refuses it; on the scratch build it read 554.2 ps (``reg_wdata[7]``).

Release run
-----------

``88c59f9`` (release 1.2)
  ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone under ``/var/cache``, with
  ``build/`` empty, at 4 threads for the partition and 8 for the top. Took 46.1 minutes:
  both levels rebuilt and the 18 hand-off views written in 5.1 minutes, the partition's run
  6.8 minutes, the top's 33.0 minutes (sdc, constrained, exceptions and clocks ended last, at
  1,976 s; DRC at 1,174 s), then the project's checks. The summary lines::

    handoff: PASS 18 views in build/handoff
    SIGNOFF PASS link_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS torus_router: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

  ``lock`` is not applicable because the clone has no copy of the specification's lock beside
  it; ``make lock`` in the project's own checkout reads LOCK PASS at this commit. The run wrote
  the top's row into ``runs/signoff.csv``. ``make signoff`` ended with status 2, because one
  project check failed, the same as in release 1.1:

  ===========================  =======  ==============================================================================================================
  check                        verdict  figure
  ===========================  =======  ==============================================================================================================
  check-slvt                   PASS     partition 0.1%, top 6.7%, all levels 2.3% of 173,833 placed cells
  check-channels               PASS     5 channels, widest 6.048 um
  check-pll                    PASS     no cell in the 5 um halo, no core strap, none of 63,754 routed nets over it
  check-vdda, analysis         PASS     4.002 mA into the PLL's VDDA pins; drop 2.409 mV (0.344%)
  check-vdda, net              PASS     95.5% of the 4 mA through metal, at least 90%; drop 4.076 mV (0.582%)
  check-clock-tree, link_port  PASS     insertion 260.3 ps, skew 38.2 ps
  check-clock-tree, top        FAIL     insertion 645.3 ps against 646.8 ps (pass); skew 88.2 ps against 58.8 ps
  check-forwarded-clocks       PASS     host +8.4 ps, links -18.3 to -9.1 ps at SS; within 9.3 ps at FF
  check-scan, link_port        PASS     8 chains of 561 to 562 flops, no wrong bit
  check-scan, top              PASS     8 chains of 4,669 to 4,674 flops through all six partitions, no wrong bit
  check-reset-outputs          PASS     38 control outputs known from reset on
  check-reg-port               PASS     inputs may change from 309.9 ps before the edge at SS, 167.5 ps before it at FF
  selftest-reg-port            PASS     the layout before the ECO refused: 554.2 ps after the edge (``reg_wdata[7]``)
  ===========================  =======  ==============================================================================================================

  ``make flat-timing``, ``make port-groups``, ``make reg-port-window``, ``make cell-kinds``
  and ``make hold-loads`` ran in the same clone after the run, on its layouts.

Figures
-------

Sign-off figures are the whole runs' (``report.json``), cells from ``make cell-kinds``.

==========================================  ===================  ===================
figure                                      67626c0 (1.1)        88c59f9 (1.2)
==========================================  ===================  ===================
top setup, func SS (sign-off)               +18.2 ps             +17.7 ps
top setup, func TT / FF                     +199.9 / +291.7 ps   +199.9 / +291.7 ps
top hold, func SS / FF                      +32.9 / +11.9 ps     +35.7 / +16.3 ps
top hold, scan SS / FF                      +30.6 / +11.4 ps     +30.6 / +11.4 ps
flat timing, func SS setup / hold           +8.6 / +33.9 ps      +8.6 / +33.9 ps
flat timing, func FF hold                   +13.8 ps             +16.0 ps
flat timing, scan SS / FF hold              +28.3 / +9.6 ps      +28.3 / +9.6 ps
PLL configuration hold at FF, lock setup    +17.2 ps, 9.5 ns     +17.4 ps, 9.5 ns
register port, earliest input change SS     541.8 ps after       309.9 ps before
register port, earliest input change FF     269.3 ps after       167.5 ps before
top IR drop (VDD)                           1.81% (12.7 mV)      1.81% (12.7 mV)
VDDA net check, through metal / drop        95.5% / 0.582%       95.5% / 0.582%
clock insertion / skew, top                 645.3 / 88.2 ps      645.3 / 88.2 ps
top hold repair cells                       7,550                8,566
top placed cells                            58,055               59,071
all levels placed cells                     172,817              173,833
top SLVT share                              6.8%                 6.7%
==========================================  ===================  ===================

The top's placed cells by kind, routed (``make cell-kinds``): synthesized 33,721; port
buffers 3,116; clock tree 925; setup repair 2,279; hold repair 8,566; electrical repair
10,448; lockup latches 16; total 59,071. The hold buffers by the loads they feed (``make
hold-loads``): 3,330 on link inputs into the partitions, 3,678 on the top's registers' data
pins (1,019 more than release 1.1, the register port's), 981 on shift data pins, 262 on
output ports, 288 on other logic, 27 on the partitions' other inputs. The partition port
groups' slacks (``make port-groups``) equal release 1.1's.

What stays open
---------------

- Clock skew over both levels (see ``signoff/pending``), unchanged by this release.
- The link ports timed from the mean rather than from the forwarded clocks (K6).
- The hold and slew repair cell counts, and the reads past array ends in ``inject_port``
  (see the README).
