# Link port settings of the 950 MHz grade, over the 850 MHz ones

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
