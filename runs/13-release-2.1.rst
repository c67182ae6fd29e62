Release 2.1: crosstalk counted, spare cells, a bench that holds its mutant bars, a clean router check
===================================================================================================

Release 2.0 (``740da83``, ``12-release-2.0.rst``) was signed off at both levels, but four
gaps remained that no check failed: the top had no crosstalk figure at all, neither level
held a spare cell, the bench's mutant scores rested on one draw, and the router's own check
of the routed top left 1,246 known markers. This record covers the causes, the trials at
the top and the release run. The RTL is unchanged, and the partition keeps its outline.

Crosstalk
---------

Cause
  Sign-off's timing counts every coupling capacitance as grounded load and knows no
  switching neighbours, and the flow never timed with them either: from the global routes on
  it turned the router's noise cures off, and no stage used the router's crosstalk-aware
  timing. ``make crosstalk`` (tools/) times the routed top twice in each mode and corner, as
  sign-off does and with the router's switching neighbours, all else held equal. On the
  release 2.0 layout it gave:

  ====  ======  =====  ========  =========  ==========  ===========
  mode  corner  check  without   with       TNS with    ends missed
  ====  ======  =====  ========  =========  ==========  ===========
  func  SS      setup  +31.6 ps  -132.8 ps  -5,686.8    252
  func  FF      hold   +10.8 ps  -17.1 ps   -97.2       27
  scan  SS      setup  +422.3    +399.4     0           0
  scan  FF      hold   +5.2      -10.4      -47.3       12
  ====  ======  =====  ========  =========  ==========  ===========

  The loss is spread over the design: 27,574 of 50,331 timed nets slowed by more than 10 ps
  at SS, the worst being hub flops (``SDFHx1``) driving 25 to 40 um at +97 to +112 ps. The
  router puts no change on any clock net. The hold misses were host inputs into
  ``u_inject*``, the PLL's setting paths and ``reg_rdata`` outputs in scan. Only the tree
  builder's own root nets had a rule (``CTS_NDR_0``, double spacing); the hand-built branch
  head, branches, taps and their delay cells, and all 165 reset-tree nets, had none. Every
  reset path kept positive slack with neighbours switching (+68.4 ps setup, +11.1 ps hold),
  with up to +67.5 ps of change at SS on a reset net.

Fix
  The global route and ECO stages now repair against the coupled timing
  (``aim_at_crosstalk`` in tools/router_settings.tcl), with every other part of the router's
  aim held off, and the ECO reads its extraction with the couplings kept. The clock stage
  gives the trunk, branches, taps and forwarded and management clocks twice the layers'
  spacing, and the global route and ECO stages do the same for the reset trees. The noise
  cures stay off, since the coupled timing meets in every mode without them (T2).

Trials
  Each ran the top from its clock stage to GDS at 8 threads, on the partition and floorplan
  of this release (spares and notch pins included). Slack is ``make crosstalk``'s, without and
  with neighbours; cells are ``make cell-kinds``' placed cells without spares; skew is the
  clock-tree check's over both levels.

  =====  =============================================  ==============  ============  ===========  ======  =====  ======  ======  =======
  trial  change                                         func SS setup   func FF hold  scan FF hold hold    setup  elec.   placed  skew
  =====  =============================================  ==============  ============  ===========  ======  =====  ======  ======  =======
  T1     repair against crosstalk, aim's other parts on +87.7 / +59.6   +13.9 / +11.2 +5.9 / +5.1  3,747   3,398  5,078   50,119  92.9 ps
  T2     T3 with the noise cures on                     +60.5 / +29.9   +14.3 / +9.3  +5.8 / +5.1  3,119   2,135  9,401   52,608  not run
  T3     T1, clock and reset nets at double spacing     +60.7 / +39.2   +14.0 / +9.1  +7.0 / +5.1  4,276   3,211  5,165   50,902  89.4 ps
  T4     T3, the aim's other parts held off             +51.2 / +33.2   +15.1 / +9.1  +6.5 / +5.1  3,260   3,209  5,137   49,527  86.1 ps
  =====  =============================================  ==============  ============  ===========  ======  =====  ======  ======  =======

  T2's cures added 4,506 buffers on 4,449 nets at the global routes ("nets into or over
  blocks that need sharper edges") and left global routing 384 tracks over, against 325 in
  T3, for a worse setup margin with neighbours and the same hold margins. The aim's other
  parts (layout, tight blocks, fences) took 1,400 more repair cells in T3 than in T4 and 3.3 ps
  more skew. With them off, the global route stage ends 1,285 tracks over on 1,266 edges
  (325 in T3, 295 in release 2.0); among the parts held off is the one that lets global
  routes fill a lone layer over blocks further. The route stage's pass leaves 525, and detailed routing ended with no
  marker in both. T4 is the release candidate. Sign-off's whole run of T3 and of T4 passed every
  check but ``record``, which compared them with release 2.0's figures.

