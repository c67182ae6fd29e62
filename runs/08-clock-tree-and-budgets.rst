Top clock tree, partition budgets and the constraint audit
==========================================================

The top of ``aa89a7b`` missed setup by 28.6 ps on 333 link inputs, and its tree reached the
latest register 913.5 ps after the PLL. This record covers the runs that rebuilt the tree,
gave the partition budgets per port group and ran the top's constraint audit to its end. The
runs were made in a build folder of their own, each from the committed scripts of its row.

Clock tree
----------

The old tree fed the partitions from a spine that left the test clock mux, and the top's own
tree from the mux through ten delay cells (about 300 ps) that held its registers level with
the far partitions. The two shared only the PLL and the mux, 82 ps, so every path between the
hub and a partition carried some 700 ps of uncommon clock with 5% derate on each side. The
mux, an ``AO22x2``, drove the spine, the delay chain and the host clock buffer with a 107 ps
slew, and the slew repair had buffered a spine net as data, 44 ps in one step.

The new tree runs one trunk from the mux to the middle of the partition row, where the top's
tree and two branches part. Measured on the routed top at SS without derate:

==========================================  =========  =========
segment                                     old        new
==========================================  =========  =========
PLL output to the mux output                82.0 ps    51.9 ps
mux to the last common buffer               82.0 ps    236.0 ps
farthest partition pin                      528.5 ps   381.4 ps
trunk delay per 100 um                      67 ps      59 ps
==========================================  =========  =========

``BUFx16f`` every 60 um took 67 ps per 100 um, nearly all of it in the cells; every 90 um it
takes 59 ps. The taps are trimmed by delay cells and size against the top's mean register
arrival less the partition's insertion. Weak delay cells (``BUFx2``) ahead of a tap came out
up to 50 ps later routed than estimated, so only ``BUFx4`` and larger are used.

The ECO stage had timed the routed layout without wires. With several scenes loaded, the
extraction alone left the timer unannotated: a partition pin read 238 ps there against 424 ps
after the extraction was written out and read back. Every repair of that stage, on every
earlier layout, had worked against those figures. It now reads its extraction back.

Port budgets
------------

The partition's constraints gave all link ports 640 ps and all top-facing ports 823 ps, so the
top's port buffer, wire and clock offset had no share, and the old ECO moved tap delay cells
to trade hold for setup. The budgets are now derived port by port (specification, Timing
plan) from the routed top and the routed partition. Two things came out of that:

- The link inputs had been repaired 30 ps past their hold budget and the outputs 60 ps, by a
  margin in the partition's flow that stood in for the top's share. Six hold buffers on each
  link input took the setup that the new budget needs. That margin is gone; the earliest
  budgets carry the top's share now.
- Their window is narrow. The top needs about 866 ps outside at SS and -28 ps at FF. At
  880 ps and -30 ps the partition missed setup by 2.0 ps, and at 890 ps and -40 ps it missed
  hold at FF by 12.8 ps, so the link inputs keep 4 ps of setup margin and 8 ps of hold margin.

Constraint audit
----------------

