Release 2.2: ECO 1 on the spare cells, and the bench probes as sign-off's faults
================================================================================

Release 2.1 (``3294185``, ``13-release-2.1.rst``) is signed off at both levels. Release 2.2
makes the first late functional change on it, ECO 1, as a metal-only change on the spare
cells of its routed top, and moves the project's bench probes into sign-off's own ``faults``
check. Release 2.1's RTL, bench and layout scripts are unchanged, so ``make`` rebuilds its
routed top byte for byte as the ECO's start, and the partition is untouched.

The change
----------

The interface document (register port) states the new behaviour, with release 2.1's noted:

- E1: a write to ``LINK_ERRORS`` p or ``RECEIVE_POISON`` k restarts each of its counters at
  1 when the counter has an event in the write's cycle, and at 0 otherwise. Release 2.1
  cleared it to 0 and lost the event. This holds for all 14 counters.
- E2: ``STATUS[2]`` is set in every management cycle without lock, cleared by a write of
  ``STATUS`` with bit 2 at 1 unless lock is 0 in that cycle, 0 in a management reset and left
  alone by a core reset. Release 2.1 read 0 there.

``eco/eco1_rtl.patch`` changes ``core_regs`` (the clear branch loads the event) and
``reg_port`` (a ``lock_lost`` register with a synchronous reset, like the others of the port,
and bit 2 of ``STATUS``). ``eco/eco1_tests.patch`` adds the tests to the locked bench. ``make
eco1-sources`` applies both to a copy under ``build/eco1/src``, which
``designs/torus_router_eco1.json`` describes, and ``make synth-eco1`` synthesizes the copy as
the top is synthesized, for sign-off's ``equiv`` check.

Tests
-----

A write reaches the counters through the four-phase bridge and two synchronizers, so its core
cycle is not known from the port. The tests therefore set ``PLL_CONFIG`` to ``12'h008``, which
gives exactly eight core cycles per ``ref_clk`` cycle, and find the write's core cycle by
giving a timed read a single event at a chosen delay: reads and writes cross the same bridge,
and the first delay that the read no longer counts is the write's cycle (12 for all three
counter kinds). Each counter kind then takes a timed write with one event a cycle before, in
and a cycle after it, which reads 0, 1 and 1 (release 2.1: 0, 0 and 1).

======================  =====================================================================
run                     new checks
======================  =====================================================================
crc                     a CRC counter (xp) and a replay counter (xn) at the three offsets;
                        xp saturated at 0xFFFF and then written in an event's cycle (reads 1);
                        a closing write with no event (reads 0)
poison                  ``RECEIVE_POISON 0`` at the three offsets
registers               ``STATUS[2]`` 1 after power-up; a write with bit 2 at 0 leaves it; a
                        clear while locked (0); after a ``PLL_CONFIG`` write a clear while
                        unlocked (1), and 1 still once lock returns; cleared again
core_reset              ``STATUS[2]`` unchanged by a core reset, and 1 after a ``PLL_CONFIG``
                        write
mgmt_reset              ``STATUS[2]`` 1 before a management reset and 0 after it
======================  =====================================================================

With the test patch alone on release 2.1's RTL these five runs fail, for example ``LINK_ERRORS
xp restarted with an event in the write's own cycle reads 00000000, expected 00000001`` and
``STATUS reads ...: lock lost 0, expected 1``; the other seven pass. Sign-off's ``faults``
check repeats this as the ECO configuration's fault ``eco1_rtl_left_out``, which the crc run
catches. The twelve runs take about 10.6 s together (8.5 s before), crc alone 3.5 s because
the saturation takes 65,600 cycles.

Weaknesses of the tests, none of which a check fails:

- E1 rests on reads and writes reaching the counters in the same core cycle. An RTL that
  broke that would pass the check at the found cycle on either behaviour.
- Checks that expect 0 pass on both RTLs by nature; each is paired with one that fails on
  release 2.1's.
- A clear while unlocked reads 1 on any design while lock is still lost; only the read after
  lock returns has force.
- ``STATUS[2]`` at 0 during a management reset cannot be read, because ``reg_ack`` is 0
  then. The four-state check shows it known after each reset.
- The replay event is a NAK with nothing outstanding, which the interface counts; a design
  that ignored such NAKs would fail the search for the write's cycle.

The ECO stage
-------------

``flow/torus_router/eco1.tcl`` works on release 2.1's routed database before its notch pins
are drawn out (``5_3_eco.odb``); the release's finish stage then runs on the result as it ran
on the release. The stage adds, removes, moves and resizes no cell.

