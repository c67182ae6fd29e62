Pampas-RTR interface
====================

This document gives everything that you can see at the ports and registers of ``torus_router`` and of its ``link_port`` partition, in enough detail to verify the design from it. Widths are given at the default ``NUM_VC = 4`` where they depend on it. Behaviour inside the router is described in the specification, and its numbers are not repeated here.

Every top-level and partition port is registered inside its unit: an input goes straight into a flop and an output comes straight from a flop. The exceptions are the clocks, the asynchronous resets and the scan chains.

Top-level ports
---------------

``<p>`` is one of ``xp``, ``xn``, ``yp``, ``yn``, ``zp`` and ``zn``, and ``<k>`` is 0 or 1.

.. list-table:: ``torus_router`` ports
   :header-rows: 1
   :widths: 30 8 10 52

   * - port
     - dir
     - width
     - meaning
   * - ``ref_clk``
     - in
     - 1
     - 100 MHz PLL reference and ``clk_mgmt``; ``clk_scan`` in scan mode
   * - ``core_rst_n``
     - in
     - 1
     - core-domain reset, asynchronous, active low
   * - ``mgmt_rst_n``
     - in
     - 1
     - management-domain reset, asynchronous, active low
   * - ``link_<p>_in_fwd``
     - in
     - 159
     - forward word from the neighbor
   * - ``link_<p>_in_rev``
     - in
     - 50
     - reverse word from the neighbor, about this router's transmissions
   * - ``link_<p>_out_fwd``
     - out
     - 159
     - forward word to the neighbor
   * - ``link_<p>_out_rev``
     - out
     - 50
     - reverse word to the neighbor, about its transmissions
   * - ``clk_core_link_<p>``
     - out
     - 1
     - forwarded ``clk_core`` for the PHY adapter of link ``<p>``
   * - ``clk_core_host``
     - out
     - 1
     - forwarded ``clk_core`` for the host interface
   * - ``host_in<k>_valid``
     - in
     - 1
     - injection port ``k``: a flit is offered
   * - ``host_in<k>_data``
     - in
     - 128
     - injection port ``k``: flit data
   * - ``host_in<k>_ready``
     - out
     - 1
     - injection port ``k``: the router takes the flit
   * - ``host_out<k>_valid``
     - out
     - 1
     - reception port ``k``: a flit is offered
   * - ``host_out<k>_data``
     - out
     - 128
     - reception port ``k``: flit data
   * - ``host_out<k>_head``, ``host_out<k>_tail``
     - out
     - 1 each
     - first and last flit of a packet
   * - ``host_out<k>_error``
     - out
     - 1
     - the flit is poisoned, or it is the tail of a packet that had a poisoned flit
   * - ``host_out<k>_ready``
     - in
     - 1
     - reception port ``k``: the host takes the flit
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - register request and its direction
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - word address and write data, stable while ``reg_req`` is 1
   * - ``reg_ack``, ``reg_error``
     - out
     - 1 each
     - acknowledge, and error status valid with it
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable and scan mode

The link ports, host ports and ``clk_core_*`` outputs are timed on ``clk_core``. The register ports are timed on ``clk_mgmt``. The port budgets are given in the specification's timing plan.

Partition ports
---------------

