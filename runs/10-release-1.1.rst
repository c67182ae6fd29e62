Release 1.1: the PLL's supply landing and the top's scan order
==============================================================

Release 1.0 (``302bca2``, ``09-release.rst``) signed off both levels, with two project checks
failing: the skew over both levels and the project's VDDA net check. It also left the top with
13,947 hold buffers, nearly all on shift paths. This record covers the third landing of the
PLL's supply bumps, the scan order by clock leaf, and the release run of ``67626c0``.

Changes
-------

VDDA and VSSA landings, third attempt (``526a6c5``)
  The project's net check computes the drop on VDDA and VSSA from the routed net, with the
  PLL's 4 mA spread evenly over its strips, and refuses a layout where more than 10% of that
  current is drawn under a bump, where no drop can be measured. Two landings failed it:

  - bump pins over the whole of the PLL's M9 strips (``a6d29ba``): sign-off's analysis fed and
    loaded the same points and drew no current, so nothing was measured;
  - a bump's length (16 um) of each 44 um strip (``b01710f``, release 1.0): 36% of the current
    under the bumps, 63.6% through metal, worst drop 0.582%.

  A landing apart from the strips cannot be drawn on M9, which the PLL's abstract blocks all
  round them, and the specification's top supply layer is M9, so the bump layer above it is
  not used. The third landing keeps the bumps where they were and joins each to the strips
  through a 2 um via bar at the bump's edge nearest the PLL's middle (VDDA 4.5 to 6.5 um north
  of it, VSSA 4.5 to 6.5 um south). Before the change, the net check was run on the release
  1.0 layout with the pins moved in a copy of its DEF, three ways: the 2 um bar at the inner
  edge read 95.5% through metal and a worst drop of 0.582%; a 4 um bar there, 90.9% and
  0.582%; a 2 um bar at the bump's middle, a worst drop of 0.927%, since the far end of a
  strip is then further from it. The inner edge takes the least current under the bar and
  keeps the drop of the 16 um landing. The floorplan stage of a scratch build placed the pins
  as planned.

Stage inputs (``cb418e4``)
  Building ``build/torus_router/4_cts.odb`` in an empty build folder stopped in the floorplan
  stage: the partition's slow view, which it reads, was not among the stage's inputs, and
  ``make signoff`` built it first only by the order of its targets. The floorplan and scan
  swap stages now name it.

Scan order by clock leaf (``67626c0``)
  The top's chains are stitched over the placement, before any tree. On the release 1.0
  scripts, 7,841 of the top's shift hops joined flops on different clock leaves. A hop between
  leaves sees their skew and the 5% derate of both clock paths below the point where they
  part; a flop-to-flop hop has only a few picoseconds of data delay, so the shift hold repair
  padded most of them (1,586 endpoints and 4,198 hold buffers in the clock stage alone). The
  clock stage now orders the flops of each of the 16 chain segments by the net on their clock
  pin, after every tree is built and before repair: leaves follow one another by their flops'
  mean place in the old segment, and the flops of a leaf keep their old order. Each segment
  keeps its flops, its lockup latch and its length. 1,276 hops still cross leaves (one for
  each change of leaf inside a segment).

  A scratch build of ``526a6c5`` in a build folder of its own reproduced the clock stage of
  that commit's release run line for line; the change was then judged on a copy of its
  placement:

  ===============================================  =================  =================
  stage, figure                                    before             after
  ===============================================  =================  =================
  clock stage, shift hold endpoints / buffers      1,586 / 4,198      110 / 185
  clock stage, hold repair cells in the layout     5,613              2,848
  global routing, hold buffers with shift timed    3,864              1,763
  ECO, hold buffers                                1,381              125
  routed, hold repair cells                        13,947             7,550
  routed, placed cells                             64,102             58,055
  flow's ECO, setup SS / hold FF                   +40.9 / +14.0 ps   +30.5 / +13.8 ps
  flow's ECO, scan hold SS / FF                    +17.3 / +12.1 ps   +19.0 / +12.5 ps
  ===============================================  =================  =================

  The "before" column is the flow of ``526a6c5``, whose figures here equal release 1.0's. Shift was simulated through all eight chains of the scratch
  layout with no wrong bit before the release run.

