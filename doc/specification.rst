Pampas-RTR specification
========================

Pampas-RTR is the router of one node of a 3-D torus. It joins the node to its six neighbors (+X, -X, +Y, -Y, +Z and -Z, in rings of up to 64 nodes) and to the node's host interface, and it moves packets of 32 to 256 bytes as 128-bit flits under virtual cut-through. Every port moves one flit per cycle in each direction, which is 108.8 Gb/s at the 850 MHz core clock. The design is built in ASAP7 as six identical hardened link-port partitions (``link_port``) and a top level (``torus_router``) that holds the crossbar, the switch allocator, the credit and congestion broadcast, two injection and two reception ports, the register port and the PLL.

This document describes what the design does and why its main sizes are what they are. The ports, word layouts and registers that you see from outside are specified in the interface document, and the faults found in review and how they are covered are listed in the design review document.

Function
--------

A packet enters the router on a link or on one of the two injection ports, is routed by the route unit of the port where it arrives, waits in that port's input buffer, and leaves through the crossbar on a link or on one of the two reception ports. Each link carries ``NUM_VC`` virtual channels (3 to 6, default 4). VC 0 and VC 1 are the escape channels, one for each dateline class, and VC 2 and above are adaptive. A head flit is granted an output VC only when the downstream input buffer can take the whole packet, and the space is reserved at the grant, so a packet never stops halfway across a link.

The partition holds everything that belongs to one link: the link receiver and transmitter, the route unit, the input buffer and the request logic toward the allocator. The top holds everything that several ports share.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 18 64

   * - level
     - unit
     - function
   * - ``link_port``
     - ``link_rx``
     - link input register, CRC-16 and sequence check, drop mode, poisoned completion, reverse-word encoder
   * -
     - ``route_unit``
     - productive directions, adaptive choice, escape port and dateline class
   * -
     - ``input_buffer``
     - two 128x64 SRAMs, per-VC linked lists and free list in flops, per-entry head, tail and poison flags, cumulative read and write counts per VC
   * -
     - ``vc_request``
     - descriptor store, descriptor and flit pushes to the allocator, grants into SRAM reads, flit output register
   * -
     - ``link_tx``
     - crossbar input register, transmit queue and replay window in two 64x64 SRAMs, 64-entry sideband flops, sequence and CRC-16, go-back-N, replay timeout, restart state machine, reverse-word decoder
   * - ``torus_router``
     - ``xbar``
     - 8x8 crossbar, 128 data bits with head, tail, poison and VC, registered at input and output
   * -
     - ``switch_alloc``
     - separable input-first allocator, descriptor queues and flit counts, downstream mirrors, transmit-space counts, reception FIFO counts and packet locks
   * -
     - ``credit_bcast``
     - one register stage for every credit signal from the partitions, congestion figures to every route unit
   * -
     - ``inject_port`` x2
     - valid/ready injection, 6-flit FIFO, framing, own route unit
   * -
     - ``receive_port`` x2
     - 8-flit FIFO, valid/ready reception, error flag, poisoned-packet counter
   * -
     - ``reg_port``, ``core_regs``
     - four-phase register port on ``clk_mgmt``, PLL configuration and status, core-domain registers
   * -
     - ``clock_reset``, ``core_pll``
     - PLL, test clock mux, reset synchronizers, forwarded clocks

Packets and flits
-----------------

A packet is 32 to 256 bytes in 32-byte units. Its length field holds the number of units minus one, so a packet has ``2 * (length + 1)`` flits, from 2 to 16. The first flit is the head and carries the header in its low 23 bits: the destination coordinates, the length, the reception-port select bit and the adaptive-allowed bit. The last flit is the tail. Each flit travels with head, tail, VC and poison flags beside its 128 data bits.

A poisoned flit belongs to a packet that was cut by a link restart. It is forwarded like any other flit, and the reception port flags it to the host, which discards the packet. The header layout is given in the interface document.

Link protocol
-------------

Each link direction carries one forward word and one reverse word per cycle. The forward word carries a flit or an idle word, with a 7-bit sequence number, a restart flag and a CRC-16. The reverse word carries a cumulative acknowledgement, a NAK flag, a restart flag, one 8-bit cumulative count per VC and a CRC-8. A word whose CRC fails is ignored entirely, except that a forward word with a bad CRC puts the receiver into drop mode. The protocol was model-checked before its RTL was written, and the rules below are the checked ones.

The protocol assumes that the forward and reverse words that a partition sends in one cycle reach the neighbor in one cycle. Both leave ``link_port`` from registers in the same cycle, so the PHY adapter must give both lanes the same latency. ``P`` below is that latency in cycles, between the partition's link output register and the neighbor's link input register.

Sequence numbers and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link_tx`` numbers flits 0, 1, 2 and so on modulo 128, and holds at most 64 unacknowledged flits. ``link_rx`` accepts a good valid word whose sequence equals ``expected_seq`` and increments it. It drops a good valid word with another sequence and enters drop mode, and it enters drop mode on a word with a bad CRC. In drop mode every word is dropped until a good valid word with ``expected_seq`` arrives, which is accepted and ends drop mode. A good idle word never changes ``expected_seq`` or drop mode. Every reverse word reports ``ack_seq = expected_seq`` and ``nak`` = drop mode.

``link_tx`` keeps three pointers: the oldest unacknowledged flit, the send pointer and the next new sequence. An ``ack_seq`` between the oldest unacknowledged flit and the next new sequence releases every older entry, and moves the send pointer forward if the send pointer is behind it (after a rewind). The model shows that no other ``ack_seq`` can arrive, so ``link_tx`` asserts on one. A good reverse word with ``nak=1`` rewinds the send pointer to ``ack_seq`` only while ``nak_armed`` is set, and clears ``nak_armed``. A good reverse word with ``nak=0``, or any acknowledgement progress, sets ``nak_armed`` again. The replay timer counts the cycles in which flits are unacknowledged and ``ack_seq`` does not advance, and restarts from 0 on acknowledgement progress, on every rewind and whenever nothing is unacknowledged. After ``REPLAY_TIMEOUT`` such cycles, ``link_tx`` rewinds to the oldest unacknowledged flit. Each rewind counts one replay. A replay resends flits from the replay SRAMs with their original sequence, head, tail, VC and poison bits, which the sideband flops hold.

``REPLAY_TIMEOUT`` must be longer than the link's round trip, which is ``6 + 2P`` cycles from the link output register to the decoded acknowledgement. It also sets the restart hold below, which needs the round trip and the 9 cycles of allocator lag and grant latency. ``REPLAY_TIMEOUT`` must therefore be at least ``16 + 2P``, and its reset value of 128 covers a PHY latency of up to 56 cycles.

The replay SRAMs hold the transmit queue (granted, not yet sent) and the replay window (sent, not acknowledged) together. The allocator keeps a transmit-space count per link output, 64 at reset, and grants a flit to that output only when the count allows it. ``link_tx`` returns every entry that it frees on ``cr_tx_release``, both acknowledged entries and discarded ones. The count is never reloaded at a restart. It comes back to 64 through the releases alone, and the model checks that it stays exact.

Credit counts and the shared buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input buffer has 128 entries on one free list. Each VC owns 16 entries (one longest packet), and the other ``POOL_SIZE = 128 - 16 * NUM_VC`` entries form a shared pool. Every input VC keeps two 8-bit cumulative counters, ``write_count`` (flits written) and ``read_count`` (flits read out), which only a core reset clears. A reverse word with ``restart=0`` carries ``read_count`` in its count fields, and a restart word carries ``write_count``.

The upstream allocator keeps a mirror of each downstream VC: ``reserved`` (plus the packet length at each head grant) and ``read``. The occupancy is ``reserved - read`` modulo 256. A good restart word sets ``reserved`` from its counts, and a good ``restart=0`` word sets ``read``. Because the counts are cumulative, a lost or corrupted reverse word is repaired by the next good one. At most 96 entries of one VC can be occupied, so the modulo difference is never ambiguous.

A head of length ``L`` flits on downstream VC ``v`` is granted when ``occ[v] + L <= 16``, or when ``pool_use + max(occ[v] + L - 16, 0) - max(occ[v] - 16, 0) <= POOL_SIZE``, with ``pool_use`` the sum over all VCs of ``max(occ - 16, 0)``. This keeps the shared free list from overfilling and keeps each VC its own 16 entries.

Link restart
~~~~~~~~~~~~

A link restarts when either end leaves normal operation: after a core reset, when software clears ``CONTROL.route_enable``, or when the neighbor asks for a restart. Each end then clears its link state, completes or discards the packets that were cut, and both ends exchange their buffer counts before flits flow again. One restart state machine per link in ``link_tx`` drives the restart flag of both words, and ``link_rx`` follows its state.

In a restart word (``restart=1``) the reverse word's NAK bit means *final* and the lowest ``ack_seq`` bit means *drain*. The other ``ack_seq`` bits are zero. Final is set once the sender's own counts are final, that is, once its poisoned completion is done and it has heard from the neighbor in the current restart (anchored, below). Drain is set in the DRAIN state.

.. list-table:: Restart states
   :header-rows: 1
   :widths: 12 22 66

   * - state
     - sends
     - leaves
   * - RESET
     - restart, final 0, drain 0
     - to REQUEST when ``route_enable`` is 1
   * - REQUEST, ECHO
     - restart, final, drain 0
     - to DRAIN on a good restart word with final=1 while its own final is 1
   * - DRAIN
     - restart, final 1, drain 1
     - to UP on a good restart word with drain=1, once the restart hold has run out; back to REQUEST on a good restart word with final=0 or a good ``restart=0`` word
   * - UP
     - ``restart=0``, flits
     - to ECHO on a good restart word with drain=0; a restart word with drain=1 is ignored, counts included

