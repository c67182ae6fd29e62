# Forwarded clock case

create_clock -name clk_core -period 1176 [get_pins u_pll/clk_out]

# forwarded clocks, as in the functional constraints
foreach port [list clk_core_host {*}[lmap link {xp xn yp yn zp zn} {string cat clk_core_link_ $link}]] {
  create_generated_clock -name $port -source [get_pins u_pll/clk_out] -master_clock clk_core -divide_by 1 [get_ports $port]
}

# host interface
set_input_delay 470 -clock clk_core [get_ports host_in]
set_output_delay 470 -clock clk_core [get_ports host_out]
set_load 10 [all_outputs]