Reports (``197c541``, ``4689ae6`` and the commit of this record)
  ``make reg-port-window`` times the register port from the ``ref_clk`` edge at its pin
  (the design review's K7), ``make port-groups`` gives the slack columns of the integration
  notes' budget table, and ``make hold-loads`` counts the top's hold buffers by the loads they
  feed. Each fails when it cannot measure; none is a check.

Release runs
------------

``526a6c5``
  Started twice as ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone. The first start
  ended when the machine restarted, with the partition rebuilt and the top in its clock stage.
  The second reached the top's sign-off run (its equivalence check had passed) and was stopped
  when the scan order above was committed, so that one run would cover both changes.

``67626c0`` (release 1.1)
  ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone under ``/var/cache``, with
  ``build/`` empty, at 4 threads for the partition and 8 for the top. Took 36.0 minutes:
  both levels rebuilt and the 18 hand-off views written in 5.2 minutes, the partition's run
  6.3 minutes, the top's 23.9 minutes (sdc, constrained, exceptions and clocks ended last, at
  1,430 s; DRC at 1,035 s), then the project's checks in half a minute. The routed DEFs and
  the top's routed netlist equal those of the scratch build above, byte for byte. The summary
  lines::

    handoff: PASS 18 views in build/handoff
    SIGNOFF PASS link_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS torus_router: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

  ``lock`` is not applicable because the clone has no copy of the specification's lock beside
  it; ``make lock`` in the project's own checkout reads LOCK PASS at this commit. The run wrote
  the top's row into ``runs/signoff.csv`` and left the partition's unchanged. ``make signoff``
  ended with status 2, because one project check failed:

  ===========================  =======  ==============================================================================================================
  check                        verdict  figure
  ===========================  =======  ==============================================================================================================
  check-slvt                   PASS     partition 0.1%, top 6.8%, all levels 2.3% of 172,817 placed cells
  check-channels               PASS     5 channels, widest 6.048 um
  check-pll                    PASS     no cell in the 5 um halo, no core strap, none of 62,738 routed nets over it
  check-vdda, analysis         PASS     4.002 mA into the PLL's VDDA pins; drop 2.409 mV (0.344%)
  check-vdda, net              PASS     3.818 of 4.000 mA (95.5%) through metal, at least 90%; drop 4.076 mV (0.582%) at the strips' south ends
  check-clock-tree, link_port  PASS     insertion 260.3 ps, skew 38.2 ps
  check-clock-tree, top        FAIL     insertion 645.3 ps against 646.8 ps (pass); skew 88.2 ps against 58.8 ps
  check-forwarded-clocks       PASS     host +8.4 ps, links -18.3 to -9.1 ps at SS; within 9.3 ps at FF
  check-scan, link_port        PASS     8 chains of 561 to 562 flops, no wrong bit
  check-scan, top              PASS     8 chains of 4,669 to 4,674 flops through all six partitions, no wrong bit
  check-reset-outputs          PASS     38 control outputs known from reset on
  ===========================  =======  ==============================================================================================================

  ``make flat-timing``, ``make port-groups``, ``make reg-port-window``, ``make cell-kinds``
  and ``make hold-loads`` ran in the same clone after the run, on its layouts, the last four
  at later commits that change no stage of the flow; they read the layout and write nothing
  into it.

Figures
-------

Sign-off figures are the whole runs' (``report.json``), the flow's from the ECO stage's log,
cells from ``make cell-kinds``.

==========================================  ===================  ===================
figure                                      302bca2 (1.0)        67626c0 (1.1)
==========================================  ===================  ===================
top setup, func SS (sign-off)               +28.8 ps             +18.2 ps
top setup, func TT / FF                     +206.6 / +297.9 ps   +199.9 / +291.7 ps
top hold, func SS / FF                      +34.3 / +12.5 ps     +32.9 / +11.9 ps
top hold, scan SS / FF                      +27.5 / +11.3 ps     +30.6 / +11.4 ps
flat timing, func SS setup / hold           +16.5 / +32.6 ps     +8.6 / +33.9 ps
flat timing, func FF hold                   +14.0 ps             +13.8 ps
flat timing, scan SS / FF hold              +28.3 / +9.6 ps      +28.3 / +9.6 ps
flat mean arrival, all / top's own (SS)     654.8 / 646.1 ps     656.6 / 648.6 ps
PLL configuration hold at FF, lock setup    +17.4 ps, 9.5 ns     +17.2 ps, 9.5 ns
least port-group setup SS / hold FF         40.9 / 26.6 ps       30.5 / 24.7 ps
top IR drop (VDD)                           1.81% (12.7 mV)      1.81% (12.7 mV)
VDDA drop, sign-off's analysis              0.344%, 4.0 mA       0.344%, 4.0 mA
VDDA net check, through metal / drop        63.6% / 0.582%       95.5% / 0.582%
clock insertion / skew, top                 643.8 / 87.5 ps      645.3 / 88.2 ps
top hold repair cells                       13,947               7,550
top placed cells                            64,102               58,055
all levels placed cells                     178,864              172,817
top SLVT share                              4.6%                 6.8%
==========================================  ===================  ===================

The least port-group figures of release 1.0 were read by hand through the partition pins;
those of release 1.1 come from ``make port-groups``, which takes every path through a group's
pins, and so may count paths that the hand reading left out.

The top's placed cells by kind (``make cell-kinds``), after placement / after the clock stage
/ routed: synthesized 33,698 / 33,721 / 33,721; port buffers 3,116 / 3,116 / 3,116; clock
tree 0 / 925 / 925; setup repair 1,839 / 2,298 / 2,279; hold repair 0 / 2,848 / 7,550;
electrical repair 6,110 / 5,380 / 10,448; lockup latches 16 / 16 / 16; total 44,779 /
48,304 / 58,055.

The routed top's hold buffers by the loads they feed (``make hold-loads``): 3,330 on link
inputs into the partitions, whose earliest budget at the die edge is 0; 2,659 on the top's
registers' data pins; 983 on shift data pins; 262 on output ports; 289 on other logic; 27 on
the partitions' other inputs.

The register port from the ``ref_clk`` edge at its pin (``make reg-port-window``), with the
constraints' derate and no uncertainty: the management clock's mean arrival at its registers
is 625.7 ps at SS and 309.6 ps at FF; inputs must not change earlier than 541.8 ps (SS,
``reg_write``) and 269.3 ps (FF, ``reg_addr[2]``) after the edge; outputs change from 993.7 /
488.1 ps and are valid by 1,261.4 / 608.9 ps.

What stays open
---------------

- Clock skew over both levels, 88.2 ps against 58.8 ps, with the three trees recorded in
  ``08-clock-tree-and-budgets.rst`` and the review's finding K2 (see ``signoff/pending``).
- The register port's budget against the delayed management tree (K7), now measured, and the
  link ports timed from the mean (K6).
- 7,550 hold buffers and 10,448 slew repair cells at the top, broken down above; the scan
  order took out the larger part of the shift hold buffers, and the link-input ones follow
  from the earliest budget of 0 at the die edge.
- The reads past array ends in ``inject_port`` (see the README).