Spare cells
-----------

Each group holds two ``INVx2``, two ``NAND2x1``, a ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``,
an ``AO22x1`` (a mux), a ``BUFx2``, an ``SDFHx1`` and the ``TIELOx1`` that ties every input
low, all cells that the flow already uses. The groups are placed after global placement on a
22.5 um grid (the specification's floorplan section: a change needs at most 45 um of new
wire, which an x1 spare drives at SS with about 135 ps of slew), fixed and held from every
repair. The partition holds 18 groups (198 cells, 1.0% of its placed cells) and the top 80
(880 cells, 1.8%); the four grid points in the PLL's halo found no room within half a pitch
and were left out. Sign-off's structure, equivalence and register checks passed with them at
both levels, with no listing. The spare flops stay out of the chains, which the floorplan and
scan checks now say (18 and 80 spare flops), and ``make cell-kinds`` counts spares as a kind
of their own. ``make handoff`` lists the groups in ``LEVEL_spares.txt``.

Notch pins
----------

Cause
  The router counts the notch of the L as a wide obstruction (DRT-9950), and the kit keeps
  72 nm between wide metal and a minimum wire (the M4 and M5 spacing table), so each of the
  623 pins drawn to the notch's edges (527 host pins on M5, 96 register, scan, test and reset
  pins on M4) left an end-of-line spacing marker and a short against it. Trial routes of the
  release 2.0 global routes with the pins moved inward:

  =========  =======  ==================================
  inset      markers  kind
  =========  =======  ==================================
  0          1,246    end-of-line spacing, short
  24, 48 nm  623      metal spacing to the wide obstruction
  72, 96 nm  0
  =========  =======  ==================================

Fix
  The floorplan places those pins 72 nm inside the notch's edges, and the finish stage
  extends each pin's shape, with a patch of metal from its outer end, to the edge. The
  routing and ECO stages now end with no marker. The hand-off abstract's 623 notch pins lie on
  the notch's edges, which ``make handoff`` now checks (given the ECO's layout, with the pins
  still inside, it refused all 623). Asked to check the finished layout again, the router
  counts the 623 drawn-out pins against its notch once more (1,246 markers, all DRT-9950, and
  nothing else); sign-off's routing check and DRC of the merged GDS, which have no notch
  obstruction, pass.

Bench
-----

Cause
  At the default draw three mutants survived at the top, and other draws showed where the
  bench was thin: at ``--seed 2`` the top caught 24 of 30 (under the bar), at ``--seed 3`` the
  top caught 21 of 30 and the partition 24 of 30. The survivors clustered: the descriptor store
  in ``vc_request`` was never filled deep enough to exercise its links, free list and
  successors; ``link_tx``'s per-VC packet tracking and discard were never met on a VC other
  than the one in flight; no run checked the reset state after one domain's reset in
  mid-traffic; the second injection port was never held back; and the register port's arm and
  settle handshake and test mode's clocks were barely seen.

Fix
  Sign-off allows twelve bench runs, and both levels already list twelve, so each new check
  went into the run whose specification section it tests, and the runs' list is unchanged:

  ===========  ===============================================================================
  run          added
  ===========  ===============================================================================
  latency      every link-to-link head in exactly 12 cycles, on all six inputs
  stream       A5, every input's descriptor store filled up to 47 descriptors in five patterns
               and drained in four orders, each packet leaving once and in order; A6, an
               injection port held back takes exactly 15 flits
  restart      L8 on all six links; L9, packets cut on three VCs at a neighbour's restart beside
               another VC's packet, discarded, and the neighbour's own packets poisoned
  crc          late acknowledgements move the send pointer forward with no NAK
  core_reset   the hub and partitions back in their reset state after the pin reset and after a
               loss of PLL lock in mid-traffic, then traffic; a 2 ns core reset in a bridged
               write, with an access in the first cycle after
  mgmt_reset   a management reset 1 to 6 edges into a read, and a read in the first cycle after
  registers    in test mode every forwarded link clock follows ``ref_clk``
  every run    the link partner checks restart, idle and acknowledgement words
  ===========  ===============================================================================

  ``make bench-probes`` puts 16 faults, one at a time, into a copy of the RTL
  (``tests/mutants``), runs the bench run that must catch each in the simulator, and runs it on
  the unchanged RTL too: all 16 fail on their fault and pass without it. The twelve runs take
  6.8 s against 4.3 s, coverage is unchanged (top 98.8% of lines and 98.1% of branches,
  partition 99.4% and 99.1%), and no new check fails on the design.

