Release 3.1: the 950 MHz grade signed off
=========================================

Release 3.1 signs off the 950 MHz grade that release 3.0 closed in timing. Its layouts, RTL and
constraints are release 3.0's. The testbench now brings the part up at the grade's
``PLL_CONFIG`` (``+pll_config=113``, described in the record of testbench 3.1), so sign-off's ``power`` and ``ir``
take their activity from the grade's own workload run, and the stand-in that release 3.0 used
for them (``make GRADE=950 power-check``) is retired. ``make power-report`` splits sign-off's
power by level and threshold and judges nothing.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record PYTHON_EXE=/opt/eda/bin/python3`` at ``95fb18f`` from a
clean clone beside the specification's lock, with ``build/`` empty, 16:53 to 19:32 UTC on 15 cores (159 minutes; each top's constraint audit took about 35 minutes).
It built every level of both grades to GDS with their hand-off views and ran the whole sign-off
of all five configurations, then the project's checks, crosstalk and flat timing of every top,
and the power report of each grade. Its summary lines:

::

  SIGNOFF PASS link_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS torus_router: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS torus_router_eco1: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS link_port_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS torus_router_950: 30 passed; not applicable: frozen, antenna, rebuilt, record

``record`` is not applicable in a run that writes the record. In ``runs/signoff.csv`` it left
the rows of release 2.2's three configurations as they were, so their bench results and power
are unchanged, and it changed four rows of the grade: ``bench_cycles`` 3535 to 3623 on both
levels, since the workload's register accesses at 100 MHz span more core cycles at 950 MHz,
and the new ``power_mw`` of 33.8318 and 223.214 mW. The grade's configurations now carry six
faults each, and ``faults`` passed on both (each fault fails the run it names). ``levels`` of
the grade's top passed, on the partition's PASS.

The make run ended with exit 2 because the project checks fail the skew on every top, as
listed in ``signoff/pending``: release 2.1's and ECO 1's tops 86.1 ps against 58.8 ps (scan
tree 87.5 ps), the grade's top 76.6 ps against 52.6 ps (scan tree 77.9 ps). Every other project
check passed on every top. The ``reg_port_window: FAIL`` lines in the log are that check's
self-test on a bad input, which passes.

Power and drop of the grade
---------------------------

Sign-off's ``power`` and ``ir``, at the workload run with the bring-up, against release 3.0's
stand-in and release 2.2's sign-off:

===========================  ====================  ====================  ====================
figure                       850 MHz, sign-off     950 MHz, stand-in     950 MHz, sign-off
                             (release 2.2)         (release 3.0)         (this run)
===========================  ====================  ====================  ====================
whole router                 206.0 mW              245.4 mW              223.2 mW
each partition               31.0 mW               36.0 mW               33.8 mW
top's own cells and PLL      20.2 mW               29.5 mW               20.2 mW
partition drop, VDD / VSS    0.91% (worst rail)    0.53% / 0.58%         0.405% / 0.446%
top drop, VDD / VSS          1.81% (worst rail)    1.79% / 1.95%         1.924% / 1.552%
VDDA / VSSA                  0.344%                0.570% (VDDA)         0.344% / 0.344%
===========================  ====================  ====================  ====================

The partition's worst drop lies at the supply pins of the replay buffer's 64x64 register file,
and the whole router draws 8.4% more than at 850 MHz, against the clock's 11.8%, since the SRAM
estimates and leakage do not all scale with it.

``make GRADE=950 power-report`` in the same run:

::

  power_report: 950 partition 33.832 mW in sign-off, 33.832 mW over its parts
  power_report: 950 partition RVT                    40677 instances     5.278 mW, leakage 0.0028 mW
  power_report: 950 partition LVT                     3586 instances     0.613 mW, leakage 0.0017 mW
  power_report: 950 partition SLVT                     897 instances     0.053 mW, leakage 0.0029 mW
  power_report: 950 partition fakeregfile_128x64         2 instances    14.864 mW, leakage 0.2578 mW
  power_report: 950 partition fakeregfile_64x64          2 instances    13.023 mW, leakage 0.2578 mW
  power_report: 950 top 223.214 mW in sign-off, 223.214 mW over its parts
  power_report: 950 top RVT                   163448 instances    11.948 mW, leakage 0.0055 mW
  power_report: 950 top LVT                    14017 instances     0.614 mW, leakage 0.0067 mW
  power_report: 950 top SLVT                   21799 instances     4.859 mW, leakage 0.1205 mW
  power_report: 950 top core_pll                   1 instances     2.801 mW, leakage 0.0000 mW
  power_report: 950 top link_port                  6 instances   202.991 mW, leakage 0.0000 mW
  power_report: 950 all levels RVT leakage 0.0221 mW
  power_report: 950 all levels LVT leakage 0.0172 mW
  power_report: 950 all levels SLVT leakage 0.1377 mW

