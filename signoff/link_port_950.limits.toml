# link_port_950: the link-port partition in the router's 950 MHz speed grade
kind = "block"
kit = "asap7"

# ceiling on the synthesized size: twice the planned 26,000 cells
cells = 52000

[limits]
# the 3% static drop per core rail is shared: 1% inside the partition, 2% at the top
ir_drop_pct = 1.0

[routing]
# partitions route to M6; M7 belongs to the top, M8 and M9 to the top's grid
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the specification's SRAM estimates at 850 MHz (2.0 and 1.2 mW), scaled with the access rate to 950 MHz
macro_mw.fakeregfile_128x64 = 2.235
macro_mw.fakeregfile_64x64 = 1.341

# core clock, 950 MHz (PLL_CONFIG 12'h113), rounded down to 1.052 ns, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.040]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk_scan"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# every other clock keeps the same uncertainty
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.040]

# the speed grade keeps the partition outline fixed at RTL freeze: 58.32 x 116.64 um
[[goal]]
figure = "die_area_um2"
min = 6802.0
max = 6803.0