Nets
  Each counter's bit 0 takes ``d = old | (rst_n & clear & event)``, since a clear forces the
  old next state low, and the lost-lock register takes ``d = rst_n & !(locked & (qn |
  clear))`` with ``STATUS[2]`` ORed into ``reg_rdata[2]``'s next state. The clear of a
  counter is no single net of the netlist, so ``flow/torus_router/eco1_signals.py`` finds the
  nets that the change taps by their function: it simulates release 2.1's netlist over 16,384
  drawn register states (addresses and handshake bits biased so that the decodes occur, every
  counter saturated in a quarter of them) and matches each net against the wanted functions
  in both polarities, copies of a register or reset only through buffers and inverters. All
  29 functions were found (the clear-or-reset of each link and poison counter, each event,
  both resets, the access, the address decode, the write bits and lock). Given the
  partition's netlist, or the top's with ``wdata_q[2]`` renamed, the script fails (``no
  instance u_clock_reset.u_core_reset.u_bypass``, ``no register u_reg_port.wdata_q[2]``), and
  it is written to fail on a function that no net carries (not tried).

Sites
  The counters take their groups in order of their setup slack at SS before the change, least
  first, each at the free place nearest both its register and its old next state's driver.
  A group takes one counter on its NOR2, two NAND2 and an inverter (``d = !(!old &
  !(x & event))``, about 40 ps on the old path) when the counter has less than 180 ps, or up
  to two others on its NOR2 and AO22 and on a NAND2, an inverter and its OAI22 (about 60 ps).
  A tap takes the last copy of its buffer chain, the one that a new load delays least, and a
  far clear is repeated by the spare buffer of the group nearest its driver. The lost-lock
  register takes the flop of the group nearest ``reg_rdata[2]`` and its clock from the
  nearest leaf of the management tree; the next group decodes the clearing write.

Routing
  The 134 changed nets lose their old wires (720.1 um) and are routed again by the global
  router's incremental mode and the detailed router, to 2,590.7 um. The detailed router also
  moved 22 other nets by at most 0.7 um to make room, ``reg_addr[4,6,7]``, two
  ``reg_wdata`` bits and one leaf of the management tree among them; every move is listed in
  ``eco1_changes.txt``. It ended with no marker (``5_4_eco1_drc.rpt`` empty).

Trials
  The script was run ten times to the finish stage on the routed database before it took its
  present form. Slack is the router's own at SS after the finish stage, from
  ``6_final_timing.rpt``; each run takes about 15 s.

  =====  =========================================================================  ========
  trial  change                                                                     worst
  =====  =========================================================================  ========
  E1     a link's two counters in one group near the CRC register (AO22; AOI22 and  -96.7 ps
         an inverter), taps nearest the group
  E2     a group of its own for each counter, nearest both register and old driver  -191.7
  E3     two counters a group, nearest pairs first                                  -91.5
  E4     counters by their slack, least first; taps by distance over drive          +7.6
  E5     the other polarity through a spare inverter weighed as 10 um of wire, a    +2.1
         second place in a group as 10 um more
  E6     a second place as 25 um more                                               -21.2
  E7     a fast form (inverter and NAND2) below 180 ps; joined gates as inverters   +0.8
  E8     far taps repeated by a spare buffer                                        +4.7
  E9     taps from the last copy of a buffer chain                                  +3.5
  E10    only clears repeated, so the buffers go to the paths that need them        +12.2
  =====  =========================================================================  ========

  E1 lost 231 ps on ``crc_errors[5][0]``: the AO22 drove 20 um to the register at 106 ps,
  and the old driver's wire to the AO22 added 52 ps. In E2 and E6 the sites fought over the
  groups, which put some of them 35 to 55 um away. From E4 on, the worst paths are a
  counter's bit 0 from ``u_core_regs.acknowledge`` through the clear's hold buffers, and the
  loss there came from new loads on the clear's buffer tree as much as from the gate itself.
  E10 is the committed script.

What ECO 1 used and cost
------------------------

The numbers are the release run's (``eco1_changes.txt``, ``make eco1-report``,
``make eco1-crosstalk``).

=========  ======  =====  =====  ====  =====  =====  ====  ====  =====
group      INVx2   NAND2  NOR2   AO22  AOI22  OAI22  BUF   SDFH  cells
=========  ======  =====  =====  ====  =====  =====  ====  ====  =====
30         1       .      1      1     .      .      .     .     3
31         2       2      1      .     .      .      .     .     5
32         2       .      1      1     .      .      .     .     4
47         2       1      1      1     .      1      .     .     6
48         2       2      1      .     1      .      1     .     7
49         2       2      1      .     .      .      .     .     5
64         1       2      1      .     .      .      .     .     4
65         2       2      1      .     .      .      1     .     6
66         2       2      1      1     .      1      .     .     7
68         2       2      1      1     1      1      1     .     9
69         1       .      1      1     .      .      .     .     3
72         2       1      1      1     .      1      .     1     7
73         2       2      1      .     1      1      .     .     7
all        23      18     13     7     3      5      3     1     73
=========  ======  =====  =====  ====  =====  =====  ====  ====  =====

