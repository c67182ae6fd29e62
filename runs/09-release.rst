Release 1.0: both levels from a clean checkout
==============================================

The top's whole run of ``a6d29ba`` failed DRC on its M7 straps and did not finish its timing
and constraint checks (``08-clock-tree-and-budgets.rst``). This record covers the changes
that closed those checks, the release runs of ``make signoff`` from a clean checkout, and the
misses that stay open.

Changes
-------

Shift data exceptions (``4925a8c``, ``302bca2``)
  The functional constraints named about 10,400 shift data pins with ``-from`` their clock,
  and bounded the hops between the clocks over the same lists. Each timing session of the
  whole run had written its reports within 8 minutes and was still writing its per-endpoint
  record after 70. The hops are now found from the chain itself: the shift data pins behind
  each of the top's 16 lockup latches and each chain input. Only the 16 that change clock
  keep the bound of one ``ref_clk`` period; every other shift data pin takes the false path
  as an endpoint alone. The hops bounded are the same 16 as before (8 chain inputs into
  ``u_reg_port``, 8 lockup outputs into the core clock's first flops). Checked on the routed
  top of ``a6d29ba`` with ``--only`` at patience 10: the timing sessions wrote their record
  in 496 s, and sdc, constrained, exceptions and clocks all passed, in 4,410 s (73.5 minutes,
  against 87.5 at ``aa89a7b``). Timed flat, the first form also took the partitions' own
  lockup latches for hops and stopped; ``302bca2`` searches the top's latches only.

M7 straps (``6ebd8c9``)
  The 0.8 um straps broke M7.W.2 (0.64 um at most) in 161 places. They are 0.544 um wide on
  the same centres and pitch, so the vias to M6 and M8 stay where they were.

VDDA and VSSA landings (``b01710f``)
  The bump pins covered the whole of the PLL's own M9 strips, so sign-off's analysis fed and
  loaded the same points and drew 2e-13 A. The pins now cover 16 um of each 44 um strip, VDDA
  12.5 um north of the PLL's middle and VSSA 12.5 um south.

Partition taps in the ECO (``5d3cb19``)
  The first rebuild with the new straps hung in the ECO stage: a delay cell ahead of
  ``u_port_zp``'s tap also delays ``u_port_zn`` on the same net and moved the pin by about
  60 ps, more than the window, so the ECO added and removed it for ever (stopped after 20
  minutes). Taps now move one way, and a move that takes the pin further from its target is
  undone. A first fix without the undo kept the cell and left ``u_port_zp`` at 494.4 ps and
  ``u_port_zn`` at 505.0 ps against 453.5 ps, and setup at SS fell from +45.8 to +13.0 ps.

Port buffers (``8d55092``)
  The first release run (``f60ebc2``) failed ``electrical``: setup repair at placement had
  taken out the buffer of ``host_in1_valid``, so the port met an AND gate directly. The net
  from each port to its buffer is now held from placement on (3,116 ports); the clock ports
  and 14 ports with no buffer of their own stay free (unread bits of ``reg_wdata``, and the
  test controls, which ``buffer_ports`` leaves alone under case analysis).

Release runs
------------

Each release run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the commit
under ``/var/cache``, with ``build/`` empty, at 4 threads for the partition and 8 for the top.

``f60ebc2`` (first release run, stopped)
  Rebuilt both levels and wrote the 18 hand-off views in 18 minutes. ``SIGNOFF PASS
  link_port: 27 passed``. The top passed every check that had ended, DRC included (0
  markers, 2,698 s), but failed ``electrical``: ``port_buffers: 1 ports meet logic with no
  buffer or pad between: host_in1_valid``. The run was stopped during the constraint audit,
  and ``8d55092`` fixed the cause. A second run, of ``8d55092``, was stopped after ten minutes,
  when flat timing of the same layout, run beside it, stopped on the functional constraints
  (fixed in ``302bca2``).

``302bca2`` (release 1.0)
  Took 106.9 minutes: both levels rebuilt and views written in 10.5 minutes, the partition's
  run 14.5 minutes, the top's 79 minutes (sdc, constrained, exceptions and clocks ended last, at 4,759 s; DRC at 2,523 s), then the
  project's checks in 3 minutes.
  The routed DEFs equal those of a rebuild of the same scripts in a build folder of their
  own, byte for byte. The summary lines::

    handoff: PASS 18 views in build/handoff
    SIGNOFF PASS link_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS torus_router: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

  ``lock`` is not applicable because the clone has no copy of the specification's lock beside
  it; ``signoff lock`` in the project's own checkout reads LOCK PASS at this commit.
  ``record`` is not applicable in a recording run; the run wrote the top's row into
  ``runs/signoff.csv`` and left the partition's unchanged.

  The project's checks, in the same run:

  ===========================  =======  ==============================================================================================================
  check                        verdict  figure
  ===========================  =======  ==============================================================================================================
  check-slvt                   PASS     partition 0.1%, top 4.6%, all levels 1.7% of 178,864 placed cells
  check-channels               PASS     5 channels, widest 6.048 um
  check-pll                    PASS     no cell in the 5 um halo, no core strap, no routed net over it
  check-vdda, analysis         PASS     4.002 mA into the PLL's VDDA pins; drop 2.41 mV (0.344%)
  check-vdda, net              FAIL     63.6% of the 4 mA reaches the pins through metal, against 90%; drop 4.08 mV (0.582%) at the strips' south ends
  check-clock-tree, link_port  PASS     insertion 260.3 ps, skew 38.2 ps
  check-clock-tree, top        FAIL     insertion 643.8 ps against 646.8 ps (pass); skew 87.5 ps against 58.8 ps
  check-forwarded-clocks       PASS     host +9.5 ps, links -17.9 to -2.9 ps at SS; within 9.8 ps at FF
  check-scan, link_port        PASS     8 chains of 561 to 562 flops, no wrong bit
  check-scan, top              PASS     8 chains of 4,669 to 4,674 flops through all six partitions
  check-reset-outputs          PASS     38 control outputs known from reset on
  ===========================  =======  ==============================================================================================================

  ``make flat-timing`` in the same clone after the run (it is not part of ``make signoff``):
  PASS in both modes at SS and FF, see Figures.

Figures
-------

Sign-off figures are the whole runs' (``report.json``), the flow's from the ECO stage's log,
cells from ``make cell-kinds``, and the port groups from the flow's timing of the routed top
through the partition pins.

==========================================  ===================  ===================
figure                                      a6d29ba              302bca2 (release)
==========================================  ===================  ===================
top setup, func SS (sign-off)               +57.7 ps (report)    +28.8 ps
top setup, func TT / FF                     +241.6 / +317.2 ps   +206.6 / +297.9 ps
top hold, func SS / FF                      +40.0 / +14.9 ps     +34.3 / +12.5 ps
top hold, scan SS / FF                      +29.3 / +9.7 ps      +27.5 / +11.3 ps
flow's ECO, setup SS / hold FF              +49.0 / +15.7 ps     +40.9 / +14.0 ps
flat timing, func SS setup / hold           +31.1 / +41.1 ps     +16.5 / +32.6 ps
flat timing, func FF hold                   +13.7 ps             +14.0 ps
flat timing, scan SS / FF hold              +27.3 / +9.6 ps      +28.3 / +9.6 ps
flat mean arrival, all / top's own (SS)     656.4 / 647.1 ps     654.8 / 646.1 ps
PLL configuration hold at FF, lock setup    +19.5 ps, 9.5 ns     +17.4 ps, 9.5 ns
least port-group setup SS / hold FF         65.2 / 14.6 ps       40.9 / 26.6 ps
top IR drop (VDD)                           0.40%                1.81% (12.7 mV)
VDDA drop, sign-off's analysis              no current           0.344%, 4.0 mA
top DRC                                     161 (M7.W.2)         0
clock insertion / skew, top                 650.8 / 95.8 ps      643.8 / 87.5 ps
top placed cells                            62,985               64,102
all levels placed cells                     177,747              178,864
top constraint audit                        not finished         passed, in the run
==========================================  ===================  ===================

The narrower M7 straps raised the top's drop from 0.40% to 1.81%, within its 2% share; the
partition's own 0.91% comes on top, within the 3% per rail.

The top's placed cells by kind on the release layout (``make cell-kinds``), after placement /
routed: synthesized 33,698 / 33,703; port buffers 3,116 / 3,116; clock tree 0 / 925; setup
repair 1,839 / 2,199; hold repair 0 / 13,947; electrical repair 6,110 / 10,196; lockup
latches 16 / 16; total 44,779 / 64,102. Holding the port buffers kept all 3,116 through the
repairs (2,917 on ``a6d29ba``).

What stays open
---------------

- Clock skew over both levels, 87.5 ps against 58.8 ps. Three trees were tried and recorded in
  ``08-clock-tree-and-budgets.rst`` (the old spine, 282.5 ps; the trunk, 103.8 ps; the trunk
  with trimmed taps, 95.8 ps), and this layout reads 87.5 ps. One partition's own tree spans
  about 48 ps at the top and the taps land within about 20 ps of their aim; the review of the
  plan (K2) finds the target beyond any tree of this floorplan.
- The project's VDDA net check. Attempts: the bump pins over the whole strips (``a6d29ba``: no
  current in the analysis, nothing measured); the bumps on a bump's length of the strips
  (``b01710f``: sign-off's analysis carries 4.0 mA and reads 0.344%, the net check reads
  0.582% but counts 36% of the current as drawn under the bumps). A landing apart from the
  strips cannot be drawn on M9, which the PLL's abstract blocks all round them; it needs the
  bump layer above M9 and vias down to the strips, which the layout stream does not map, and
  is not tried.
- The top's hold buffers (13,947, nearly all on shift paths) and slew repair cells (10,196).
- The review of the plan's open items K6 and K7, and the reads past array ends in
  ``inject_port`` (see the README).
