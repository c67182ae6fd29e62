Integration notes
=================

This note is for you if you place ``torus_router`` in the chip. It lists what the block hands
over, what it expects from its surroundings, and how software brings it up. The ports and
registers themselves are specified in the interface document, and the reasons behind the
sizes are in the specification.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/link_port`` and
``build/handoff/torus_router``, and ``make signoff`` runs it before the sign-off itself. Every
view is taken from the routed layout of its level (``build/LEVEL/6_final.odb``) and its
extraction, which are read and never written. Set ``HANDOFF_DIR`` to write the views to another
folder. Each corner's model and each mode's constraints are written in a router session of their
own, and the working files and logs go to ``work`` beside the two level folders.
These are the 850 MHz part's views. ``make handoff`` also writes the 950 MHz grade's, with the
same scripts, into ``build/handoff_950`` (see the 950 MHz grade below). The views in the table
were built by release 4.0's run (the runs' record of release 4.0), whose checks of the 20 views
in each set passed.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - view
     - file in ``build/handoff/LEVEL``
     - written by
     - left out or estimated
   * - layout
     - ``LEVEL.gds``
     - the flow's stream ``build/LEVEL/6_final.gds`` (``make finish-LEVEL``), copied
     - The top has the six partitions merged in. ``core_pll``, ``fakeregfile_128x64`` and
       ``fakeregfile_64x64`` are empty cells, because the project holds no layout of them.
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` in the slow session of ``flow/handoff.tcl``
     - Every layer in use is blocked over the whole outline. No antenna figures.
   * - timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model`` in ``flow/handoff.tcl``, one session for each corner
     - Functional mode only, and exceptions with ``-through`` or ``-to`` are left out. Each
       file says in its second line where it is an estimate.
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` in the slow session of ``flow/handoff.tcl``
     - No supply connections. The top holds ``link_port`` and ``core_pll`` as instances only.
   * - parasitics
     - ``LEVEL.spef``
     - the flow's extraction ``build/LEVEL/6_final.spef``, copied
     - One file for every corner, because the kit's extraction rules hold a single process
       model.
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_scan.sdc``
     - ``write_sdc`` in ``flow/handoff_constraints.tcl``, one session for each mode
     - Nothing is sourced. The port delays need the routed netlist (see below).
   * - spare cells
     - ``LEVEL_spares.txt``
     - the slow session of ``flow/handoff.tcl``
     - Each spare group's number, box in um and cells (see Spare cells below).
   * - PLL
     - ``views/core_pll/core_pll.lef``, ``core_pll_{ss,tt,ff}.lib``, ``rtl/torus_router/core_pll.sv``
       (stub), ``models/core_pll.sv`` (model)
     - the PLL's datasheet
     - Every figure is an estimate.

The abstracts give each signal pin on its own layer and edge, as placed. The partition's VDD
and VSS pins are its M6 straps. The top's VDD and VSS pins are the M9 straps under the bump
sites. VDDA and VSSA are each a 2 um bar across the PLL's two M9 strips at the inner edge of
their bump: VDDA from 4.5 to 6.5 um north of the PLL's middle and VSSA from 4.5 to 6.5 um
south, for bumps centred 12.5 um north and south. Because the top is an L, its
obstructions follow the outline and leave the notch open, while its ``SIZE`` is the bounding
box. The host, register, scan, test and reset pins reach the notch's edges, where the block in
the notch meets them. The slow session of either level fails if a supply shape of the layout is
missing from the abstract, and the top's if a pin next to the notch stops short of its edge.

Both levels' models are timed from the extracted layout with the constraints' derates at that
corner, and without the driving cell on the inputs, which would count into every arc. They are
estimates in two ways. The register files have a typical view only, which the partition's
constraints derate by 10% at every corner, and the PLL has one datasheet figure for every
corner. The top's model at each corner reads the partition's model and the PLL's view of the
same corner.

The top's model holds arcs for the ``ref_clk`` interfaces only: the register port, the resets
and the scan inputs. The core clock starts at the PLL's output inside the block, so the model
has no clock port to relate the link and host ports to, and they appear as pins without arcs.
Time those interfaces against the forwarded clocks with the netlists, the parasitics and the
constraints, and read the partition's netlist and parasitics for each of the six instances
(``read_spef -path u_port_xp`` and so on).

