Top clock tree and routing
==========================

The tree builder reached the six partitions' clock pins up to 190 ps apart. The top's clock
stage (``flow/torus_router/partition_clock.tcl``) now keeps the partitions' clock pins out of
the tree and feeds them from a spine of their own off the test clock mux. It then delays the
core tree and each tap until the link ports have about 15 to 30 ps of slack on each side.
Partition and PLL pins lay off the routing tracks, which stopped detailed routing. The
floorplan now places both blocks in steps that keep their pins on track, so each channel
is 6.048 um.

Global routing then overflowed by 22,013 tracks, with 4.9% of the die above capacity,
concentrated in the hub's centre (x 160 to 260 um, y 110 to 140 um). Detailed routing took
57 minutes and left 14,348 violations, 2,343 of them shorts. The finish stage refused to
extract, so the top has no SPEF and no GDS.

The cause is the floorplan. A 54.8 um strip cannot carry the hub's crossbar, allocator and
broadcast wiring above ``u_port_yp`` and ``u_port_yn`` on M2 to M7. The next run needs a taller
strip or a wider hub. Routing a congested database further was not tried.

Flat timing (``make flat-timing``) was tried only on a test extraction that let the shorts
stand. Its figures show only where to look next:

=============  ==========  =========  ===========================================================
mode, corner   setup WNS   hold WNS   worst path
=============  ==========  =========  ===========================================================
func SS        -906.7 ps   -50.0 ps   ``u_reg_port.bridge_address`` to ``u_core_regs.cfg_coord``
func FF        -234.2 ps   -29.9 ps
scan SS        -611.5 ps   -21.4 ps   ``core_rst_n`` to ``host_out0_valid``
scan FF        -333.7 ps   -51.4 ps
=============  ==========  =========  ===========================================================

Two faults show up in these paths:

- The core tree's delay behind the mux is not matched on the management tree. Hold repair in
  scan mode therefore pads the management-to-core crossings past their functional 1,176 ps
  bound.
- Two families of paths fail on their constraint budgets rather than on layout. In func mode,
  ``scan_in`` reaches the SI pins of management-domain flops. In scan mode, paths from inputs
  to outputs through the reset bypass have 5 ns outside on each end and nothing left inside.

The flat timing script was seen to fail on a cut period: at 900 ps, func SS TNS went from
-232 ns to -1,493 ns, and the script exited non-zero.
