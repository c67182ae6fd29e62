Partition placement at SS
=========================

The first placement of ``link_port`` (commit ``af20456`` flow, synthesized netlist of
13,610 cells, NUM_VC 4) missed setup at SS by 535 ps, with a TNS of -3.50 ns. Every failing
endpoint was one of the eight ``scan_out`` ports::

    worst slack max -534.78
    tns max -3495.65

Each chain ends in a lockup latch, which is transparent while the clock is low, so the chain
output leaves half a period late. The functional constraints gave ``scan_out`` the same 70%
output budget as the other top-facing ports, which no latch can meet. In shift mode the
same ports missed by about 2.1 ns at 10 ns.

The fix was in the constraints (commit ``40452db``). In ``func`` the scan outputs are false
paths: with ``scan_en`` held low, the next partition's first scan flop takes its functional
input, so nothing captures them. In ``scan`` the outside keeps 40% of the period, leaving the
second half of the cycle for the latch and the wire to the next partition.

The next worst path then started at the ``rst_n`` port, which fanned out straight to about
4,000 synchronous resets inside the 30% of the period left to the partition. ``rst_n`` now
enters one register in the partition, so the fan-out tree gets a whole cycle.

============================  ==========  =========  ==========  ======  =====================
run                           WNS (ns)    TNS (ns)   hold (ns)   cells   utilization placed
============================  ==========  =========  ==========  ======  =====================
first placement               -0.535      -3.50      -0.007      15,299  59.8%
scan output budgets by mode   +0.035      0          -0.007      15,299  59.8%
partition reset registered    +0.059      0          -0.008      15,495  59.5%
============================  ==========  =========  ==========  ======  =====================

Hold is read before the clock tree, with ideal clocks, and is repaired after it. The
placed and scan-stitched netlist was proved equal to the RTL (``make equiv-link_port`` on
``3_1_global_place.v``, exit 0). Not run at this stage: the clock tree, routing and any
sign-off timing with extracted parasitics.
