Release 3.0: the 950 MHz speed grade
====================================

Release 3.0 adds ``link_port_950`` and ``torus_router_950``: release 2.2's function (the RTL
with ECO 1's patch, from the copy that ``make eco1-sources`` makes) in release 2.2's outlines,
closed at 1.052 ns. Release 2.2's RTL, bench and 850 MHz flow are unchanged, and its results
come out byte for byte as before (partition at every stage, the top's ``3_2_place``,
``5_3_eco`` and ``6_final`` databases compared by checksum in a working build, and sign-off's
figures in ``runs/signoff.csv`` unchanged by this run).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record PYTHON_EXE=/opt/eda/bin/python3`` at ``44c7d25`` from a
clean clone beside the specification's lock, with ``build/`` empty, 08:37 to about 09:30 UTC
on 15 cores. It built release 2.1's levels, ECO 1 and the grade to GDS with their hand-off
views (``build/handoff``, ``build/handoff_eco1``, ``build/handoff_950``) and ran every
configuration's whole sign-off, then the project's checks, crosstalk and flat timing of every
top, and the grade's power check with its self-test. Its summary lines:

::

  SIGNOFF PASS link_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS torus_router: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS torus_router_eco1: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF OPEN link_port_950 (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN torus_router_950 (not signed off): 26 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record; it wrote 14 figures for
``link_port_950`` and 15 for ``torus_router_950`` and left release 2.2's rows as they were.
``levels`` of the grade's top is open because the grade's partition is not signed off. The
grade's ``power`` and ``ir`` are open on both levels for one reason: sign-off takes its
activity from the bench's workload run, which at the grade's clock (``+period_ns=8.942``)
passes every check but its own period check, which expects the 850 MHz core clock within 1%
(``BENCH FAIL ... workload warm, 518 packets delivered, 0 errors``). The bench is the
specification's and does not change, so these stand in ``signoff/pending``, and ``make
GRADE=950 power-check`` stands in for them.

The make run ended with exit 2 because the project checks fail the skew on every top, as
listed: release 2.1's and ECO 1's tops 86.1 ps against 58.8 ps (scan tree 87.5 ps), the
grade's top 76.6 ps against 52.6 ps (scan tree 77.9 ps). Every other project check passed on
every top; the ``reg_port_window: FAIL`` lines in the log are each check's self-test on a bad
input, which passes.

Figures by grade
----------------

All from this run. Slacks in ps.

=================================================  ==================  ==================
figure                                             850 MHz (2.2)       950 MHz (3.0)
=================================================  ==================  ==================
partition setup at SS / hold (worst corner)        +32.6 / +8.9        +17.1 / +7.2
top setup at SS / hold (worst corner, mode)        +47.9 / +4.8 (ECO)  +31.4 / +11.0
flat timing func setup SS / hold SS / hold FF      +43.5 / +41.8 / +15.1  +10.9 / +32.9 / +4.0
flat timing scan hold SS / FF                      +19.6 / +6.5        +5.2 / +3.5
crosstalk func setup SS with neighbours            +12.2 (ECO 1)       +4.2
crosstalk func hold FF with neighbours             +9.1                +10.6
crosstalk scan setup SS / hold FF with neighbours  +415.5 / +5.1       +461.8 / +5.8
top clock insertion (limit 646.8)                  622.8               618.3
skew over both levels (limit 5% of the period)     86.1 (58.8)         76.6 (52.6), FAIL
scan tree skew                                     87.5 (58.8)         77.9 (52.6), FAIL
management tree, 132 registers and the PLL pin     172.6 to 178.0      123.3 to 141.2
partition tree insertion / skew                    256.4 / 38.9        249.0 / 33.2
forwarded clocks, link / host at SS                within 8.5 / +5.9   within 24.4 / -7.5
forwarded clocks, link / host at FF                within 8.6          within 15.3 / -11.0
register port, inputs may change from (SS / FF)    -50.3 / -17.6       -64.0 / -21.2
SLVT share, partition / top / all levels           0.2 / 7.3 / 2.4%    2.1 / 16.6 / 6.5%
placed cells, partition / top / all levels         19,224 / 50,407 /   19,183 / 50,393 /
                                                   165,751             165,491
top synthesized cells (ceiling 36,000)             33,663              33,763
partition synthesized cells (ceiling 52,000)       13,782              13,879
VDDA, project's net check                          0.582%              0.582%
throughput, flits a cycle on every port            1.000 (108.8 Gb/s)  1.000 (121.6 Gb/s)
header latency, cycles (at most 13)                12                  12
=================================================  ==================  ==================

The 850 MHz figures of release 2.1's top (before ECO 1) are those of release 2.2's record.

Power and drop of the grade, stand-in
-------------------------------------

``make GRADE=950 power-check``, on the grade's routed netlists with 2,000 core cycles of the
workload at 1.052 ns (1194.2 to 3298.2 ns), and its self-test:

::

  power_950: total 245.41 mW top_logic 26.67 mW partitions 215.94 mW pll 2.80 mW
  power_950: leakage RVT 0.0221 mW LVT 0.0175 mW SLVT 0.1436 mW
  ir_950: link_port u_port_xp VDD 0.526% 3.68 mV limit 1% PASS
  ir_950: link_port u_port_xp VSS 0.584% 4.09 mV limit 1% PASS
  ir_950: torus_router torus_router VDD 1.791% 12.54 mV limit 2% PASS
  ir_950: torus_router torus_router VSS 1.947% 13.63 mV limit 2% PASS
  ir_950: torus_router torus_router VDDA 0.570% 3.99 mV limit 1% PASS
  power_950: PASS (0 failed)
  selftest: PASS the power check refused ten times the toggle rate

Each partition reads 35.97 to 36.03 mW and the same drop. Against release 2.2's 206.0 mW (sign-
off's power over the whole workload run) the stand-in reads 245.41 mW; on release 2.2's layouts
the same stand-in, which averages a window of the warm workload, read 220.45 mW, so the like
for like rise is about 11%, the clock's 11.8% less leakage. The stand-in is not sign-off: on the
850 MHz top it read about 0.16 points of drop below sign-off's analysis, so the top's 1.947%
could stand near 2.1% in sign-off's terms. This stays open.

How the grade was closed
------------------------

Baseline (``b65aa9a``, release 2.2's settings at 1.052 ns, routed in a working build): the
partition missed sign-off by -7.2 ps of setup and -12.4 ps of hold over 209 endpoints, all on
link inputs; the top read -0.3 ps of setup at SS and -31.5 ps of hold at FF on the link inputs,
-4.5 ps of hold at FF on the host inputs, and +41.9 ps on the allocator's one-cycle loop, with
global route 249 tracks over. The other classes (crossbar and congestion near the
PLL halo, SRAM reads and writes, clock-gate enables, reset fan-out, other partition ports) were
read with margin in that build, but its class report was not kept, so no figure of theirs is
given here; on the release's grade top the port groups, which carry the crossbar, congestion,
allocator and reset paths through the partitions, keep +74.1 to +302.1 ps of setup at SS
(integration notes, 950 MHz grade). The attempts, each judged on a routed working build:

- Link and host inputs, attempt 1 (``3324002``): the top's own tree and root delay of SLVT
  cells, so that the top's tree shrinks from SS to FF like the partitions' branches. Link
  inputs' hold at FF -31.5 to +15.3 ps, setup unchanged.
- Attempt 2 (``9a6a926``): the link inputs' partition budget from the routed top, 810 ps and
  0 ps. Partition link inputs +16.1 ps of setup at SS, +5.6 ps of hold at FF.
- Attempt 3 (``8912b80``, ``9a6a926``): both routed ECOs repair setup to a 10 ps margin,
  because with two corners loaded the flow read the link inputs up to 7 ps better than sign-off
  (one corner a session). Partition sign-off -7.2 to +17.1 ps.
- Scan hold (``9380901``): the top's ECO keeps 10 ps of hold and holds the chain inputs 20 ps
  early in shift; flat scan hold at FF -2.4 to +3.5 ps.
- Global route overflow (J3, ``9a6a926``): the congestion map put the overflow in the hub's
  south band above partitions yp and yn; a partial placement blockage there (21 um high, 40%)
  took a trial's global route from 253 to 25 tracks over. In this run the grade's top ends its
  global route 22 tracks over, release 2.1's top 1,285 (global route logs of both tops).
- Drop: SRAM M5 straps at 1.8 um and M7 straps of 0.64 um (``9a6a926``); on the 850 MHz
  partition the straps took sign-off's drop from 0.914% to 0.365% in a trial.

No RTL change was needed. The routed grade closes at SS at 1.052 ns; its partition's +17.1 ps
suggests about 1.035 ns (966 MHz), which no run has shown.

Still open
----------

- Sign-off's ``power`` and ``ir`` of both grade levels, and with them the grade's SIGNOFF PASS
  and the top's ``levels`` (bench's workload period check, above).
- The skew over both levels and the scan tree on every top (design review K2).
- The link inputs keep only 5.3 ps of setup margin on the partition's side (design review G5);
  link ports timed from the mean, not the forwarded clocks (K6, G4).
- G9 to G12 of the design review.
- The stand-in's offset against sign-off's drop analysis (above).
- Release 2.2's open items stand as its record lists them, for both grades.
