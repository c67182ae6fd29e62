Pampas-RTR design review
========================

The plan was reviewed before any design work by readers who had no part in it and had only the requirements and the plan. Each fault below was shown with a failing case and has been fixed in the plan. A second review of the fixed plan found cases C1 to C5, and model checking of the link protocol and the allocator pipeline found M1 to M4. The change of the top's clock tree to a shared trunk, and the partition's per-group port budgets, were reviewed in the same way and gave K1 to K10. The top's outline of release 2.0, with the arm over the strip's east end, was reviewed in the same way before it was signed off and gave F1 to F3, none serious. Each row names the testbench run, model or check that covers it, or says that none does yet. The testbench runs are described in the specification's verification plan.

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