Survivors
  Every survivor of the three draws at both levels was argued from the specification or the
  RTL, and where a source change could imitate it, the imitation was run through all twelve
  runs, which passed. They stay listed here.

  ==========  ====================================================  =====================================================
  draw        survivor                                              reason
  ==========  ====================================================  =====================================================
  top, 0      ``fanout_rst_n`` stuck at 1 (``clock_reset``)         the hub leaves reset one core cycle before the
                                                                    partitions, whose outputs still hold their reset
                                                                    values; the specification gives the pipelined
                                                                    fan-out no cycle count
  top, 2      enable of ``u_port_xn.u_link_tx.u_xin_gate`` stuck    power only: the gated register is read only with
              at 1                                                  its valid
  top, 2      ``u_mgmt_in_core.test_mode_n`` stuck at 1             equivalent: the synchronizer's output can be high only
                                                                    while its asynchronous input is
  top, 2      write clock of ``u_port_xp``'s SRAM inverted          the write lands half a cycle early, and the pipeline
                                                                    reads an entry at least four cycles after its write
  top, 2      ``u_inject1.room`` stuck at 1                         unreachable: the 6-flit FIFO holds at most three heads
                                                                    against four descriptors
  top, 2      ``free_adaptive_q``'s reset stuck at 1                rewritten every cycle from a register that is reset
  top, 3      ``read_here`` stuck at 0 in ``second_pointer``        rewrites the pointer only where the next write rewrites
                                                                    it again before any read
  top, 3      ``u_clock_reset.u_root`` input inverted               moves the core clock half a period against
                                                                    ``ref_clk``, whose phase the specification leaves open
  top, 3      ``open_next`` after a head stuck at 1 (``link_rx``)   a head is never a tail on legal traffic
  top, 3      ``input_mask_q`` reset value stuck at 1               moves only where the round robin starts after reset
  part, 2     bit 3 of the constant in ``allocate_entry``           the lowest free entry is always allocated first, so
                                                                    the entry is never handed out twice
  part, 2     ``g_entry[56].successor[4]`` stuck at 1               unreachable: at most 48 descriptors are stored
  part, 2     ``store_head``'s reset lost                           written on the first append, before any read
  part, 3     test enable of ``g_entry[48].u_link_gate`` inverted   entry 48 is unreachable, and the gate opens only in
                                                                    shift
  part, 3     drain bit inverted in ``cr_count_valid``              a neighbour sends its drain words before its first
                                                                    restart=0 word, with the same counts
  ==========  ====================================================  =====================================================

  Two areas may still meet a later draw, found by imitation and not drawn here: successor
  bits of some store entries, whose stuck value a pile's pattern can match, and
  ``free_entries`` inverted at entries 42 to 47. ``reg_port.settled`` stuck at 1 was tried as
  a probe and not caught; a reading of the RTL finds every stale acknowledge flushed before
  the register port leaves its own reset, so the settle counter looks defensive, which has not
  been proved.

Release run
-----------

``3294185`` (release 2.1), cloned beside the specification's lock with ``build/`` empty, then
``make signoff SIGNOFF_FLAGS=--record``: 36.7 minutes, exit 2 for the one failing project check.
The routed layouts of both levels equal trial T4's byte for byte.

::

  SIGNOFF PASS link_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS torus_router: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  handoff: PASS 20 views in build/handoff
  check_clock_tree: FAIL torus_router skew: 86.1 ps between the earliest and the latest register, at most 58.8 ps (5% of 1176 ps)
  crosstalk: func SS setup without +51.2 with +33.2 ps, TNS 0.0 and 0.0 ps, met
  crosstalk: func FF hold without +15.1 with +9.1 ps, TNS 0.0 and 0.0 ps, met
  crosstalk: scan SS setup without +440.4 with +417.7 ps, TNS 0.0 and 0.0 ps, met
  crosstalk: scan FF hold without +6.5 with +5.1 ps, TNS 0.0 and 0.0 ps, met