The constraints are written by the timer after the mode's own constraints are read against the
built trees with propagated clocks. The port budgets then refer to the register nearest the
mean clock arrival at the slow corner, named by ``-reference_pin``, with every delay as a
number. They keep the driving cells and loads of the mode.

``make handoff`` passes only when every view exists and is not empty, every model has its
estimate note, each abstract has its supply pins, and no constraint file has a ``source`` line
or names a path under ``/opt``. ``make check-handoff`` runs the same check alone.

Placement in the chip
---------------------

The block is an L: a bar along the chip's south edge and an arm up its east edge, around the
host-interface block in the notch. The bar ends at the last partition's east edge, and the arm
rises from the bar's east end. Its corners are (0, 0), (380.16, 0), (380.16, 297.27),
(310.122, 297.27), (310.122, 217.35) and (0, 217.35) um, so the notch is 310.122 um wide and
79.92 um tall. Link pins leave on the die's south edge, straight below each partition's own
pins, through a buffer each in a 10.8 um strip under the partitions, so the PHY adapters sit
directly below them. Each link's forwarded clock leaves on the south edge in the channel east
of its partition, except ``clk_core_link_zn``, which leaves in the channel west of
``u_port_zn``, 1.5 um east of ``clk_core_link_zp``. Host pins face the notch on
the north edge of the bar's strip, above the hub. Register, scan, test and reset pins are on
the arm's west edge, and ``ref_clk`` enters beside the PLL, whose VDDA and VSSA come from
dedicated bumps above it. The top routes up to M7. M8 and M9 carry the core grid, which
expects VDD and VSS bumps on a 50 um pitch over the whole outline, on the M9 straps. The
bounding box is 380.16 x 297.27 um (113,010 um2), the ``SIZE`` of the abstract, and the L
covers 88,225 um2.

Clocks
------

Drive ``ref_clk`` with the 100 MHz reference. It is the PLL's reference, the management
clock and, in scan mode, the shift clock. The core clock comes from the PLL and leaves the
block as ``clk_core_host`` toward the host interface and ``clk_core_link_<p>`` toward each
PHY adapter. Time the host and link interfaces against those outputs: their edges leave
within the core tree's skew of the mean arrival at the port registers, which is the
reference that the port budgets use (640 ps on links, 470 ps on host ports). The register
port is timed on ``ref_clk`` with a 4 ns budget.

That budget counts from the management clock's mean arrival at the top's registers, 165.4 ps
after the ``ref_clk`` edge at the pin at SS on the 850 MHz top of release 4.0's run. The management registers take ``ref_clk``
through a clock mux of their own, which delays them only in scan. The layout also holds the
inputs from the edge at the pin: on that routed top ``make reg-port-window`` reads, with the
constraints' 5% derate and no clock uncertainty, that a value launched on ``reg_*`` at an edge
must reach the pins by 9,702.2 ps after it (SS; 9,869.0 ps at FF) to be taken at the next edge,
while the value before it has to stay at the pins only until 44.2 ps before the edge (SS;
17.1 ps at FF) to be taken at this one. A master on the same reference clock may thus launch at
the edge with any clock-to-output. The outputs change no earlier than 439.5 ps (SS) and
224.4 ps (FF) after the edge and are valid by 754.9 ps (SS) and 363.9 ps (FF). ``make check-reg-port`` fails a layout whose inputs must hold past the edge.

Partition budgets
-----------------

Each port group of ``link_port`` has a budget outside the partition: the latest and earliest
delay at its pins, counted from the mean clock arrival at the partition's registers. The
partition's functional constraints hold exactly these numbers, and its sign-off configuration
the same. Each was derived port by port from the routed top and the routed partition, as the
specification's timing plan gives it, with a margin kept for the top. The slack columns give
the least over the six partitions of the paths through the group's pins, as ``make
port-groups`` reports them on the routed 850 MHz top of release 4.0's run (commit ``5e4775e``,
whose layouts the commits of releases 4.1 and 4.2 rebuild unchanged; setup at SS, hold at SS and FF).
Every group but one keeps its margin on that top (20 ps of setup and 10 ps of hold, 22 ps and
8 ps on the link inputs). The link inputs keep 6.2 ps of setup at SS (``u_port_xp``'s
``link_in_fwd[138]``), 15.8 ps short of their margin, so their budget of 850 ps no longer holds
by the specification's derivation on this top, though the partition's sign-off with that budget
and the top's sign-off both pass. The budgets were derived on the release 1.2 top and not port
by port again.

