Release 4.1: the 950 MHz grade laid out again with a shorter partition tree
==========================================================================

Release 4.1 is commit ``144696d``. It changes only the 950 MHz grade's layout settings: the
grade's partition builds its clock tree of the three strongest RVT buffers, and the grade's top
aims its management test path 30 ps later in scan. The RTL, the testbench and the 850 MHz
grade are release 4.0's.

The 950 MHz partition's tree
----------------------------

From the libraries' cells the tree builder gave the grade's placed partition 7 levels and 406
buffers, its registers 250.6 to 309.4 ps after its pin at SS, and the top, whose taps aim for
a 220 ps partition insertion, missed its insertion limit (683.3 ps in release 4.0's run). Trials
of the tree step alone on the release 4.0 placement (SS, placement estimate):

==============================================  ======  =======  ================
tree cells                                      levels  buffers  registers at SS
==============================================  ======  =======  ================
libraries' choice (release 4.0)                 7       406      250.6 to 309.4
BUFx12f, BUFx16f, BUFx24 in SLVT                5       277      144.0 to 188.8
BUFx8 to BUFx24 in SLVT                         6       290      128.6 to 185.5
BUFx12f, BUFx16f, BUFx24 in LVT                 5       299      156.2 to 202.5
BUFx12f, BUFx16f, BUFx24 in RVT (adopted)       5       342      199.4 to 262.7
==============================================  ======  =======  ================

The SLVT tree, routed, missed setup at sign-off on the partition's link inputs by 1.9 ps
(``link_in_fwd[32]``, sign-off ``--only slack``), behind hold cells that the router had added
while timing the inputs from one register near the mean at both corners. The RVT tree passed
(+4.3 / +6.9 ps). The 850 MHz partition's tree step with the new script, which passes no cell
list at that grade, wrote the same DEF as release 4.0's, and both 850 MHz levels rebuilt at
``144696d`` from release 4.0's placed databases wrote the same final DEFs and views.

Release run
-----------

``make signoff-950 SIGNOFF_FLAGS=--record PYTHON_EXE=/opt/eda/bin/python3`` at ``144696d`` from a
clean clone beside the specification's lock, with ``build/`` empty, started at 11:54 UTC:

::

  SIGNOFF PASS link_port_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF FAIL torus_router_950 (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, record

The top's ``gatesim`` check failed one of its 24 items: the routed netlist's ``restart`` test at
``pll_config=113``, seed 1, ended with "traffic did not drain in 6000 cycles: 1 packets
outstanding" at cycle 9758. Its cause was not looked into in this session. Every other check of
the top passed, its slack at +40.5 / +10.3 ps among them, and the hand-off checks of the grade's
20 views passed.

Project checks (``make grade-950-checks`` in the release run): insertion 618.4 ps against 646.8
ps (release 4.0: 683.3), scan balance 8.8 ps after the core registers against 26.3 ps (27.4 ps
before), every forwarded clock within 4.9 ps at SS and 12.8 ps at FF, VDDA 0.344% in sign-off's
analysis and 0.582% on the net; the skew over both levels fails at 77.8 ps and the scan tree's
at 79.3 ps against 52.6 ps (K2, listed). Flat timing fails hold at FF: -8.8 ps in function (TNS
-234.6 ps) and -9.3 ps in scan shift (TNS -348.4 ps), worst on ``host_out1_ready`` into
``u_receive1.fifo_count[3]``; the path class report (working build, same layouts) also shows the
partition ports at -3.7 ps (``link_yp_in_rev[38]``). Crosstalk fails func hold at FF by 0.8 ps on
the same host path. Setup passes (flat +21.6 ps, crosstalk +7.2 ps). In flat timing the mean over
both levels' registers now lies 19.7 ps before the top's own at FF (9.5 ps in release 4.0's
layout), since the new partition tree shrinks more from SS to FF than the top's SLVT tree, and
the host inputs are budgeted from that mean. Power: 225.0 mW for the router, 34.1 mW a
partition.

Still open
----------

- The 950 MHz top: the gate-level ``restart`` test, flat hold at FF on the host and link inputs,
  and the crosstalk hold on the same host path. Release 3.1 stays the signed-off 950 MHz part.
- The skew over both levels and the scan tree (K2); G5, K6/G4, G9 to G11, G12 outside the block.
- The 850 MHz link inputs keep 6.2 ps of setup at the partitions' pins against a 22 ps margin
  (integration notes, Partition budgets).
