# Top settings of the 950 MHz grade, over the 850 MHz ones

# clock tree
# Below the trunk the top's own tree is nearly all cell delay, which shrinks more from SS to FF
# than the partitions' branches, whose long wires keep theirs. Built of RVT cells at 1052 ps,
# the partitions' registers came 8 ps after the top's mean at SS but 51 ps after it at FF, and
# the link inputs, timed from that mean, missed hold at FF by 31.5 ps with no setup left at SS
# for a hold buffer. SLVT cells shrink less (BUFx2 is 1.67 times slower at SS than at FF, RVT
# 1.90), so the top's own tree and its root delay are built of them.
set clock_tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set root_delay_cell BUFx4_ASAP7_75t_SL
set root_delay_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Routed, the management registers came out 18.0 and 27.6 ps earlier against the core registers'
# mean in scan than the estimate that their test path is delayed on (the grade's tops of release
# 4.0's run and of its mended partition; 33.5 ps at 850 MHz), and missed the scan balance by 1.1
# and 8.5 ps. The test path aims 30 ps later.
set management_route_bias 30.0

# The grade's partition tree of RVT cells puts its registers 198.6 to 201.7 ps after its clock
# pin at SS on the top's placement, where the taps were aimed for 220 ps. The partitions'
# registers then came early against the top's own, and in flat timing at FF the mean over both
# levels' registers, from which the host inputs are budgeted, lay 19.7 ps before the top's own
# registers; the host inputs missed hold by 8.8 ps (release 4.1's run). The taps aim at 200 ps.
set partition_insertion 200.0

# spare cells
# ECO 1 took 29 inverters from 13 groups, six of them other gates with their inputs joined, and
# its usual form, old | (x & event), is one AO21. Each group holds four inverters and an AO21x2
# in place of the AOI22, and the arm's register blocks, where ECO 1's changes lay and its spares
# reached up to 69.6 um, take groups at half the pitch (specification, Spare cells).
set spare_cells {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO21x2_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set spare_dense_modules {u_reg_port u_core_regs u_clock_reset}
set spare_dense_pitch 11.25

# placement
# The crossbar's words cross the hub along its south edge, and at each M5 strap the grid's via
# stacks to the rails leave an edge there about 20 of its 26 tracks. The grade's first top ended
# global routing 253 tracks over, 243 of them above u_port_yp and u_port_yn. A partial blockage
# holds the hub's south 21 um over these two to 40% while the cells are spread, so that the
# crossbar moves north, where the tracks are a third used. Over the hub's whole width it crowded
# the north edge, and four host inputs of u_inject0 missed setup behind hold buffers.
set hub_south_blockage {{u_port_yp u_port_yn} 21.0 40}

# power grid
# The partitions draw 11.8% more current at 950 MHz, nearly all of it down M7 to their M6 pins,
# so the top's static drop, 1.81% at 850 MHz, would reach about 2.02% against its 2% share.
# M7 straps of 0.8 um once read 0.40% but break the width rule (M7.W.2, at most 0.64 um), so
# they are 0.64 um wide, on the same centres.
set m7_strap {-width 0.64 -spacing 2.06 -pitch 5.4 -offset 2.08}

# timing ECO on the routed top
# On the grade's routed tops the link inputs kept 1 to 8 ps of setup at SS while their hold at
# FF stood 20 ps over the margin, where the estimate of the global routes had asked for more
# hold delay than the routed wires need. The ECO repairs setup to a margin of 10 ps, which can
# take such padding out again, and keeps the full 10 ps of hold. Flat timing of both levels
# counts the port budgets from the mean over both levels' registers, 17 ps before the top's own
# at FF, and read the chain inputs' hold in shift 2 to 2.4 ps short where the ECO had kept 5
# and 10 ps, so the ECO holds those inputs 20 ps earlier than the constraints do.
set eco_setup_margin 10
set eco_hold_margin 10
set eco_scan_input_early 20
# Aimed at 200 ps of partition insertion, the host input host_out1_ready into
# u_receive1.fifo_count[3] came out of the ECO with +0.29 ps of setup at SS against its margin
# of 10 ps, after hold padding, and missed setup with crosstalk by 0.9 ps; its hold at FF has
# about 8 ps to spare. A second setup pass after the hold repair, sizing cells and removing no
# buffer, resized three cells and brought it to +10.7 ps in the ECO's timing, +9.6 ps with
# crosstalk, with crosstalk hold at FF at +6.6 ps.
set eco_setup_after_hold 1