.. list-table:: Partition budgets, func mode (ps)
   :header-rows: 1
   :widths: 14 20 8 8 22 8 7 7 7

   * - group
     - ports
     - latest
     - earliest
     - outside the partition
     - margin setup / hold
     - top setup SS
     - top hold SS
     - top hold FF
   * - link inputs
     - ``link_in_*``
     - 850
     - -20
     - 640 ps at the die edge, port buffer, wire, clock offset
     - 22 / 8
     - 6.2
     - 106.1
     - 15.9
   * - link outputs
     - ``link_out_*``
     - 740
     - -20
     - 640 ps at the die edge, port buffer, wire, clock offset
     - 20 / 10
     - 169.1
     - 86.0
     - 52.7
   * - crossbar inputs
     - ``xbar_in_*``
     - 680
     - 20
     - hub register, crossbar wire
     - 20 / 10
     - 181.4
     - 98.6
     - 34.5
   * - crossbar outputs
     - ``xbar_out_*``
     - 560
     - -40
     - crossbar wire, hub register
     - 20 / 10
     - 354.8
     - 85.2
     - 36.6
   * - allocator grants
     - ``sa_grant_*``
     - 430
     - 30
     - allocator register, wire
     - 20 / 10
     - 414.2
     - 102.3
     - 38.7
   * - allocator requests
     - ``sa_desc_*``, ``sa_flit_*``
     - 950
     - -10
     - wire, allocator register
     - 20 / 10
     - 140.2
     - 12.7
     - 17.1
   * - congestion inputs
     - ``cr_congestion*``
     - 880
     - 60
     - credit broadcast register, wire
     - 20 / 10
     - 174.7
     - 96.8
     - 34.2
   * - credit outputs
     - ``cr_count*``, ``cr_link_up``, ``cr_tx_release*``
     - 330
     - -40
     - wire, credit register
     - 20 / 10
     - 499.2
     - 155.8
     - 64.6
   * - configuration
     - ``cfg_*``
     - 870
     - 50
     - core register, wire
     - 20 / 10
     - 162.2
     - 105.4
     - 32.7
   * - status
     - ``stat_*``
     - 700
     - 10
     - wire, core register
     - 20 / 10
     - 226.7
     - 133.8
     - 64.0
   * - reset
     - ``rst_n``
     - 740
     - 90
     - reset fan-out register, wire
     - 20 / 10
     - 350.3
     - 87.1
     - 20.2

In scan mode every group has 70% of the 10 ns shift period outside and keeps its functional earliest delay.
A top that changes its side of a group, or moves a partition's clock pin by more than the
margin, needs the budgets derived again.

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

A link comes up only on the neighbor's drain word, and a ``restart=0`` word received in DRAIN
starts the handshake again (specification, Link restart). A neighbor of release 3.1 or earlier
still goes up from DRAIN on a ``restart=0`` word. After a loss of several hundred consecutive
reverse words across this node's core reset, such a neighbor can keep a stale mirror of this
node's buffer, while this node's own mirror stays exact. Clearing and setting ``route_enable``
at the older neighbor restarts its side of the link with fresh counts.

A core reset, from the pin or from a loss of lock, cuts the packet that an injection port has
open, and ``host_in<k>_ready`` stays 0 until ``route_enable`` is set again. After every core
reset, make the host start again with a header before you set ``route_enable``. A host that
carries on with the cut packet has its body flits taken as headers and routed by their data.

Scan
----