- 73 of the top's 800 spare logic cells in 13 of its 80 groups; 727 stay free and 67 groups
  untouched. The hand-off's spares list marks the used ones.
- Six of the 18 inverters that the taps needed are a NAND2, an AOI22 or an OAI22 with its
  inputs joined, in four groups whose two inverters were taken.
- Each joined cell reaches the drivers and loads that it joins over 21.6 um on average and
  69.6 um at most (``spare_66_2_NAND2x1``, which takes the core reset from the nearest copy of
  its tree). The pitch assumes 45 um.
- The lost-lock register ``spare_72_9_SDFHx1`` is one of 132 sinks of ``clk_mgmt``, at 177.1
  ps at SS and 75.8 ps at FF, within the tree's 172.6 to 178.0 ps and 73.0 to 76.5 ps.
- Setup at SS on the counters' bit 0 in the router's timing, before and after:

  =======================  ======  =====  ==================
  register                 before  after  form
  =======================  ======  =====  ==================
  ``crc_errors[2][0]``     101.1   16.2   fast, group 48
  ``crc_errors[4][0]``     124.9   39.0   fast, group 31
  ``crc_errors[5][0]``     134.6   12.2   fast, group 49
  ``replays[0][0]``        142.2   62.4   fast, group 65
  ``replays[1][0]``        167.1   76.8   fast, group 64
  ``crc_errors[1][0]``     223.9   84.7   AO22, group 30
  ``replays[4][0]``        229.6   81.7   AO22, group 66
  ``crc_errors[0][0]``     231.6   107.1  AO22, group 47
  ``replays[3][0]``        256.8   84.0   AO22, group 69
  ``poisoned_packets[1]``  260.8   79.1   OAI22, group 47
  ``replays[5][0]``        266.7   118.3  OAI22, group 66
  ``poisoned_packets[0]``  278.3   67.7   AO22, group 68
  ``replays[2][0]``        279.4   99.5   OAI22, group 68
  ``crc_errors[3][0]``     362.4   86.0   AO22, group 32
  =======================  ======  =====  ==================

- Through the joined cells (``make eco1-report``, the router's timing without neighbours) the
  worst setup is +12.2 ps at SS and the worst hold +26.4 ps at FF in the functional mode,
  and +57.6 / +28.8 ps of hold at SS / FF in scan shift. Sign-off's timing, which is the
  sign-off, gives the whole changed top +47.9 ps of setup at SS, so no path through the
  spares is worse than that there.

The specification's spare section now records these figures and proposes, for the next
floorplan, groups at half the pitch over the arm's register blocks and four inverters and an
x2 AND-OR cell in each group in place of the AOI22. The release 2.x layouts keep their grid,
since their base layers are frozen.

Bench probes as faults
----------------------

``make bench-probes`` (``tools/bench_probe.sh``) planted 16 faults in a copy of the RTL and
expected a named run to fail, which is what sign-off's ``faults`` check does. The patches
moved to ``tests/faults`` with a first line that names each a deliberate test bug, and each
level's configuration names the run that must catch it: ``link_port`` ten (its bench is the
top's bench with the partition at ``u_port_xp``), ``torus_router`` six. The item is the run as
the report names it (``bench:run/test=stream``). Pointed at a run that does not catch it, an
entry was refused (``no item of bench:run/test=stream went from pass to fail``). The tool's
script and make target are gone.

Release run
-----------

Release 2.2 is commit ``73144d1``. One ``make signoff SIGNOFF_FLAGS=--record`` of a fresh clone
beside the specification's lock, with ``build/`` empty, rebuilt both levels, release 2.1's top
and ECO 1 to GDS in 58 minutes at 15 cores::

  SIGNOFF PASS link_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS torus_router: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS torus_router_eco1: 31 passed; not applicable: antenna, rebuilt, record

Every check of the three configurations passed, with these not applicable: ``antenna`` (the
kit has no antenna rules), ``rebuilt`` (no committed view is listed) and ``record`` (figures
written, not compared) everywhere; ``frozen`` at both base levels, which have no start; and
``levels`` in the partition, which holds no hardened block. The project's checks gave, on each
top: floorplan, SLVT, channels, PLL, both VDDA checks, forwarded clocks, scan of both levels,
four-state reset, the register port's window and its self-test PASS; the partition's clock
tree PASS; the top's clock tree FAIL on the skew alone.

The ECO configuration's lines that matter here::

  PASS  frozen       8 of 8 items passed, 143 s
          note: clock_tree: frozen.except allows 1 changes
  PASS  equiv        6 of 6 items passed, 213 s
  PASS  rtl          6 of 6 items passed, 337 s
  PASS  crossings    6 of 6 items passed, 90 s
  PASS  gatesim      24 of 24 items passed, 509 s
  PASS  mutants      2 of 2 items passed, 898 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 69 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=160

Sign-off counts 160 nets with new wire, where the stage routed 134 again and the router moved
22 more; the other four were not traced. The mutants at the default draw are 29 of 30 and 20 of 20; the one
survivor is ``u_clock_reset.fanout_rst_n`` stuck at 1, as in release 2.1. On the patched copy
at ``e651ca2`` (the same patches), ``--only mutants --seed 2`` caught 27 of 30 and 18 of 20
and ``--seed 3`` 27 of 30 and 19 of 20, as on release 2.1's RTL; the survivors are among those
argued in ``13-release-2.1.rst``, and none lies in the changed code. Two earlier
attempts were stopped. The one at ``8b391e9`` was stopped before its sign-off, when the ECO
configuration's fault was seen to pass: the copy of the sources was stamped by date, so the
fault's build kept the patched RTL, which ``73144d1`` mends. In the first at ``73144d1`` the
partition's faults check could not copy the project because the disk was full (``No space
left on device``).