.. list-table:: ``link_port`` ports
   :header-rows: 1
   :widths: 30 8 10 52

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - ``clk_core``, or ``clk_scan`` in scan mode
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, already synchronized
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - scan mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains (``scan_out`` is tied to 0 in RTL)
   * - ``link_in_fwd``, ``link_in_rev``
     - in
     - 159, 50
     - words from the neighbor
   * - ``link_out_fwd``, ``link_out_rev``
     - out
     - 159, 50
     - words to the neighbor
   * - ``xbar_out_valid``, ``xbar_out_data``, ``xbar_out_head``, ``xbar_out_tail``, ``xbar_out_poison``
     - out
     - 1, 128, 1, 1, 1
     - granted flit toward the crossbar (cycle 8)
   * - ``xbar_in_valid``, ``xbar_in_data``, ``xbar_in_head``, ``xbar_in_tail``, ``xbar_in_vc``, ``xbar_in_poison``
     - in
     - 1, 128, 1, 1, 3, 1
     - flit from the crossbar to transmit; ``vc`` is the output VC on the link
   * - ``sa_desc_valid``, ``sa_desc_vc``, ``sa_desc_length``
     - out
     - 1, 3, 3
     - one head descriptor, pushed once per head
   * - ``sa_desc_local``, ``sa_desc_receive_select``
     - out
     - 1 each
     - the head goes to a reception port, and which one
   * - ``sa_desc_adaptive_valid``, ``sa_desc_adaptive_port``
     - out
     - 1, 3
     - adaptive choice
   * - ``sa_desc_escape_port``, ``sa_desc_escape_class``
     - out
     - 3, 1
     - escape port and dateline class
   * - ``sa_flit_valid``, ``sa_flit_vc``
     - out
     - 1, 3
     - one event per flit written to the input buffer, pushed once
   * - ``sa_grant_valid``, ``sa_grant_vc``
     - in
     - 1, 3
     - read one flit of that input VC, in FIFO order
   * - ``cr_count``
     - out
     - 32
     - count fields of the last good reverse word from the neighbor, VC ``v`` at ``[8v +: 8]``
   * - ``cr_count_valid``, ``cr_count_restart``
     - out
     - 1 each
     - a good reverse word arrived whose counts the allocator takes, and whether it was a restart word (one cycle per word; a drain word received in UP is not passed on)
   * - ``cr_link_up``
     - out
     - 1
     - the link is UP and has received a ``restart=0`` word since
   * - ``cr_tx_release``
     - out
     - 7
     - transmit entries freed this cycle, acknowledged or discarded
   * - ``cr_congestion``
     - in
     - 24
     - congestion figure of each link output, port ``p`` at ``[4p +: 4]``
   * - ``cfg_port_id``
     - in
     - 3
     - this partition's direction, tied at the top (0 ``xp`` to 5 ``zn``)
   * - ``cfg_coord``, ``cfg_ring_size``, ``cfg_dateline``
     - in
     - 18 each
     - x at ``[5:0]``, y at ``[11:6]``, z at ``[17:12]``; ring size as k-1
   * - ``cfg_route_enable``
     - in
     - 1
     - ``CONTROL.route_enable``
   * - ``cfg_replay_timeout``
     - in
     - 10
     - replay timeout and restart hold, in cycles
   * - ``stat_crc_error``, ``stat_replay``
     - out
     - 1 each
     - one-cycle pulses per CRC error and per replay

Link words
----------

A forward word goes out every cycle. A word with ``valid=0`` is idle and still carries the sequence of the next flit, the restart flag and a good CRC. The CRC-16 uses polynomial 0x1021, initial value 0xFFFF, bit 142 first, no reflection and no final XOR.

.. list-table:: Forward word (159 bits)
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - ``[0]``
     - valid
     - the word carries a flit
   * - ``[128:1]``
     - data
     - flit data
   * - ``[129]``
     - head
     - first flit of a packet
   * - ``[130]``
     - tail
     - last flit of a packet
   * - ``[133:131]``
     - vc
     - VC on this link
   * - ``[134]``
     - poison
     - the flit belongs to a packet cut by a restart
   * - ``[141:135]``
     - seq
     - sequence number modulo 128
   * - ``[142]``
     - restart
     - the sender's link is not UP; the receiver drops the word
   * - ``[158:143]``
     - crc16
     - over bits ``[142:0]``

A reverse word goes out every cycle while the partition is out of reset, with ``valid=1``. Its width is ``REV_W = 18 + 8 * NUM_VC`` (42, 50, 58 and 66 bits at ``NUM_VC`` 3 to 6). The CRC-8 uses polynomial 0x07, initial value 0xFF, top bit first and no final XOR. The meaning of the ack and NAK fields depends on the restart flag.

.. list-table:: Reverse word (50 bits at ``NUM_VC = 4``)
   :header-rows: 1
   :widths: 16 16 34 34

   * - bits
     - field
     - restart = 0
     - restart = 1
   * - ``[0]``
     - valid
     - 1
     - 1
   * - ``[7:1]``
     - ack_seq
     - ``expected_seq`` of the receiver
     - ``[1]`` drain, ``[7:2]`` zero
   * - ``[8]``
     - nak
     - the receiver is in drop mode
     - final: the sender's counts are final
   * - ``[9]``
     - restart
     - 0
     - 1
   * - ``[10+8v +: 8]``
     - count of VC ``v``
     - ``read_count[v]``
     - ``write_count[v]``
   * - ``[REV_W-1 -: 8]``
     - crc8
     - over bits ``[REV_W-9:0]``
     - over bits ``[REV_W-9:0]``

The restart flag of both words follows the sender's restart state: 1 in RESET, REQUEST, ECHO and DRAIN, and 0 in UP. Final is 0 in RESET, and in REQUEST and ECHO until the sender is anchored and its poisoned completion is done. Drain is 1 in DRAIN only. While the core domain is in reset, the forward word is idle with sequence 0, restart 0 and a good CRC, and the reverse word is all zero, so it fails its CRC. The states and their transitions are given in the specification's link restart section, together with the restart hold of ``REPLAY_TIMEOUT`` cycles. The forward and reverse words that a partition sends in one cycle must reach the neighbor in one cycle.

Header
------

The header sits in the data of a head flit.

