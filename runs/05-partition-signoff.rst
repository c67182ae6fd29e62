Partition sign-off run
======================

The first whole sign-off run of ``link_port`` (RTL of commit ``ea5c894`` with the RTL
assertions armed at reset, layout from the flow in the working tree at that time, recorded
in ``runs/signoff.csv``) passed 25 checks and failed two::

    FAIL  structure    6 of 7 items passed
            fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload,period_ns=10: fails from ones: BENCH FAIL, after:
            ERROR 0.000 ns cycle 0: register port raised reg_ack with no request
    SIGNOFF FAIL link_port (not signed off): 25 passed; failed: gatesim, structure

The latches are the lockup latches at the chain outputs; they are now listed under
``[[allow]]`` with their reason. Every gate-level run passed from the three random starts
and failed only from the all-ones start, on a bench monitor that judged ``reg_ack`` at 0 ns,
before the management reset had acted. The monitor now waits for two reference-clock edges
in reset. An earlier run had also shown the allocator's FIFO-space assertion firing 16 ns in
from random states; the RTL's assertions now start once their module's reset has been applied.

=======================================  =========================  ====================
figure                                   measured                   limit
=======================================  =========================  ====================
setup slack, func, SS / TT / FF          +55 / +137 / +184 ps       0 ps
hold slack, func, SS / TT / FF           +17.7 / +13.3 / +7.6 ps    0 ps
setup slack, scan, SS                    +713 ps                    0 ps
clock latency at SS, skew, slew at TT    237 ps, 20 ps, 30 ps       slew 60 ps
static IR drop                           6.4 mV, 0.91%              1%
power on the workload                    31.0 mW, SRAMs 25.2 mW
router violations, DRC markers           0, 0                       0
line and branch coverage                 99.1%, 98.7%               90%
mutants caught, control mutants          93.3%, 100%                85%, 70%
placed cells, utilization                19,647, 65.5%              52% at the outline
=======================================  =========================  ====================

The utilization that the outline was sized for is 52% of the synthesized cells and
SRAMs; the figure above counts scan flops, the tree, repair buffers, taps and fill cells too.
The IR drop rests on the kit's typical-only register-file views and the specification's
SRAM power estimates, so it is an estimate. Hold at FF has 7.6 ps, and blocks lose 4 to 6 ps
of hold in flat timing, which has not been run yet.

A second whole run on commit ``bd9b49c`` (the same layout, with the latches allowed and the
bench monitor corrected) passed every check::

    PASS  gatesim      24 of 24 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS link_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal the first run's, so ``runs/signoff.csv`` was not rewritten. The partition
is signed off at its own level. The top, which holds the six copies, is not.

The partition's whole run was repeated with the bench that tests the models' counterexamples
and leaves the link partner's checks idle while the router is in reset (commit ``e52ded4``,
the same layout and views). It passed again, 28 checks, with the same timing and IR figures;
coverage rose to 99.4% of lines and 99.1% of branches, and every mutant was caught (100%, and
100% in control).