Eight chains run from ``scan_in[k]`` through the top's own segment and then through chain k
of every partition in bar order (xp, xn, yp, yn, zp, zn) to ``scan_out[k]``. Hold
``test_mode`` at 1 for shift and capture; ``scan_en`` selects shift. In scan mode the core
clock mux takes ``ref_clk``, and the reset synchronizers pass the reset pins straight
through. Each partition's chains end in lockup latches, so a chain output changes half a
period after the edge that shifted it.

Spare cells
-----------

Both levels hold groups of spare cells for metal-only changes. Each group lies in one row and
holds 11 cells: two ``INVx2``, two ``NAND2x1``, a ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``,
an ``AO22x1`` (a mux with one of the inverters on its select), a ``BUFx2``, an ``SDFHx1`` scan
flop and the ``TIELOx1`` that ties every input of the group low. Every output is open. The
cells are named ``spare_<group>_<index>_<cell>`` and ``spare_<group>_tie``, are fixed and carry
dont_touch.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 18 16 16 50

   * - level
     - groups
     - cells
     - grid
   * - ``link_port``
     - 18
     - 198
     - 3 x 6 points at a 22.5 um pitch centred on the core; those in an SRAM's halo move along
       their row to the first free place
   * - ``torus_router``
     - 80
     - 880
     - 22.5 um pitch over the strip above the partitions and over the arm; none in the PLL's
       halo, the port strip or the partitions

No point of a level's logic lies more than 22.5 um (11.25 um in x and in y) from a group, so a
change needs at most 45 um of new wire, which an x1 spare drives at SS within two thirds of the
200 ps slew limit. ``make handoff`` lists every group with its box and cells in
``LEVEL_spares.txt``, which marks a cell that a change has used with ``:used``. To use a cell,
cut its input from the group's tie net and route the new connections on the metal layers only.
The spare flops are outside the scan chains, and their clock pins are tied low like the other
inputs, so a flop that a change uses needs its clock routed from the nearest leaf of the tree.

ECO 1
-----

ECO 1 changed two behaviours of the register port on release 2.1's routed top, as a metal-only
change on 73 spare cells: a write to ``LINK_ERRORS`` or ``RECEIVE_POISON`` restarts the counters
with the event of its own cycle, and ``STATUS[2]`` holds a lost lock until software clears it.
Both are specified in the interface document (register port). From release 4.0 on, both levels
of both grades are laid out from RTL that holds the change, so every spare group is free again.
ECO 1's script, patches and configuration stay in the tree (``eco/``, ``flow/eco1.mk``,
``signoff/torus_router_eco1.toml``) outside the build, and run at commit ``95fb18f``.

The 950 MHz grade
-----------------

Release 3.0 adds a 950 MHz speed grade of the block, ``link_port_950`` and ``torus_router_950``.
It has the 850 MHz part's function, outline, pins, bumps and supplies, ports and registers, on
layouts of its own closed at 1.052 ns. ``make handoff`` writes its views
with the same scripts into ``build/handoff_950/link_port`` and ``build/handoff_950/torus_router``.

.. list-table:: Hand-off sets
   :header-rows: 1
   :widths: 28 36 36

   * - folder
     - what it holds
     - use it for
   * - ``build/handoff``
     - the 850 MHz grade, both levels
     - the 850 MHz part
   * - ``build/handoff_950``
     - the 950 MHz grade, both levels
     - the 950 MHz part

The grade starts at 850 MHz, because ``PLL_CONFIG`` resets to ``12'h111``, and runs at 950 MHz
once software has written ``12'h113`` (19/2 times the 100 MHz reference). The write drops lock,
which holds the core in reset until lock returns and sets ``STATUS[2]``. Bring the grade up as
follows:

1. Release ``mgmt_rst_n`` and ``core_rst_n``, and wait until ``STATUS`` shows lock and the
   core out of reset.
2. Write ``PLL_CONFIG`` to ``12'h113``, and wait again for lock and the core out of reset.
3. Clear ``STATUS[2]``, then carry on from step 2 of the bring-up above.

``core_rst_n`` returns ``PLL_CONFIG`` to ``12'h111``, so after every core reset software must
write ``12'h113`` again before it sets ``CONTROL.route_enable``. A management reset keeps the
value.