.. list-table:: Header fields
   :header-rows: 1
   :widths: 16 22 62

   * - bits
     - field
     - meaning
   * - ``[5:0]``
     - dest x
     - destination x coordinate
   * - ``[11:6]``
     - dest y
     - destination y coordinate
   * - ``[17:12]``
     - dest z
     - destination z coordinate
   * - ``[20:18]``
     - length
     - 32-byte units minus 1; the packet has ``2 * (length + 1)`` flits
   * - ``[21]``
     - receive select
     - reception port at the destination (0: port 6, ``host_out0``; 1: port 7, ``host_out1``)
   * - ``[22]``
     - adaptive allowed
     - the packet may use adaptive VCs
   * - ``[127:23]``
     - payload
     - carried unchanged

Host ports
----------

A flit moves when valid and ready are both 1 on a rising edge of ``clk_core`` (``clk_core_host`` at the host). Valid must not fall before the flit is taken, and data must stay stable while valid is 1 and ready is 0.

On an injection port the first flit after reset, and the first after a packet's last flit, is a header. The packet is ``2 * (length + 1)`` flits long, and the port derives head and tail itself. ``host_in<k>_ready`` is 0 while the core domain is in reset and while ``CONTROL.route_enable`` is 0, also inside a packet. The host then holds its flit until ready returns.

A reception port delivers the flits of one packet in order, head first, and never interleaved with another packet's flits. ``host_out<k>_valid`` may fall between them. ``host_out<k>_error`` is 1 on every poisoned flit and on the tail of every packet that had a poisoned flit, and the host must discard such a packet. The port counts these packets in ``RECEIVE_POISON``. ``host_out<k>_valid`` is 0 while the core domain is in reset.

Register port
-------------

The register port is a four-phase handshake on ``clk_mgmt``. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The router answers with ``reg_ack=1`` and with ``reg_rdata`` and ``reg_error`` valid. The master then drops ``reg_req`` and the router drops ``reg_ack``. ``reg_ack`` is 0 while the management domain is in reset.

Addresses are word addresses of 32-bit registers. An unmapped address ends with ``reg_error=1``, ``reg_rdata=0`` and no effect. An access to a core-domain register while the core domain is in reset, or when it goes into reset during the access, ends with ``reg_error=1`` and changes nothing.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 17 10 14 36 14

   * - address
     - name
     - domain
     - access
     - fields
     - reset
   * - 0x00
     - ``ID``
     - mgmt
     - RO, a write ends with ``reg_error=0`` and changes nothing
     - ``32'h5254_0001``
     -
   * - 0x01
     - ``CONTROL``
     - core
     - RW
     - ``[0]`` route_enable
     - 0
   * - 0x02
     - ``COORD``
     - core
     - RW
     - ``[5:0]`` x, ``[13:8]`` y, ``[21:16]`` z
     - 0
   * - 0x03
     - ``RING_SIZE``
     - core
     - RW
     - ``[5:0]`` kx-1, ``[13:8]`` ky-1, ``[21:16]`` kz-1
     - 0
   * - 0x04
     - ``DATELINE``
     - core
     - RW
     - ``[5:0]`` x, ``[13:8]`` y, ``[21:16]`` z
     - 0
   * - 0x05
     - ``REPLAY_TIMEOUT``
     - core
     - RW
     - ``[9:0]`` cycles, at least ``16 + 2P``
     - 128
   * - 0x08
     - ``PLL_CONFIG``
     - mgmt
     - RW
     - ``[11:0]``, reset by ``core_rst_n`` only
     - ``12'h111``
   * - 0x09
     - ``STATUS``
     - mgmt
     - RO, ``[2]`` write 1 to clear
     - ``[0]`` PLL lock (synchronized), ``[1]`` core domain in reset, ``[2]`` lock lost
     - ``[2]`` 0
   * - 0x10 + p
     - ``LINK_ERRORS`` p
     - core
     - RO, any write restarts
     - ``[15:0]`` forward words that fail their CRC-16, in every link state (reverse words are not counted), ``[31:16]`` replays, both saturating
     - 0
   * - 0x18 + k
     - ``RECEIVE_POISON`` k
     - core
     - RO, any write restarts
     - ``[15:0]`` poisoned packets delivered, saturating
     - 0

``p`` runs from 0 (``xp``) to 5 (``zn``) and ``k`` from 0 to 1. Unused bits read as 0. Software must write ``COORD``, ``RING_SIZE`` and ``DATELINE`` while ``route_enable`` is 0 (second review, case 1).

A write to ``LINK_ERRORS`` p or ``RECEIVE_POISON`` k restarts the counters of that register. Each counter becomes 1 if it has an event in the cycle of the write and 0 otherwise, whatever its count was, saturated or not. The written data is ignored. This holds for all 14 counters: the six CRC and six replay counters and the two poison counters.

