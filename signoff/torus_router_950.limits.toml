# torus_router_950: the router's top level in its 950 MHz speed grade, with six link_port_950
# partitions and the PLL
kind = "block"
kit = "asap7"

# ceiling on the synthesized size of the top's own logic: twice the planned 18,000 cells
cells = 36000

[limits]
# the top's 2% share of the 3% static drop per core rail; the PLL's VDDA has its own 1% limit
ir_drop_pct = 2.0

[routing]
# the top routes to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the PLL's analog supply, 4 mA at 0.7 V
macro_mw.core_pll = 2.8

# core clock from the PLL, 950 MHz (PLL_CONFIG 12'h113), rounded down to 1.052 ns, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.040]

# management clock, the PLL's 100 MHz reference
[[timing.clock]]
name = "clk_mgmt"
modes = ["func"]
period_ns = 10.0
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

# link ports, PHY adapters at the die edge; their delays are the adapters' own and do not scale
# with the clock
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# host ports, the host-interface block in the notch
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# register port on the management clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# one flit per cycle on every port in each direction, from the sustained workload
[[goal]]
figure = "bench_port_flits_per_cycle_min"
min = 1.0

# a head flit crosses the router in at most 13 cycles without contention
[[goal]]
figure = "bench_header_cycles_max"
max = 13
