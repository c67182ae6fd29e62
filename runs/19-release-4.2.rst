Release 4.2: the 950 MHz top laid out again, and the bench's restart accounting mended
=====================================================================================

Release 4.2 is commit ``9da3b49``. It changes the testbench and the 950 MHz top's layout
settings: the bench lets a packet be lost that the allocator grants toward a link in the
cycles after that link has left UP, the grade's top aims the partitions' clock taps at 200 ps
of partition insertion in place of 220 ps, and the grade's routed ECO runs a second setup pass
after its hold repair. The RTL, the 950 MHz partition and the 850 MHz grade are release
4.1's.

The gate-level restart failure
------------------------------

Release 4.1's run failed sign-off's ``gatesim`` on one item: the routed netlist's ``restart``
test at ``pll_config=113``, seed 1, left one packet outstanding after 6000 cycles. The RTL
does the same from some random starts. With the bench built as sign-off builds it and random
reset values (``+verilator+rand+reset+2``), one of 24 random starts of the RTL, Verilator seed
4, failed with the same message at the same cycle, 9758 (another, seed 14, stopped on an
assertion, listed below). The drain report now lists the
outstanding packets, and in that run it named packet 507, from host 1 to node 4,4,2 (out of
``zn``), 10 flits, started and never seen on any output.

A trace of that run (the bench built with tracing in a scratch folder, not committed) shows
the sequence:

- 2626.425 ns: the ``zn`` neighbour restarts its link; the bench marks the packets then
  started toward ``zn`` as ones that may be lost.
- 2627.477 ns: host 1 starts packet 507, a cycle later, so it is not marked.
- 2633.263 ns: ``zn``'s ``link_tx`` leaves UP on the neighbour's restart word.
- 2639.575 to 2651.147 ns: the head of packet 507 reaches that ``link_tx``, which is not UP,
  and it and its nine other flits are discarded, as the specification's Link restart section
  requires of every flit that arrives from the crossbar while the state is not UP.

The allocator sees a link's state through ``cr_link_up`` and its own copy, each one register
behind ``link_tx``, so it may grant a head toward that link for a few cycles after the link
left UP. The router did what the specification says; the bench's accounting was short. The
link partner now marks, 16 cycles after the router's first restart word reaches it, every
started packet for that port whose head has not left (``TOWARD_MARGIN`` in the bench
package). With that change the RTL restart test passed from 34 of 36 random starts, the
failing one among them; the other two are listed below. The bench, coverage and mutant checks
of both levels and the bench of both grade levels pass with it (``make bench-check`` and
``make grade-950-bench-check`` at ``e32b009``).

Weaknesses found on the way, not mended:

- From random starts the RTL's input buffer assertion "read of empty input VC" fired at 17
  to 22 ns in 2 of 36 runs (Verilator seeds 14 and 35). The partitions take their reset
  through a register stage with no reset of its own, so before the reset reaches them a
  partition's reset can read low and then high from random states. The assertion arms on the
  first low reading and then judges random states. Gate-level runs carry no RTL assertions,
  and sign-off runs the RTL bench from its default start, so no sign-off check meets it.
- The mark can also cover a packet that started in those 16 cycles, was held by the
  allocator until the link came up again and was delivered whole. Such a packet is still
  checked for its data, order and poison bit, but its loss would not be reported.

The 950 MHz top's taps and ECO
------------------------------

Release 4.1's partition tree puts its registers 198.6 to 201.7 ps after its clock pin at SS on
the top's placement, and the top aimed its taps for 220 ps. In flat timing at FF the mean over
both levels' registers, from which the host inputs are budgeted, then lay 19.7 ps before the
top's own registers, and the host inputs missed hold by 8.8 ps. Laid out with the taps aimed at
200 ps from release 4.1's partition (commit ``8112d78``, working build):

- flat timing passed in both modes at SS and FF (func setup +11.2 ps at SS, hold +1.2 ps at
  FF; scan hold +0.7 ps at FF);
- insertion 609.1 ps, scan balance 11.7 ps, forwarded clocks passed;
- crosstalk hold at FF was met (+9.2 ps), but crosstalk setup at SS missed by 0.9 ps on
  ``host_out1_ready`` into ``u_receive1.fifo_count[3]``.

