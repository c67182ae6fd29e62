Pampas-RTR design review
========================

The plan was reviewed before any design work by readers who had no part in it and had only the requirements and the plan. Each fault below was shown with a failing case and has been fixed in the plan. A second review of the fixed plan found cases C1 to C5, and model checking of the link protocol and the allocator pipeline found M1 to M5. The change of the top's clock tree to a shared trunk, and the partition's per-group port budgets, were reviewed in the same way and gave K1 to K10. The top's outline of release 2.0, with the arm over the strip's east end, was reviewed in the same way before it was signed off and gave F1 to F3, none serious. The derivation of the 950 MHz grade's figures, with the limits of the management and scan trees, was reviewed in the same way against the grade's first routed levels and gave G1 to G12. Each row names the testbench run, model or check that covers it, or says that none does yet. The testbench runs are described in the specification's verification plan.

Severity is *serious* when the fault loses or corrupts data, deadlocks, or misses a target, and *minor* when it costs performance or area only.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 2-flit packet enters an empty VC. Its level request is granted in cycle 5 and seen by the partition in cycle 6, so the requests still in flight are granted again, reserving credit twice and reading an empty VC.
     - serious
     - Each descriptor and flit event is pushed once into a per-VC queue and count in the allocator, and requests are corrected by the previous grant.
     - ``stream``, allocator assertions, ``alloc_pipeline`` model
   * - R2
     - With level requests the next head of a VC is requested only after the tail's grant returns, leaving three idle cycles per packet.
     - serious
     - The allocator's queue and its second request register grant the next head in the cycle after the tail.
     - ``stream`` (2-flit packets at one flit per cycle), ``alloc_pipeline`` model
   * - R3
     - With a static 32-entry region per VC, one VC streams 16-flit packets at 94% (84% with two PHY registers each way, 55% at ``NUM_VC`` 6).
     - serious
     - Shared input buffer with 16 entries per VC and a pool, cumulative 8-bit counts, mirror in the allocator, loop derived in the specification.
     - ``stream`` (16-flit packets), ``link_protocol`` model
   * - R4
     - In a ring of 2 every offset is a tie, so "ties go +" sends all traffic out of +X.
     - minor
     - At a tie both directions are productive for adaptive VCs, and escape takes +.
     - ``adaptive`` (rings of 2, 4 and 64)
   * - R5
     - A flit written in cycle 3 cannot be read before cycle 7, so the empty-VC bypass never selects.
     - minor
     - Bypass removed.
     - ``latency`` (12 cycles)
   * - R6
     - A neighbor resets after 6 flits of a 16-flit packet. Output VCs wait for a tail that never comes, and restarting at full credit overfills a VC that still holds older flits.
     - serious
     - Restart closes open packets (poisoned completion, discard), reception ports drop and count poisoned packets, and the restarting side takes its credit from the neighbor's counts.
     - ``restart`` (case L4), ``link_protocol`` model
   * - R7
     - A restart flag sent in one reverse word is lost with one bad CRC-8, and the link never recovers.
     - serious
     - The restart flag is a level in both words, held until the handshake ends, and both ends clear their state.
     - ``restart`` (first words corrupted), ``link_protocol`` model
   * - R8
     - A core reset alone leaves the register handshake unbalanced, so every later access is off by one. A management reset in mid-access makes the core act on reset values.
     - serious
     - Four-phase handshake, each reset synchronized into the other domain, held address and data, pending access withdrawn with the error flag.
     - ``core_reset``, ``mgmt_reset`` (access in the first cycle after each reset)
   * - R9
     - A NAK starts a replay while grants of the last 8 cycles still deliver flits into a one-flit register.
     - serious
     - Transmit-space count per link output in the allocator, replay SRAMs used as transmit queue and window.
     - ``crc`` at full rate, overflow assertion in ``link_tx``, both models
   * - R10
     - A management reset returns ``PLL_CONFIG`` to its reset value, so the PLL relocks and the core resets.
     - serious
     - ``PLL_CONFIG`` is reset only by ``core_rst_n``.
     - ``mgmt_reset`` after reprogramming
   * - R11
     - At about 1.6 W/mm2 and a 50 um bump pitch the top's grid drops about 1.3%, above a 1% top share.
     - serious
     - 1% inside the partition and 2% at the top, VDDA's 1% held by a script.
     - IR check at both levels, PLL supply script
   * - R12
     - Whole-packet reception FIFOs need 2 x 16 x 130 flops, which puts the top at 20,000 to 25,000 cells.
     - serious
     - 8-flit reception FIFOs fed flit by flit under the packet lock, clock-gated holding registers.
     - top cell count at first synthesis
   * - R13
     - A routing blockage on every layer over the PLL also covers its pins and supply landings.
     - serious
     - Obstructions in the PLL abstract with pins cut out, core straps kept off by the grid script, placement-only halo.
     - top grid, routing and macro checks, PLL halo and route-over script
   * - R14
     - A replayed flit needs head, tail, VC and poison bits that the 64x128-bit replay SRAMs do not hold.
     - minor
     - 64-entry sideband flops.
     - ``crc`` (replayed head, tail and VC checked)
   * - R15
     - The kit's SRAM pins are on the cell's west edge, so an R0 copy on the partition's west edge faces its pins into the boundary.
     - minor
     - R0 on the east edge, MY on the west edge.
     - floorplan check script (orientation and pin side)
   * - C1
     - Software enables routing before it writes the coordinates, so the first packets are routed from coordinate 0.
     - serious
     - Links stay in RESET and injection ready stays 0 until ``route_enable``, and software must write ``COORD``, ``RING_SIZE`` and ``DATELINE`` first. There is no hardware check, because the order is software's.
     - ``registers``, ``core_reset`` (re-enable after reset)
   * - C2
     - The link and host ports are timed on ``clk_core``, which the PHY adapters and the host block do not have.
     - serious
     - Forwarded core clocks ``clk_core_link_<p>`` and ``clk_core_host`` through clock buffers.
     - timing sign-off of the link and host ports against the forwarded clocks
   * - C3
     - After a restart the host receives the poisoned remainder of a packet without knowing it is bad.
     - serious
     - ``host_out<k>_error`` on every poisoned flit and on the tail of the packet, and the ``RECEIVE_POISON`` counter.
     - ``restart``, ``registers``
   * - C4
     - Two head grants to one output in consecutive cycles both pass a fit check that lacks the first, and overfill the pool.
     - serious
     - No head grant to an output in the cycle after a head grant to it. Body flits still go.
     - ``alloc_pipeline`` model, ``stream``, allocator assertions
   * - C5
     - A reset released in one domain reaches the other domain's logic asynchronously.
     - serious
     - Each domain's reset enters the other through ``reset_sync`` and then ``sync_2ff``.
     - ``core_reset``, ``mgmt_reset``, clock-domain crossing check at sign-off
   * - M1
     - Both nodes leave reset and one is enabled later. The first takes the other's RESET words (final=1) as its echo, moves to DRAIN, and ignores the restart words that the second sends once enabled. The link never comes up.
     - serious
     - RESET sends final=0. DRAIN sends restart words with drain=1, which a waiting end accepts, and returns to REQUEST on a restart word with final=0.
     - ``restart`` (case L1), ``core_reset``, ``link_protocol`` model
   * - M2
     - A node resets during the handshake. It takes the neighbor's words of the old handshake as the answer to its new one, goes up, and has a flit accepted that its mirror then forgets.
     - serious
     - Final waits for an anchor received after the restart hold, and the counts of drain words received in UP are not passed to the allocator.
     - ``restart`` (cases L2, L6), ``link_protocol`` model
   * - M3
     - A head granted in the cycles before the allocator sees the link leave UP reaches ``link_tx`` after a short handshake. It is sent, and the reloaded mirror does not count it.
     - serious
     - Restart hold of ``REPLAY_TIMEOUT`` cycles after every round start, which covers the allocator lag and the grant-to-``link_tx`` latency.
     - ``restart`` (case L3), ``link_protocol`` model
   * - M4
     - Software clears ``route_enable`` while a packet is half received. RESET sends final=1 before poisoned completion ends, and the neighbor's mirror misses the poisoned flits.
     - serious
     - Final waits for poisoned completion in every state.
     - ``restart`` (case L4), ``link_protocol`` model
   * - M5
     - Reverse words are lost for a long time across the neighbor's core reset. A node in DRAIN goes up on the neighbor's first ``restart=0`` word without having received a restart word of the neighbor's new round, and its mirror keeps ``reserved`` from the earlier round. That VC stays blocked or is filled short of the rule.
     - serious
     - DRAIN goes up only on a restart word with drain=1 after the restart hold. A ``restart=0`` word sends DRAIN back to REQUEST without a round start, so the neighbor returns to ECHO and sends its current counts.
     - the restart run's stale mirror case, ``link_protocol`` model
   * - K1
     - The plan's least insertion (about 610 ps) does not follow from its own rate: at 59 ps per 100 um the route gives 576 ps. The branches run at 90 ps per 100 um with their head buffer and taps, so the built tree is slower than the derivation, and a late far pin cannot be pulled back by the tap trim.
     - serious
     - The derivation now counts the built branch and tap. Open: a branch at the trunk's rate.
     - ``check-clock-tree`` (insertion)
   * - K2
     - The skew target of 59 ps over both levels cannot be met: one partition's own tree spans 48 ps, the six pins spread 15 ps around their target, and the top's own tree adds its spread (measured 103.8 ps).
     - serious
     - None yet. The miss stays listed with its figure.
     - ``check-clock-tree`` (skew)
   * - K3
     - The skew target leaves out clock derate: hub register pairs that part near the root of the top's tree carry 30 to 37 ps of uncommon derate, so 59 ps of skew leaves switch allocation short by 9 to 16 ps as budgeted.
     - serious as budgeted
     - None yet. Sign-off times the allocator with its real pair skew and derate, and passes.
     - sign-off ``slack``
   * - K4
     - The taps are trimmed on derated arrivals against the partition's insertion without derate, which leaves the partitions' registers about 10 ps after the top's.
     - minor
     - Kept on purpose and stated in the settings: the link inputs, the tightest group, keep the 10 ps as setup slack, and the budgets were measured with it.
     - per-port budget derivation (specification, Timing plan)
   * - K5
     - The tap ECO tolerated pins 40 ps from their target, more than the budgets' margins of 20 ps for setup and 10 ps for hold.
     - serious
     - The ECO now moves a delay cell once a pin is half a delay cell (20 ps) from its target. Open: trimming by size in the ECO, which would bring it under 10 ps.
     - ``eco-torus_router`` log, sign-off ``slack``
   * - K6
     - The link ports are timed from the top's mean clock arrival, while the PHY sees the forwarded clock, which its feed leaves up to 23 ps from its partition's registers (18.1 ps on the final layout at SS).
     - serious
     - None yet. ``check-forwarded-clocks`` bounds the error to 5% of the period.
     - ``check-forwarded-clocks``
   * - K7
     - The management tree is delayed by about 640 ps at SS to meet the core tree in shift, in functional mode too, and the register port's budget counts from that delayed mean with an earliest delay of 0. A master on the reference clock with little clock-to-output can change its outputs before the capture edge.
     - serious
     - The ECO now holds the register port's inputs from the ``ref_clk`` edge at the pin with an earliest delay of 0 and pads them; the constraints keep the specification's budget from the mean. On the release 1.1 layout (``67626c0``) inputs had to hold until 541.8 ps after the edge at SS and 269.3 ps at FF; on release 1.2 (``88c59f9``) they may change from 309.9 ps before it at SS and 167.5 ps before it at FF, for 1,016 more hold buffers. Release 2.0 (``740da83``) takes the shift balance off the functional path: the management registers take ``ref_clk`` through a clock mux of their own whose test input alone is delayed, so the management mean is 160.3 ps after the edge at SS, the ECO adds 76 hold cells, 60 of them behind the inputs, and they may change from 48.3 ps before the edge at SS and 16.3 ps before it at FF.
     - ``check-reg-port`` in the project checks, with the layout before the ECO as its refused input; ``make reg-port-window``
   * - K8
     - The earliest budgets named no corner, and ASAP7 cells at FF run at about half their SS delay.
     - serious
     - The earliest budgets are now taken at SS and at FF and the least is kept.
     - per-port budget derivation (specification, Timing plan)
   * - K9
     - The budget formula was applied per group with group-worst slacks, which can leave one port's top side uncovered.
     - serious
     - Applied per port and per instance, largest latest and least earliest kept.
     - per-port budget derivation (specification, Timing plan)
   * - K10
     - The specification gave the scan outputs 70% in both modes, named a budget table that the integration notes did not have, and gave the split point as built with older figures.
     - minor
     - Corrected.
     - documents
   * - F1
     - The integration notes and the README still gave the old outline (456.14 x 297.27 um), and the Top section's L area (88,227 um2) was off the floorplan report's 88,225 um2.
     - minor
     - The documents take the outline from the floorplan report of the release run.
     - floorplan report, hand-off LEF's ``SIZE``
   * - F2
     - The Clock tree section derived the insertion target from the old geometry (475 um of route, a 316 um trunk), and the Top section said the channels carry only straps and fill while the zp and zn channel now carries two forwarded clocks.
     - minor
     - Re-derived from the new layout, and the channel sentence corrected.
     - ``check-clock-tree``, the clock stage's log
   * - F3
     - The floorplan check, changed to let ``clk_core_link_zn`` stand west of its partition, accepted any link clock within 12 um on either side, so the zp and zn clock pins swapped would pass.
     - minor
     - A clock may stand west of its partition only where the partition ends at the die edge, and must be nearer its own partition than any other.
     - top floorplan check in the project checks, which refused the layout with the two pins swapped
   * - G1
     - The grade's first routed top (``make grade-950`` at ``b65aa9a``) reads 663.8 ps to the latest register against the target of 646.8 ps, on the unchanged floorplan. The target keeps 70 ps over a least of about 575 ps that takes the whole 410 um at the trunk's rate, but the built head buffer, branch and tap already run at about 99 ps per 100 um (160 ps over 161 um in release 2.0, and K1), so the release tops of 2.0 and 2.1 kept only 5.7 and 24.1 ps for the taps' trim and landing. The clock stage of the grade at ``3324002`` estimates its trunk at 74.8 ps per 100 um at SS, against the 59 to 69 ps of the derivation, and its latest partition pin at 407.9 ps, which with the partition's own 248.4 ps comes to about 656 ps before any trim. The 24 ps of margin that the section quotes is release 2.1's layout, while four routed tops of the same scripts read 639.2 to 664.4 ps at 850 MHz (runs record of the top clock tree and budgets).
     - serious
     - The specification's grade section states that the 70 ps over the least are the floorplan's margin and not the tree's. The grade's top of release 4.2 reads 609.1 ps with its SLVT tree. The least is not derived again.
     - ``check-clock-tree`` (insertion, share 0.6148 with ``GRADE=950``) in ``make grade-950-checks``
   * - G2
     - The section on the management and scan trees, as first written, held the grade's top to 578.6 ps (55% of 1,052 ps), reports the grade's top as missing that figure and asks for a target of its own, while the grade's section, the project checks and the grade's measurement use 646.8 ps. The checks also take the share 0.6148 for any value of ``GRADE``, so a later grade would inherit the 950 MHz share without a derivation.
     - minor
     - Both sections give 646.8 ps, and the check takes the share of the grade it is given by name (``TOP_CLOCK_INSERTION_SHARE_950``), so another grade must derive its own.
     - documents, ``check-clock-tree``
   * - G3
     - By the section's own arithmetic switch allocation has 956 ps at 1,052 ps for about 1,000 ps of logic, a skew budget of -44 ps, and the target of 5% (52.6 ps) is then kept with nothing derived behind it. The grade's first top closes the allocator loop at +41.9 ps at SS in the flow's timing with its real pair skew and derate and 93.4 ps of spread over both levels, so the figure is neither what the allocator needs nor a test of it, and the predicted miss of 33.5 ps reads 40.8 ps.
     - minor
     - The grade's section states that 5% is kept by convention and that sign-off's slack decides. The grade's top of release 4.2 closes the allocator loop at +95.0 ps at SS with both levels spanning 83.4 ps.
     - ``check-clock-tree`` (skew), sign-off ``slack`` of the grade's top
   * - G4
     - Sign-off times the link ports from the top's mean register arrival, while the flow aims each link clock at its partition's mean (pin plus 220 ps) and ``check-forwarded-clocks`` measures it against the partition's registers. On the grade's first top the partitions' registers came 8 ps after the top's mean at SS and 51 ps after it at FF, so a link clock that the check passes at +50 ps at FF reaches its PHY adapter about 100 ps after the edge that sign-off assumes, more than the 56.7 ps of hold at FF that the link outputs kept on release 2.1's top. Against its own reference the limit of 52.6 ps is still four to five times the link inputs' margins of the grade (9.7 ps of setup and 12.7 ps of hold, ``3324002``), and the host inputs already missed hold at FF by 4.5 ps on the first top. The section's evidence is release 2.0's offsets, while the grade's forwarded clocks are now fed through SLVT delay cells (``3324002``).
     - serious
     - Open, with K6. On the grade's top of release 4.2 the check reads the link clocks within 23.4 ps at SS and 8.4 ps at FF of their partitions' registers, and the host clock within 5.4 ps; the taps aim at the 200 ps that the grade's partition tree measures, and flat timing passes with +1.2 ps of hold at FF on the link inputs.
     - ``check-forwarded-clocks`` bounds the offset against the interface's registers only, so open
   * - G5
     - The section concludes that the link inputs cannot close with cells at the specification's 640 ps and points to a narrower PHY window. It prices every change at a hold buffer's 29 ps at SS for 15 ps at FF and takes the top's side as fixed. On the grade's first top the top's own tree shrank from SS to FF more than the partitions' branches (to 0.52 of its SS delay against 0.59), which left the partitions' registers 51 ps after the top's mean at FF against 8 ps at SS, and the link inputs read -0.3 ps of setup at SS and -31.5 ps of hold at FF, not -90.8 ps. Building the top's own tree and root delay of SLVT cells (``3324002``) brought that hold to +15.3 ps, and the top then takes 7.7 to 810.3 ps of the window, 39 ps less than the 849.4 ps that the section finds on release 2.1's top, because the hold cells and the clock offset belong to the top's repair and tree, which the grade builds again.
     - serious
     - The section's conclusion and shortfall table are replaced by the grade's measurement. The link inputs' budget is 810 ps and 0 ps, taken from the grade's routed top, with 5.3 ps of setup margin, given in the grade's section as an exception.
     - ``make port-groups`` with ``GRADE=950`` (a report, in ``make grade-950-checks``), sign-off ``slack`` of both levels of the grade
   * - G6
     - The budget table bounds what the top must gain by the cut ("up to 90") on the premise that release 2.1's top sides equal their budgets less 20 ps, the reading that the same section rejects for the link inputs, where the partition's slack bounds the top's side from below only. For the congestion inputs and the configuration group (cut 90 ps, partition gain at most 1.4 ps) the split between the levels is therefore unknown. The bounds also take the partition's slack from sign-off (+32.6 ps) and the top's from the flow's timing, where the timing plan uses the flow's for both. On the grade's first top, closed with the estimate, the crossbar, congestion, credit, link output and allocator request paths through the partition pins kept +73.9 ps (allocator requests) to +389.2 ps (credit outputs) at SS, since a registered port leaves its partition's slack to the top. The estimate still gives no guarantee to a partition that later uses its whole budget.
     - minor
     - The grade's top of release 4.2 keeps +61.7 to +359.9 ps of setup at SS on every group but the link inputs (``make port-groups``), so the estimate stands there. The budgets are not derived port by port.
     - ``make port-groups`` with ``GRADE=950``, per-port budget derivation (specification, Timing plan), open
   * - G7
     - The shortfall table gives the grade's setup as release 2.1's slacks less 124 ps (top -76.6 ps, partition -91.4 ps, allocator requests -4.7 ps), which no layout synthesized at 1,052 ps reads. The grade's first top has -0.27 ps at worst in the flow's timing and +73.9 ps on the allocator requests, and its partition -7.2 ps in sign-off on a link input. The table lists no hold, while the grade's first levels miss hold at FF on the link inputs (-31.5 ps at the top, and -12.4 ps at worst over 209 endpoints in the partition) and on the host inputs (-4.5 ps).
     - minor
     - The table is replaced by the grade's own figures, with hold at FF, in the grade's section and the runs' record of release 3.0.
     - sign-off ``slack`` of both levels of the grade, ``make crosstalk`` and ``make flat-timing`` with ``GRADE=950`` in ``make signoff``
   * - G8
     - The section says that sign-off runs the workload at the constraints' period. The grade's sign-off configurations run the testbench with the reference clock at 8.942 ns and ``PLL_CONFIG`` at its reset value, which also runs the management clock, the register port and the PLL's reference at 111.8 MHz instead of the grade's 100 MHz, and the testbench's end-of-run check expects the 850 MHz period within 1%, so a run at the grade's period ends in that error. No sign-off figure of the grade's power or static drop can then replace the estimates, which put the partition at 1.02% and the top at 2.02%, each over its share. That the grade's power "can only be higher" rests on no figure.
     - serious
     - Closed in release 3.1. Every bench run of the grade, its power workload among them, keeps ``ref_clk`` at 10 ns and brings the part up at ``12'h113`` through the register port (``+pll_config=113``), and the period check follows the ``PLL_CONFIG`` value the part holds. Sign-off's ``power`` and ``ir`` of both levels then pass on that run: the partition reads 0.446% and the top 1.924% against their shares of 1% and 2%, at 223.2 mW for the whole router (release 3.1's run record).
     - sign-off ``power`` and ``ir`` of both levels of the grade in release 3.1's run, and the grade's bench faults ``pll_write_dropped`` and ``period_rule_850``
   * - G9
     - The pitch follows from slew and stands, but nothing shows that a change the size of ECO 1 would close in the grade's arm. ECO 1's cheapest form cost 80 to 122 ps of setup at SS on the counters with the least slack, and the grade's first top keeps +57.3 ps at worst into ``u_core_regs``, so a counter at that slack would miss by 23 to 65 ps unless the half pitch and the ``AO21x2`` cut the cost by more than half, while the clear's buffer tree, which cost as much as the gate, is unchanged. The claim that four inverters a group cover ECO 1 rests on its mean of 2.2 a group, but six joined gates in four groups whose two inverters were taken put at least one group at four inverter uses, the plan's whole supply.
     - minor
     - Open. The grade places the plan's groups; ECO 1's patch has not been timed on them.
     - open
   * - G10
     - The management tree's skew limit, 95% of the core period less 40 ps, assumes the core tree within its 5%, which no tree meets, and at the grade's 93.4 ps the same reasoning gives 918.6 ps, not 959.4 ps. Nothing sets the insertion limit: the crossing sees the management registers' skew and not their delay from the pin, the register port's inputs are held from the pin by ``check-reg-port``, and sign-off times the PLL's setting and the port's outputs. A tree 900 ps from the pin therefore passes at the grade, though it needs about 30 hold cells on every register input at FF, and the limit tightens by 118 ps at the grade with no change on the 10 ns clock. The trees as built (163.1 to 184.4 ps on the grade's top) lie far inside either figure.
     - minor
     - Open. The grade's management tree spans 17.9 ps and reaches 141.2 ps, far inside either figure.
     - ``check-clock-tree`` (``clk_mgmt`` insertion and skew), ``check-reg-port``
   * - G11
     - The section on the management and scan trees bounds the scan tree by shift hold alone, at 10 ns, yet holds it to 5% of the core period, so an unchanged tree with the same hold need passes at 850 MHz and fails at the grade (58.8 ps against 52.6 ps). The check judges SS only, while hold in shift and capture is at FF, where the trees do not scale as it assumes: on the 850 MHz top the scan tree spans 63.9 ps at FF, not about 35 ps, and the management registers sit 24.7 ps ahead of the core registers there against 9.7 ps at SS. Its balance of 2.5% assumes the management registers within 5 ps of each other, while they span 27.5 ps in scan at SS (558.9 to 586.4 ps).
     - minor
     - Open. The check judges SS only, and sign-off's hold in scan mode at FF passes on both grades.
     - ``check-clock-tree`` (``clk_scan`` skew and balance, SS only), FF open
   * - G12
     - The link protocol counts ``P`` in core cycles and assumes that a word sent in one cycle reaches the neighbor in one (specification, Link protocol), so both ends of a link must run one clock. The grade's section says nothing of its neighbors. A 950 MHz node beside an 850 MHz part, or one whose routing is enabled before ``PLL_CONFIG`` is written again after a core reset, sends a word every 1.052 ns to a neighbor that takes one every 1.176 ns. A PHY whose latency is fixed in time also takes 11.8% more cycles, so a link of 20 cycles at 850 MHz takes 23 at the grade, past the 22 at which one VC keeps full rate at ``NUM_VC = 4`` (98% for 16-flit packets).
     - serious
     - The integration notes require one frequency on both ends of every link, routing enabled only once ``PLL_CONFIG`` holds the grade's value after each core reset, and give the PHY latency limits in nanoseconds for each grade. The testbench covers the part that lies inside the block. At the grade the ``core_reset`` and ``restart`` runs check that the core runs at 850 MHz after a core reset, and that ``12'h113`` is written again and the core runs at 950 MHz before routing is enabled. The neighbours' frequency and the PHY's latency lie outside the block, and no check covers them.
     - the grade's ``core_reset`` and ``restart`` runs and the fault ``pll_config_kept_by_core_reset`` (release 3.1's run); neighbours and PHY latency open
