Top placement at SS
===================

The first placement of ``torus_router`` (commit ``43d7b91``'s flow on the synthesized top of
38,173 cells, before the allocator was made smaller) placed 46,303 cells, 8,066 of them
buffers, with the six partitions read from their SS Liberty views. Setup missed by 277 ps,
TNS -2.13 ns, and every failing endpoint was a ``scan_out`` port::

    worst slack max -276.64
    tns max -2134.69
    worst slack min -6.68

As in the partition, the chains end in the last partition's lockup latches, which launch
half a period late, while the functional constraints gave ``scan_out`` half the period
outside. Commit ``8c28b1a`` makes them false paths in ``func`` and keeps 40% of the period
outside in ``scan``. Without those endpoints the worst path was +131 ps, from the second
injection port's route unit, then the allocator at +134 ps.

The long wires between the partitions' north pins and the hub cost no timing at this
stage. The worst of them, with their slack and length:

============================================  ==========  ===========
path                                          slack (ps)  length (um)
============================================  ==========  ===========
allocator requests from ``u_port_zn``         +170        234
crossbar output to ``u_port_xp``              +526        230
congestion broadcast to ``u_port_xp``         +330        271
============================================  ==========  ===========

Before the hub and arm regions took in the cells that synthesis does not name by module,
only registers were held there, and legalization moved other cells up to 234 um. The
floorplan now gives each such cell the region of the register it feeds or is fed by.

Utilization is 44.8% of the core with the partitions, and 23.7% of the rows. Hold is
unrepaired before the clock tree (-6.7 ps on host and register inputs with zero minimum
input delay). Not run at this stage: the clock tree, routing and scan-mode timing.

After the allocator was made smaller and the scan outputs were constrained by mode, the top
placed 40,681 cells with a WNS of +90 ps and no failing endpoint (commit ``719b387``'s flow).
After the clock tree, balanced against the partitions' insertion delay from their views, setup
missed by 609 ps (TNS -2.40 ns, hold -15 ps) before repair, and global routing reported
horizontal congestion in the hub (35 tracks used of 25 at the worst spot near x = 186 um). The
cause and the repair are the next work; detailed routing of that database was not judged.