That path ran through an adder chain and two hold cells that the ECO's hold repair had added
after its setup repair, and the ECO ended at +0.29 ps of setup at SS against its 10 ps margin.
Its window between setup and hold is about 8 ps wide with crosstalk. A second setup pass after
the hold repair, sizing cells and removing no buffer (``eco_setup_after_hold`` in the grade's
settings), resized three cells and ended the ECO at +10.73 ps of setup at SS and +10.44 ps of
hold at FF; crosstalk was then met in every mode (func setup +9.6 ps at SS, hold +6.6 ps at FF).
The 850 MHz top's settings do not ask for the pass, and its ECO and final DEFs rebuilt at
``9da3b49`` are the same as at ``8112d78``.

Release run
-----------

``make signoff-950 SIGNOFF_FLAGS=--record PYTHON_EXE=/opt/eda/bin/python3`` at ``9da3b49`` from a
clean clone beside the specification's lock, with ``build/`` empty, started at 19:11 UTC. (A
run at ``8112d78``, started at 18:46 UTC, was stopped during the top's sign-off to take in the
ECO's second setup pass; none of its figures is used.)

::

  SIGNOFF PASS link_port_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS torus_router_950: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's ``gatesim`` passed all 24 items. Figures (``runs/signoff.csv``, and the logs named):

- partition: setup +4.3 ps at SS, hold +6.9 ps, 34.1 mW, static drop 0.40% VDD / 0.45% VSS;
- top: setup +36.1 ps at SS, hold +10.8 ps, both modes; 225.2 mW for the router (each
  partition 34.1 mW, the top's own cells 17.9 mW, the PLL 2.8 mW, ``make power-report``);
  static drop 1.94% VDD / 1.56% VSS at the top; VDDA 0.344% in sign-off's analysis and
  0.582% on the net.

Project checks (``make grade-950-checks``, in the release run):

- clock tree: insertion 609.1 ps to the latest register against 646.8 ps, scan balance 11.7 ps
  (management after the core registers) against 26.3 ps, management tree 116.2 to 134.6 ps;
  the partition 198.7 to 240.2 ps with 41.5 ps of skew; the skew over both levels fails at
  83.4 ps and the scan tree's at 84.8 ps against 52.6 ps (K2, listed);
- forwarded clocks within 23.4 ps at SS and 8.4 ps at FF of their registers, the host clock
  +5.4 ps at SS and -0.9 ps at FF;
- SLVT 1.3% of the partition's placed cells, 24.2% of the top's, 8.5% of all, against 28%;
  floorplan, channels, PLL keep-out, scan (8 chains), reset outputs, VDDA and the register port
  window (from -66.1 ps at SS, -20.6 ps at FF) passed;
- the register port check's self-test failed: its bad input, the routed top before the ECO,
  already met the window on this layout (-27.3 ps at SS). The self-test now delays one
  register's clock by 300 ps in the check's session, and is refused on this layout and on the
  850 MHz top rebuilt at ``9da3b49`` (commit ``98a61b1``; run there by hand, not in a release
  run).

Flat timing of both levels passed in both modes at SS and FF: func setup +11.2 ps at SS and
hold +1.2 ps at FF, scan hold +0.7 ps at FF (worst ``link_yp_in_rev[2]`` into ``u_port_yp``).
Crosstalk was met in every mode: func setup +9.6 ps at SS, hold +6.6 ps at FF, scan +422.1 /
+9.9 ps. Port groups (``make port-groups``, SS setup / FF hold): link inputs +9.6 / +9.2 ps,
link outputs +61.7 / +17.2 ps, and every other group at least +125.7 ps of setup and +14.7 ps
of hold. The hand-off checks of the grade's 20 views passed.

CI (``.ci/run`` with an empty ``HOME``, from a clean clone at ``9da3b49``) passed.

Still open
----------

- The skew over both levels and the scan tree's on every top (K2); G5, K6/G4, G9 to G11, and
  G12 outside the block.
- Flat hold at FF keeps only +1.2 ps in function and +0.7 ps in scan shift on the link
  inputs of the 950 MHz top.
- The two weaknesses of the bench above.
- The 850 MHz link inputs keep 6.2 ps of setup at the partitions' pins against a 22 ps margin
  (integration notes, Partition budgets).
- A neighbour of release 3.1 or earlier keeps the old drain exit on its side of the link;
  release 2.2's open list.
