# link_port_950: the link-port partition of the 950 MHz grade, tested where it stands in the
# router
include = "signoff/link_port_950.limits.toml"
design = "designs/link_port_950.json"

# the workload at the grade's core clock: with ref_clk at 10 ns the bench brings the part up as
# software does, locked at the reset configuration and then at 12'h113, 19/2 times ref_clk, 1.052 ns
[power]
workload = "+test=workload +pll_config=113"

[files]
synth = "build/grade_950/link_port/1_synth.v"
def = "build/grade_950/link_port/6_final.def"
gds = "build/grade_950/link_port/6_final.gds"

# functional mode, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/link_port_950_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/link_port_950_scan.sdc"]

# the kit's register files, with the project's models in place of the kit's
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# the PLL, only in the router around the partition
[[macro]]
name = "core_pll"
lef = "views/core_pll/core_pll.lef"
lib = { slow = "views/core_pll/core_pll_ss.lib", typical = "views/core_pll/core_pll_tt.lib", fast = "views/core_pll/core_pll_ff.lib" }
model = ["models/core_pll.sv"]

# Functional budgets of each port group, as the grade's constraints give them
[[timing.port]]
name = "link_in_*"
modes = ["func"]
input_ns = [0.000, 0.810]
output_ns = [0.000, 0.810]
load_ff = 10

[[timing.port]]
name = "link_out_*"
modes = ["func"]
input_ns = [-0.020, 0.730]
output_ns = [-0.020, 0.730]
load_ff = 10

[[timing.port]]
name = "xbar_in_*"
modes = ["func"]
input_ns = [0.020, 0.610]
output_ns = [0.020, 0.610]
load_ff = 5

[[timing.port]]
name = "xbar_out_*"
modes = ["func"]
input_ns = [-0.040, 0.510]
output_ns = [-0.040, 0.510]
load_ff = 5

[[timing.port]]
name = "sa_grant_*"
modes = ["func"]
input_ns = [0.030, 0.390]
output_ns = [0.030, 0.390]
load_ff = 5

[[timing.port]]
name = "sa_desc_*"
modes = ["func"]
input_ns = [-0.010, 0.850]
output_ns = [-0.010, 0.850]
load_ff = 5

[[timing.port]]
name = "sa_flit_*"
modes = ["func"]
input_ns = [-0.010, 0.850]
output_ns = [-0.010, 0.850]
load_ff = 5

[[timing.port]]
name = "cr_congestion*"
modes = ["func"]
input_ns = [0.060, 0.790]
output_ns = [0.060, 0.790]
load_ff = 5

[[timing.port]]
name = "cr_count*"
modes = ["func"]
input_ns = [-0.040, 0.300]
output_ns = [-0.040, 0.300]
load_ff = 5

[[timing.port]]
name = "cr_link_up"
modes = ["func"]
input_ns = [-0.040, 0.300]
output_ns = [-0.040, 0.300]
load_ff = 5

[[timing.port]]
name = "cr_tx_release*"
modes = ["func"]
input_ns = [-0.040, 0.300]
output_ns = [-0.040, 0.300]
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.050, 0.780]
output_ns = [0.050, 0.780]
load_ff = 5

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.010, 0.630]
output_ns = [0.010, 0.630]
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.090, 0.670]
output_ns = [0.090, 0.670]
load_ff = 5

# In shift the groups that the top reaches later than the partition's mean keep their
# functional earliest delays, with 70% of the shift period as the latest
[[timing.port]]
name = "xbar_in_*"
modes = ["scan"]
input_ns = [0.020, 7.000]
output_ns = [0.020, 7.000]
load_ff = 5

[[timing.port]]
name = "sa_grant_*"
modes = ["scan"]
input_ns = [0.030, 7.000]
output_ns = [0.030, 7.000]
load_ff = 5

[[timing.port]]
name = "cr_congestion*"
modes = ["scan"]
input_ns = [0.060, 7.000]
output_ns = [0.060, 7.000]
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["scan"]
input_ns = [0.050, 7.000]
output_ns = [0.050, 7.000]
load_ff = 5

[[timing.port]]
name = "stat_*"
modes = ["scan"]
input_ns = [0.010, 7.000]
output_ns = [0.010, 7.000]
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["scan"]
input_ns = [0.090, 7.000]
output_ns = [0.090, 7.000]
load_ff = 5

# chain outputs in shift: the lockup latch launches them half a period late
[[timing.port]]
name = "scan_out*"
modes = ["scan"]
output_pct = [0, 40]
input_pct = [0, 70]
load_ff = 5
driver = "BUFx4_ASAP7_75t_R"

# scan and test ports, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains, which the RTL only declares"

# test_mode reaches the partition for its scan ports; nothing inside reads it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition declares test_mode beside its scan ports, and no logic inside needs it"

# each scan chain ends in a lockup latch, so that the next partition's chain takes the bit
# half a period later whatever the skew between the two trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the scan chain outputs, open while the clock is low"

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
