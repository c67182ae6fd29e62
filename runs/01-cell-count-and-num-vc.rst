Cell count at first synthesis and the choice of NUM_VC
======================================================

The first synthesis of the whole RTL (commit ``cafc90c``, NUM_VC 4) gave 13,610 cells for
each ``link_port`` and 38,328 for the top's own logic, 119,988 in all. The partitions came
to about half of their planned 26,000 cells and the top to 2.1 times its planned 18,000.
About 6,800 of the top's cells were inverters behind flops: the kit's scan-capable flops
have only an inverted output, and registers keep their polarity so that equivalence holds.
The allocator alone was about 24,600 cells. Restructuring it (commit ``43d7b91``) brought the
top to 33,591.

NUM_VC was then synthesized at each allowed setting, every other input unchanged. The
partition figures are from commit ``b4dda7f``'s RTL before the partition's reset register
was added (it adds about 140 cells), the top's from commit ``43d7b91``. Placed counts are
estimated from the ratios seen at NUM_VC 4: 15,495 placed for 13,758 synthesized in the
partition (1.13), and 46,303 for 38,173 at the top (1.21).

==========  ================  ===============  ================  =======================
NUM_VC      link_port cells   top cells        all levels        placed, estimated
==========  ================  ===============  ================  =======================
3           13,058            30,754           109,102           126,000
4           13,614            33,591           115,275           133,000
5           14,212            36,457           121,729           141,000
6           14,770            39,483           128,103           148,000
==========  ================  ===============  ================  =======================

No setting comes near 174,000 placed cells: the nearest, NUM_VC 6, is about 15% short. NUM_VC
5 and 6 also put the top's own logic over the 36,000 cells that its limits name as a
ceiling. NUM_VC therefore stays at 4, the largest setting within that ceiling, and the
design is about 23% below the planned 174,000 cells. No logic was added to reach a size.

The partition holds its four register files, its linked-list and descriptor stores in
flops and its CRC logic in fewer cells than planned. The top exceeds its plan by the
allocator's per-VC state (26 input VCs, each with four descriptors, two registered
requests and a flit count) and the crossbar's and host ports' wide registers.

Synthesis estimated the 1,176 ps clock met at every setting, with 1 to 8 ps to spare by
its own layout estimate. The SLVT share was 5.1% in the partition and 3.9% at the top.
