# torus_router_950: the router's top of the 950 MHz grade, from the same RTL as the 850 MHz
# grade's top, in its floorplan
include = "signoff/torus_router_950.limits.toml"
design = "designs/torus_router_950.json"

# The constraint audit walks each of the top's 3,114 ports in every mode, and at the default
# patience of 3 it was stopped after 60 minutes, early in its second pass over them.
patience = 10

# where the partition's views are read from
[vars]
partition_views = "build/grade_950/link_port/views"

# the workload at the grade's core clock: with ref_clk at 10 ns the bench brings the part up as
# software does, locked at the reset configuration and then at 12'h113, 19/2 times ref_clk, 1.052 ns
[power]
workload = "+test=workload +pll_config=113"

[files]
synth = "build/grade_950/torus_router/1_synth.v"
def = "build/grade_950/torus_router/6_final.def"
gds = "build/grade_950/torus_router/6_final.gds"

# functional mode, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/torus_router_950_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/torus_router_scan.sdc"]

# the kit's register files inside the partitions, with the project's models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# the PLL black box
[[macro]]
name = "core_pll"
lef = "views/core_pll/core_pll.lef"
lib = { slow = "views/core_pll/core_pll_ss.lib", typical = "views/core_pll/core_pll_tt.lib", fast = "views/core_pll/core_pll_ff.lib" }
model = ["models/core_pll.sv"]

# the hardened partition, by the views of its own layout
[[macro]]
name = "link_port"
lef = "$partition_views/link_port.lef"
gds = "build/grade_950/link_port/6_final.gds"
report = "build/signoff/link_port_950/report.json"
lib = { slow = "$partition_views/link_port_SS.lib", typical = "$partition_views/link_port_TT.lib", fast = "$partition_views/link_port_FF.lib" }

# chain outputs in shift: the last partition's lockup latch launches them half a period late
[[timing.port]]
name = "scan_out*"
modes = ["scan"]
input_pct = [0, 50]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports and shift ports that the locked limits leave open: half the period outside
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port handshake, four-phase with two-flop synchronizers each way
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.bridge_request", "u_core_regs.acknowledge"]
reason = "four-phase request and acknowledge between clk_mgmt and clk_core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.bridge_write", "u_reg_port.bridge_address", "u_reg_port.bridge_wdata", "u_core_regs.read_data"]
reason = "address, data and read data are held while the synchronized request or acknowledge is up"

# asynchronous resets in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter each domain through a reset synchronizer"

# Loss of PLL lock resets the core domain like its pin does.
[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_lock_sync.sync_out"]
modes = ["func"]
reason = "the synchronized lock joins the core reset pin ahead of the core reset synchronizer"

# scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, "u_port_xp/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains through the top's own segments into the first partition, whose scan inputs the RTL wires straight from the scan_in ports; with the scan enable low no partition reads them, as its own equivalence run shows"

# the top's scan lanes end in lockup latches where a chain passes from the management clock to
# the core clock and from the top to the first partition
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan lanes of different clocks and before each partition, open while the clock is low"

# register write data above the widest writable field
[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies in bits 14, 15 or 22 to 31 (interface, register map), so no register takes them"

# faults the bench's bring-up must catch
[[fault]]
patch = "tests/faults/pll_write_dropped.patch"
fails = "bench:run/test=workload,pll_config=113"

[[fault]]
patch = "tests/faults/period_rule_850.patch"
fails = "bench:run/test=workload,pll_config=113"

# STATUS[2] is set from power-up at the first bring-up, and only the bring-up after the core
# reset, with the bit cleared, shows whether the write sets it
[[fault]]
patch = "tests/faults/lock_lost_reset_setting_only.patch"
fails = "bench:run/test=core_reset,pll_config=113"

[[fault]]
patch = "tests/faults/lock_ignored_950.patch"
fails = "bench:run/test=workload,pll_config=113"

[[fault]]
patch = "tests/faults/lock_lost_clear_bit0.patch"
fails = "bench:run/test=workload,pll_config=113"

# after a core reset the bench checks the 850 MHz period of the reset configuration before it
# writes the grade's setting again
[[fault]]
patch = "tests/faults/pll_config_kept_by_core_reset.patch"
fails = "bench:run/test=restart,pll_config=113"
