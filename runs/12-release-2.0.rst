Release 2.0: a smaller top, and repair cells cut at their causes
=================================================================

Release 1.2 (``88c59f9``, ``11-release-1.2.rst``) was signed off at both levels, but its top
carried an empty stretch of die and a third of its placed cells in repair buffers: 8,566 hold
cells and 10,448 electrical repair cells among 59,071. Its bounding box was 456.14 x 297.27 um
(135,596 um2), with the arm standing beside the partitions over 70 x 117 um of empty partition
row. This record covers the trials that removed them, each on the top alone (the partition is
unchanged and was not run again), and the release run.

Causes
------

Empty die
  The arm stood east of ``u_port_zn`` (``arm_left`` = the partitions' east edge + a channel),
  so the bar was a partition's width plus a channel longer than the six partitions.

Register port pad (design review, K7)
  The management tree was delayed by some 640 ps at SS in functional mode too, so that its
  registers clocked with the core registers in scan, and the ECO padded the 30 ``reg_*``
  inputs with 1,141 hold cells to hold them from the ``ref_clk`` edge at the pin. Removing the
  delay cells alone did not help (T1): the tree builder saw the core registers through the test
  clock mux as sinks of ``ref_clk`` and balanced against them by itself (472 ps at SS).

Hold cells
  An analysis of the release 1.2 layout, with every hold cell removed, the layout routed and
  extracted again and padded afresh, read the causes from the paths (medians at the binding
  corner, FF or scan FF):

  ================================  =======  ===============================================================================
  class                             cells    cause
  ================================  =======  ===============================================================================
  link inputs into the partitions   3,330    15.8 ps of requirement: the earliest budget counts from the reference register's
                                             early-derated arrival, and 27.7 ps of clock derate has no common-path credit
                                             against an input delay; the input path gives 14.8 ps
  register port inputs              1,098    the management tree's 331 ps at FF (666 ps at SS) after the pin, padded 40% over
  host inputs                       907      capture registers behind input clock gates, 49 ps after the reference
  register to register              1,568    only 142 pins needed any pad on the final extraction (median 3 ps)
  shift data                        981      only 110 pins needed any pad; hops between clock leaves, mostly gated ones
  output ports                      262      none needed on the final extraction; padded against the global routes' estimate
  logic                             288      shift crossings from the register port's write data into the core registers
  other partition inputs            27       the view's 60 ps hold on configuration inputs
  ================================  =======  ===============================================================================

  Two causes run through every class. The kit's delay cells (``HB1xp67`` to ``HB4xp67``) are
  barred by the platform's dont_use pattern for weak cells, so padding took ``BUFx2`` and
  ``BUFx4`` at 25 to 35 ps a cell. And hold repair by default also pads ends that meet the
  margin, and kept what it laid against the global routes' estimate, which puts the core tree
  43 to 55 ps later at FF than extraction does: re-padded on the final extraction, only 1,676 of
  the 3,328 padded pins needed any pad, and padding only the ends that miss took 3,025 cells in
  place of 6,779.

Electrical repair
  At global routing the router's own noise cures (message RSZ-9972, "nets into or over blocks
  that need sharper edges") added 5,253 buffers and 3,989 resizes. No limit asked for them:
  before that repair the least slew slack on those 5,056 nets was 31 ps against the top's
  200 ps, the worst on a partition input 128 ps against the view's 187 to 200 ps, and no
  capacitance limit was broken. 4,505 of the nets lie inside the hub, 372 go into partition
  inputs and 176 come from partition outputs, and only 3 run over a partition on M7, so long
  spans over the partitions are not the cause and no repeaters need planning. Sign-off's timing
  reads the parasitics with no coupling, so it counts no crosstalk. Turned off at the global
  route stage of the release 1.2 layout (four threads), the stage's repair added 43 buffers,
  its setup at SS went from -4.9 to +38.2 ps, and sign-off's slack and electrical checks passed
  with setup 29.3 ps against 17.7 ps.

Host output slew
  Port buffers start at their pins, in the core margin above the hub's box, where region
  membership did not count them as the hub's. The legalizer pushed the host ports' buffers
  out of the hub to its east edge, 110 um from their pins, in release 1.2 too
  (``host_out0_data[5]``: buffer at x = 305.5 um, pin at x = 191.3 um). Release 1.2 met the
  200 ps limit there with large buffers. The first trials of the new outline did not (T3).

Trials
------

Each trial ran the top from its floorplan (T3 from synthesis) to GDS at 8 threads, with
release 1.2's partition. Management insertion is ``make reg-port-window``'s mean arrival at
SS. The ECO pad is the hold cells that the ECO adds, most of them on the register port's inputs
(60 of the 76 in T6, 994 of the 1,141 in release 1.2).

=====  ==========================================================  ===========  =========  ======  ==========  ======  ==========================================
trial  change                                                      management   ECO pad    hold    electrical  placed  result
=====  ==========================================================  ===========  =========  ======  ==========  ======  ==========================================
1.2    release 1.2                                                 626 ps       1,141      8,566   10,448      59,071  signed off
T1     new outline, hold with delay cells, management delay off    472 ps       580        5,014   10,164      55,174  tree builder balanced the management tree
T2     T1, core mux's test input held off while the trees build    122 ps       255        8,320   10,537      58,737  shift padded the management-to-core paths
T3     T1, management clock mux (RTL) with a delayed test input    139 ps       262        4,541   10,120      54,379  scan shift check and sign-off slew failed
T4     T3, muxes kept from copies, host port buffers in the hub    161 ps       219        4,472   9,684       53,946  slack and electrical PASS, +55.8 / +12.4 ps
T5     T4, hold repair pads only ends that miss the margin         161 ps       79         1,381   9,722       50,907  not run through sign-off
T6     T5, the router's noise cures off from the global routes     162 ps       76         1,384   5,237       46,421  slack and electrical PASS, +41.1 / +3.2 ps
=====  ==========================================================  ===========  =========  ======  ==========  ======  ==========================================

T2
  With the core mux's test input off ``ref_clk`` during the tree build, the management tree
  came out short, but scan then timed the 322 core register D pins that management registers
  feed, and the top's output ports, against a clock some 500 ps early. Hold cells on logic
  rose from 551 to 3,556 and on outputs from 141 to 774. The chains need no balance, since
  they change clock only behind lockup latches that hold for half a shift period, but these
  functional paths, which scan and capture time, do.

T3
  ``clock_reset`` takes ``clk_mgmt`` from a ``clock_mux`` whose inputs both take ``ref_clk``,
  and the layout delays the test input alone. The tree builder copied the management mux nine
  times while its test input was off the net, and the copies kept it open. The project's scan
  shift check read every chain's output as unknown (8 chains failed), and sign-off's
  electrical check failed 19 host outputs at SS (worst ``host_out0_data[5]``, 230.4 ps against
  200 ps). Fixed in T4: the muxes are kept from copies while the trees are built, the clock
  stage stops on any open mux input, and host port buffers belong to the hub region. The
  placed top's setup went from -18.0 to +101.9 ps with the last change.

T6
  The release candidate. Sign-off's ``slack`` and ``electrical`` passed with setup +41.1 ps and
  hold +3.2 ps. Hold is thinnest in scan at FF, whose repair margin is 3 ps. The clock-tree
  check read insertion 641.1 ps (limit 646.8 ps) and skew 82.7 ps (limit 58.8 ps). The scan
  shift check, forwarded clocks, the floorplan check and the register port check passed.

Strip height
  The strip was raised from 55 to 90 um for overflow in the hub's centre. On T6 at 90 um the
  first global routes exceed the tracks by 65,558 on 16,989 edges and the last pass leaves
  295 tracks on 288 edges, with M4 and M6 at 28.5% of their tracks and the tightest spot at
  the hub's south edge (105% of what detailed routing can fill). A trial at 70 um (four
  threads) began at 97,961 and ended at 252 tracks on 246 edges, with M4 and M6 at 36% and the
  tightest spot at 106%, but detailed routing left three host output nets
  (``host_out1_data[93]``, ``host_out1_data[103]``, ``host_out1_valid``) touching other nets'
  metal, and the ECO's extraction refused the layout (RCX-0577). The strip stays at 90 um,
  where no net's metal touches another's.

