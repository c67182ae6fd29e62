Testbench 3.1: the 950 MHz grade's bring-up
===========================================

Release 3.0 ran the grade's bench at 850 MHz from a 10 ns reference, but for two partition runs
and the power workload, which took ``ref_clk`` to 8.942 ns with ``PLL_CONFIG`` at its reset
value. The core then ran at 1.052 ns, but not as software brings the part up, and the bench's
period check, held to 850 MHz, failed the workload run. The part runs at 950 MHz in one way
(integration notes, The 950 MHz grade): lock at ``12'h111``, write ``12'h113``, wait for lock
and the core out of reset, clear ``STATUS[2]``, then enable routing.

Against release 3.0's testbench (``44c7d25``), ``git diff 44c7d25 -- tb/`` changes one file,
``tb/torus_router_tb.sv``, by 107 lines added and 9 removed, and ECO 1's test patch
(``eco/eco1_tests.patch``) changes in 21 lines: its context, and its two ``STATUS[2]`` checks
right after start-up, which expect the bit that the grade's bring-up has cleared.
``+pll_config=113`` keeps ``ref_clk`` and ``clk_mgmt`` at 10 ns, whatever ``+period_ns`` says,
and brings the part up through the register port after start-up, and again before routing is
configured after every core reset, which returns ``PLL_CONFIG`` to ``12'h111`` (interface,
PLL_CONFIG). The bench tracks the value the part holds from its own writes and from the core
reset pin. The period check expects ``config[7:0] / (config[11:8] + 1)`` times the reference
frequency of that value, within 1% as before, instead of the constants 1/0.85 and 1/0.9 ns; with
a 10 ns reference and ``12'h111`` it gives 1.1765 ns as before. The register checks that
compared ``PLL_CONFIG`` with ``12'h111`` expect the held value. Without the plusarg every run
does what it did: same stimulus, register accesses, checks and printed lines.

New checks
----------

At each bring-up the bench checks the core period over 64 cycles at the held value (850 MHz,
also after every core reset), that the write drops lock and that ``STATUS`` shows the core in
reset on every read without lock, that ``STATUS[2]`` reads 1 once lock returns, that it reads 0
after a write with ``reg_wdata[2]=1``, and the period at ``12'h113``. The core reset run at the
grade judges the period during the reset after four ``ref_clk`` cycles, once the PLL has
the reset value. Each new check fails on one planted fault, listed under ``[[fault]]`` in both
grade configurations and patched into the sources the grade reads (``build/eco1/src``):

==================================  =====================  ==================================================
fault                               run that fails         first failing check
==================================  =====================  ==================================================
``pll_write_dropped``               workload               PLL kept its lock after the write; then the period
                                                           after the bring-up and the run's period check,
                                                           1.1760 ns against 1.0526 ns
``period_rule_850`` (bench)         workload               period after the bring-up, 1.0520 ns against
                                                           1.1765 ns; then the run's period check
``lock_lost_reset_setting_only``    core_reset             ``STATUS[2]`` 0 once lock returned after the
                                                           write, at the bring-up after the core reset
``lock_lost_clear_bit0``            workload               ``STATUS[2]`` 1 after a clear with the PLL locked
``lock_ignored_950``                workload               core out of reset without lock after the write
``pll_config_kept_by_core_reset``   restart                period before the bring-up after a core reset,
                                                           1.0520 ns against 1.1765 ns for ``12'h111``
==================================  =====================  ==================================================

``STATUS[2]`` is already set from power-up at the first bring-up, so a bit that only the write
fails to set shows only at the bring-up after a core reset, once the bench has cleared it. The
last fault also fails the core reset run's period during the reset (1.0520 ns against 1.1765 ns)
and its ``PLL_CONFIG`` check (``113`` against ``111``).

Bench results
-------------

Sign-off's lock, design and bench checks at ``799808e``, with faults for the grade, each run
named by its folder under ``build/signoff``:

========================  ================  ===========================================  ======  ======  ==========  ======
configuration             run               verdict (``--only``)                         bench   faults  cycles      header
========================  ================  ===========================================  ======  ======  ==========  ======
``torus_router_950``      ``tr950.final``   PARTIAL, 4 passed (lock, design, bench,      15/15   6/6     3623        12
                                            faults)                                                      (3008 to
                                                                                                         75541)
``link_port_950``         ``lp950.final``   PARTIAL, 4 passed (lock, design, bench,      15/15   6/6     3623        12
                                            faults)                                                      (3008 to
                                                                                                         75541)
``torus_router``          ``tr.final``      PARTIAL, 3 passed (lock, design, bench)      15/15           3535        12
                                                                                                         (2251 to
                                                                                                         31307)
``link_port``             ``lp.final``      PARTIAL, 3 passed (lock, design, bench)      15/15           3535        12
                                                                                                         (2251 to
                                                                                                         31307)
``torus_router_eco1``     ``eco1.final``    PARTIAL, 3 passed (lock, design, bench)      15/15           3535        12
                                                                                                         (2351 to
                                                                                                         75527)
========================  ================  ===========================================  ======  ======  ==========  ======

Cycles are the workload run's, with the least and most over the 12 runs; the minimum port
throughput is 1.000 flits a cycle in every configuration. At the grade the workload counts 3623
cycles against 3535 at 850 MHz, as its register accesses, paced by the 100 MHz clock, span more
core cycles. ``link_port_950``'s clock item finds the runs applying 1.053 ns and more against
its 1.052 ns, since every run starts at 850 MHz.

The three 850 MHz configurations print the same lines in all 12 runs as at ``9de2bd5`` (the
simulator's closing lines aside), with the same figures and the same clock and reset items. The
grade's bench now starts every test from the bring-up at 950 MHz (crc and poison then set 800
MHz, and the core and management reset runs 900 MHz, as before); its simulated time grows by
0.6% (236.3 against 234.9 us over the 12 runs), and its bench check took 94 to 108 s in four
runs of each level against 86 and 90 s at ``9de2bd5``, on a shared machine where ECO 1's
unchanged bench took 93 s at ``9de2bd5`` and 108 to 110 s here. Not run here: coverage, mutants,
gate-level runs and power.
