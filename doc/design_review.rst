Pampas-RTR design review
========================

The plan was reviewed before any design work by readers who had no part in it and had only the requirements and the plan. Each fault below was shown with a failing case and has been fixed in the plan. A second review of the fixed plan found cases C1 to C5, and model checking of the link protocol and the allocator pipeline found M1 to M4. Each row names the testbench run, model or check that covers it, or says that none does yet. The testbench runs are described in the specification's verification plan.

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
