Runs
====

One row for each run that decided something. Slack is at SS with 5% OCV and the committed
constraints; before the clock tree it is read with ideal clocks, and hold there is the
unrepaired figure. Cells are standard cells without taps; area is their placed area
without taps and macros. Each record has the paths, the cause and the fix.

.. csv-table::
   :header: commit, level, stage, WNS (ns), TNS (ns), hold (ns), overflow, DRC, cells, area (um2), record
   :widths: 8, 10, 10, 10, 8, 8, 7, 6, 8, 8, 20

   cafc90c, both, synthesis, met (estimate), , , , , "119,988", , 01-cell-count-and-num-vc.rst
   af20456, link_port, placement, -0.535, -3.50, -0.007, , , "15,299", "3,810", 02-partition-placement.rst
   40452db, link_port, placement, +0.035, 0, -0.007, , , "15,299", "3,810", 02-partition-placement.rst
   b4dda7f, link_port, placement, +0.059, 0, -0.008, , , "15,495", "3,826", 02-partition-placement.rst
   43d7b91, torus_router, placement, -0.277 (+0.131 without scan_out), -2.14, -0.007, , , "46,303", , 03-top-placement.rst
   ea5c894, link_port, placement, +0.087, 0, -0.007, , , "15,439", "3,824", 05-partition-signoff.rst
   ea5c894, link_port, sign-off run, +0.055 (SS), 0, +0.008 (FF), 0, 0, "19,647", "3,150", 05-partition-signoff.rst
   719b387, torus_router, placement, +0.090, 0, -0.007, , , "40,681", "6,967", 03-top-placement.rst
   719b387, torus_router, clock tree, -0.609, -2.40, -0.015, congested, , , , 03-top-placement.rst
   bd9b49c, link_port, sign-off run (PASS), +0.055 (SS), 0, +0.008 (FF), 0, 0, "19,647", "3,150", 05-partition-signoff.rst
   d1a74de, torus_router, detailed route, not extracted, , , "22,013 tracks", "14,348", , , 06-top-routing.rst
   3de925c, torus_router, global route, +0.007 (SS), 0, -0.009 (scan FF), 19 tracks, , , , 07-top-layout.rst
   778d990, torus_router, sign-off run, -0.013 (SS), , +0.005 (scan FF), 0, 0, "63,077", , 07-top-layout.rst
   aa89a7b, torus_router, sign-off checks, -0.029 (SS), -3.09, +0.006 (scan FF), 0, not run, "61,844", "8,640", 07-top-layout.rst
   aa89a7b, both, flat timing, -0.038 (func SS), -0.11, -0.008 (scan SS), , , , , 07-top-layout.rst
   e52ded4, link_port, sign-off run (PASS), +0.055 (SS), 0, +0.008 (FF), 0, 0, "19,647", "3,150", 05-partition-signoff.rst
   95b4a6f, torus_router, sign-off checks (trunk), +0.030 (SS), 0, +0.010 (scan FF), 0, not run, "66,013", , 08-clock-tree-and-budgets.rst
   bd59b33, link_port, sign-off run, -0.002 (SS), -0.009, -0.013 (scan FF), 0, 0, "19,101", , 08-clock-tree-and-budgets.rst
   1d7fe8d, link_port, sign-off run (PASS), +0.013 (SS), 0, +0.009 (FF), 0, 0, "19,127", "3,091", 08-clock-tree-and-budgets.rst
   a6d29ba, torus_router, route and ECO (flow timing), +0.049 (SS), 0, +0.010 (scan FF), 0, , "62,985", , 08-clock-tree-and-budgets.rst
   a6d29ba, both, flat timing, +0.031 (func SS), 0, +0.010 (scan FF), , , , , 08-clock-tree-and-budgets.rst
   a6d29ba, torus_router, sign-off run (DRC fail; timing not finished), +0.058 (SS report), , +0.010 (scan FF report), 0, 161, "62,985", , 08-clock-tree-and-budgets.rst
   4925a8c, torus_router, constraint audit (a6d29ba layout), +0.058 (SS), 0, +0.010 (scan FF), 0, not run, "62,985", , 09-release.rst
   f60ebc2, both, release run (top: electrical fail; stopped), , , , 0, 0, "63,017", , 09-release.rst
   302bca2, link_port, release run (PASS), +0.013 (SS), 0, +0.009 (FF), 0, 0, "19,127", "3,091", 09-release.rst
   302bca2, torus_router, release run (PASS), +0.029 (SS), 0, +0.011 (scan FF), 0, 0, "64,102", "8,943", 09-release.rst
   302bca2, both, flat timing, +0.017 (func SS), 0, +0.010 (scan FF), , , , , 09-release.rst
   526a6c5, both, release run (stopped: machine restart; then superseded by 67626c0), , , , , , , , 10-release-1.1.rst
   67626c0, torus_router, route and ECO (scratch build; scan order by leaf), +0.030 (SS), 0, +0.013 (scan FF), 0, , "58,055", , 10-release-1.1.rst
   67626c0, link_port, release run (PASS), +0.013 (SS), 0, +0.009 (FF), 0, 0, "19,127", "3,091", 10-release-1.1.rst
   67626c0, torus_router, release run (PASS), +0.018 (SS), 0, +0.011 (scan FF), 0, 0, "58,055", "8,487", 10-release-1.1.rst
   67626c0, both, flat timing, +0.009 (func SS), 0, +0.010 (scan FF), , , , , 10-release-1.1.rst
   67626c0 (variant), torus_router, route and ECO (scratch build; register port padded in every repair stage; not committed), +0.019 (SS), 0, +0.014 (scan FF), 0, , "58,702", , 11-release-1.2.rst
   88c59f9, link_port, release run (PASS), +0.013 (SS), 0, +0.009 (FF), 0, 0, "19,127", "3,091", 11-release-1.2.rst
   88c59f9, torus_router, release run (PASS), +0.018 (SS), 0, +0.011 (scan FF), 0, 0, "59,071", "8,582", 11-release-1.2.rst
   88c59f9, both, flat timing, +0.009 (func SS), 0, +0.010 (scan FF), , , , , 11-release-1.2.rst
   trial T1 (uncommitted; became 5c13fee and 04d8afa), torus_router, route and ECO (flow timing), +0.043 (SS), 0, +0.014 (scan FF), , , "55,174", , 12-release-2.0.rst
   trial T2 (uncommitted variant), torus_router, route and ECO (flow timing), +0.008 (SS), 0, +0.013 (scan FF), , , "58,737", , 12-release-2.0.rst
   trial T3 (uncommitted; 5dbe961 without its mux copy fix), torus_router, sign-off slack and electrical (electrical FAIL; scan shift check FAIL), +0.053 (flow SS), 0, +0.011 (flow scan FF), , , "54,379", , 12-release-2.0.rst
   2659a46 (trial T4), torus_router, sign-off slack and electrical (PASS), +0.056 (SS), 0, +0.012, , , "53,946", , 12-release-2.0.rst
   trial T5 (uncommitted; adopted in 6c5fb45 and 740da83), torus_router, route and ECO (flow timing), +0.042 (SS), 0, +0.005 (scan FF), , , "50,907", , 12-release-2.0.rst
   740da83 (trial T6), torus_router, sign-off slack and electrical (PASS), +0.041 (SS), 0, +0.003 (scan FF), 295 tracks (global route), , "46,421", , 12-release-2.0.rst
   trial T7 (740da83 with a 70 um strip; four threads), torus_router, detailed route (3 nets touching; extraction refused), , , , 252 tracks (global route), "1,160 router markers", , , 12-release-2.0.rst
   740da83, link_port, release run (PASS), +0.013 (SS), 0, +0.009 (FF), 0, 0, "19,127", "3,091", 12-release-2.0.rst
   740da83, torus_router, release run (PASS), +0.041 (SS), 0, +0.003 (scan FF), 0, 0, "46,421", "7,494", 12-release-2.0.rst
   740da83, both, flat timing, +0.031 (func SS), 0, +0.005 (scan FF), , , , , 12-release-2.0.rst
   533b9b5, link_port, sign-off run with spares (PASS), +0.033 (SS), 0, +0.009 (FF), 0, 0, "19,224", "3,106", 13-release-2.1.rst
   9d61440 (trial T3), torus_router, sign-off run (record FAIL against release 2.0's figures), +0.058 (SS), 0, +0.005 (scan FF), 325 tracks (global route), 0, "51,782", "8,030", 13-release-2.1.rst
   744da5a (trial T4), torus_router, sign-off run (record FAIL against release 2.0's figures), +0.047 (SS), 0, +0.005 (scan FF), "1,285 tracks (global route)", 0, "50,407", "7,852", 13-release-2.1.rst
   3294185, link_port, release run (PASS), +0.033 (SS), 0, +0.009 (FF), 0, 0, "19,224", "3,106", 13-release-2.1.rst
   3294185, torus_router, release run (PASS), +0.047 (SS), 0, +0.005 (scan FF), 0, 0, "50,407", "7,852", 13-release-2.1.rst
   3294185, both, flat timing, +0.044 (func SS), 0, +0.007 (scan FF), , , , , 13-release-2.1.rst
   3294185, torus_router, crosstalk report, +0.033 (func SS with neighbours), 0, +0.005 (scan FF with neighbours), , , , , 13-release-2.1.rst
   trials E1 to E10 (uncommitted variants of the ECO script), torus_router_eco1, ECO 1 and finish (flow timing), -0.192 to +0.012 (SS), , , , , , , 14-release-2.2.rst
   73144d1, link_port, release run (PASS), +0.033 (SS), 0, +0.009 (FF), 0, 0, "19,224", "3,106", 14-release-2.2.rst
   73144d1, torus_router, release run (PASS), +0.047 (SS), 0, +0.005 (scan FF), 0, 0, "50,407", "7,852", 14-release-2.2.rst
   73144d1, torus_router_eco1, release run (PASS), +0.048 (SS), 0, +0.005 (scan FF), 0, 0, "50,407", "7,852", 14-release-2.2.rst
   73144d1, both (ECO 1's top), flat timing, +0.044 (func SS), 0, +0.007 (scan FF), , , , , 14-release-2.2.rst
   73144d1, torus_router_eco1, crosstalk report, +0.012 (func SS with neighbours), 0, +0.005 (scan FF with neighbours), , , , , 14-release-2.2.rst
   44c7d25, link_port, release run (PASS), +0.033 (SS), 0, +0.009 (FF), 0, 0, "19,224", "3,106", 15-release-3.0.rst
   44c7d25, torus_router, release run (PASS), +0.047 (SS), 0, +0.005 (scan FF), "1,285 tracks (global route)", 0, "50,407", "7,852", 15-release-3.0.rst
   44c7d25, torus_router_eco1, release run (PASS), +0.048 (SS), 0, +0.005 (scan FF), 0, 0, "50,407", "7,852", 15-release-3.0.rst
   44c7d25, link_port_950, release run (OPEN: power and ir pending), +0.017 (SS), 0, +0.007, 0, 0, "19,183", "3,116", 15-release-3.0.rst
   44c7d25, torus_router_950, release run (OPEN: power; ir and levels pending), +0.031 (SS), 0, +0.011, 22 tracks (global route), 0, "50,393", "7,859", 15-release-3.0.rst
   44c7d25, both (950 MHz grade), flat timing, +0.011 (func SS), 0, +0.004 (func FF), , , , , 15-release-3.0.rst
   44c7d25, torus_router_950, crosstalk report, +0.004 (func SS with neighbours), 0, +0.006 (scan FF with neighbours), , , , , 15-release-3.0.rst
   799808e (testbench 3.1), link_port_950 and torus_router_950, "bench and faults (bring-up at 12'h113, 15 of 15, 6 faults caught)", , , , , , , , tb-3.1.rst
   95fb18f, link_port, release run (PASS), +0.033 (SS), 0, +0.009 (FF), 0, 0, "19,224", "3,106", 16-release-3.1.rst
   95fb18f, torus_router, release run (PASS), +0.047 (SS), 0, +0.005 (scan FF), "1,285 tracks (global route)", 0, "50,407", "7,852", 16-release-3.1.rst
   95fb18f, torus_router_eco1, release run (PASS), +0.048 (SS), 0, +0.005 (scan FF), 0, 0, "50,407", "7,852", 16-release-3.1.rst
   95fb18f, link_port_950, release run (PASS; power 33.8 mW; drop 0.446%), +0.017 (SS), 0, +0.007, 0, 0, "19,183", "3,116", 16-release-3.1.rst
   95fb18f, torus_router_950, release run (PASS; power 223.2 mW; drop 1.924%), +0.031 (SS), 0, +0.011, 22 tracks (global route), 0, "50,393", "7,859", 16-release-3.1.rst
   95fb18f, both (950 MHz grade), flat timing, +0.011 (func SS), 0, +0.004 (func FF), , , , , 16-release-3.1.rst
   95fb18f, torus_router_950, crosstalk report, +0.004 (func SS with neighbours), 0, +0.006 (scan FF with neighbours), , , , , 16-release-3.1.rst
   95fb18f, both (both grades), path class report, +0.011 (950 MHz SS), , +0.004 (950 MHz FF), , , , , path-classes.rst
   09261ef, link_port_950, routed (mended RTL), +0.007 (SS), 0, +0.010, , , , , 17-release-4.0.rst
   09261ef, torus_router_950, routed (mended RTL), +0.009 (SS), 0, +0.010, , , , , 17-release-4.0.rst
   233f145, torus_router, routed ECO (mended RTL), -0.0002 (SS), -0.0002, +0.012, , , , , 17-release-4.0.rst
   8ae1552, torus_router, sign-off slack and electrical (electrical FAIL: 1 slew pin), +0.035 (SS), 0, +0.008 (scan FF), , , , , 17-release-4.0.rst
   07c6aa0, torus_router, sign-off slack and electrical (PASS), +0.035 (SS), 0, +0.008 (scan FF), , , , , 17-release-4.0.rst
   07c6aa0, torus_router_950, sign-off slack and electrical (PASS), +0.051 (SS), 0, +0.006, , , , , 17-release-4.0.rst
   07c6aa0, both (both grades), flat timing, +0.019 (950 MHz func SS), 0, +0.002 (950 MHz scan FF), , , , , 17-release-4.0.rst
   07c6aa0, torus_router and torus_router_950, crosstalk report, +0.006 (850 MHz func SS with neighbours), 0, +0.004 (850 MHz scan FF with neighbours), , , , , 17-release-4.0.rst
   5e4775e, link_port, release run (PASS; power 30.7 mW; drop 0.91%), +0.032 (SS), 0, +0.009 (FF), 0, 0, "18,759", "3,081", 17-release-4.0.rst
   5e4775e, torus_router, release run (PASS; power 204.8 mW; drop 1.80%), +0.035 (SS), 0, +0.008 (scan FF), 0, 0, "52,526", "8,067", 17-release-4.0.rst
   5e4775e, link_port_950, release run (PASS; power 33.8 mW; drop 0.446%), +0.008 (SS), 0, +0.009 (FF), 0, 0, "19,446", "3,123", 17-release-4.0.rst
   144696d, link_port_950, release run (PASS; power 34.1 mW), +0.004 (SS), 0, +0.007, 0, 0, , "3,162", 18-release-4.1.rst
   144696d, torus_router_950, release run (FAIL: gatesim restart test; power 225.0 mW), +0.040 (SS), 0, +0.010, 0, 0, , "8,015", 18-release-4.1.rst
   144696d, both (950 MHz grade), flat timing (FAIL: hold at FF), +0.022 (func SS), 0, -0.009 (scan FF), , , , , 18-release-4.1.rst
   8112d78, torus_router (950 MHz), routed ECO (working build; taps at 200 ps), -0.0009 with crosstalk (SS), 0, +0.009 with crosstalk (FF), 0, , , , 19-release-4.2.rst
   9da3b49, link_port_950, release run (PASS; power 34.1 mW; drop 0.45%), +0.004 (SS), 0, +0.007, 0, 0, , "3,162", 19-release-4.2.rst
   9da3b49, torus_router_950, release run (PASS; power 225.2 mW; drop 1.94%), +0.036 (SS), 0, +0.011, 0, 0, , "8,138", 19-release-4.2.rst
   9da3b49, both (950 MHz grade), flat timing (PASS) and crosstalk (met), +0.011 (func SS), 0, +0.0007 (scan FF), , , , , 19-release-4.2.rst