Floorplan review
  A review of the new floorplan against the requirements found no serious fault and three
  minor ones (design review, F1 to F3): documents with the old outline, the clock insertion
  derived from the old geometry, and a floorplan check that accepted a link clock in either
  neighbouring channel. The top's floorplan check had refused the partitions since the port
  strip was added, and was in no check list. It now takes the strip, runs in the project
  checks, and refused the layout with the ``zp`` and ``zn`` clock pins swapped ("pin sides",
  2 off their place).

Release run
-----------

``740da83`` (release 2.0)
  ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone under ``/var/cache``, with
  ``build/`` empty, at 4 threads for the partition and 8 for the top. Took 35.3 minutes:
  both levels rebuilt and the 18 hand-off views written, the partition's run, the top's run
  (its last check, clocks, ended at 1,473 s; DRC at 856 s), then the project's checks. The
  routed top equals trial T6's byte for byte, and the routed partition equals release 1.2's.
  The summary lines::

    handoff: PASS 18 views in build/handoff
    SIGNOFF PASS link_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS torus_router: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

  ``lock`` is not applicable because the clone has no copy of the specification's lock beside
  it; ``make lock`` in the project's own checkout reads LOCK PASS at this commit. The run wrote
  the top's row into ``runs/signoff.csv``. ``make signoff`` ended with status 2, because one
  project check failed, as in releases 1.1 and 1.2:

  ===========================  =======  ==============================================================================================================
  check                        verdict  figure
  ===========================  =======  ==============================================================================================================
  check-floorplan, top         PASS     outline, partitions over the port strip, PLL, keep-outs, 3,138 pins on their sides, 8 chains, layers
  check-slvt                   PASS     partition 0.1%, top 3.2%, all levels 1.0% of 161,183 placed cells
  check-channels               PASS     5 channels, widest 6.048 um
  check-pll                    PASS     no cell in the 5 um halo, no core strap, none of 51,106 routed nets over it
  check-vdda, analysis         PASS     4.002 mA into the PLL's VDDA pins; drop 2.409 mV (0.344%)
  check-vdda, net              PASS     95.5% of the 4 mA through metal, at least 90%; drop 4.076 mV (0.582%)
  check-clock-tree, link_port  PASS     insertion 260.3 ps, skew 38.2 ps
  check-clock-tree, top        FAIL     insertion 641.1 ps against 646.8 ps (pass); skew 82.7 ps against 58.8 ps
  check-forwarded-clocks       PASS     host +22.6 ps, links -17.0 to -4.8 ps at SS; within 12.1 ps at FF
  check-scan, link_port        PASS     8 chains of 561 to 562 flops, no wrong bit
  check-scan, top              PASS     8 chains of 4,669 to 4,674 flops through all six partitions, no wrong bit
  check-reset-outputs          PASS     38 control outputs known from reset on
  check-reg-port               PASS     inputs may change from 48.3 ps before the edge at SS, 16.3 ps before it at FF
  selftest-reg-port            PASS     the layout before the ECO refused: 106.2 ps after the edge (``reg_wdata[17]``)
  ===========================  =======  ==============================================================================================================

  ``make flat-timing``, ``make port-groups``, ``make reg-port-window``, ``make cell-kinds``,
  ``make hold-loads`` and ``make runs/torus_router_route.png`` ran in the same clone after the
  run, on its layouts.

