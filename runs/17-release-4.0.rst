Release 4.0: held-back heads and the stale credit mirror mended
===============================================================

Release 4.0 mends two faults of the RTL that showed at the top-level ports of release 2.2 and of
the 950 MHz grade, and lays out both levels of both grades again from one RTL, ECO 1's change
included.

Heads held back after short packets
-----------------------------------

The switch allocator's fit tables took a head granted in the last two cycles off every VC of its
output, from a reach whose pool part was capped at 16 entries. A VC whose own 16 entries are in
use, as a streaming VC's are whenever the credit loop holds more than 16 flits, then had a limit
of at most 7 entry pairs while any head was pending on its output, so a 16-flit head two cycles
behind a 2-flit packet's head waited two more cycles (the output read ``H T - - H B B``, 0.900
flits a cycle), and a stream of 2-flit packets from another input starved it for good.

The request stage now registers each downstream VC's own free entries and its reach, the own free
entries plus the free pool capped at 32. The pending head takes its packet's flits from its own
VC's reach, and from every other VC's reach only what it spills into the pool beyond its VC's
free entries, so the tables hold the specification's rule exactly (specification, Allocator). The
adaptive table takes the free VC with the largest limit.

The stale credit mirror
-----------------------

A link in DRAIN went up on a good ``restart=0`` word. After a long loss of reverse words across
the neighbor's core reset, that word came from a round of the neighbor whose restart words had
all been lost, and the mirror kept ``reserved`` from the round before: 96 entries counted on an
empty VC, so that no 16-flit packet was sent on it again, and the allocator's assertion "shared
pool overrun" fired. DRAIN now goes up only on a good drain word, whose counts reload ``reserved``
before the allocator sees the link up, and a good ``restart=0`` word sends it back to REQUEST, so
that the neighbor answers from ECHO with its current counts (specification, Link restart, drain
exit). The link model holds the case as finding M5.

Tests and model
---------------

The testbench takes the cases from the specification and shows each of them failing on the RTL
before the mend (commit ``848d363``, sign-off's bench at 850 MHz unless noted):

======  =====================================================  ================================================
case    what it checks                                         on ``848d363``
======  =====================================================  ================================================
A7      16- and 2-flit packets in turn from xn to xp on VC 0,  ``0.9806 flits per cycle in, 0.9000 out``; the
        then every ordered pair of lengths, 1 flit a cycle     sweep reads ``0.9967 out``
A8      a 16-flit head that fits its own VC right after a      ``16-flit head on vc 0 left 4 cycles after a
        2-flit head on another VC, pool full                   2-flit head on vc 1, expected 2``, and the same
                                                               on the adaptive VC
A9      host 0's 2-flit and xn's 16-flit packets for one VC    ``180 packets from host 0 and 0 from xn``
        alternate
A11     a 2-flit head that must wait behind a head that        fails (the 16-flit head is held back; simulator
        filled the pool                                        only)
L10     reverse words lost for 400 words from DRAIN on,        ``switch_alloc: shared pool overrun on output 4
        across the neighbor's core reset at a write count      (80 entries)``
        of 96
======  =====================================================  ================================================

A10 (two-flit packets that fill a held neighbor exactly to the pool rule), L11 (the same loss
with the router as the end that resets) and L12 (the neighbor resets on the router's first final
word, so that DRAIN goes back to REQUEST) pass on ``848d363`` as well. They guard the new
fit-check and drain-exit code, where 15 mutants applied by hand outside the repository were
otherwise caught only by the allocator's own assertions, which sign-off's mutation leaves out.
Two of those mutants still survive, because they change nothing that the specification defines:
the choice among free adaptive VCs, and the hold condition on DRAIN's exit, which has always run
out by then. The neighbor model follows the mended rule, so case L5 gets a second handshake round
and its limit is twice the link's up time plus 50 cycles.

The link model now starts with every count and A's mirror at 2, as after earlier traffic, and
checks that ``reserved`` is exact while both ends are up. With ``MENDED_DRAIN`` false it finds the
case in under a second (14,688 and 16,068 states): A takes B's final word from before B's core
reset, B anchors on A's drain words and goes up, and A goes up on B's ``restart=0`` word with
``reserved`` 2 against a ``write_count`` of 0. With the mend, ``make model`` passes in 146 to 189 s
(7,906,483 states, liveness proved) with its verifiers now compiled at ``-O3``, since at ``-O2``
one run took 299 s of its 300 s limit (specification, Model checking).

The stream run's credit loop phase (``+loop_latency=P``, with the neighbor reading each flit 8
cycles after it arrives, as a router that forwards it at once does), on the mended RTL:

====  =========  ================
P     measured   80 / (36 + 2P)
====  =========  ================
22    1.0000     1.000
24    0.9525     0.9524
25    0.9325     0.9302
26    0.9100     0.9091
29    0.8512     0.8511
====  =========  ================