Project checks: floorplan, SLVT (partition 0.2%, top 7.3%, all levels 2.4%), channels, PLL,
both VDDA checks, the partition's clock tree (insertion 256.4 ps, skew 38.9 ps), the top's
clock insertion (622.7 ps), forwarded clocks at SS and FF, scan of both levels (8 chains each,
the spare flops outside them), four-state reset (38 outputs) and the register port's window
(inputs may change from 50.3 ps before the edge at SS and 17.6 ps at FF, and its self-test
refused the layout before the ECO) passed. The top's skew over both levels failed at 86.1 ps
and stays in signoff/pending.

The other draws of the mutants ran at the release commit, each level and seed in a run of its
own (``signoff run signoff/LEVEL.toml --only mutants --seed N -j 3``):

=========  =======  ================  ================
level      draw     all               control
=========  =======  ================  ================
partition  default  30 of 30          20 of 20
partition  2        28 of 30          19 of 20
partition  3        29 of 30          19 of 20
top        default  29 of 30          20 of 20
top        2        27 of 30          18 of 20
top        3        27 of 30          19 of 20
=========  =======  ================  ================

In the same clone after the run: ``make flat-timing`` passed in both modes at SS and FF (func
setup +43.5 ps, hold +41.8 ps at SS and +15.1 ps at FF; scan hold +19.3 ps at SS and +6.5 ps at
FF; PLL configuration hold +24.3 ps at FF, lock setup 9.24 ns); ``make port-groups`` found every
group at or above its margin (least setup at SS 33.2 ps and least hold at FF 16.2 ps, both on
link inputs); ``make cell-kinds`` and ``make hold-loads`` gave the cells below.

==================================  =====================  =====================
figure                              release 2.0            release 2.1
==================================  =====================  =====================
partition setup at SS               +13.0 ps               +32.6 ps
partition hold at SS / FF           +18.2 / +9.4 ps        +20.8 / +8.9 ps
top setup at SS                     +41.1 ps               +47.4 ps
top hold func SS / FF               +28.6 / +9.5 ps        +41.8 / +15.2 ps
top hold scan SS / FF               +20.4 / +3.2 ps        +23.1 / +4.8 ps
crosstalk func setup SS, with       -132.8 ps              +33.2 ps
crosstalk func hold FF, with        -17.1 ps               +9.1 ps
crosstalk scan hold FF, with        -10.4 ps               +5.1 ps
router markers, route and ECO       1,246                  0
spare cells, partition / top        none                   198 / 880
top placed cells (without spares)   46,421                 50,407 (49,527)
partition placed cells              19,127                 19,224 (19,026)
all levels (without spares)         161,183                165,751 (163,683)
top hold / setup / electrical       1,384 / 1,914 / 5,237  3,260 / 3,209 / 5,137
top's own power                     17.1 mW                17.4 mW
partition power                     30.85 mW               30.97 mW
top clock insertion / skew          641.1 / 82.7 ps        622.7 / 86.1 ps
bounding box                        113,010 um2            113,010 um2
==================================  =====================  =====================

Power
  The partition rose by 0.12 mW: its clock power by 0.11 mW, since the tree was built again
  around the spare groups, and its leakage by 0.3 uW. The spare cells are tied and never
  switch. The top's own power (206.0 mW less 188.6 mW of partitions and PLL) rose by 0.3 mW, from
  the 3,100 more repair cells that counting crosstalk took (1,876 hold cells, mostly on link
  and register inputs, and 1,295 setup cells); the 880 spare cells add leakage only, and the
  top's whole leakage is 0.056 mW.

Hold and skew
  The partition's hold at FF fell by 0.5 ps to +8.9 ps on its new placement, and the skew over
  both levels rose by 3.4 ps. Both insertions came out about 20 ps earlier than in release 2.0
  (latest 622.7 ps against 641.1 ps, earliest 536.6 ps against 558.4 ps). Trial T3, with the
  aim's layout parts on, read 89.4 ps, and T1, without the spacing rules, 92.9 ps.

Not run or not judged
  Sign-off's DRC ran on 234 of 1,170 windows at the top and 36 of 72 in the partition; the
  partition's register check rests 186 of 14,468 compare points on random cycles; LVS traces
  metal to pins with no device extraction. ``make crosstalk`` is the router's model, with no
  glitch analysis, and is no sign-off check. The T2 trial ran no clock-tree check. The
  router's check of the finished release top (``detailed_route -check_only`` on
  ``6_final.odb``, after the notch pins are drawn out) counts the 1,246 notch markers and
  nothing else.