Figures
-------

Sign-off figures are the whole runs' (``report.json``), cells from ``make cell-kinds``. The
top's own power is sign-off's power less its macros (the six partitions at 30.85 mW each from
their own run, and the PLL's 2.8 mW).

==========================================  ===================  ===================
figure                                      88c59f9 (1.2)        740da83 (2.0)
==========================================  ===================  ===================
top bounding box                            456.14 x 297.27 um   380.16 x 297.27 um
top bounding box area / the L's own         135,596 / 104,735    113,010 / 88,225 um2
top setup, func SS (sign-off)               +17.7 ps             +41.1 ps
top setup, func TT / FF                     +199.9 / +291.7 ps   +234.1 / +314.3 ps
top hold, func SS / FF                      +35.7 / +16.3 ps     +28.6 / +9.5 ps
top hold, scan SS / FF                      +30.6 / +11.4 ps     +20.4 / +3.2 ps
flat timing, func SS setup / hold           +8.6 / +33.9 ps      +31.1 / +24.4 ps
flat timing, func FF hold                   +16.0 ps             +10.8 ps
flat timing, scan SS / FF hold              +28.3 / +9.6 ps      +19.9 / +5.2 ps
PLL configuration hold at FF, lock setup    +17.4 ps, 9.5 ns     +10.8 ps, 9.3 ns
management clock's mean at SS (sign-off)    624.8 ps             160.3 ps
register port, earliest input change SS     309.9 ps before      48.3 ps before
register port, earliest input change FF     167.5 ps before      16.3 ps before
ECO hold cells / behind reg_* inputs        1,141 / 994          76 / 60
top power, all / less macros                207.1 / 19.2 mW      205.0 / 17.1 mW
top IR drop (VDD)                           1.81% (12.7 mV)      1.81% (12.6 mV)
VDDA net check, through metal / drop        95.5% / 0.582%       95.5% / 0.582%
clock insertion / skew, top                 645.3 / 88.2 ps      641.1 / 82.7 ps
top hold repair cells                       8,566                1,384
top electrical repair cells                 10,448               5,237
top placed cells                            59,071               46,421
top cell area                               8,582 um2            7,494 um2
all levels placed cells                     173,833              161,183
top SLVT share                              6.7%                 3.2%
==========================================  ===================  ===================

The top's placed cells by kind, routed (``make cell-kinds``), release 1.2 then 2.0:
synthesized 33,721 and 33,749; port buffers 3,116 and 3,116; clock tree 925 and 1,005;
setup repair 2,279 and 1,914; hold repair 8,566 and 1,384; electrical repair 10,448 and
5,237; lockup latches 16 and 16; total 59,071 and 46,421. The hold cells by the loads they
feed (``make hold-loads``), release 1.2 then 2.0: link inputs into the partitions 3,330 and
476; the top's registers' data pins 3,678 and 635; shift data 981 and 154; output ports 262
and 48; other logic 288 and 56; the partitions' other inputs 27 and 15. The electrical repair
cells of release 2.0 come from placement (5,384 buffers in 3,134 nets for 2,533 slew and 94
capacitance violations, 1,109 long wires, 155 nets into or over the partitions and 51 tie
cells' loads), less what later sizing removed, and from the global routes (25 buffers in 20
nets); release 1.2 added 5,253 more at the global routes.

The partition port groups' least slacks on the new top (``make port-groups``): setup 83.3 ps
at SS (link inputs, 30.5 ps in release 1.2) and hold 18.5 ps at FF (link inputs; 24.7 ps on
crossbar inputs in release 1.2). Every group keeps at least its margin in both (20 ps of setup
and 10 ps of hold, 22 ps and 8 ps on the link inputs), so by the specification's derivation the
partition's budgets hold and the partition was not signed off again. The budgets were not
recomputed port by port.

What the run does not show
--------------------------

The run's notes qualify some passes:

- The top's DRC ran on 234 of the die's 1,170 windows, and the partition's on 36 of 72;
  ``--seed`` draws others. 350,904 markers at the top lie in 16 rules that stock blocks break
  too, and are not judged.
- The partition's register check rests 184 of its 14,468 compare points on 20,000 random
  cycles (``u_link_rx.drop_mode``, ``u_link_rx.expected_seq[0]``, ``[1]`` and 181 more),
  not on a proof.
- LVS traced the GDS's metal and vias to the cells' pins and extracted no device, since the
  kit has no LVS deck. The top traced the partitions to their pins only.
- Three mutants survive at the top, the same as in release 1.2:
  ``u_clock_reset.fanout_rst_n`` stuck at 1 in the core reset branch (all mutants);
  ``link_entry == STORE_W'(i)`` stuck at 1 in ``u_port_xn.u_vc_request``'s ``link_here``
  (control); ``!flit_vc_stored`` stuck at 0 in ``u_port_xp.u_vc_request``'s
  ``direct_push`` (control). The bench is the specification's and is locked for this
  release, so each stays open with what a better test must do (see the README).
- The router's own check of the routed top leaves 1,246 markers. All are pins on the notch's
  edges against the outline's blockage: 527 host pins on M5 on the strip's north edge and 96
  register, scan, test and reset pins on M4 on the arm's west edge, each as an end-of-line
  spacing and a short with the blockage. Release 1.2 left the same 1,246. Sign-off's DRC of
  the merged GDS, which has no such blockage, finds none in its windows.
- Power is at the workload's activity from a run without cell delays, so glitch power is left
  out, and the register files' and the PLL's power are estimates.
- Scan hold at FF is 3.2 ps at the top and 5.2 ps flat, against the flow's scan margin of 3 ps.

What stays open
---------------

- Clock skew over both levels, 82.7 ps against 58.8 ps (``signoff/pending``).
- The link ports timed from the mean rather than from the forwarded clocks (K6).
- The three surviving mutants, until the bench is reopened.
- The reads past array ends in ``inject_port``, at indices the pointers never reach.