The checks ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` of the top ran with
``--only`` at patience 10 on the layout of ``aa89a7b`` and took 87.5 minutes (5,249 s). They
found:

- ``constrained``: the functional false path to the shift data pins took away the crossings'
  bound on 16 chain hops between ``clk_core`` and ``clk_mgmt`` (``u_reg_port.bridge_wdata[0]``
  and others). The false path now holds within each clock only, and the hops between the
  clocks have a bound of one ``ref_clk`` period.
- ``exceptions``: the false path inside one clock needs the project's proof. The constraint's
  comment names it: sign-off's equivalence of the routed netlist with the RTL at
  ``scan_en = 0``.
- ``sdc``, ``exceptions`` and ``clocks`` passed apart from their pending rows, which are gone.

Results
-------

The runs below were made in a build folder of their own from the committed flow of each row.
"Old" is the final layout of ``aa89a7b`` (``07-top-layout.rst``); "trunk" the first routed
top with the new tree and the old partition budgets (``95b4a6f``); "final" the routed top of
``a6d29ba`` over the partition of ``1d7fe8d``. Setup and hold are sign-off's at SS and FF unless named as the
flow's; insertion and skew are ``check-clock-tree`` on the rising edge.

==========================================  ==================  ==================  ==================
figure                                      old                 trunk               final
==========================================  ==================  ==================  ==================
top setup, func SS                          -28.6 ps            +30.4 ps            +57.7 ps
top hold, worst mode and corner             +5.6 ps (scan FF)   +10.4 ps (scan FF)  +9.7 ps (scan FF)
link inputs, flow's timing at SS            -26.8 ps            +42.0 ps            +95.9 ps
insertion to the latest register            913.5 ps            685.4 ps (fall)     650.8 ps
skew over both levels                       282.5 ps            138.5 ps (fall)     95.8 ps
flat timing, func SS setup / hold           -37.8 / -3.0 ps     not run             +31.1 / +41.1 ps
flat timing, worst hold (scan FF)           -3.8 ps             not run             +9.6 ps
flat mean arrival, all / top's own          787.8 / 846.3 ps    not run             656.4 / 647.1 ps
top placed cells                            61,844              66,013              62,985
all levels placed cells                     179,726             not counted         177,747
==========================================  ==================  ==================  ==================

The first trunk layout read 685.4 ps and 138.5 ps because the check then took the fall
section of the latency report, where a partition's model gives its falling-edge latency; the
same layout reads 672.5 ps and 103.8 ps on the rising edge.

The top's placed cells by kind (``make cell-kinds``):

======================  =======  =======  =======  =======
kind                    old      old      final    final
                        placed   routed   placed   routed
======================  =======  =======  =======  =======
synthesized logic       33,622   33,609   33,705   33,728
port buffers            3,116    2,986    3,116    2,917
clock tree              0        875      0        970
setup repair            1,789    2,307    1,984    2,530
hold repair             0        13,421   0        13,129
electrical repair       6,427    8,630    6,250    9,695
scan lockup latches     16       16       16       16
total                   44,970   61,844   45,071   62,985
======================  =======  =======  =======  =======

The tree was not the cause of the growth. Of the 16,900 cells that the old top gained after
placement, 13,421 were hold buffers, nearly all on shift paths (a flop's output to the next
flop's SI pin): at FF before repair, 1,561 shift data pins were within the functional mode's
10 ps hold margin and only 563 missed hold. The tree itself is under 1,000 cells. With the
shift mode repaired on its own 3 ps margin, the hold buffers fell from 19,149 to 11,639 on one
layout and stand at 13,129 on the final one, of which global routing adds about 7,000; the
slew repair of the long hub and partition wires adds about 3,400 there too. Both are open.

What failed or was not checked
------------------------------

- Insertion passed on one routed top (639.2 ps) and misses by 4.0 ps on the final one
  (650.8 ps); four routed tops of the same scripts read 639.2 to 664.4 ps, as the taps land
  within about 20 ps of their aim.
- The skew target of 58.8 ps over both levels is missed (95.8 ps): one partition's own tree
  spans about 48 ps, the routed pins spread 16 ps, and the top's own tree adds its spread.
  Three trees were tried (the old spine, the trunk, the trunk with trimmed taps, sized root
  and the delay cells' routed bias); the review of the plan (design review, K2) finds the
  target beyond any tree of this floorplan.
- The partition's link inputs keep 8 ps of hold margin at the top instead of 10 ps.
- The tap ECO still moves whole delay cells, so a pin may sit up to 20 ps from its target.

Whole runs
----------

The partition's whole run at its new budgets (layout of ``1d7fe8d``) gave SIGNOFF PASS, 28
checks: setup +13.0 ps at SS, hold +18.2 ps at SS and +9.4 ps at FF, IR drop 0.91%, DRC 0,
LVS, coverage 99.4% / 99.1%, mutants 100% / 100%. Its first run at 870 ps and -30 ps on the
link inputs (``bd59b33``) had missed setup by 1.6 ps and hold in shift by 12.9 ps.

The top's whole run on the layout of ``a6d29ba``:

- passed: lock, size, structure, placement, design, bench, crossings, equivalence with the
  synthesized netlist, coverage, grid, macros, gate-level simulation (24 runs), the register
  check (all registers proved), LVS, power, routing, IR drop (VDD 0.40%) and mutants
  (96.7% / 90%);
- failed: DRC, 161 markers of M7.W.2 (maximum M7 width 640 nm) on the 0.8 um M7 straps that
  ``aa89a7b`` brought in, which no DRC run had seen since;
- not finished: slack, electrical, clocks, sdc, constrained and exceptions. Each timing session
  had written its reports within 8 minutes and was still writing its per-endpoint record after
  70. Before ``21cb0e3`` the functional constraints named the shift data pins with ``-to`` alone,
  and the same sessions took 9 minutes, so the lists by clock are the likely cause; that is
  not yet tried again. The reports read, for clk_core: setup +57.7 ps at SS,
  +241.6 ps at TT, +317.2 ps at FF; hold +40.0 ps at SS and +14.9 ps at FF; shift hold +29.3 ps
  at SS and +9.7 ps at FF.

Rebuilds of both levels from ``4dd41cc`` and from ``1306fee``, each in a fresh build folder,
gave the same routed layouts, byte for byte, as those of the runs above.