The top's worst drop on VDD lies at the centre of ``u_port_xp``, the west end of the
partitions' row, where the partitions' current comes down the top's M7 straps to their M6 pins,
and on VSS over ``u_port_zn`` at the east end. The top keeps 0.08 points of its 2% share, so no
grid change was made, and the timing margins below are release 3.0's. The stand-in had read
1.95% on the top's VSS and 0.58% in the partition, with 245.4 mW for the router: it averaged a
window of the warm workload, where sign-off takes the whole run, and it is no longer run.

Figures by grade
----------------

All from this run; the grade's figures other than power, drop and bench cycles equal release
3.0's, as its layouts do. Slacks in ps.

=================================================  ==================  ==================
figure                                             850 MHz (2.2)       950 MHz (3.1)
=================================================  ==================  ==================
partition setup at SS / hold (worst corner)        +32.6 / +8.9        +17.1 / +7.2
top setup at SS / hold (worst corner, mode)        +47.9 / +4.8 (ECO)  +31.4 / +11.0
flat timing func setup SS / hold FF                +43.5 / +15.1       +10.9 / +4.0
flat timing scan hold SS / FF                      +19.6 / +6.5        +5.2 / +3.5
crosstalk func setup SS / hold FF, neighbours      +12.2 / +9.1        +4.2 / +10.6
top clock insertion (limit 646.8)                  622.8               618.3
skew over both levels (5% of the period)           86.1 (58.8), FAIL   76.6 (52.6), FAIL
scan tree skew                                     87.5 (58.8), FAIL   77.9 (52.6), FAIL
management tree, 132 registers and the PLL pin     172.6 to 178.0      123.3 to 141.2
forwarded clocks, SS / FF (host)                   within 8.5 / 8.6    within 24.4 / 15.3
                                                                       (-7.5 / -11.0)
register port, inputs may change from (SS / FF)    -50.3 / -17.6       -64.0 / -21.2
VDDA, project's net check                          0.582%              0.582%
bench cycles of the workload                       3535                3623
throughput, flits a cycle on every port            1.000 (108.8 Gb/s)  1.000 (121.6 Gb/s)
header latency, cycles (at most 13)                12                  12
=================================================  ==================  ==================

Path classes
------------

``make eco1-path-classes`` and ``make GRADE=950 path-classes`` on this run's layouts (the path class record defines the classes):

====================================  ==================  ==================
class (slack in ps)                   850 MHz SS / FF     950 MHz SS / FF
====================================  ==================  ==================
switch allocator loop                 +102.8 / +26.2      +85.6 / +18.7
crossbar and broadcast near the PLL   +135.0 / +15.1      +333.1 / +22.9
link and host ports                   +43.5 / +16.2       +10.9 / +4.0
SRAM reads and writes                 +212.0 / +16.9      +115.8 / +21.6
clock-gate enables                    +69.4 / +62.5       +50.4 / +53.8
reset fan-out                         +235.1 / +30.5      +215.9 / +29.8
partition ports                       +43.5 / +28.2       +10.9 / +4.4
====================================  ==================  ==================

Setup is at SS and hold at FF, in the functional mode. The grade's least margins are the link
inputs into their partitions (+10.9 ps of setup) and the host inputs (+4.0 ps of hold).

Still open
----------

- The skew over both levels and the scan tree on every top (design review K2), listed.
- The grade's link inputs keep 5.3 ps of setup margin on the partition's side (design review
  G5); link ports are timed from the mean clock arrival, not the forwarded clocks (K6, G4).
- G9 to G11 of the design review, and the part of G12 outside the block: the neighbours'
  frequency and the PHY's latency.
- The grade's top keeps 0.08 points of its 2% drop share, and crosstalk setup at SS keeps
  +4.2 ps: a change to the grid or the top's placement must be judged against both.
- Release 2.2's open items stand as its record lists them, for both grades.
