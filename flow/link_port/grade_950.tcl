# Link port settings of the 950 MHz grade, over the 850 MHz ones

# clock tree
# From the libraries' cells the tree builder made the grade's tree 7 levels deep, 406 buffers,
# its registers 250.6 to 309.4 ps after the pin at SS on the placed partition, against 6 levels
# and 200.6 to 242.9 ps routed at 850 MHz. The top, whose taps aim for the 850 MHz partition's
# insertion, then missed its insertion limit. Built of the three strongest RVT buffers, the same
# placement gave 5 levels, 342 buffers and 199.4 to 262.7 ps, and routed, sign-off read +4.3 ps
# of setup and +6.9 ps of hold, both on the link inputs. The same three in SLVT gave 144.0 to
# 188.8 ps, but their branches shrink less from SS to FF than those behind the RVT clock gates,
# and routed, the link inputs missed setup at sign-off by 1.9 ps (link_in_fwd[32]) behind hold
# cells that the router, timing them from one register near the mean at both corners, had added.
set clock_tree_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# timing ECO on the routed partition
# With two corners loaded, the constraints count the port budgets from one register near the
# mean arrival at both, which came out up to 7 ps after the mean at SS on the grade's routed
# partitions. Sign-off, one corner a session, then read setup on the link inputs up to 7 ps
# worse than the router, so the ECO repairs setup to a margin of 10 ps.
set eco_setup_margin 10

# spare cells
# ECO 1 took 29 inverters from 13 groups, six of them other gates with their inputs joined, and
# its usual form, old | (x & event), is one AO21. Each group holds four inverters and an AO21x2
# in place of the AOI22 (specification, Spare cells).
set spare_cells {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO21x2_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}

# power grid
# The partition's worst static drop lies at the SRAMs' supply pins, not in the rows: 0.91% at
# the 64x64 register files against 0.25% at the worst cell (release 2.2's sign-off run). An
# SRAM, 8.36 um wide, meets one or two of the core's M5 straps on the 5.4 um pitch, so at the
# grade's 11.8% more current the drop would pass 1%. The SRAMs' own grid adds M5 straps at a
# third of that pitch, joined to their M4 pins and to the M6 straps above.
set sram_m5_strap {-width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3}
# The SRAMs' grid ends inside the rows' halo, so that the first rail beside an SRAM keeps the
# core's vias.
set sram_grid_halo 1.2