Both ends of every link must run one frequency, since the link protocol counts in core
cycles: place the grade only beside nodes of the same grade, and enable routing only once
``PLL_CONFIG`` holds ``12'h113``. The protocol's limits count cycles too, so a PHY whose latency
is fixed in nanoseconds has less of it at 950 MHz.

.. list-table:: PHY latency each way, in nanoseconds
   :header-rows: 1
   :widths: 52 24 24

   * - limit
     - 850 MHz
     - 950 MHz
   * - one VC at full rate (22 cycles at ``NUM_VC = 4``)
     - 25.9 ns
     - 23.2 ns
   * - the reset value of ``REPLAY_TIMEOUT`` (128 cycles, 56 cycles each way)
     - 65.9 ns
     - 58.9 ns

The top's port budgets are the grade's limits and do not change: 640 ps on the link ports,
470 ps on the host ports and 4 ns on the register port, counted from the mean clock arrival
at the top's registers. The partition's budgets of the grade are in its functional constraints
(``constraints/link_port_950_func.sdc``): the 850 MHz top's share of each latest budget scaled by
1052/1176, and 810 ps and 0 ps on the link inputs, which were measured on the grade's routed top.

.. list-table:: Partition budgets of the 950 MHz grade, func mode (ps)
   :header-rows: 1
   :widths: 24 12 12 18 17 17

   * - group
     - latest
     - earliest
     - setup slack at SS
     - hold slack at SS
     - hold slack at FF
   * - link inputs
     - 810
     - 0
     - 9.6
     - 22.5
     - 9.2
   * - link outputs
     - 730
     - -20
     - 61.7
     - 73.8
     - 17.2
   * - crossbar inputs
     - 610
     - 20
     - 141.0
     - 71.0
     - 55.7
   * - crossbar outputs
     - 510
     - -40
     - 239.9
     - 115.4
     - 16.2
   * - allocator grants
     - 390
     - 30
     - 299.6
     - 99.2
     - 69.2
   * - allocator requests
     - 850
     - -10
     - 125.7
     - 58.0
     - 14.7
   * - congestion inputs
     - 790
     - 60
     - 179.0
     - 69.0
     - 43.6
   * - credit outputs
     - 300
     - -40
     - 359.9
     - 180.3
     - 52.6
   * - configuration
     - 780
     - 50
     - 167.5
     - 85.6
     - 50.3
   * - status
     - 630
     - 10
     - 238.2
     - 180.8
     - 58.9
   * - reset
     - 670
     - 90
     - 274.8
     - 72.1
     - 45.9

The slacks are the least over the six partitions of the paths through each group's pins on
the grade's routed top, as ``make port-groups`` with ``GRADE=950`` reports them in the release
run of release 4.2. The link inputs keep 5.3 ps of setup margin on the partition's side, which
is all that their window allows at 1.052 ns (specification, 950 MHz speed grade).

Power
-----

The core supply is VDD and VSS at 0.7 V, and the PLL has its own VDDA and VSSA (4 mA at
0.7 V). The static drop allowed per core rail is 3%, shared as 1% inside a partition and 2%
at the top, and VDDA may drop 1% on its own net. Centre the VDDA bump 12.5 um north of the
PLL's middle and the VSSA bump 12.5 um south, over the PLL's two M9 strips, and connect each
to the strips only through the pins of the top's abstract: a 2 um bar at the bump's edge
nearest the PLL's middle. The drop figures below hold for that landing.

In release 4.0's run the 850 MHz part's static drop is 0.91% (6.4 mV) inside a partition and
1.80% (12.6 mV) at the top, at the workload's power of 30.7 mW a partition and 204.8 mW for the
whole router, so a rail drops at most 2.71% of its 3%. VDDA drops 0.344% (2.4 mV) in
sign-off's analysis, with the PLL's 4 mA reaching its pins, and 0.582% (4.1 mV) at the strips'
far ends in the project's own computation from the routed net, which carries 95.5% of the
current through the strips' metal. The SRAM and PLL power figures are estimates.

The 950 MHz partition draws 34.1 mW in release 4.2's run, on the workload run that brings the
part up at ``12'h113``, and drops 0.45% inside; the whole router draws 225.2 mW, the top drops
1.94% and VDDA 0.344% in sign-off's analysis (0.582% on the net).