Layout runs
-----------

Both levels of both grades were laid out again from the mended RTL by the committed stages,
four threads for the partition and eight for the top. The figures are the router's own at SS
and FF unless sign-off is named.

- The 950 MHz partition ended at +7.4 ps of setup on ``link_in_fwd[9]`` into ``u_link_rx``
  (release 3.1: +16.1 in the same report), the link input window of design review G5; sign-off's
  slack read +8.3 / +9.5 ps. The 950 MHz top ended at +9.4 / +9.9 ps (sign-off +51.2 / +6.4 ps,
  with ``ref_clk`` as the reference), and the allocator loop class read +91.9 ps at SS against
  release 3.1's +85.6 ps, with its worst endpoint now on the registered reach.
- The 850 MHz top ended its ECO at -0.21 ps of setup on ``link_xp_in_fwd[56]``, a link input
  that hold repair on the global routes had padded with four buffers. The ECO now repairs setup
  to a margin of 10 ps, as the grade's does, and ended at +6.2 ps.
- Sign-off's electrical check of that top then failed on one pin, ``load_slew60779/A`` at
  0.2131 ns against 0.2 ns at SS in both modes, on a ``test_mode`` branch to ``u_port_yp``. The
  router read 141 ps there at SS and at FF alike, and 131 ps with sign-off's own extraction, and
  a 10% slew margin in the ECO's design repair changed nothing. With the case analysis on
  ``test_mode`` lifted the router read 213 ps at SS and 162 ps at FF, as sign-off does, since
  the constant stops the timer's slews at the tree. The ECO now lifts it on ``test_mode`` and
  ``scan_en`` for its design repair (one net repaired at 850 MHz, none at 950 MHz), and sign-off's
  slack and electrical checks then passed on both tops.

The release run rebuilt every stage with the same figures.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record PYTHON_EXE=/opt/eda/bin/python3`` at ``5e4775e`` from a
clean clone beside the specification's lock, with ``build/`` empty, started at 05:02 UTC on 15
cores. The builds of both grades' levels and hand-off sets ended at 05:20, and every
hand-off check passed (20 views in each set). Its summary lines so far:

::

  SIGNOFF PASS link_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS torus_router: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS link_port_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The 850 MHz top's run took 81 minutes, 73 of them in the constraint audit (``sdc``,
``constrained``, ``exceptions``, ``clocks``), against about 35 minutes for each top's audit in
release 3.1's run. The grade's top started its run at 07:37 UTC, after the partition's PASS. The
top's audit alone takes over an hour, and the working session ended before the run did:
by 08:10 UTC its lock, placement, size, structure, design, crossings, equiv, grid,
bench, parasitics, electrical, slack, corners, macros, coverage, lvs, rtl, routing, gatesim,
power, ir, mutants and drc checks had passed, 23 in all, and the constraint audit (``sdc``,
``constrained``, ``exceptions``, ``clocks``), ``faults``, ``levels`` and ``goals`` were still to
come. Its drop logs read 1.92% on VDD and 1.55% on VSS at the top, and the project's VDDA check
on its analysis read 0.344%. Its power table is written only at the run's end, so the grade's
power at this release was not read. That run is the next work, after the clock-tree finding below.

The 950 MHz top's clock tree
----------------------------

``make grade-950-checks`` on the release run's layouts fails three clock-tree figures of the
grade's top that release 3.1 passed, besides the listed skew: the insertion to the latest register is 683.3 ps against
646.8 ps, the scan tree's balance has the management registers 27.4 ps before the core's
against 26.3 ps, ``clk_core_link_zn`` leaves 58.1 ps before ``u_port_zn``'s registers at SS
against 52.6 ps. The skew is 115.1 ps (release 3.1: 76.6 ps). The
grade's partition, laid out again, now has a longer tree: its registers lie 250.9 to 284.8 ps
after its clock pin at SS (its slow view gives 224.8 and 258.2 ps for the shortest and longest
clock tree paths), where the 850 MHz partition's lie 200.6 to 242.9 ps after it. The tree
builder gave the grade's partition 7 levels and 406 buffers (latency 283.9 to 294.7 ps in its own
report) and the 850 MHz partition 6 levels and 360 buffers (232.5 to 251.2 ps), from the same
settings. The top aims
its taps with one partition insertion of 220 ps for both grades, and the taps cannot come
earlier than the trunk's 400 to 441 ps at SS, so the partitions' registers end late. From the
trunk's arrival, aiming with the grade partition's own insertion alone cannot bring the latest register
under 646.8 ps (reasoned, not run), so the grade partition's tree must come back to about
release 3.1's length, or the trunk must shorten. Neither was tried in this session.


Figures by grade
----------------

