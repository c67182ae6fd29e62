Integration notes
=================

This note is for you if you place ``torus_router`` in the chip. It lists what the block hands
over, what it expects from its surroundings, and how software brings it up. The ports and
registers themselves are specified in the interface document, and the reasons behind the
sizes are in the specification.

Hand-off views
--------------

``make signoff`` rebuilds both levels from a clean checkout and leaves these in ``build/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - file
   * - layout
     - ``torus_router/6_final.gds`` (the partitions merged in), ``link_port/6_final.gds``
   * - abstract
     - ``link_port/views/link_port.lef``; the top has no abstract of its own yet
   * - timing
     - ``link_port/views/link_port_{SS,TT,FF}.lib``, each corner written in a session of its own
   * - netlist
     - ``link_port/6_final.v``, ``torus_router/6_final.v``
   * - parasitics
     - ``link_port/6_final.spef``, ``torus_router/6_final.spef``
   * - constraints
     - ``constraints/torus_router_func.sdc`` and ``torus_router_scan.sdc`` with their common file
   * - PLL
     - ``views/core_pll/core_pll.lef``, ``core_pll_{ss,tt,ff}.lib``, ``rtl/torus_router/core_pll.sv`` (stub), ``models/core_pll.sv`` (model)

The PLL views carry only the datasheet's figures, and the register files have a typical
view only. Timing that rests on them is an estimate.

Placement in the chip
---------------------

The block is an L: a bar along the chip's south edge and an arm up its east edge, around the
host-interface block in the notch. Link pins leave on the die's south edge, straight below
each partition's own pins, through a buffer each in a 10.8 um strip under the partitions, so
the PHY adapters sit directly below them. Host pins face the notch on
the north edge of the bar's strip, above the hub. Register, scan, test and reset pins are on
the arm's west edge, and ``ref_clk`` enters beside the PLL, whose VDDA and VSSA come from
dedicated bumps above it. The top routes up to M7. M8 and M9 carry the core grid, which
expects VDD and VSS bumps on a 50 um pitch over the whole outline, on the M9 straps. The
bounding box is 456.14 x 297.27 um.

Clocks
------

Drive ``ref_clk`` with the 100 MHz reference. It is the PLL's reference, the management
clock and, in scan mode, the shift clock. The core clock comes from the PLL and leaves the
block as ``clk_core_host`` toward the host interface and ``clk_core_link_<p>`` toward each
PHY adapter. Time the host and link interfaces against those outputs: their edges leave
within the core tree's skew of the mean arrival at the port registers, which is the
reference that the port budgets use (640 ps on links, 470 ps on host ports). The register
port is timed on ``ref_clk`` with a 4 ns budget.

Resets and bring-up
-------------------

``core_rst_n`` and ``mgmt_rst_n`` are asynchronous and active low, and either can be pulsed
alone. The core domain also stays in reset while the PLL is unlocked. Bring the block up in
this order:

1. Release ``mgmt_rst_n`` and ``core_rst_n``, and wait until ``STATUS`` shows lock and the
   core out of reset.
2. Write ``COORD``, ``RING_SIZE`` and ``DATELINE``, and ``REPLAY_TIMEOUT`` if the PHY
   latency needs more than the default of 128 cycles (it must be at least 16 + 2P, with P
   the PHY latency each way in core cycles).
3. Set ``CONTROL.route_enable``. The links then restart with their neighbors, and the
   injection ports start to accept flits.

Change the node's coordinates only with ``route_enable`` at 0. A core reset clears every
core register, so software must repeat steps 2 and 3 after it. A management reset leaves
routing and the PLL running.

Scan
----

Eight chains run from ``scan_in[k]`` through the top's own segment and then through chain k
of every partition in bar order (xp, xn, yp, yn, zp, zn) to ``scan_out[k]``. Hold
``test_mode`` at 1 for shift and capture; ``scan_en`` selects shift. In scan mode the core
clock mux takes ``ref_clk``, and the reset synchronizers pass the reset pins straight
through. Each partition's chains end in lockup latches, so a chain output changes half a
period after the edge that shifted it.

Power
-----

The core supply is VDD and VSS at 0.7 V, and the PLL has its own VDDA and VSSA (4 mA at
0.7 V). The static drop allowed per core rail is 3%, shared as 1% inside a partition and 2%
at the top, and VDDA may drop 1% on its own net.
