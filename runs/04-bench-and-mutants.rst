Bench and mutants
=================

The first run of the self-checking bench on the whole RTL (commit ``5351c24``) passed 11 of
its 12 runs. Two results decided later work::

    fail run/test=stream: BENCH FAIL, after: ERROR 4030.280 ns cycle 3404: single-vc stream of
    2-flit packets below one flit per cycle (in 1.0000, out 0.8050)
    figures: bench_port_flits_per_cycle_min=0.967 bench_cycles=3628 bench_header_cycles_max=12

The stream failure was the bench's: its stream run kept the default 15% of packets sent
half a ring away, which escape routing correctly sends out of the plus port, so streams
aimed at a minus port lost those packets. The workload figure was the allocator's: the busy
flag of an output VC and the packet lock of a reception port were cleared a cycle after the
tail grant and checked a cycle ahead, so a head from another input waited two idle cycles at
every hand-over. Commit ``43d7b91`` checks both in the allocation stage from registers.

The mutant check then left survivors at both levels, each answered by a test (never by a
change to the design):

===============================================  ================================================
survivor                                         test that catches it
===============================================  ================================================
receiver never in drop mode                      crc: a NAK within 3 cycles of a bad word
NAK re-armed only by a nak=0 word                crc: back-to-back NAKs resend within 4 cycles
descriptor store loses a free entry              stream: 29 packets queued in one VC, in order
replay timeout value, bit 3                      crc: timeout resend exactly 52 cycles later
PLL_CONFIG decode ignores address bit 6          registers: every address one bit off a register
transmit release count of 32 or more lost        restart: full replay window flushed, full rate
test clock mux select                            registers: clk_core_host follows ref_clk
PLL_CONFIG reset one clk_mgmt edge late          registers: read as core_rst_n falls
===============================================  ================================================

============================  ===============  ==============  ==============
figure                        first run        now             limit
============================  ===============  ==============  ==============
bench runs passing            11 of 12         12 of 12
port throughput, minimum      0.967            1.000           1.0
header latency, cycles        12               12              13
mutants caught, top           22 of 30         27 of 30        26 of 30
control mutants, top          18 of 20         17 of 20        14 of 20
mutants caught, partition     27 of 30         30 of 30        26 of 30
bench time, all runs          10.7 s           18.6 s          40 s
============================  ===============  ==============  ==============

Three mutants still survive at the top. The top's reset pipeline released one cycle early
cannot be seen at the ports as far as the bench can tell, because the partitions still hold
their outputs in reset and route_enable is 0 then; this is not proved. ``link_rx``'s
``complete_vc`` and the allocator's ``space_ge2_q`` survive in the current draw, which moved
when the link units changed. Coverage has not been measured yet.
