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
