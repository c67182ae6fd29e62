// Forwarded clock case

module torus_router (
  input  host_in,
  output host_out,
  output clk_core_host,
  output clk_core_link_xp,
  output clk_core_link_xn,
  output clk_core_link_yp,
  output clk_core_link_yn,
  output clk_core_link_zp,
  output clk_core_link_zn
);

  wire clk_pll;
  wire clk_core;
  wire clk_leaf;
  wire host_data;
  wire host_data_n;

  // core clock root
  core_pll u_pll (.clk_out(clk_pll));
  BUFx4_ASAP7_75t_R u_root (.A(clk_pll), .Y(clk_core));

  // host registers behind a leaf buffer
  BUFx4_ASAP7_75t_R u_leaf (.A(clk_core), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R u_host_in (.CLK(clk_leaf), .D(host_in), .QN(host_data_n));
  INVx2_ASAP7_75t_R u_host_invert (.A(host_data_n), .Y(host_data));
  DFFHQNx1_ASAP7_75t_R u_host_out (.CLK(clk_leaf), .D(host_data), .QN(host_out));

  // partitions
  link_port u_port_xp (.clk(clk_core));
  link_port u_port_xn (.clk(clk_core));
  link_port u_port_yp (.clk(clk_core));
  link_port u_port_yn (.clk(clk_core));
  link_port u_port_zp (.clk(clk_core));
  link_port u_port_zn (.clk(clk_core));

  // forwarded clocks
  BUFx4_ASAP7_75t_R u_forward_host (.A(clk_core), .Y(clk_core_host));
  BUFx4_ASAP7_75t_R u_forward_xp (.A(clk_core), .Y(clk_core_link_xp));
  BUFx4_ASAP7_75t_R u_forward_xn (.A(clk_core), .Y(clk_core_link_xn));
  BUFx4_ASAP7_75t_R u_forward_yp (.A(clk_core), .Y(clk_core_link_yp));
  BUFx4_ASAP7_75t_R u_forward_yn (.A(clk_core), .Y(clk_core_link_yn));
  BUFx4_ASAP7_75t_R u_forward_zp (.A(clk_core), .Y(clk_core_link_zp));
  BUFx4_ASAP7_75t_R u_forward_zn (.A(clk_core), .Y(clk_core_link_zn));

endmodule