=====================================  =====================  =====================
figure                                 release 2.1's top      ECO 1's top
=====================================  =====================  =====================
sign-off setup at SS, func / scan      +47.4 / +506.6 ps      +47.9 / +506.6 ps
sign-off hold, func SS / FF            +41.8 / +15.2 ps       +41.8 / +15.2 ps
sign-off hold, scan SS / FF            +23.1 / +4.8 ps        +23.1 / +4.8 ps
power                                  206.0 mW               206.0 mW
crosstalk, func SS setup without/with  +51.2 / +33.2 ps       +51.2 / +12.2 ps
crosstalk, func FF hold                +15.1 / +9.1 ps        +15.1 / +9.1 ps
crosstalk, scan SS setup               +440.4 / +417.7 ps     +438.2 / +415.5 ps
crosstalk, scan FF hold                +6.5 / +5.1 ps         +6.5 / +5.1 ps
flat func setup SS, hold SS / FF       +43.5; +41.8 / +15.1   +43.5; +41.8 / +15.1
flat scan hold SS / FF                 +19.3 / +6.5 ps        +19.6 / +6.5 ps
flat PLL configuration hold FF         +24.3 ps               +24.4 ps
clock insertion / skew, both levels    622.7 / 86.1 ps        622.8 / 86.1 ps
register port window SS / FF           -50.3 / -17.6 ps       -50.2 / -17.6 ps
placed cells (spares)                  50,407 (880 free)      50,407 (73 used)
=====================================  =====================  =====================

The project's checks ran on both tops (``make project-checks``, ``make eco1-checks``) and
passed but for the skew over both levels, which fails on each at 86.1 ps and stays listed. On
the ECO's top the scan check prints ``spare_72_9_SDFHx1: spare register used by ECO 1, outside
the chains (SE and SI on spare_72_low)``, the four-state check reads ``STATUS[2]`` as 1 after
start-up and 0 after a clearing write, a core reset and a management reset, and the VDDA
check reads the ECO's own IR analysis. The floorplan check reads release 2.1's placed
database, which is the ECO's placement, since its routed one has no placement regions left and
its notch pins drawn out. Both hand-off sets passed (20 views each); the ECO's abstract equals
release 2.1's. Flat timing, cell counts and the ECO report with its clock line were run in the
release clone after the run, the last at ``fd1df56``, whose only change is that report.

Still open
----------

- The skew over both levels, 86.1 ps against 58.8 ps, on both tops.
- The ECO's worst path keeps +12.2 ps with switching neighbours (release 2.1: +33.2 ps),
  still met but thin; sign-off's timing does not count neighbours.
- ``make equiv-eco1`` (the team's equivalence tool on the ECO's netlist) gave no answer within
  its budget, with the patched RTL's synthesis stages as hints and again with release 2.1's
  (exit 2 both times: no relation between the registers found after 3,483 and 3,544 s), where
  release 2.1's routed netlist proves in 27 s. Both runs were on the main working build, not in
  the release clone. Sign-off's ``equiv`` and ``rtl`` checks prove the netlist, and
  ``gatesim`` ran every bench run on it.
- The clock-tree check measures ``clk_core`` only; the new sink of ``clk_mgmt`` is placed by
  the ECO report and counted by ``frozen``, not judged against a limit.
- The weaknesses of the new tests listed above, and those of release 2.1 that the README
  keeps.