``PLL_CONFIG`` sets the core clock to ``config[7:0] / (config[11:8] + 1)`` times the 100 MHz reference. Its reset value ``12'h111`` gives 850 MHz. The 950 MHz grade (``torus_router_950``) is closed for ``12'h113``, 950 MHz, which software writes once the PLL has locked at the reset value. Write no value that gives less than 100 MHz or more than the grade's frequency.

``STATUS[2]`` is set in every ``clk_mgmt`` cycle in which ``STATUS[0]`` is 0. A write to ``STATUS`` with ``reg_wdata[2]=1`` clears it, unless ``STATUS[0]`` is 0 in that cycle, in which case it stays 1. A write with ``reg_wdata[2]=0`` leaves it alone. The bit is 0 while the management domain is in reset, and a core reset does not change it. After power-up it therefore reads 1 until software clears it once the PLL has locked, and it reads 1 again after any later loss of lock, a ``PLL_CONFIG`` write that changes the value among them. The other ``STATUS`` bits stay read-only, and a ``STATUS`` write still ends with ``reg_error=0``.

Release 2.1 behaves differently in two ways. A write cleared the counters to 0 and lost the event of its cycle, and ``STATUS[2]`` read as 0. ECO 1 brings in the behaviour above as a metal-only change.

Meeting requests
----------------

Wherever two requests can meet on one address or resource, the table gives the outcome, or says that the order is free, so that a testbench can predict it.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - two heads for one output in one cycle
     - One is granted, chosen round-robin among the inputs. The other waits.
   * - two heads for one output in consecutive cycles
     - The second waits at least one cycle after the first head's grant. Body flits are granted in that cycle.
   * - two heads for one output VC
     - The VC is locked from head grant to tail grant. The second head waits for the first packet's tail or takes another allowed VC.
   * - two reception-bound packets for one reception port
     - The packet lock lets one packet through whole, and the other follows it. Which goes first is free.
   * - body flits of several packets for one output
     - One flit per cycle, round-robin among the inputs that hold an open packet on that output. Flits of one packet stay in order.
   * - NAK and acknowledgement progress in one reverse word
     - The acknowledgement is applied first, and the NAK then rewinds the send pointer to ``ack_seq`` if ``nak_armed`` was set.
   * - replay timeout and NAK in one cycle
     - One replay, from the oldest unacknowledged flit, counted once.
   * - a NAK during a restart
     - There is none. In restart words the NAK bit means final, and a restart clears the replay state anyway.
   * - a restart during a replay
     - The replay stops. The transmit queue and replay window are emptied and their entries released, and the link restarts with sequence 0.
   * - a restart while a packet is half sent or half received
     - The receiving side completes the packet with poisoned flits. The sending side discards the rest of it, up to and including its tail.
   * - simultaneous restart of both ends
     - Both go through REQUEST and DRAIN to UP. Each takes the other's final word as its echo. The order in which they reach UP is free.
   * - routing enabled at different times at the two ends
     - The end enabled first waits in REQUEST, because the other end's RESET words carry final=0. The link comes up after both are enabled.
   * - ``route_enable`` cleared while a link is UP
     - The link leaves UP as for a restart and stays in RESET. Packets in flight on it are lost or poisoned. Injection ready falls.
   * - injection while ``route_enable`` is 0
     - ``host_in<k>_ready`` is 0, so nothing is taken, also inside a packet.
   * - a flit from the crossbar for a link that is not UP
     - The flit is discarded and released, and so is the rest of its packet.
   * - ``COORD``, ``RING_SIZE`` or ``DATELINE`` written while routing is enabled
     - The write takes effect for heads routed after it reaches the partitions. Routes of packets in flight are undefined, and there is no hardware check.
   * - a write to ``LINK_ERRORS`` or ``RECEIVE_POISON`` and an event in one cycle
     - The counter restarts at 1, so the event is counted. In release 2.1 it cleared to 0 and lost the event.
   * - a write that clears ``STATUS[2]`` in a cycle without lock
     - The bit stays 1, because a cycle without lock sets it. In release 2.1 the bit is always 0.
   * - a register access during a core reset
     - ``reg_error=1``, no effect. ``STATUS`` and ``ID`` still read normally.
   * - a core reset during a register access
     - The access ends with ``reg_error=1`` and changes nothing, and every core register returns to its reset value.
   * - a register access during a management reset
     - The access is abandoned with ``reg_ack`` at 0. A write that the core had committed stays, one that it had not seen is not done.
   * - a request held high across a core reset
     - The core does not repeat it, because it acts only on a request it has seen low since its own reset ended.
   * - a ``PLL_CONFIG`` write
     - A write that changes the value drops lock, and the core domain is held in reset until lock returns, as for a core reset. A write of the value already held changes nothing.
   * - a management reset after ``PLL_CONFIG`` was written
     - ``PLL_CONFIG`` keeps its value, and lock and routing continue.