Slacks in ps. The 850 MHz figures and the 950 MHz partition's come from the release run. The
950 MHz top's come from the working build at ``07c6aa0``, whose layouts the release run rebuilt
with the same stage figures: sign-off's ``--only slack,electrical``, ``make GRADE=950
flat-timing``, ``make GRADE=950 crosstalk`` and ``make GRADE=950 path-classes``. The 850 MHz
flat timing, crosstalk and path classes come from the same working build. The project checks of
both grades come from ``make grade-850-checks`` and ``make grade-950-checks`` in the release
clone, on the release run's layouts, while the run went on (the 950 MHz VDDA check needs the
top's sign-off drop analysis, and ran once that analysis had been written).

=================================================  ==================  ==================
figure                                             850 MHz             950 MHz
=================================================  ==================  ==================
partition setup at SS / hold (worst corner)        +31.6 / +9.3        +8.3 / +9.5
top setup at SS / hold (worst corner, mode)        +35.5 / +7.7        +51.2 / +6.4 (not
                                                                       from the release run)
flat timing func setup SS / hold FF                +27.1 / +14.8       +18.9 / +2.3
flat timing scan hold SS / FF                      +15.2 / +8.0        +28.8 / +1.8
crosstalk func setup SS / hold FF, neighbours      +6.2 / +8.3         +7.2 / +9.6
top clock insertion (limit 646.8)                  624.4               683.3, FAIL
skew over both levels (5% of the period)           84.5 (58.8), FAIL   115.1 (52.6), FAIL
scan tree skew                                     85.9 (58.8), FAIL   116.5 (52.6), FAIL
scan tree balance, management against core         12.6 (29.4)         27.4 (26.3), FAIL
forwarded clocks, SS / FF                          within 15.8 / 15.3  58.1 (zn), FAIL / 11.2
register port, inputs may change from (SS / FF)    -44.2 / -17.1       -52.4 / -20.3
static drop, partition / top                       0.91% / 1.80%       0.45% / 1.92% (partial run)
VDDA, sign-off / project's net check               0.344% / 0.582%     0.344% / 0.582%
power, whole router / partition                    204.8 / 30.7 mW     not run / 33.8 mW
bench cycles of the workload                       3535                3623
throughput, flits a cycle on every port            1.000               1.000
header latency, cycles (at most 13)                12                  12
placed cells, partition / top                      18,759 / 52,526     19,446 / 52,377
SLVT share, partition / top / all                  0.2 / 9.1 / 3.0%    2.0 / 20.4 / 7.7%
coverage, lines / branches (top)                   98.9% / 98.3%       not run
mutants caught, all / control (top)                96.7% / 100%        not run
=================================================  ==================  ==================

Path classes, setup at SS and hold at FF in the functional mode:

====================================  ==================  ==================
class (slack in ps)                   850 MHz SS / FF     950 MHz SS / FF
====================================  ==================  ==================
switch allocator loop                 +108.0 / +27.2      +91.9 / +30.4
crossbar and broadcast near the PLL   +358.9 / +38.4      +310.8 / +24.1
link and host ports                   +27.1 / +23.4       +18.9 / +2.3
SRAM reads and writes                 +166.8 / +14.8      +81.8 / +17.3
clock-gate enables                    +73.4 / +61.6       +37.5 / +58.1
reset fan-out                         +229.7 / +31.4      +206.1 / +36.0
partition ports                       +27.1 / +20.5       +18.9 / +8.6
====================================  ==================  ==================

The allocator loop's worst setup endpoint is now the registered reach (``reach_q``) at both
grades, so the exact fit check costs the request stage no margin that the class shows. The 850
MHz power report splits sign-off's 204.8 mW into 184.4 mW for the six partitions, 17.5 mW for the
top's own cells and 2.8 mW for the PLL, with leakage over all levels of 0.023 mW (RVT), 0.009 mW
(LVT) and 0.057 mW (SLVT).

Still open
----------

- The 950 MHz grade: its top's clock tree (insertion 683.3 ps against 646.8 ps, scan balance
  and the forwarded ``clk_core_link_zn``), then its top's whole sign-off in one release run with
  its power report. Until both pass, the 950 MHz grade of release 4.0 is not signed off, and
  release 3.1 remains the signed-off 950 MHz part, with release 3.1's function.
- The skew over both levels and the scan tree on every top (design review K2), listed.
- The 950 MHz grade's thin hold in flat timing (+2.3 ps in function and +1.8 ps in scan shift at
  FF, on the host ports) and the link inputs' setup window in the partition (G5); link ports are
  timed from the mean clock arrival, not the forwarded clocks (K6, G4).
- G9 to G11 of the design review, and the part of G12 outside the block: the neighbours'
  frequency and the PHY's latency.
- A neighbour of release 3.1 or earlier keeps the old drain exit on its own side, so its mirror
  of this block's buffer can still go stale after a long loss across this block's core reset.
- Release 2.2's open items stand as its record lists them, for both grades.