A core reset puts the link in RESET, and so does clearing ``route_enable`` in any state. REQUEST follows RESET, and ECHO follows UP when the neighbor asks for a restart. The two behave alike and differ only in how they were entered, so a node whose core was reset and a node that only answers go through the same steps.

Four mechanisms keep words of an earlier restart from being taken for current ones.

- **Restart hold.** Every *round start* (a core reset, a change of ``route_enable`` from 1 to 0, or leaving UP) starts a counter from 0, and the hold lasts until the counter reaches the current ``REPLAY_TIMEOUT``, so a write of ``REPLAY_TIMEOUT`` during a hold takes effect at once. Writing 0 to ``route_enable`` while it is 0 changes nothing. While the hold lasts, no word anchors the link and DRAIN cannot move to UP. By then every word that the neighbor sent before it could see this end's new state has arrived, and every head that the allocator granted while it still saw the link up has reached ``link_tx``. The allocator sees the link leave UP up to three cycles late, and a grant takes six more cycles to reach ``link_tx``.
- **Anchor.** An end sets final only after it has received a good restart word once its hold ran out. The neighbor sends restart words only while it is not up, so the anchor proves that the neighbor has left UP and cleared its state since this end's round start. Every round start clears the anchor.
- **Drain exit.** DRAIN goes up only on the neighbor's drain word, whose counts reload ``reserved`` before the allocator sees the link up. The neighbor sends drain words only in DRAIN, after its poisoned completion and before it can accept a flit, so they carry its final counts of its current round. A ``restart=0`` word can come from a round of the neighbor whose restart words were all lost, for example after its core reset, and its counts say nothing of that round's ``write_count``. In DRAIN it therefore sends this end back to REQUEST, which is not a round start, and the neighbor answers from ECHO with its current counts. A lossless link never takes this step, because the neighbor sends at least one drain word before its first ``restart=0`` word.
- **Fresh counts.** ``cr_link_up`` rises only with the first good ``restart=0`` word received in UP, so ``read`` is current before any head is granted. The counts of a drain word received in UP are not passed to the allocator, because they would set ``reserved`` back to a value from before this end's own grants.

Leaving UP, or clearing ``route_enable`` while up, clears the link state:

- ``link_tx`` empties the transmit queue and the replay window and returns their entries through ``cr_tx_release``. It sets the sequence to 0 and sets ``nak_armed``. Every flit that arrives from the crossbar while the state is not UP is discarded and released at once, and so is the rest of its packet. A packet that was open toward the neighbor (head queued or sent, tail not) is discarded up to and including its tail when its remaining flits arrive, even after the link is up again. Packets in flight toward a restarting neighbor are lost.
- ``link_rx`` sets ``expected_seq`` to 0 and leaves drop mode. For each input VC with an open packet it writes poisoned flits (poison=1, data zero, tail on the last) up to the header length, one per cycle, into space that the upstream allocator had already reserved. Final stays 0 until all are written.

While the state is not UP, ``link_rx`` drops every flit without entering drop mode, and drops every forward word with ``restart=1``. A node sends flits only after ``cr_link_up`` has risen, which needs a ``restart=0`` word that the neighbor sends only when it is up itself, so only flits of an earlier round can arrive while the state is not UP. The forward word's restart flag is 1 in every state but UP and never changes the state.

A node that restarts after a core reset has empty buffers and nothing to complete. The neighbor answers from ECHO, completes its own open input packets and discards its open output packets, and the restarting node takes ``reserved`` from the neighbor's final restart words.

Model checking
~~~~~~~~~~~~~~

Two Murphi models check the protocol and the allocator's credit pipeline at the smallest size at which requests collide. ``make model`` builds them with rumur (Debian package ``rumur``), compiles each verifier with ``cc -O3 -mcx16`` and runs it on four threads. A model that runs longer than five minutes fails, because it must then be cut down. Setting the link model's constant ``MENDED_DRAIN`` to false gives DRAIN the rule that was first planned (finding M5), and ``make model`` runs the model with it set to true.

.. list-table:: Model results
   :header-rows: 1
   :widths: 18 42 14 12 14

   * - model
     - size
     - states
     - time
     - result
   * - ``link_protocol``
     - 2 VCs, one 2-flit packet per VC, reserve 1 and pool 1, replay depth 2 with a 2-bit sequence, counts at 2 from earlier traffic, one restart after the start-up
     - 7,906,483
     - 146 to 189 s
     - no error, liveness proved
   * - ``link_protocol``, ``MENDED_DRAIN`` false
     - as above
     - 14,688 and 16,068
     - under 1 s
     - ``reserved`` not exact (M5)
   * - ``alloc_pipeline``
     - 2 inputs, 1 output, 2 VCs, 2-flit packets, descriptor queue 2, buffer 6 (reserve 2, pool 2), transmit depth 2
     - 1,344,144
     - 44 to 50 s
     - no error

The figures come from three runs of ``make model`` and two runs with ``MENDED_DRAIN`` false on 23 December 2026, on the 15-core build machine with four threads while other jobs shared it. The time is the verifier's own, most of it in the single-threaded liveness pass, and it varies with the machine's load. Compiled with ``-O2``, the passing link model took 196 to 299 s in three runs, too close to the limit, so the verifiers are compiled with ``-O3``. A failing run stops at its first error, and its state count depends on the order of the threads. On the same day the link model was also run once with counts that start at 0 (7,133,317 states in 163 s, no error, liveness proved), and once with two restarts after the start-up and without its liveness property (29,942,779 states in 120 s, no error).

The link model has two nodes, A sending flits to B, and both restart state machines. The words of one cycle travel together, one slot per direction, and any slot can lose its forward word or fail either CRC. Node A has a source per VC, an allocator with the mirror, the pool rule and a transmit-space count, a one-flit crossbar stage, and a one-event credit stage between ``link_tx`` and the allocator. Node B has ``link_rx`` with poisoned completion, the shared buffer with cumulative counts and a reader that takes a flit at any time. Both nodes start in RESET with every count and A's mirror at 2, as after earlier traffic, so that a core reset of B moves its counts away from A's mirror. Either node may be reset and B's ``route_enable`` may be cleared, at any point of the traffic or of the start-up handshake. A message that a state does not expect, such as an acknowledgement outside the window, is an error. The model checks that:

- every accepted flit is the next one of its VC in source order, and no packet is delivered twice or after a newer one;
- the input buffer and the shared pool never overfill;
- while both ends are up and the allocator sees the link up, the mirror never under-estimates a VC's occupancy, and ``reserved`` equals B's ``write_count`` plus the flits that A has reserved on that VC and B has not yet written (the rest of a packet still at the source, the crossbar stage, and the transmit queue from B's ``expected_seq`` on), so the mirror never over-estimates either;
- no packet open before a restart is still open when B is up again, and every packet ends with a tail;
- the transmit-space count is exact;
- from every reachable state, a state in which every packet is acknowledged, nothing is in flight and both ends are up can still be reached (liveness, which also rules out deadlock), and no state is left without an enabled rule.

The link model has no cycle timing, so the restart hold is represented by the words and grants that it waits for. An end's hold runs out once its last word sent before the round start has reached the neighbor, every word that the neighbor sent before it took that word has arrived, and, at A, every head granted while the allocator saw the link up has reached ``link_tx``. A word that fails its CRC or is lost counts as arrived. The hold can therefore run out before the neighbor has received a good word of the new round, as the design's timed hold does when words are lost, and it can run out earlier than the design's.

The allocator model runs clock by clock, with the descriptor store and push registers of the partitions, the descriptor queue, the ungranted-flit count, the request registers for the front flit and for the flit behind it, the grant register, the output VC locks, the occupancy mirror with read counts arriving two register stages late, the shared pool and the transmit-space count. It checks that no flit is granted before it is announced and no empty VC is read (R1), that the downstream buffer, the pool and the transmit queue never overfill (second review, case 4), that two packets never share an output VC, and that the next head of a VC is granted in the cycle after its tail when it is eligible and no other input is (R2).

The models leave out the following, which the testbench covers:

- flits from B to A (the other direction runs the same protocol), packets longer than 2 flits, more than one packet per VC in the link model, and a reserve of a whole packet (the link model's reserve of 1 entry and pool of 1 still exercise the pool rule);
- the CRC itself (a word is good or bad), corrupted idle forward words, count wrap-around, and flits that arrive already poisoned;
- clearing ``route_enable`` at the sending node, and, in the run with liveness, a start from counts at 0 and more than one restart after the start-up;
- cycle timing in the link model: the restart hold is represented as above, a replay timeout fires only when nothing is in flight, and returned transmit entries reach the allocator at once;
- in the allocator model, restarts, adaptive and escape choices, reception ports, more than one output, and link latency (the downstream node may read a flit in any cycle after its grant); the mirror is kept as an occupancy with read deltas instead of cumulative counts.

Findings
~~~~~~~~

The protocol as first planned failed in five ways. Each failure is now a testbench case, and removing the rule that fixes it from the model brings it back.

.. list-table:: Model findings
   :header-rows: 1
   :widths: 6 56 38

   * - id
     - failing case
     - rule that fixes it
   * - M1
     - Both nodes leave reset and B's software enables routing later. A takes B's RESET words (final=1) as the echo and moves to DRAIN. B, once enabled, waits in REQUEST for a final word that A in DRAIN never sends again, and the link never comes up.
     - RESET sends final=0. DRAIN sends restart words (drain=1) that a waiting end accepts, and returns to REQUEST on a restart word with final=0.
   * - M2
     - Node A is reset while both ends are in DRAIN. A's new REQUEST takes B's last word of the old handshake as its echo and goes up on B's old ``restart=0`` word, and B accepts a flit from A. B then answers A's new request, and A reloads ``reserved`` from a count without that flit, so the mirror under-estimates.
     - Final waits for the anchor, and DRAIN goes up only on a word that the neighbor sends after it has seen this end's final.
   * - M3
     - B restarts. A head that A's allocator granted in the cycles before it saw the link leave UP reaches ``link_tx`` after a short handshake has brought the link up again. It is sent and accepted, and ``reserved`` no longer counts it.
     - The restart hold covers the allocator lag and the grant-to-``link_tx`` latency.
   * - M4
     - Software clears ``route_enable`` at B while a packet is half received. RESET sends final=1 before poisoned completion ends, and A's mirror misses the poisoned flits.
     - Final waits for poisoned completion in every state.
   * - M5
     - A reaches DRAIN holding B's final, with B's counts from earlier traffic. B has a core reset, and none of its words of the new round reaches A. Once its hold has run out, B anchors on A's drain words, moves to DRAIN and then to UP on them, and sends ``restart=0`` words with its counts at 0. A goes up on the first of them. Its mirror keeps ``reserved`` from B's earlier round and over-estimates for good.
     - DRAIN goes up only on a good restart word with drain=1, once the restart hold has run out. A good ``restart=0`` word sends DRAIN back to REQUEST, which is not a round start, so the anchor and the hold stay. The neighbor in UP then moves to ECHO on REQUEST's words and sends its current counts.

Writing the models also settled these points, which the plan left open:

- The forward and reverse words of one cycle must arrive together. With separate lane latencies a forward word of the old round can follow a reverse word of the new one.
- Only reverse words change the restart state. The forward word's restart flag marks a word that is not a flit.
- The anchor waits for the restart hold, and the counts of a drain word received in UP are not passed to the allocator. Without the anchor's hold the model fails (B, after a core reset, anchors on a drain word that A sent before the reset, both ends go up on each other's old drain words, and A keeps ``reserved`` from B's earlier round). Without the drain-word rule alone the model passes. The design keeps both.
- UP ignores restart words with drain=1, because an end that goes up on the neighbor's drain word keeps receiving them for one round trip. Without this rule the link would restart for ever. The model cannot show this, because its words have no timing.
- ``cr_link_up`` waits for a ``restart=0`` word, so that ``read`` is current. The model reads an undefined ``read`` without this rule.
- The transmit-space count is never reloaded at a restart. A reload would count the releases of discarded flits that are still on their way through ``credit_bcast`` a second time.
- An acknowledgement beyond the send pointer after a rewind is valid and moves the send pointer forward.

Routing
-------

The route unit works on the head flit in cycle 2 and registers its result with the flit. For each dimension it takes ``off = (dest - own) mod k``, where ``k`` is the ring size. An offset of 0 means the dimension is done. ``off < k - off`` makes + productive and ``off > k - off`` makes - productive. At a tie (``off = k - off``) both directions are productive for the adaptive VCs, and the escape route takes +. When every offset is 0 the packet goes to reception port 6 or 7 as its select bit says. Ring sizes are 1 to 64, and a ring of 1 always has offset 0.

The escape port is the first dimension in the order X, Y, Z with a nonzero offset, in its productive direction. The escape class is 1 if this hop crosses the dimension's dateline (going +, own coordinate equals the dateline; going -, own coordinate equals the dateline plus one modulo k), or if the packet arrived on escape VC 1 travelling in the same dimension and direction, and 0 otherwise. A packet that arrives on port xn came from the -X neighbor, so it travels in +X.

If the adaptive-allowed bit is set and ``NUM_VC`` is above 2, the adaptive port is the productive direction of all unfinished dimensions with the largest congestion figure, ties broken in the order xp, xn, yp, yn, zp, zn. The congestion figure of a link output is the free downstream entries that an adaptive VC can use, ``POOL_SIZE - pool_use`` plus the free own entries of every adaptive VC, divided by 8 and saturated at 15. It is computed from the allocator's mirror, registered, and broadcast to every route unit.

The allocator grants a head on its adaptive port when one of that port's adaptive VCs is free and the pool rule allows the packet, and otherwise on its escape port and class. Which of the free adaptive VCs it takes is free. The escape network alone guarantees progress (Duato's condition).

Switch allocation and the credit loop
-------------------------------------

Pipeline
~~~~~~~~

A head flit with no contention crosses the router in 12 cycles, one under the 13-cycle limit. Every move between the partition and the top takes a cycle of its own, and no SRAM bypass is needed, because a flit written in cycle 3 cannot be read before cycle 7.

.. list-table:: Head flit pipeline
   :header-rows: 1
   :widths: 8 20 72

   * - cycle
     - where
     - step
   * - 1
     - input partition
     - link input register
   * - 2
     - input partition
     - CRC and sequence check, route computation
   * - 3
     - input partition
     - SRAM write, descriptor and flit event into the push registers
   * - 4
     - top
     - descriptor queue and flit count updated, request registers
   * - 5
     - top
     - switch allocation, grant register
   * - 6
     - input partition
     - grant input register
   * - 7
     - input partition
     - SRAM read into the read register
   * - 8
     - input partition
     - flit output register toward the crossbar
   * - 9
     - top
     - crossbar input register
   * - 10
     - top
     - crossbar output register
   * - 11
     - output partition
     - crossbar input register of ``link_tx``
   * - 12
     - output partition
     - sequence, CRC-16, transmit-queue write, link output register

At an injection port the cycle in which the head is taken is cycle 1. The head reaches a link output register in cycle 12 and a reception port's output in cycle 11, and a head from a link reaches a reception port's output in cycle 11.

Allocator
~~~~~~~~~

Each partition pushes one descriptor per head and one event per flit written, each once. The allocator keeps a descriptor queue of ``DESC_DEPTH = 4`` entries and an 8-bit ungranted-flit count per input VC. A link VC can hold up to 48 heads, so ``vc_request`` keeps a store of 64 descriptors in per-VC order and pushes one only while the descriptors it pushed minus the head grants it saw on ``sa_grant`` are fewer than 4. A head grant frees its queue slot.

Allocation runs in one cycle from registered requests to the registered grant. Because the request registers are written in the same cycle as a grant, they lack that grant, so each input VC registers two requests: one for the flit at its front, and one for the flit behind it in case the front one is granted now. In the next cycle the grant register selects between the two. This is what lets the allocator grant the next head in the cycle after a tail (R2) and never grant a flit twice (R1). The same correction holds for the transmit-space and reception FIFO counts, which lag the grant register by one cycle, so a grant in the previous cycle costs one more entry.

The downstream occupancy behind a head's fit check lacks the head granted in the cycle just ending. After a head grant to an output, no head is granted to that output in the next cycle (second review, case 4), and body flits still go. Without this stall the model overfills the downstream buffer with two heads to different VCs in consecutive cycles, and puts two packets on one output VC.

The occupancy also lacks a head granted two or three cycles earlier, and the fit check takes that head off exactly. The check registers, for each downstream VC, its own free entries and the entries that it can reach, its own free entries plus the free pool capped at 32. The earlier head takes its packet's flits from its own VC's reach, and from every other VC's reach only the flits that it spills into the pool beyond its VC's free entries. A head of ``L`` flits fits where ``L`` is at most what is left, which is the rule above, so the next head on an output is granted in the cycle after a tail whenever the rule allows it.

Credit loop
~~~~~~~~~~~

The credit loop is the time in which the upstream allocator cannot yet see the entry that a flit frees downstream, with the downstream router forwarding the flit at once. It runs from the cycle after the flit's grant to the cycle before the first grant that can use the entry. The table counts from the head's grant register in cycle 5 of the upstream router.

.. list-table:: Credit loop
   :header-rows: 1
   :widths: 14 18 68

   * - cycle
     - where
     - step
   * - 5
     - upstream
     - head granted, mirror reserves the packet
   * - 12
     - upstream
     - link output register
   * - 13 + P
     - downstream
     - link input register (its cycle 1)
   * - 15 + P
     - downstream
     - SRAM write, ``write_count`` (its cycle 3)
   * - 17 + P
     - downstream
     - earliest grant of the flit (its cycle 5)
   * - 19 + P
     - downstream
     - SRAM read frees the entry, ``read_count`` counts it (its cycle 7)
   * - 20 + P
     - downstream
     - reverse-word output register
   * - 21 + 2P
     - upstream
     - reverse-word input register
   * - 22 + 2P
     - upstream
     - ``cr_count`` register after the CRC-8 check
   * - 23 + 2P
     - upstream
     - credit broadcast register
   * - 24 + 2P
     - upstream
     - occupancy from the mirror and the broadcast count, free-entry register
   * - 25 + 2P
     - upstream
     - request register of the next head
   * - 26 + 2P
     - upstream
     - grant register of a head that uses the freed entry

The loop is therefore ``R = 20 + 2P`` cycles, from cycle 6 to cycle ``25 + 2P``. A VC that streams 16-flit packets alone still has the flits of the last ``R`` cycles unreported at the moment each new head needs 16 more entries, so it runs at full rate when the entries it can use, ``C = 16 + POOL_SIZE = 144 - 16 * NUM_VC``, reach ``R + 16 = 36 + 2P``. Below that its rate is ``C / (R + 16)`` flits per cycle.

.. list-table:: Single-VC streaming of 16-flit packets
   :header-rows: 1
   :widths: 12 16 20 17 17 18

   * - NUM_VC
     - POOL_SIZE
     - C (entries)
     - full rate up to P
     - rate at P = 8
     - rate at P = 16
   * - 3
     - 80
     - 96
     - 30
     - 100%
     - 100%
   * - 4
     - 64
     - 80
     - 22
     - 100%
     - 100%
   * - 5
     - 48
     - 64
     - 14
     - 100%
     - 94%
   * - 6
     - 32
     - 48
     - 6
     - 92%
     - 71%

At the default ``NUM_VC = 4`` a single VC keeps full rate for a PHY latency of up to 22 cycles each way.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 12 16 58

   * - clock
     - period
     - source
     - use
   * - ``clk_core``
     - 1.176 ns
     - ``core_pll``
     - partitions (port ``clk``) and the top's core logic
   * - ``clk_mgmt``
     - 10 ns
     - ``ref_clk``
     - register port, PLL configuration, PLL reference
   * - ``clk_scan``
     - 10 ns
     - ``ref_clk``
     - scan shift, everywhere, in ``scan`` mode

``core_pll`` multiplies the 100 MHz reference by ``config[7:0] / (config[11:8] + 1)``, and its reset configuration ``12'h111`` gives 850 MHz. It samples its configuration on ``ref_clk`` with 150 ps setup and 60 ps hold, and its lock output is valid 400 ps after that edge. A ``PLL_CONFIG`` write of the value already held changes nothing. After a write that changes the configuration, lock drops and returns after 16 ``ref_clk`` cycles in the project's PLL model, which is an estimate until the clock team gives the figure. The PLL output drives one root buffer (15 fF at most), then the test clock mux, then the core tree. ``clk_mgmt`` and ``clk_core`` are asynchronous to each other.

Every port timed on the PLL's clock gets that clock at the boundary. The top forwards ``clk_core`` through a clock buffer to each link's PHY adapter (``clk_core_link_<p>``) and to the host interface (``clk_core_host``), so both sides of those ports time against the same clock (second review, case 2). Wide holding registers are clock-gated through ``clock_gate``, because the kit has no load-enable flop.

PLL views
---------

The clock team's datasheet gives the PLL as a black box, so its abstract (``views/core_pll/core_pll.lef``), its three timing models (``core_pll_ss.lib``, ``core_pll_tt.lib``, ``core_pll_ff.lib``), its stub and its behavioral model are written from these figures alone.

.. list-table:: PLL views from the datasheet
   :header-rows: 1
   :widths: 28 24 48

   * - datasheet
     - figure
     - in the views
   * - size
     - 40 x 48 um
     - ``SIZE 40.000 BY 48.000``, ``area : 1920``
   * - halo free of cells
     - 5 um
     - a placement blockage around the instance, set by the floorplan, not in the abstract
   * - no signal wire or core strap over it, on any layer
     -
     - obstructions over the whole outline on M1 to M9, cut back only where its own pins are
   * - analog supply
     - 0.7 V, 4 mA
     - ``VDDA`` and ``VSSA``, two M9 strips each, as ``pg_pin`` in Liberty; sign-off's power setup gives the PLL 2.8 mW
   * - configuration setup and hold on the reference clock
     - 150 ps, 60 ps
     - ``setup_rising`` and ``hold_rising`` on ``setting[11:0]`` against ``ref_clk``
   * - lock valid after that edge
     - 400 ps
     - ``rising_edge`` arc from ``ref_clk`` to ``lock``, 400 ps
   * - output load
     - 15 fF at most
     - ``max_capacitance : 15`` on ``clk_out``

Every figure is the same at SS, TT and FF, because the datasheet gives one value, so the three models differ only in their corner names. They leave out the output clock's delay from ``ref_clk`` (the core clock is created at ``clk_out``), jitter beyond the 15 ps that the setup uncertainty holds, the input pins' capacitance (1 fF and 0.5 fF, assumed), leakage and internal power, and the lock time after a change of configuration, which only the behavioral model gives (16 ``ref_clk`` cycles, assumed). Timing through the PLL is therefore an estimate. On the routed top of the release run (commit ``740da83``), ``check-pll`` finds no cell within the 5 um halo, no core strap and none of the 51,106 routed nets over the PLL, and the finish stage's grid check finds VDDA and VSSA connected to its pins. The VDDA and VSSA bumps reach the PLL's strips through a 2 um bar at each bump's inner edge (see Power); the drop on VDDA is given there.

Clock tree
----------

The PLL drives one root buffer, and the test clock mux sits beside it in the arm. From the mux a trunk of ``BUFx16f`` buffers, one every 90 um, runs down the arm and west along the foot of the north strip to the middle of the partition row (x = 191.7 um, y = 133.3 um, where the legalizer places the last buffer at x = 189.5 um). It splits there. The top's own tree starts at the split, and one branch runs west and one east, with a tap buffer above each partition's clock pin. Paths between the hub and a partition therefore share the PLL, the mux and the trunk, and common path pessimism removal takes back the derate on them. Only the part below the split is uncommon.

The partitions' pins are held out of the tree builder, which had reached them up to 190 ps apart. Each tap gets delay cells of ``BUFx4`` or larger and then a buffer size that brings its pin a partition's insertion (220 ps, the mean of the slow view's shortest and longest tree path; 200 ps at 950 MHz, its speed grade section) ahead of the mean arrival at the top's registers. The arrivals are read with the constraints' late derate and the insertion without it, which leaves the partitions' registers about 10 ps after the top's. The link inputs, the tightest group, keep that as setup slack, and the port budgets were measured with it. The top's tree gets delay cells at its root until its registers are that late. So the partitions' registers and the top's meet at one mean, and the port budgets of both levels count from it. After routing, a scripted ECO adds or removes a tap's delay cell where extraction has moved its pin by more than half a cell (20 ps) from that target.

The management registers take ``ref_clk`` through a clock mux of their own (``u_mgmt_mux``), whose two inputs both take the pin. While the trees are built, the test inputs of both muxes are held off the net, so that the tree builder does not balance the management registers against the core registers behind the test clock mux, and the muxes are kept from being copied. Then the management mux's test input alone gets ``BUFx4`` delay cells until, in scan, the management registers are clocked with the core registers. Functional mode keeps a short management insertion (about 160 ps at SS), and shift and capture time the paths between the two domains as in functional mode. The chains themselves need no such balance, since they change clock only behind lockup latches that hold for half a shift period.

The least insertion follows from the distance. The farthest partition pin (``u_port_xp``) lies about 410 um of route from the mux. Measured on the routed top of release 2.0 at SS without derate:

.. list-table:: Insertion to the farthest partition's registers
   :header-rows: 1
   :widths: 46 18 18 18

   * - segment
     - length
     - delay
     - arrival
   * - PLL output, root buffer and test clock mux
     -
     - 65 ps
     - 65 ps
   * - trunk from the mux to the split (69 ps per 100 um)
     - 251 um
     - 173 ps
     - 238 ps
   * - head buffer, west branch and tap to the pin
     - 161 um
     - 160 ps
     - 399 ps
   * - the partition's own tree, latest register
     -
     - 242 ps
     - 641 ps

A buffered clock route on this kit takes 59 to 69 ps per 100 um at SS with ``BUFx16f`` every 90 um on M4 to M7, and 67 ps every 60 um, where the cells take nearly all of it. Over the 410 um at the trunk's rate, with the PLL and the mux ahead and the partition's own tree behind, no tree reaches the farthest partition's registers in less than about 575 ps. The 30% of the period (353 ps) that the plan first set for insertion lies below the route and the partition's own tree together. The insertion target of the top is therefore 55% of the period (647 ps), measured from the PLL through the partitions' trees. It leaves about 70 ps over the least for the head buffer, the taps, which must delay the nearer partitions to the farthest one, and their trim. The partition keeps its own 30%. What insertion costs is the uncommon part below the split, about 400 ps, whose 5% derate on each side takes 40 ps (3.4% of the period).

The skew target stays at 5% of the period (59 ps) over every register of both levels, because switch allocation leaves about 80 ps at SS. It is not met: one partition's own tree spans about 48 ps, the six pins spread about 30 ps around their target once routed, and the top's own tree adds its spread, so the routed top of release 2.0 reads 82.7 ps. Sign-off's ``clocks`` check holds the registers on port paths to within 5% of the period, or 30 ps, of their mean.

Management and scan trees
~~~~~~~~~~~~~~~~~~~~~~~~~

``check-clock-tree`` judges every clock tree of each level on its routed layout at SS, without derate, and fails where a tree misses its limit or cannot be measured. In the func constraints it reads ``clk_core`` at both levels and ``clk_mgmt`` at the top, and in the scan constraints ``clk_scan`` at both levels. Skew is the latest register's late arrival less the earliest register's early arrival, over the partitions' registers too at the top. Every limit is a share of the core period that the grade's func constraints give, so the 950 MHz grade (1,052 ps) is held to its own figures. The core tree keeps the targets derived above.

The management tree runs from the ``ref_clk`` pin through ``u_mgmt_mux`` to the register port, the management domain's synchronizers, the top's lockup latches on that clock and the PLL's reference pin, which the tree builder balances with the registers. At 10 ns nothing it clocks is short of setup except a register access into the core. The access's address and data leave the management registers on the edge that raises the request, and the core takes them two core edges after the request's synchronizer has caught it. That is one core period more than the crossing's bound of one core period, which already holds the capture register's setup. The spare period must cover the skew of the management registers that launch the access, the skew of the core registers that catch and take it, and the 40 ps setup uncertainty. With the core tree at its own limit of 5%, the management tree may therefore span 95% of the core period less 40 ps, which is 1,077.2 ps at 850 MHz.

The management insertion is held to the same figure. The register port's budgets count from the mean arrival at the management registers, while a master on the reference clock sees the edge at the ``ref_clk`` pin. That pin is thus one more sink of the tree, as a forwarded clock is of the core tree (design review, K6). The tree's other loads set no tighter limit. The PLL samples its setting 150 ps before its reference edge, which lets the configuration registers come more than 9 ns after the PLL's pin. Its 60 ps hold and the register port's hold from the edge at the pin are hold requirements, which hold cells meet wherever the tree leaves too little, and ``check-reg-port`` judges the second of them. The insertion is kept short (about 160 ps) because it costs hold cells on the register port's inputs, but the cells lengthen input paths that the constraints give about 6 ns, so no timing limit follows from them below several nanoseconds.

In scan, ``ref_clk`` clocks every register of both levels, the core registers through the test clock mux and the core tree and the management registers through the delayed test input of their own mux. The shift period is 10 ns, so the tree is bounded by hold alone, in two places. A shift hop between two leaves sees their skew. At FF a scan flop's clock-to-output (33 ps) covers the scan input's hold (about 10 ps) and the 8 ps of hold uncertainty with some 14 ps to spare after derate, and each hold cell adds about 15 ps. The chains change level and clock only behind lockup latches, which hold for half a shift period, so only hops within one tree count. Capture also times the paths between the two domains on one clock and with hold, where func mode bounds them as crossings without a hold check, so a hold cell laid there for scan stays in a crossing's path.

The scan tree therefore keeps the core tree's limit, 5% of the core period over every register of both levels and both domains. At that skew (58.8 ps at SS, about 35 ps at FF, where the trees run at 0.55 to 0.63 of their SS delay) a hop between the two farthest leaves needs one or two hold cells, as the Modes section expects. A management register within the limit of every core register asks for no more hold than a pair of core registers does. The core registers then lie within about half the limit of their mean, and the management registers within 5 ps of each other, so the two groups' mean arrivals may differ by half the limit (2.5% of the core period, 29.4 ps). The PLL's reference pin stays on ``ref_clk`` in scan but is left out, because the test clock mux keeps the PLL's output from every register.

.. list-table:: Clock tree limits, and the routed trees of the 850 MHz grade at SS (ps)
   :header-rows: 1
   :widths: 16 20 22 11 11 20

   * - tree, mode
     - item
     - limit
     - 850 MHz
     - 950 MHz
     - top, ECO 1's top, partition
   * - ``clk_core``, func
     - insertion
     - 646.8 ps at the top (the route), 30% of the period in a partition
     - 646.8 ps, 352.8 ps
     - 646.8 ps, 315.6 ps
     - 622.7, 622.8, 256.4 ps
   * - ``clk_core``, func
     - skew
     - 5% of the period
     - 58.8 ps
     - 52.6 ps
     - 86.1, 86.1, 38.9 ps
   * - ``clk_mgmt``, func
     - insertion from the ``ref_clk`` pin
     - 95% of the core period less 40 ps
     - 1,077.2 ps
     - 959.4 ps
     - 169.2, 169.5 ps
   * - ``clk_mgmt``, func
     - skew over its registers and the PLL's pin
     - 95% of the core period less 40 ps
     - 1,077.2 ps
     - 959.4 ps
     - 21.7, 21.9 ps
   * - ``clk_scan``, scan
     - skew over both levels and domains
     - 5% of the core period
     - 58.8 ps
     - 52.6 ps
     - 87.5, 87.5, 38.9 ps
   * - ``clk_scan``, scan
     - management registers' mean against the top's core registers'
     - 2.5% of the core period
     - 29.4 ps
     - 26.3 ps
     - 9.8, 9.7 ps early

The figures come from ``make check-clock-tree`` on the routed layouts of the 850 MHz grade in the working build at commit ``b65aa9a``, and from the same check with ``CHECK_TOP`` set to ECO 1's top, as ``make eco1-checks`` runs it. The management tree reaches the top's 131 registers between 147.5 and 169.2 ps, and ECO 1's 132, ``spare_72_9_SDFHx1`` among them at 168.6 ps, between 147.6 and 169.5 ps. The scan tree misses its limit on both tops for the reason that the core tree misses its own (design review, K2), since below the test clock mux it is the same tree. The management registers (558.9 to 586.4 ps) lie inside the core registers' span (537.9 to 625.4 ps), so they add nothing to the miss at SS. The check judges SS only. Run at FF on the same top (``make check-clock-tree LIB_CORNER=FF``), it finds the management registers 24.7 ps ahead of the core registers' mean, because the delay cells on their test path speed up more than the core tree, and the scan tree then spans 63.9 ps where the core tree spans 54.4 ps.

The 950 MHz grade's trees are given in its own section below.

Resets
------

``core_rst_n`` and ``mgmt_rst_n`` are asynchronous and active low. Each enters its domain through ``reset_sync``, which asserts at once and releases after two edges of the domain's clock. Every other flop has a synchronous reset, because the kit has no scan flop with an asynchronous reset. The core domain is also held in reset while the PLL is unlocked. The reset reaches the six partitions through a pipelined fan-out. Each domain's reset enters the other through ``reset_sync`` and then ``sync_2ff``, so both edges are synchronous wherever logic uses them (second review, case 5). No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 84

   * - reset
     - what happens
   * - core reset
     - Every core register returns to its reset value, including ``CONTROL.route_enable``, so every link goes to RESET and stays there until software enables routing again. Each neighbor sees restart words, completes the packets this node had open toward it with poisoned flits, and discards its own open packets toward this node. Packets inside this node are lost. Injection ready is 0. A register access in flight, or one that reaches the core while it is in reset, ends with ``reg_error=1`` and changes nothing. The PLL, ``PLL_CONFIG`` and the register port keep running. ``PLL_CONFIG`` is the one management register that ``core_rst_n`` resets, through its own synchronizer into ``clk_mgmt``.
   * - management reset
     - ``reg_port`` returns to idle with ``reg_ack=0``, and the bridge withdraws its core request. The core side finishes its half of the handshake and drops its acknowledge. A write that the core had already committed stays, and one it had not seen is not done. ``PLL_CONFIG`` keeps its value, the PLL stays locked and routing continues (R10).
   * - loss of PLL lock
     - The core domain is held in reset as for a core reset, until lock returns. Writing ``PLL_CONFIG`` causes this.

The core acts only on a request that it has seen low since its own reset ended, so a request left high across a core reset is never repeated (R8).

Modes
-----

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 88

   * - mode
     - setting
   * - ``func``
     - ``test_mode=0``, ``scan_en=0``. ``clk_core`` from the PLL, ``clk_mgmt`` from ``ref_clk``.
   * - ``scan``
     - ``test_mode=1`` selects ``ref_clk`` at the test clock mux, so shift runs on ``clk_scan`` everywhere. ``scan_en=1`` shifts and opens every clock gate through its test enable.

Full scan uses 8 chains. Chain ``k`` runs from ``scan_in[k]`` through its top segment and then through chain ``k`` of every partition in bar order (xp to zn), with a lockup latch at each partition's chain output, to ``scan_out[k]``. The partitions declare their scan ports in RTL and tie ``scan_out`` to 0 there. Scan flops are swapped in after the floorplan and stitched by location after the first global placement. At the top, once the clock trees are built, the flops of each chain segment (between a chain's start or lockup latch and the next) are ordered again by the clock leaf that feeds them, keeping the segment's flops and length, so that a shift hop rarely joins two leaves: a hop between leaves sees their skew and the derate below the point where their clock paths part, which a flop-to-flop hop cannot absorb without a hold buffer. The asynchronous flops of ``reset_sync`` stay out of the chains.

Floorplan
---------

Partition
~~~~~~~~~

The partition's outline is derived from its cells and macros at 52% utilization, twice as tall as wide. The macro sizes come from the kit's SRAM abstracts, and the mean cell area assumes about one flop in six, so the figures are estimates until the first synthesis.

.. list-table:: Partition area
   :header-rows: 1
   :widths: 52 48

   * - item
     - estimate
   * - 26,000 cells at a mean of 0.125 um2 (flops 0.29 um2, other cells about 0.09 um2)
     - 3,250 um2
   * - placement area at 52% utilization
     - 6,250 um2
   * - two ``fakeregfile_128x64`` (8.36 x 33.6 um) with a 2 um halo
     - 2 x 12.4 x 37.6 = 930 um2
   * - two ``fakeregfile_64x64`` (8.36 x 28.0 um) with a 2 um halo
     - 2 x 12.4 x 32.0 = 790 um2
   * - total
     - 7,970 um2, or 63 x 126 um at 1:2
   * - outline
     - 65 x 130 um (8,450 um2, 6% margin)

The two 128x64 SRAMs sit against the west and east edges in the northern half and the two 64x64 SRAMs do the same in the southern half. The kit's SRAM pins are on the west edge of the cell, so the copy on the partition's east edge is placed R0 and the copy on the west edge MY, both with pins facing the centre (R15). The receive path runs from the link pins on the south edge up the centre to the input buffers and out of the north edge. The transmit path runs down the centre from the north pins to the replay buffers and the south pins.

The south edge carries the link ports (159 + 50 bits in, 159 + 50 bits out at ``NUM_VC = 4``, 418 pins, a pitch of 155 nm over 65 um). The north edge carries the 428 top-facing signal pins at ``NUM_VC = 4`` (crossbar 267, allocator 25, credit and congestion 66, configuration and status 70) and the clock, reset and scan pins. Partitions route up to M6.

Top
~~~

The top outline is an L drawn as a polygon die: a bar along the chip's south edge and an arm up its east edge, around the host-interface block in the notch. The bar is exactly as long as the six partitions and their channels, and the arm rises from the strip's east end, above ``u_port_zn``. Its corners are (0, 0), (380.16, 0), (380.16, 297.27), (310.12, 297.27), (310.12, 217.35) and (0, 217.35) um, a bounding box of 380.16 x 297.27 um (113,010 um2), of which the L covers 88,225 um2.

.. list-table:: Top regions
   :header-rows: 1
   :widths: 22 20 20 38

   * - region
     - x (um)
     - y (um)
     - contents
   * - port strip
     - 0 to 380
     - 0 to 10.8
     - a buffer for each link port, on the die's south edge below its partition pin
   * - partitions
     - 0 to 380
     - 10.8 to 127.4
     - ``u_port_xp`` to ``u_port_zn`` west to east, 58.32 x 116.64 um each with 6.048 um channels; ``u_port_zn`` ends at the east edge
   * - north strip
     - 0 to 380
     - 127.4 to 217.4
     - top logic and buses, the hub (crossbar, allocator, credit broadcast, host ports) from x = 78.5 to 301.6 um
   * - arm
     - 310 to 380
     - 127.4 to 297.3
     - clock and reset control, register port and core registers at its foot, in the strip above ``u_port_zn``; PLL (40 x 48 um) against the east edge at y = 233.3 um with a 5 um cell-free halo

Six partitions with five 6.048 um channels take 380 um. The channels stay within the 12 um limit and hold no cells, because no partition has pins on its west or east edge. They carry straps, fill and the forwarded link clocks' routes to the south edge. Each link's forwarded clock leaves from the south edge in the channel east of its partition, except ``clk_core_link_zn``, whose partition ends at the die edge, which leaves 1.5 um east of the middle of the channel west of it. The strip is 90 um tall, since the hub's horizontal wiring has only M2, M4 and M6: at 55 um it overflowed global routing by 40% in the hub's centre. At 90 um the first global routes exceed the tracks by 65,558 (5% of the demand) and the router's extra passes bring that down to 295, with the tightest spot at the hub's south edge. At 70 um detailed routing left host output nets touching each other. The arm's foot stands in the strip, so the clock trunk and the buses from the arm to ``u_port_xp`` are about 76 um shorter than beside the partitions, and the congestion broadcast spans about 330 um. Host pins sit on the strip's north edge above the hub, register and scan pins on the arm's west edge, facing the notch, and ``ref_clk`` beside the PLL. M7 runs vertically, so the top's horizontal buses stay in the north strip.

The PLL's abstract has obstructions on every layer over its outline with only its own pins cut out, so no signal wire can cross it. The grid script keeps VDD and VSS straps off it, VDDA and VSSA drop from the bumps above straight to its pins, through a 2 um bar at each bump's inner edge, and the halo is a placement blockage (R13).

The router counts the notch as a wide obstruction, and the kit keeps 72 nm between wide metal and a minimum-width wire. The host, register, scan, test and reset pins therefore stand 72 nm inside the notch's edges while the router works, and the finish stage draws each pin's shape and a wire along its middle out to the edge, where the block in the notch meets it.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for metal-only changes. A group holds two inverters, two NAND2, a NOR2, an AOI22, an OAI22, an AO22 (a mux with one of the inverters on its select), a buffer, a scan flop and a tie cell, all from the cells that the flow already uses (``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``BUFx2``, ``SDFHx1``, ``TIELOx1``, RVT). Every input is tied low by the group's tie cell and every output is left open. The cells are named ``spare_<group>_<index>_<cell>``, are fixed, and carry dont_touch, so no repair or legalization sizes, moves or removes them.

The grid pitch comes from the longest wire that a change should need. An x1 spare drives 45 um of M4 or M5 (about 8.9 fF with one input) at SS with 135 to 140 ps of slew, two thirds of the 200 ps limit, which leaves the rest for the pins that it takes over. On a square grid of pitch *p* the farthest point lies *p*/2 from a group in each direction, and a change runs there and back, so 2 x (*p*/2 + *p*/2) = 45 um gives *p* = 22.5 um.

.. list-table:: Spare-cell grids
   :header-rows: 1
   :widths: 20 80

   * - level
     - grid
   * - ``link_port``
     - 3 x 6 points centred on the core; a point in an SRAM's halo moves along its row, up to half a pitch, to the first free place
   * - ``torus_router``
     - over the strip above the partitions (the arm's foot included) and over the arm, each box's points centred on it; points in the PLL's halo move up to half a pitch or are left out, and the port strip and the partitions hold none

ECO 1 was the first change made on the top's spares (runs record of release 2.2). It changed the next state of 15 registers and added one, and it took 73 cells from 13 of the 80 groups, about five cells a register. Three things set that count. Every new term is ORed in front of a late next state, so each register needs a gate of its own next to it. Most signals that the change taps come in one polarity only, and 18 of the 52 taps needed an inverter, so the two inverters of a group ran out first, and four groups made six more inverters from a NAND2, an AOI22 or an OAI22 with its inputs joined. The sites lie close together, because a register-map change lands on the register blocks of the arm, and the 14 counters shared 11 groups around ``u_core_regs``.

The joined cells reach their logic over 21.6 um on average and 69.6 um at most, against the 45 um that the pitch allows, since a reset or a clear must be taken from a copy of its buffer tree and the nearest copy can be far. The timing cost is 80 to 122 ps of setup at SS on the bit 0 of the five counters with the least slack, which took the nearest groups, and up to 276 ps on the others: an x1 gate on the critical path, its wires, and the new loads on the clear that feeds the old path too. The worst of these paths keeps +12.2 ps in the router's timing with switching neighbours, where the whole top kept +33.2 ps before the change.

The next floorplan should therefore place the groups over the arm's register blocks (``u_reg_port``, ``u_core_regs``, ``u_clock_reset``) at half the pitch, 11.25 um, and give every group four inverters and an x2 AND-OR cell (``AO21x2``) in place of the AOI22, which ECO 1 used only as an inverter. The release 2.x layouts keep the grid above, since their base layers are frozen. The 950 MHz grade takes the plan (see its section).

Power
-----

The core supply is VDD and VSS at 0.7 V. Partitions have M1 and M2 rails and M5 and M6 straps with pins on M6. The top adds M8 and M9 straps fed from bumps on a regular pitch, which sign-off takes as power sources, and drops to the partitions' M6 pins through M7. The PLL has its own VDDA and VSSA from dedicated bumps.

The top's grid as built:

.. list-table:: Top power grid
   :header-rows: 1
   :widths: 15 25 60

   * - layer
     - width, pitch
     - reason
   * - M1, M2
     - 0.018 um rails, 0.54 um
     - the cell rows
   * - M5, M6
     - 0.12 um and 0.288 um, 5.4 um
     - as in the partition, so the top's cells and the partitions' M6 pins see the same grid
   * - M7
     - 0.544 um, 5.4 um
     - the partitions draw about 31 mW each from their M6 pins, four times the top's own density; M7 may be at most 0.64 um wide (rule M7.W.2), and the 0.8 um straps of an earlier layout broke it
   * - M8
     - 2.0 um, 6.24 um
     - the widest M8 that leaves the straps' vias their spacing
   * - M9
     - 2.0 um, 50 um
     - one strap pair a bump column; VDD bumps every 50 um on the VDD straps, VSS bumps half a pitch off
   * - bumps
     - 16 um on M9
     - the bump's length of its strap is its landing, and sign-off feeds each net there

With these straps the release run of ``740da83`` reads a static drop of 1.81% (12.6 mV) at the top, within its 2% share. The 0.8 um M7 straps of an earlier layout read 0.40%.

VDDA and VSSA land on the PLL's own M9 strips (two each, 1.6 um wide and 44 um long). The VDDA bump is centred 12.5 um north of the PLL's middle and the VSSA bump 12.5 um south, so the two rows stand half a bump pitch apart as the core rows do, and each reaches the strips through a 2 um via bar at its edge nearest the PLL's middle (4.5 to 6.5 um from it). Landed over a bump's whole length, the strips under the bump would carry 36% of the PLL's current with no drop to measure; under the 2 um bar they carry 4.5%, and the current to every other point of a strip runs through its metal. The PLL's abstract blocks M9 all round its strips, so no landing apart from them can be drawn on M9, and the specification's top supply layer is M9.

The 3% static drop allowed per core rail is shared as 1% (7 mV) inside a partition and 2% (14 mV) at the top, because the drops of the two levels add and the long supply paths are at the top (R11). VDDA has its own 1% limit on its own net. A project script checks the sign-off run's VDDA files, and refuses them unless the PLL's 4 mA reaches its pins, and a second one computes the drop from the routed net itself, with the PLL's current spread evenly over its strips, and refuses a layout where more than 10% of it is drawn under a bump. In the release run of commit ``740da83`` both pass: sign-off's analysis carries 4.0 mA into the PLL's pins and reads 0.344% (2.4 mV), and the net computation carries 95.5% of the current through the strips' metal and reads 0.582% (4.1 mV) at their far ends. The power figures below rest on the kit's SRAM views and the PLL datasheet, so they are estimates.

.. list-table:: Power estimates
   :header-rows: 1
   :widths: 40 20 20 20

   * - block
     - each
     - count
     - total
   * - ``fakeregfile_128x64``
     - 2.0 mW
     - 12
     - 24.0 mW
   * - ``fakeregfile_64x64``
     - 1.2 mW
     - 12
     - 14.4 mW
   * - ``core_pll`` (4 mA at 0.7 V, VDDA)
     - 2.8 mW
     - 1
     - 2.8 mW

Timing plan
-----------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 40 ps setup uncertainty (which includes the PLL's 15 ps cycle jitter) and 8 ps hold uncertainty. Switch allocation is the tightest path, about 1,000 ps of logic against the 1,136 ps left of the period after uncertainty, so its eligibility terms come from registers.

Every partition port is registered inside the partition. The top's own ports take the specification's budgets outside: 640 ps on ``link_*``, 470 ps on ``host_*`` and 4 ns on ``reg_*``, each counted from the mean clock arrival at the top's registers. The register port's inputs are also held from the ``ref_clk`` edge at the pin, with an earliest delay of 0, because the management clock's mean arrives some 160 ps after that edge at SS and a master on the same reference clock launches at the edge; the ECO pads them for it, and ``check-reg-port`` holds the layout to it (design review, K7). A partition's budget on each of its port groups is the time that the top takes on its side of the pin: the die edge's 640 ps or the hub's register, the top's buffers and wire, and the offset between the two levels' clocks, all measured on the routed top. For every port ``p`` of a group and every partition instance ``i``, with slacks read in the flow's timing of the routed partition and of the routed top (through the pin):

::

   latest(p, i)   = latest budget   + partition setup slack(p) - top setup slack(p, i) + 20 ps
   earliest(p, i) = earliest budget + top hold slack(p, i)     - partition hold slack(p) - 10 ps

The setup terms are taken at SS and the hold terms at SS and at FF. A group's latest budget is the largest over its ports and instances and its earliest budget the least, each rounded outward to 10 ps. A partition that closes at these budgets then leaves the top 20 ps of setup and 10 ps of hold on every port, as long as the top's side stays as measured, which includes the alignment of the partitions' pins (see Clock tree). The link inputs are the exception. Their registers sit about 40 ps ahead of the partition's mean clock arrival, and a hold buffer costs about 15 ps at FF and 29 ps at SS, so their window inside the partition is narrow: at 880 ps and -30 ps the partition missed setup by 2 ps, and at 890 ps and -40 ps it missed hold at FF by 13 ps. Measured on the routed top of the new tree, the top needs about 828 ps latest and -12 ps earliest there, and the link inputs keep 22 ps of setup margin and 8 ps of hold margin at 850 ps and -20 ps.

.. list-table:: Port budgets of the partition, func mode (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - group
     - ports
     - latest
     - earliest
   * - link inputs
     - ``link_in_*``
     - 850
     - -20
   * - link outputs
     - ``link_out_*``
     - 740
     - -20
   * - crossbar inputs
     - ``xbar_in_*``
     - 680
     - 20
   * - crossbar outputs
     - ``xbar_out_*``
     - 560
     - -40
   * - allocator grants
     - ``sa_grant_*``
     - 430
     - 30
   * - allocator requests
     - ``sa_desc_*``, ``sa_flit_*``
     - 950
     - -10
   * - congestion inputs
     - ``cr_congestion*``
     - 880
     - 60
   * - credit outputs
     - ``cr_count*``, ``cr_link_up``, ``cr_tx_release*``
     - 330
     - -40
   * - configuration
     - ``cfg_*``
     - 870
     - 50
   * - status
     - ``stat_*``
     - 700
     - 10
   * - reset
     - ``rst_n``
     - 740
     - 90

In scan mode every group has 70% of the 10 ns shift period outside and keeps its functional earliest budget, because shift clocks both levels through the same trees. The scan inputs keep 70% of the period in both modes, and the scan outputs 70% in func mode and 40% in scan mode, because the lockup latch that ends each chain launches half a period late. The integration notes list the slack that the routed top keeps on each group.

Partitions route to M6 and the top to M7. Flat timing of both levels with extracted parasitics is a project script, and it includes the PLL and ``clk_mgmt`` paths.

Sign-off's timing counts every coupling capacitance as grounded load and knows no switching neighbours, so it leaves out crosstalk's delay on late edges and its speed-up of early ones. The top's global route and ECO stages therefore repair against the router's crosstalk-aware timing, and ``make crosstalk`` times the routed top with and without neighbours in both modes, setup at SS and hold at FF. Each mode must meet both ways. The clock trunk, branches and taps, the forwarded and management clocks and the reset trees are routed at twice the layers' spacing, as the tree builder routes its own root nets, and the router's noise cures stay off while the crosstalk-aware timing is met.

950 MHz speed grade
-------------------

The 950 MHz grade has release 2.2's function and floorplan and closes ``clk_core`` at 1.052 ns, 950 MHz rounded down. ``PLL_CONFIG`` ``12'h113`` multiplies the 100 MHz reference by 19/2. The reset configuration stays ``12'h111``, so the part starts at 850 MHz and software writes ``12'h113`` once the PLL has locked (integration notes). Its levels are ``link_port_950`` and ``torus_router_950``, new base layers built by the same stages with the grade's own settings. Clock uncertainty, OCV, the link, host and register port delays, the drop shares, the routing layers, the cell ceilings and the outline are those of the 850 MHz grade. Throughput and latency count cycles, so one flit per cycle is 121.6 Gb/s.

Most of what sets a figure here is distance, fixed delay or current, and none of these follows the period. A path that starts and ends in one cycle loses all of the 124 ps. The table gives the grade's figures, and the subsections below derive them. Each measured figure is the release run's of release 3.0 unless the text says otherwise.

.. list-table:: Figures of the two grades
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 850 MHz
     - 950 MHz
     - set by
   * - core period
     - 1.176 ns
     - 1.052 ns
     - the specification's limits
   * - top's insertion target
     - 646.8 ps (55%)
     - 646.8 ps (61.5%)
     - the route to the farthest partition
   * - partition's own insertion
     - 352.8 ps (30%)
     - 315.6 ps (30%)
     - derate on a wholly uncommon tree
   * - skew over both levels
     - 58.8 ps (5%)
     - 52.6 ps (5%)
     - kept as a share, see below
   * - forwarded clock against its interface's registers
     - 58.8 ps
     - 52.6 ps
     - the skew limit
   * - link inputs' partition budget, latest and earliest
     - 850 ps, -20 ps
     - 810 ps, 0 ps
     - the grade's routed top
   * - other groups' latest budgets
     - 330 to 950 ps
     - 300 to 850 ps
     - the top's share scaled by 1052/1176
   * - SRAM power estimates
     - 2.0 mW and 1.2 mW
     - 2.235 mW and 1.341 mW
     - the access rate
   * - register port window
     - from the ``ref_clk`` edge at the pin
     - the same
     - ``clk_mgmt``, unchanged

Clock tree
~~~~~~~~~~

The insertion target comes from distance, not from the period. The route to ``u_port_xp``, the trunk's 59 to 69 ps per 100 um and the partition's own tree give a least insertion of about 575 ps (Clock tree), and the floorplan is unchanged, so the target stays 646.8 ps, 61.5% of 1.052 ns. Its OCV cost, about 40 ps on the uncommon 400 ps below the split, is 3.8% of the grade's period against 3.4%. The least of 575 ps takes the whole route at the trunk's rate, while the head buffer, branch and tap run slower, so the 70 ps over it are a margin of the floorplan and not of the tree (design review, G1). The grade's top of release 4.2 reads 609.1 ps.

Below the trunk the top's own tree is nearly all cell delay, which shrinks more from SS to FF than the partitions' branches, whose long wires keep theirs. Built of RVT cells at 1.052 ns, the top's own tree below the trunk took 420 ps at SS and 218 ps at FF (0.52), the branches to the partitions' registers about 0.59. The partitions' registers then came 8 ps after the top's mean at SS and 51 ps after it at FF. The link inputs are timed from that mean, and they read -0.3 ps of setup at SS and -31.5 ps of hold at FF, with no setup left for a hold cell. SLVT cells shrink less (a ``BUFx2`` is 1.67 times slower at SS than at FF, an RVT one 1.90 times), so the grade builds the top's own tree and its root delay cells of SLVT. The link inputs' hold at FF rose to +15.3 ps on the next routed top with setup unchanged, and the SLVT buffers add about 1,000 cells' leakage, which the power figures include.

The grade's partition builds its tree of ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` in RVT, five levels that put its registers 198.6 to 201.7 ps after its clock pin at SS on the top's placement, so the grade's top aims each tap at 200 ps of partition insertion in place of 220 ps. Aimed at 220 ps, the partitions' registers came early against the top's, and in flat timing at FF the mean over both levels' registers, from which the host and link budgets count, lay 19.7 ps before the top's own registers; the host inputs missed hold by 8.8 ps. At 200 ps flat timing passes in both modes (release 4.2: hold +1.2 ps at FF in function, +0.7 ps in scan shift, on the link inputs). The grade's routed ECO also runs a second setup pass after its hold repair, which sizes cells and removes no buffer: the host input ``host_out1_ready`` into ``u_receive1.fifo_count[3]`` has about 8 ps between its setup and its hold with crosstalk, and the hold padding had left it 0.9 ps short of setup with crosstalk.

The skew target stays at 5% of the period, 52.6 ps. At 1.052 ns switch allocation has no skew left by the arithmetic of the Clock tree section (about 1,000 ps of logic against 956 ps), so the share is kept as a convention and sign-off's slack, which times every path with its real skew and derate, decides. The grade's top of release 4.2 closes the allocator loop with +95.0 ps at SS while both levels span 83.4 ps, against 84.5 ps at 850 MHz. The miss stays listed, for the reason given in design review K2, and the scan tree, the same tree below the test clock mux, spans 84.8 ps. The management tree reaches its 132 registers and the PLL's pin between 116.2 and 134.6 ps, and in scan the management registers' mean lies 11.7 ps after the core registers', within the 26.3 ps of its limit. The forwarded clocks are held to the same 52.6 ps, which bounds a loss and does not make it free, since the link and host budgets count from the mean arrival and not from the forwarded clocks (design review, K6 and G4).

Port budgets
~~~~~~~~~~~~

By the timing plan a group's latest budget is the top's side of the pin plus a margin. The period cancels out of that formula on unchanged layouts, so a budget moves with the grade only where the top's side itself gets faster. The grade's first budgets took the top's share of each latest budget at 850 MHz, scaled it by 1052/1176, kept the PHY adapters' 640 ps on the link groups and rounded up to 10 ps, and kept the earliest budgets, which have no period term. On the grade's top of release 4.2 every group but the link inputs keeps from +61.7 ps (link outputs) to +359.9 ps (credit outputs) of setup at SS and at least +14.7 ps of hold at FF (``make port-groups`` with ``GRADE=950``), so these budgets stand, and a partition that later uses its whole budget still leaves the top its side's margin.

The link inputs are the exception. Their window is what the period leaves after the PHY adapter's 640 ps, and it must hold the register's setup and hold, the 48 ps of uncertainty and the spread between SS and FF of every cell between the die edge and the register. On the grade's routed top the top took up to 804.7 ps of the period on its side. A latest budget of 810 ps keeps 5.3 ps of setup margin, and the earliest budget of 0 lets the partition's hold repair stop at its own margin, which left +5.6 ps of hold at FF on the link inputs. These margins are all that the window allows: the 20 ps and 10 ps that the other groups keep would leave the partition's window about 15 ps short. Through both levels the link inputs keep +9.6 ps of setup at SS and +9.2 ps of hold at FF on the top of release 4.2.

With two corners loaded, the constraints count the budgets from one register that lies near the mean arrival at both, and on the grade's partitions that register came up to 7 ps after the mean at SS. The router then read the link inputs' setup up to 7 ps better than sign-off does, one corner a session. Both routed ECOs therefore repair setup to a margin of 10 ps, and the project times each level one corner a session before a layout is judged.

Power and drop
~~~~~~~~~~~~~~

The dynamic power follows the clock by 1176/1052, leakage does not, and the SRAM estimates scale with their access rate. At 850 MHz the partition's worst static drop lay at the SRAMs' supply pins, 0.91% at the 64x64 register files against 0.25% at the worst cell, because an SRAM 8.36 um wide meets only one or two of the core's M5 straps on the 5.4 um pitch. At 11.8% more current it would pass 1%. The grade's SRAMs have M5 straps of their own at 1.8 um, joined to their M4 pins and to the M6 straps above, and their grid ends 1.2 um outside the macro so that the first rail beside it keeps the core's vias. With those straps the 850 MHz partition read 0.37% in sign-off's analysis at its own workload. At the top, where the partitions' current comes down M7 to their M6 pins, the drop was 1.81% and would reach about 2.02%, so the grade's M7 straps are 0.64 um wide, the most that rule M7.W.2 allows, on the same centres.

Sign-off judges both figures on the grade's own workload run. The testbench brings the part up as the integration notes give it (lock at ``12'h111``, write ``12'h113``, lock again, clear ``STATUS[2]``) with ``ref_clk`` at 10 ns, so the core runs at 1.0526 ns and the management clock and the PLL's reference at 100 MHz. In release 4.2's run the partition drew 34.1 mW with a worst drop of 0.45% (VSS), and the whole router 225.2 mW with 1.94% at the top (VDD) and 0.344% on VDDA. The top keeps 0.06 points of its share; on release 3.1's layout its worst drop lay over ``u_port_xp``, at the west end of the partitions' row, where the partitions' current comes down M7. ``make GRADE=950 power-report`` splits sign-off's figures by level and threshold.

Register port
~~~~~~~~~~~~~

The register port stays on ``clk_mgmt``, so its window does not depend on the core period, and ``check-reg-port`` holds it as before. The grade's top is a new layout, so the window is measured again: inputs may change from 64.0 ps before the ``ref_clk`` edge at SS and 21.2 ps before it at FF, against 50.3 ps and 17.6 ps on release 2.1's top. The crossings between the two clocks and the reset pins are bounded to one core period, which is now 1,052 ps.

Spare cells
~~~~~~~~~~~

The grade is the next floorplan that the spare section asks for. Its groups hold four inverters and an ``AO21x2`` in place of the AOI22, twelve cells and a tie cell, at both levels. The top places groups at 11.25 um over the box of the arm's register blocks (the 5th to the 95th percentile of the places of ``u_reg_port``, ``u_core_regs`` and ``u_clock_reset`` after global placement) and the 22.5 um grid elsewhere, leaving out its points inside that box. The pitch's derivation bounds slew and not timing, and nothing shows yet that a change the size of ECO 1 closes in the grade's arm (design review, G9).

Verification plan
-----------------

The reference for every check is this specification and the interface document. The self-checking top-level testbench is written from them by someone other than the RTL's author, drives the six links through link partner models and the host ports through host models, and also tests the partitions where they stand. Every run reports its progress and ends with a pass or fail line.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - ``workload``
     - every port moves a flit every cycle in each direction for a sustained period, prints ``FIGURE port_flits_per_cycle_min`` (at least 1.0) and gives the activity for power
   * - ``latency``
     - uncontended head latency, prints ``FIGURE header_cycles_max`` (12, at most 13)
   * - ``stream``
     - single-VC streams of 2-flit and 16-flit packets at full rate, back-to-back 2- and 3-flit packets on one VC (R1, R2, R3), then the allocator model's counterexamples as cases A1 to A4: adjacent head grants into a nearly full pool (second review, case 4), back-to-back short packets (R1), transmit space with acks withheld (R9) and tail-to-head gaps (R2); then every input's descriptor store filled up to 47 descriptors behind held reception ports and drained in four orders, checking the order in which packets leave (A5), and an injection port held back, which takes exactly 15 flits (A6); then a link VC that streams 16- and 2-flit packets in turn, and every ordered pair of lengths, at one flit a cycle at both ends (A7); a 16-flit head that fits its own VC's entries, granted right after a 2-flit packet on another VC of the same output while the pool is full, on an escape and on an adaptive VC (A8); host 0's 2-flit packets and a link's 16-flit packets for one output VC, which must alternate at one flit a cycle (A9); back-to-back 2-flit packets that fill a held neighbor exactly to the pool rule on VC 0 and on VC 1 (A10); and a 2-flit head on a VC with no own entries, two cycles after a 16-flit head that filled the pool and with another packet's body flit between them, which must wait (A11). With ``+loop_latency=P`` the run instead measures one VC's credit loop at PHY latency ``P``, which is not among the sign-off runs
   * - ``adaptive``
     - adaptive choice by congestion, ties in rings of 2, 4 and 64 (R4)
   * - ``dateline``
     - escape classes at datelines and dimension changes
   * - ``crc``
     - CRC errors and lost words on both link directions while the port runs at full rate, replay timeout, replayed head, tail and VC bits (R9, R14)
   * - ``restart``
     - partner restarts in mid-packet in each direction and restarts whose first words are corrupted (R6, R7), then the link model's counterexamples as cases L1 to L8: staggered enables (M1), a reset in the handshake (M2), a head granted in the allocator's lag with no PHY delay (M3), routing disabled in mid-packet (M4), stale read counts, drain words in UP, restarts with flits in flight, and lost reverse words, on all six links; L9 cuts packets on three VCs at a neighbour's restart while another VC's packet passes beside them; L10 loses the neighbor's reverse words for 400 words from the router's DRAIN state on, across the neighbor's core reset at a write count of 96, and the link must come up with an exact mirror (M5, the stale mirror case); L11 is the same case with the router as the end that resets; L12 resets the neighbor on the router's first final word, so that the router in DRAIN must go back to REQUEST. At every restart the bench lets a packet for that link be lost if it had started by 16 cycles after the router's first restart word reached the neighbour and its head had not left, since the allocator may grant it in its lag
   * - ``core_reset``
     - core reset alone in mid-traffic, and a loss of PLL lock in mid-traffic, each followed by checks that the hub and the partitions are back in their reset state (restart words, header latency, transmit space, injection depth) and by traffic, with a register access in the first cycle after the reset ends (R8)
   * - ``mgmt_reset``
     - management reset alone in mid-access (1 to 6 edges into a read) and after reprogramming the PLL, with lock held and routing running, and a read in the first cycle after it ends (R8, R10)
   * - ``registers``
     - register map, unmapped addresses, counters, access during each reset, and in test mode every forwarded link clock following ``ref_clk``

A run normally starts at the PLL's reset setting, 850 MHz. With ``+pll_config=113`` it brings the part up at the 950 MHz grade first, through the register port as software does, and checks that the write drops lock, holds the core in reset until lock returns and sets ``STATUS[2]``, which the bench then clears. After every core reset the run checks that the core is back at 850 MHz and brings the part up again before it enables routing. The period check expects ``config[7:0] / (config[11:8] + 1)`` times the reference frequency, within 1%, for the ``PLL_CONFIG`` value the part holds. Every run of the grade's two configurations uses the plusarg, and their faults show each of these checks failing once.

Beyond the testbench, the Murphi models run with ``make model``, a floorplan check script holds the placed design to the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, layers), the IR check runs at both levels with the PLL supply script, and the top's cell count is checked at first synthesis. Sign-off checks the testbench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, timing in every mode, the electrical and physical checks, and static IR drop.
