// Torus router top level

module torus_router
  import router_pkg::*;
(
  input  logic               ref_clk,
  input  logic               core_rst_n,
  input  logic               mgmt_rst_n,

  // links
  input  logic [FWD_W-1:0]   link_xp_in_fwd,
  input  logic [REV_W-1:0]   link_xp_in_rev,
  output logic [FWD_W-1:0]   link_xp_out_fwd,
  output logic [REV_W-1:0]   link_xp_out_rev,
  output logic               clk_core_link_xp,
  input  logic [FWD_W-1:0]   link_xn_in_fwd,
  input  logic [REV_W-1:0]   link_xn_in_rev,
  output logic [FWD_W-1:0]   link_xn_out_fwd,
  output logic [REV_W-1:0]   link_xn_out_rev,
  output logic               clk_core_link_xn,
  input  logic [FWD_W-1:0]   link_yp_in_fwd,
  input  logic [REV_W-1:0]   link_yp_in_rev,
  output logic [FWD_W-1:0]   link_yp_out_fwd,
  output logic [REV_W-1:0]   link_yp_out_rev,
  output logic               clk_core_link_yp,
  input  logic [FWD_W-1:0]   link_yn_in_fwd,
  input  logic [REV_W-1:0]   link_yn_in_rev,
  output logic [FWD_W-1:0]   link_yn_out_fwd,
  output logic [REV_W-1:0]   link_yn_out_rev,
  output logic               clk_core_link_yn,
  input  logic [FWD_W-1:0]   link_zp_in_fwd,
  input  logic [REV_W-1:0]   link_zp_in_rev,
  output logic [FWD_W-1:0]   link_zp_out_fwd,
  output logic [REV_W-1:0]   link_zp_out_rev,
  output logic               clk_core_link_zp,
  input  logic [FWD_W-1:0]   link_zn_in_fwd,
  input  logic [REV_W-1:0]   link_zn_in_rev,
  output logic [FWD_W-1:0]   link_zn_out_fwd,
  output logic [REV_W-1:0]   link_zn_out_rev,
  output logic               clk_core_link_zn,

  // host
  output logic               clk_core_host,
  input  logic               host_in0_valid,
  input  logic [FLIT_W-1:0]  host_in0_data,
  output logic               host_in0_ready,
  input  logic               host_in1_valid,
  input  logic [FLIT_W-1:0]  host_in1_data,
  output logic               host_in1_ready,
  output logic               host_out0_valid,
  output logic [FLIT_W-1:0]  host_out0_data,
  output logic               host_out0_head,
  output logic               host_out0_tail,
  output logic               host_out0_error,
  input  logic               host_out0_ready,
  output logic               host_out1_valid,
  output logic [FLIT_W-1:0]  host_out1_data,
  output logic               host_out1_head,
  output logic               host_out1_tail,
  output logic               host_out1_error,
  input  logic               host_out1_ready,

  // registers
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  output logic               reg_error,

  // test
  input  logic [7:0]         scan_in,
  input  logic               scan_en,
  input  logic               test_mode,
  output logic [7:0]         scan_out
);

  localparam int COUNT_BITS = COUNT_W * NUM_VC;

  // clocks and resets
  logic                                clk_core;
  logic                                clk_mgmt;
  logic                                pll_clock;
  logic                                pll_lock;
  logic [11:0]                         pll_config;
  logic                                mgmt_rst_sync_n;
  logic                                pll_rst_sync_n;
  logic                                pll_locked;
  logic                                core_running;
  logic                                core_rst_sync_n;
  logic                                mgmt_running;
  logic [NUM_LINKS-1:0]                port_rst_n;
  logic                                top_rst_n;
  logic [NUM_LINKS-1:0]                clk_core_link;

  // register bridge
  logic                                core_request;
  logic                                core_write;
  logic [7:0]                          core_address;
  logic [31:0]                         core_wdata;
  logic                                core_acknowledge;
  logic [31:0]                         core_read_data;
  logic                                cfg_route_enable;
  logic [3*COORD_W-1:0]                cfg_coord;
  logic [3*COORD_W-1:0]                cfg_ring_size;
  logic [3*COORD_W-1:0]                cfg_dateline;
  logic [TIMEOUT_W-1:0]                cfg_replay_timeout;

  // link pins by port number
  logic [FWD_W-1:0]                    link_in_fwd [NUM_LINKS];
  logic [REV_W-1:0]                    link_in_rev [NUM_LINKS];
  logic [FWD_W-1:0]                    link_out_fwd [NUM_LINKS];
  logic [REV_W-1:0]                    link_out_rev [NUM_LINKS];

  // allocator requests, input i at [i*W +: W]
  logic [NUM_PORTS-1:0]                desc_valid;
  logic [NUM_PORTS*VC_W-1:0]           desc_vc;
  logic [NUM_PORTS*LENGTH_W-1:0]       desc_length;
  logic [NUM_PORTS-1:0]                desc_local;
  logic [NUM_PORTS-1:0]                desc_receive_select;
  logic [NUM_PORTS-1:0]                desc_adaptive_valid;
  logic [NUM_PORTS*PORT_W-1:0]         desc_adaptive_port;
  logic [NUM_PORTS*PORT_W-1:0]         desc_escape_port;
  logic [NUM_PORTS-1:0]                desc_escape_class;
  logic [NUM_PORTS-1:0]                flit_valid;
  logic [NUM_PORTS*VC_W-1:0]           flit_vc;
  logic [NUM_PORTS-1:0]                grant_valid;
  logic [NUM_PORTS*VC_W-1:0]           grant_vc;
  logic [NUM_PORTS-1:0]                select_valid;
  logic [NUM_PORTS*PORT_W-1:0]         select_input;
  logic [NUM_PORTS*VC_W-1:0]           select_vc;
  logic [NUM_LINKS*8-1:0]              free_adaptive;

  // credits
  logic [NUM_LINKS*COUNT_BITS-1:0]     cr_count;
  logic [NUM_LINKS-1:0]                cr_count_valid;
  logic [NUM_LINKS-1:0]                cr_count_restart;
  logic [NUM_LINKS-1:0]                cr_link_up;
  logic [NUM_LINKS*7-1:0]              cr_tx_release;
  logic [NUM_LINKS*COUNT_BITS-1:0]     link_count;
  logic [NUM_LINKS-1:0]                link_count_valid;
  logic [NUM_LINKS-1:0]                link_count_restart;
  logic [NUM_LINKS-1:0]                link_up;
  logic [NUM_LINKS*7-1:0]              tx_release;
  logic [NUM_LINKS*CONGESTION_W-1:0]   congestion;
  logic [1:0]                          receive_release;

  // crossbar
  logic [NUM_PORTS-1:0]                xbar_in_valid;
  logic [NUM_PORTS*FLIT_W-1:0]         xbar_in_data;
  logic [NUM_PORTS-1:0]                xbar_in_head;
  logic [NUM_PORTS-1:0]                xbar_in_tail;
  logic [NUM_PORTS-1:0]                xbar_in_poison;
  logic [NUM_PORTS-1:0]                xbar_out_valid;
  logic [NUM_PORTS*FLIT_W-1:0]         xbar_out_data;
  logic [NUM_PORTS-1:0]                xbar_out_head;
  logic [NUM_PORTS-1:0]                xbar_out_tail;
  logic [NUM_PORTS-1:0]                xbar_out_poison;
  // The reception ports have no VCs, so their VC bits go unused.
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_PORTS*VC_W-1:0]           xbar_out_vc;
  // verilator lint_on UNUSEDSIGNAL

  // status and scan
  logic [NUM_LINKS-1:0]                stat_crc_error;
  logic [NUM_LINKS-1:0]                stat_replay;
  logic [1:0]                          receive_poison;
  logic [7:0]                          scan_chain [NUM_LINKS+1];

  // PLL
  core_pll u_pll (
    .ref_clk  (ref_clk),
    .setting  (pll_config),
    .clk_out  (pll_clock),
    .lock     (pll_lock)
  );

  // Clocks and resets
  clock_reset u_clock_reset (
    .ref_clk         (ref_clk),
    .pll_clock       (pll_clock),
    .pll_lock        (pll_lock),
    .core_rst_n      (core_rst_n),
    .mgmt_rst_n      (mgmt_rst_n),
    .test_mode       (test_mode),
    .clk_core        (clk_core),
    .clk_mgmt        (clk_mgmt),
    .clk_core_host   (clk_core_host),
    .clk_core_link   (clk_core_link),
    .mgmt_rst_sync_n (mgmt_rst_sync_n),
    .pll_rst_sync_n  (pll_rst_sync_n),
    .pll_locked      (pll_locked),
    .core_running    (core_running),
    .core_rst_sync_n (core_rst_sync_n),
    .mgmt_running    (mgmt_running),
    .port_rst_n      (port_rst_n),
    .top_rst_n       (top_rst_n)
  );

  assign clk_core_link_xp = clk_core_link[0];
  assign clk_core_link_xn = clk_core_link[1];
  assign clk_core_link_yp = clk_core_link[2];
  assign clk_core_link_yn = clk_core_link[3];
  assign clk_core_link_zp = clk_core_link[4];
  assign clk_core_link_zn = clk_core_link[5];

  // Register port
  reg_port u_reg_port (
    .clk              (clk_mgmt),
    .rst_n            (mgmt_rst_sync_n),
    .pll_rst_n        (pll_rst_sync_n),
    .pll_locked       (pll_locked),
    .core_running     (core_running),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_sync_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .pll_config       (pll_config),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_wdata       (core_wdata),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  core_regs u_core_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_sync_n),
    .mgmt_running       (mgmt_running),
    .request            (core_request),
    .request_write      (core_write),
    .request_address    (core_address),
    .request_wdata      (core_wdata),
    .acknowledge        (core_acknowledge),
    .read_data          (core_read_data),
    .stat_crc_error     (stat_crc_error),
    .stat_replay        (stat_replay),
    .receive_poison     (receive_poison),
    .cfg_route_enable   (cfg_route_enable),
    .cfg_coord          (cfg_coord),
    .cfg_ring_size      (cfg_ring_size),
    .cfg_dateline       (cfg_dateline),
    .cfg_replay_timeout (cfg_replay_timeout)
  );

  // Link pins by port number
  assign link_in_fwd[0] = link_xp_in_fwd;
  assign link_in_rev[0] = link_xp_in_rev;
  assign link_xp_out_fwd = link_out_fwd[0];
  assign link_xp_out_rev = link_out_rev[0];
  assign link_in_fwd[1] = link_xn_in_fwd;
  assign link_in_rev[1] = link_xn_in_rev;
  assign link_xn_out_fwd = link_out_fwd[1];
  assign link_xn_out_rev = link_out_rev[1];
  assign link_in_fwd[2] = link_yp_in_fwd;
  assign link_in_rev[2] = link_yp_in_rev;
  assign link_yp_out_fwd = link_out_fwd[2];
  assign link_yp_out_rev = link_out_rev[2];
  assign link_in_fwd[3] = link_yn_in_fwd;
  assign link_in_rev[3] = link_yn_in_rev;
  assign link_yn_out_fwd = link_out_fwd[3];
  assign link_yn_out_rev = link_out_rev[3];
  assign link_in_fwd[4] = link_zp_in_fwd;
  assign link_in_rev[4] = link_zp_in_rev;
  assign link_zp_out_fwd = link_out_fwd[4];
  assign link_zp_out_rev = link_out_rev[4];
  assign link_in_fwd[5] = link_zn_in_fwd;
  assign link_in_rev[5] = link_zn_in_rev;
  assign link_zn_out_fwd = link_out_fwd[5];
  assign link_zn_out_rev = link_out_rev[5];

  // Chain scan through the partitions in bar order
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[NUM_LINKS];

  link_port u_port_xp (
    .clk                    (clk_core),
    .rst_n                  (port_rst_n[0]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[0]),
    .scan_out               (scan_chain[1]),
    .link_in_fwd            (link_in_fwd[0]),
    .link_in_rev            (link_in_rev[0]),
    .link_out_fwd           (link_out_fwd[0]),
    .link_out_rev           (link_out_rev[0]),
    .xbar_out_valid         (xbar_in_valid[0]),
    .xbar_out_data          (xbar_in_data[0*FLIT_W +: FLIT_W]),
    .xbar_out_head          (xbar_in_head[0]),
    .xbar_out_tail          (xbar_in_tail[0]),
    .xbar_out_poison        (xbar_in_poison[0]),
    .xbar_in_valid          (xbar_out_valid[0]),
    .xbar_in_data           (xbar_out_data[0*FLIT_W +: FLIT_W]),
    .xbar_in_head           (xbar_out_head[0]),
    .xbar_in_tail           (xbar_out_tail[0]),
    .xbar_in_vc             (xbar_out_vc[0*VC_W +: VC_W]),
    .xbar_in_poison         (xbar_out_poison[0]),
    .sa_desc_valid          (desc_valid[0]),
    .sa_desc_vc             (desc_vc[0*VC_W +: VC_W]),
    .sa_desc_length         (desc_length[0*LENGTH_W +: LENGTH_W]),
    .sa_desc_local          (desc_local[0]),
    .sa_desc_receive_select (desc_receive_select[0]),
    .sa_desc_adaptive_valid (desc_adaptive_valid[0]),
    .sa_desc_adaptive_port  (desc_adaptive_port[0*PORT_W +: PORT_W]),
    .sa_desc_escape_port    (desc_escape_port[0*PORT_W +: PORT_W]),
    .sa_desc_escape_class   (desc_escape_class[0]),
    .sa_flit_valid          (flit_valid[0]),
    .sa_flit_vc             (flit_vc[0*VC_W +: VC_W]),
    .sa_grant_valid         (grant_valid[0]),
    .sa_grant_vc            (grant_vc[0*VC_W +: VC_W]),
    .cr_count               (cr_count[0*COUNT_BITS +: COUNT_BITS]),
    .cr_count_valid         (cr_count_valid[0]),
    .cr_count_restart       (cr_count_restart[0]),
    .cr_link_up             (cr_link_up[0]),
    .cr_tx_release          (cr_tx_release[0*7 +: 7]),
    .cr_congestion          (congestion),
    .cfg_port_id            (PORT_W'(0)),
    .cfg_coord              (cfg_coord),
    .cfg_ring_size          (cfg_ring_size),
    .cfg_dateline           (cfg_dateline),
    .cfg_route_enable       (cfg_route_enable),
    .cfg_replay_timeout     (cfg_replay_timeout),
    .stat_crc_error         (stat_crc_error[0]),
    .stat_replay            (stat_replay[0])
  );

  link_port u_port_xn (
    .clk                    (clk_core),
    .rst_n                  (port_rst_n[1]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[1]),
    .scan_out               (scan_chain[2]),
    .link_in_fwd            (link_in_fwd[1]),
    .link_in_rev            (link_in_rev[1]),
    .link_out_fwd           (link_out_fwd[1]),
    .link_out_rev           (link_out_rev[1]),
    .xbar_out_valid         (xbar_in_valid[1]),
    .xbar_out_data          (xbar_in_data[1*FLIT_W +: FLIT_W]),
    .xbar_out_head          (xbar_in_head[1]),
    .xbar_out_tail          (xbar_in_tail[1]),
    .xbar_out_poison        (xbar_in_poison[1]),
    .xbar_in_valid          (xbar_out_valid[1]),
    .xbar_in_data           (xbar_out_data[1*FLIT_W +: FLIT_W]),
    .xbar_in_head           (xbar_out_head[1]),
    .xbar_in_tail           (xbar_out_tail[1]),
    .xbar_in_vc             (xbar_out_vc[1*VC_W +: VC_W]),
    .xbar_in_poison         (xbar_out_poison[1]),
    .sa_desc_valid          (desc_valid[1]),
    .sa_desc_vc             (desc_vc[1*VC_W +: VC_W]),
    .sa_desc_length         (desc_length[1*LENGTH_W +: LENGTH_W]),
    .sa_desc_local          (desc_local[1]),
    .sa_desc_receive_select (desc_receive_select[1]),
    .sa_desc_adaptive_valid (desc_adaptive_valid[1]),
    .sa_desc_adaptive_port  (desc_adaptive_port[1*PORT_W +: PORT_W]),
    .sa_desc_escape_port    (desc_escape_port[1*PORT_W +: PORT_W]),
    .sa_desc_escape_class   (desc_escape_class[1]),
    .sa_flit_valid          (flit_valid[1]),
    .sa_flit_vc             (flit_vc[1*VC_W +: VC_W]),
    .sa_grant_valid         (grant_valid[1]),
    .sa_grant_vc            (grant_vc[1*VC_W +: VC_W]),
    .cr_count               (cr_count[1*COUNT_BITS +: COUNT_BITS]),
    .cr_count_valid         (cr_count_valid[1]),
    .cr_count_restart       (cr_count_restart[1]),
    .cr_link_up             (cr_link_up[1]),
    .cr_tx_release          (cr_tx_release[1*7 +: 7]),
    .cr_congestion          (congestion),
    .cfg_port_id            (PORT_W'(1)),
    .cfg_coord              (cfg_coord),
    .cfg_ring_size          (cfg_ring_size),
    .cfg_dateline           (cfg_dateline),
    .cfg_route_enable       (cfg_route_enable),
    .cfg_replay_timeout     (cfg_replay_timeout),
    .stat_crc_error         (stat_crc_error[1]),
    .stat_replay            (stat_replay[1])
  );

  link_port u_port_yp (
    .clk                    (clk_core),
    .rst_n                  (port_rst_n[2]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[2]),
    .scan_out               (scan_chain[3]),
    .link_in_fwd            (link_in_fwd[2]),
    .link_in_rev            (link_in_rev[2]),
    .link_out_fwd           (link_out_fwd[2]),
    .link_out_rev           (link_out_rev[2]),
    .xbar_out_valid         (xbar_in_valid[2]),
    .xbar_out_data          (xbar_in_data[2*FLIT_W +: FLIT_W]),
    .xbar_out_head          (xbar_in_head[2]),
    .xbar_out_tail          (xbar_in_tail[2]),
    .xbar_out_poison        (xbar_in_poison[2]),
    .xbar_in_valid          (xbar_out_valid[2]),
    .xbar_in_data           (xbar_out_data[2*FLIT_W +: FLIT_W]),
    .xbar_in_head           (xbar_out_head[2]),
    .xbar_in_tail           (xbar_out_tail[2]),
    .xbar_in_vc             (xbar_out_vc[2*VC_W +: VC_W]),
    .xbar_in_poison         (xbar_out_poison[2]),
    .sa_desc_valid          (desc_valid[2]),
    .sa_desc_vc             (desc_vc[2*VC_W +: VC_W]),
    .sa_desc_length         (desc_length[2*LENGTH_W +: LENGTH_W]),
    .sa_desc_local          (desc_local[2]),
    .sa_desc_receive_select (desc_receive_select[2]),
    .sa_desc_adaptive_valid (desc_adaptive_valid[2]),
    .sa_desc_adaptive_port  (desc_adaptive_port[2*PORT_W +: PORT_W]),
    .sa_desc_escape_port    (desc_escape_port[2*PORT_W +: PORT_W]),
    .sa_desc_escape_class   (desc_escape_class[2]),
    .sa_flit_valid          (flit_valid[2]),
    .sa_flit_vc             (flit_vc[2*VC_W +: VC_W]),
    .sa_grant_valid         (grant_valid[2]),
    .sa_grant_vc            (grant_vc[2*VC_W +: VC_W]),
    .cr_count               (cr_count[2*COUNT_BITS +: COUNT_BITS]),
    .cr_count_valid         (cr_count_valid[2]),
    .cr_count_restart       (cr_count_restart[2]),
    .cr_link_up             (cr_link_up[2]),
    .cr_tx_release          (cr_tx_release[2*7 +: 7]),
    .cr_congestion          (congestion),
    .cfg_port_id            (PORT_W'(2)),
    .cfg_coord              (cfg_coord),
    .cfg_ring_size          (cfg_ring_size),
    .cfg_dateline           (cfg_dateline),
    .cfg_route_enable       (cfg_route_enable),
    .cfg_replay_timeout     (cfg_replay_timeout),
    .stat_crc_error         (stat_crc_error[2]),
    .stat_replay            (stat_replay[2])
  );

  link_port u_port_yn (
    .clk                    (clk_core),
    .rst_n                  (port_rst_n[3]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[3]),
    .scan_out               (scan_chain[4]),
    .link_in_fwd            (link_in_fwd[3]),
    .link_in_rev            (link_in_rev[3]),
    .link_out_fwd           (link_out_fwd[3]),
    .link_out_rev           (link_out_rev[3]),
    .xbar_out_valid         (xbar_in_valid[3]),
    .xbar_out_data          (xbar_in_data[3*FLIT_W +: FLIT_W]),
    .xbar_out_head          (xbar_in_head[3]),
    .xbar_out_tail          (xbar_in_tail[3]),
    .xbar_out_poison        (xbar_in_poison[3]),
    .xbar_in_valid          (xbar_out_valid[3]),
    .xbar_in_data           (xbar_out_data[3*FLIT_W +: FLIT_W]),
    .xbar_in_head           (xbar_out_head[3]),
    .xbar_in_tail           (xbar_out_tail[3]),
    .xbar_in_vc             (xbar_out_vc[3*VC_W +: VC_W]),
    .xbar_in_poison         (xbar_out_poison[3]),
    .sa_desc_valid          (desc_valid[3]),
    .sa_desc_vc             (desc_vc[3*VC_W +: VC_W]),
    .sa_desc_length         (desc_length[3*LENGTH_W +: LENGTH_W]),
    .sa_desc_local          (desc_local[3]),
    .sa_desc_receive_select (desc_receive_select[3]),
    .sa_desc_adaptive_valid (desc_adaptive_valid[3]),
    .sa_desc_adaptive_port  (desc_adaptive_port[3*PORT_W +: PORT_W]),
    .sa_desc_escape_port    (desc_escape_port[3*PORT_W +: PORT_W]),
    .sa_desc_escape_class   (desc_escape_class[3]),
    .sa_flit_valid          (flit_valid[3]),
    .sa_flit_vc             (flit_vc[3*VC_W +: VC_W]),
    .sa_grant_valid         (grant_valid[3]),
    .sa_grant_vc            (grant_vc[3*VC_W +: VC_W]),
    .cr_count               (cr_count[3*COUNT_BITS +: COUNT_BITS]),
    .cr_count_valid         (cr_count_valid[3]),
    .cr_count_restart       (cr_count_restart[3]),
    .cr_link_up             (cr_link_up[3]),
    .cr_tx_release          (cr_tx_release[3*7 +: 7]),
    .cr_congestion          (congestion),
    .cfg_port_id            (PORT_W'(3)),
    .cfg_coord              (cfg_coord),
    .cfg_ring_size          (cfg_ring_size),
    .cfg_dateline           (cfg_dateline),
    .cfg_route_enable       (cfg_route_enable),
    .cfg_replay_timeout     (cfg_replay_timeout),
    .stat_crc_error         (stat_crc_error[3]),
    .stat_replay            (stat_replay[3])
  );

  link_port u_port_zp (
    .clk                    (clk_core),
    .rst_n                  (port_rst_n[4]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[4]),
    .scan_out               (scan_chain[5]),
    .link_in_fwd            (link_in_fwd[4]),
    .link_in_rev            (link_in_rev[4]),
    .link_out_fwd           (link_out_fwd[4]),
    .link_out_rev           (link_out_rev[4]),
    .xbar_out_valid         (xbar_in_valid[4]),
    .xbar_out_data          (xbar_in_data[4*FLIT_W +: FLIT_W]),
    .xbar_out_head          (xbar_in_head[4]),
    .xbar_out_tail          (xbar_in_tail[4]),
    .xbar_out_poison        (xbar_in_poison[4]),
    .xbar_in_valid          (xbar_out_valid[4]),
    .xbar_in_data           (xbar_out_data[4*FLIT_W +: FLIT_W]),
    .xbar_in_head           (xbar_out_head[4]),
    .xbar_in_tail           (xbar_out_tail[4]),
    .xbar_in_vc             (xbar_out_vc[4*VC_W +: VC_W]),
    .xbar_in_poison         (xbar_out_poison[4]),
    .sa_desc_valid          (desc_valid[4]),
    .sa_desc_vc             (desc_vc[4*VC_W +: VC_W]),
    .sa_desc_length         (desc_length[4*LENGTH_W +: LENGTH_W]),
    .sa_desc_local          (desc_local[4]),
    .sa_desc_receive_select (desc_receive_select[4]),
    .sa_desc_adaptive_valid (desc_adaptive_valid[4]),
    .sa_desc_adaptive_port  (desc_adaptive_port[4*PORT_W +: PORT_W]),
    .sa_desc_escape_port    (desc_escape_port[4*PORT_W +: PORT_W]),
    .sa_desc_escape_class   (desc_escape_class[4]),
    .sa_flit_valid          (flit_valid[4]),
    .sa_flit_vc             (flit_vc[4*VC_W +: VC_W]),
    .sa_grant_valid         (grant_valid[4]),
    .sa_grant_vc            (grant_vc[4*VC_W +: VC_W]),
    .cr_count               (cr_count[4*COUNT_BITS +: COUNT_BITS]),
    .cr_count_valid         (cr_count_valid[4]),
    .cr_count_restart       (cr_count_restart[4]),
    .cr_link_up             (cr_link_up[4]),
    .cr_tx_release          (cr_tx_release[4*7 +: 7]),
    .cr_congestion          (congestion),
    .cfg_port_id            (PORT_W'(4)),
    .cfg_coord              (cfg_coord),
    .cfg_ring_size          (cfg_ring_size),
    .cfg_dateline           (cfg_dateline),
    .cfg_route_enable       (cfg_route_enable),
    .cfg_replay_timeout     (cfg_replay_timeout),
    .stat_crc_error         (stat_crc_error[4]),
    .stat_replay            (stat_replay[4])
  );

  link_port u_port_zn (
    .clk                    (clk_core),
    .rst_n                  (port_rst_n[5]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[5]),
    .scan_out               (scan_chain[6]),
    .link_in_fwd            (link_in_fwd[5]),
    .link_in_rev            (link_in_rev[5]),
    .link_out_fwd           (link_out_fwd[5]),
    .link_out_rev           (link_out_rev[5]),
    .xbar_out_valid         (xbar_in_valid[5]),
    .xbar_out_data          (xbar_in_data[5*FLIT_W +: FLIT_W]),
    .xbar_out_head          (xbar_in_head[5]),
    .xbar_out_tail          (xbar_in_tail[5]),
    .xbar_out_poison        (xbar_in_poison[5]),
    .xbar_in_valid          (xbar_out_valid[5]),
    .xbar_in_data           (xbar_out_data[5*FLIT_W +: FLIT_W]),
    .xbar_in_head           (xbar_out_head[5]),
    .xbar_in_tail           (xbar_out_tail[5]),
    .xbar_in_vc             (xbar_out_vc[5*VC_W +: VC_W]),
    .xbar_in_poison         (xbar_out_poison[5]),
    .sa_desc_valid          (desc_valid[5]),
    .sa_desc_vc             (desc_vc[5*VC_W +: VC_W]),
    .sa_desc_length         (desc_length[5*LENGTH_W +: LENGTH_W]),
    .sa_desc_local          (desc_local[5]),
    .sa_desc_receive_select (desc_receive_select[5]),
    .sa_desc_adaptive_valid (desc_adaptive_valid[5]),
    .sa_desc_adaptive_port  (desc_adaptive_port[5*PORT_W +: PORT_W]),
    .sa_desc_escape_port    (desc_escape_port[5*PORT_W +: PORT_W]),
    .sa_desc_escape_class   (desc_escape_class[5]),
    .sa_flit_valid          (flit_valid[5]),
    .sa_flit_vc             (flit_vc[5*VC_W +: VC_W]),
    .sa_grant_valid         (grant_valid[5]),
    .sa_grant_vc            (grant_vc[5*VC_W +: VC_W]),
    .cr_count               (cr_count[5*COUNT_BITS +: COUNT_BITS]),
    .cr_count_valid         (cr_count_valid[5]),
    .cr_count_restart       (cr_count_restart[5]),
    .cr_link_up             (cr_link_up[5]),
    .cr_tx_release          (cr_tx_release[5*7 +: 7]),
    .cr_congestion          (congestion),
    .cfg_port_id            (PORT_W'(5)),
    .cfg_coord              (cfg_coord),
    .cfg_ring_size          (cfg_ring_size),
    .cfg_dateline           (cfg_dateline),
    .cfg_route_enable       (cfg_route_enable),
    .cfg_replay_timeout     (cfg_replay_timeout),
    .stat_crc_error         (stat_crc_error[5]),
    .stat_replay            (stat_replay[5])
  );

  // Injection ports
  inject_port #(
    .PORT_ID (PORT_HOST0)
  ) u_inject0 (
    .clk                    (clk_core),
    .rst_n                  (top_rst_n),
    .hold_n                 (core_rst_sync_n),
    .scan_en                (scan_en),
    .host_valid             (host_in0_valid),
    .host_data              (host_in0_data),
    .host_ready             (host_in0_ready),
    .sa_desc_valid          (desc_valid[6]),
    .sa_desc_vc             (desc_vc[6*VC_W +: VC_W]),
    .sa_desc_length         (desc_length[6*LENGTH_W +: LENGTH_W]),
    .sa_desc_local          (desc_local[6]),
    .sa_desc_receive_select (desc_receive_select[6]),
    .sa_desc_adaptive_valid (desc_adaptive_valid[6]),
    .sa_desc_adaptive_port  (desc_adaptive_port[6*PORT_W +: PORT_W]),
    .sa_desc_escape_port    (desc_escape_port[6*PORT_W +: PORT_W]),
    .sa_desc_escape_class   (desc_escape_class[6]),
    .sa_flit_valid          (flit_valid[6]),
    .sa_flit_vc             (flit_vc[6*VC_W +: VC_W]),
    .sa_grant_valid         (grant_valid[6]),
    .sa_grant_vc            (grant_vc[6*VC_W +: VC_W]),
    .xbar_out_valid         (xbar_in_valid[6]),
    .xbar_out_data          (xbar_in_data[6*FLIT_W +: FLIT_W]),
    .xbar_out_head          (xbar_in_head[6]),
    .xbar_out_tail          (xbar_in_tail[6]),
    .xbar_out_poison        (xbar_in_poison[6]),
    .cfg_coord              (cfg_coord),
    .cfg_ring_size          (cfg_ring_size),
    .cfg_dateline           (cfg_dateline),
    .cfg_route_enable       (cfg_route_enable),
    .congestion             (congestion)
  );

  inject_port #(
    .PORT_ID (PORT_HOST1)
  ) u_inject1 (
    .clk                    (clk_core),
    .rst_n                  (top_rst_n),
    .hold_n                 (core_rst_sync_n),
    .scan_en                (scan_en),
    .host_valid             (host_in1_valid),
    .host_data              (host_in1_data),
    .host_ready             (host_in1_ready),
    .sa_desc_valid          (desc_valid[7]),
    .sa_desc_vc             (desc_vc[7*VC_W +: VC_W]),
    .sa_desc_length         (desc_length[7*LENGTH_W +: LENGTH_W]),
    .sa_desc_local          (desc_local[7]),
    .sa_desc_receive_select (desc_receive_select[7]),
    .sa_desc_adaptive_valid (desc_adaptive_valid[7]),
    .sa_desc_adaptive_port  (desc_adaptive_port[7*PORT_W +: PORT_W]),
    .sa_desc_escape_port    (desc_escape_port[7*PORT_W +: PORT_W]),
    .sa_desc_escape_class   (desc_escape_class[7]),
    .sa_flit_valid          (flit_valid[7]),
    .sa_flit_vc             (flit_vc[7*VC_W +: VC_W]),
    .sa_grant_valid         (grant_valid[7]),
    .sa_grant_vc            (grant_vc[7*VC_W +: VC_W]),
    .xbar_out_valid         (xbar_in_valid[7]),
    .xbar_out_data          (xbar_in_data[7*FLIT_W +: FLIT_W]),
    .xbar_out_head          (xbar_in_head[7]),
    .xbar_out_tail          (xbar_in_tail[7]),
    .xbar_out_poison        (xbar_in_poison[7]),
    .cfg_coord              (cfg_coord),
    .cfg_ring_size          (cfg_ring_size),
    .cfg_dateline           (cfg_dateline),
    .cfg_route_enable       (cfg_route_enable),
    .congestion             (congestion)
  );

  // Reception ports
  receive_port u_receive0 (
    .clk           (clk_core),
    .rst_n         (top_rst_n),
    .hold_n        (core_rst_sync_n),
    .scan_en       (scan_en),
    .in_valid      (xbar_out_valid[6]),
    .in_data       (xbar_out_data[6*FLIT_W +: FLIT_W]),
    .in_head       (xbar_out_head[6]),
    .in_tail       (xbar_out_tail[6]),
    .in_poison     (xbar_out_poison[6]),
    .host_valid    (host_out0_valid),
    .host_data     (host_out0_data),
    .host_head     (host_out0_head),
    .host_tail     (host_out0_tail),
    .host_error    (host_out0_error),
    .host_ready    (host_out0_ready),
    .release_flit  (receive_release[0]),
    .poison_packet (receive_poison[0])
  );

  receive_port u_receive1 (
    .clk           (clk_core),
    .rst_n         (top_rst_n),
    .hold_n        (core_rst_sync_n),
    .scan_en       (scan_en),
    .in_valid      (xbar_out_valid[7]),
    .in_data       (xbar_out_data[7*FLIT_W +: FLIT_W]),
    .in_head       (xbar_out_head[7]),
    .in_tail       (xbar_out_tail[7]),
    .in_poison     (xbar_out_poison[7]),
    .host_valid    (host_out1_valid),
    .host_data     (host_out1_data),
    .host_head     (host_out1_head),
    .host_tail     (host_out1_tail),
    .host_error    (host_out1_error),
    .host_ready    (host_out1_ready),
    .release_flit  (receive_release[1]),
    .poison_packet (receive_poison[1])
  );

  // Switch allocator
  switch_alloc u_switch_alloc (
    .clk                 (clk_core),
    .rst_n               (top_rst_n),
    .scan_en             (scan_en),
    .desc_valid          (desc_valid),
    .desc_vc             (desc_vc),
    .desc_length         (desc_length),
    .desc_local          (desc_local),
    .desc_receive_select (desc_receive_select),
    .desc_adaptive_valid (desc_adaptive_valid),
    .desc_adaptive_port  (desc_adaptive_port),
    .desc_escape_port    (desc_escape_port),
    .desc_escape_class   (desc_escape_class),
    .flit_valid          (flit_valid),
    .flit_vc             (flit_vc),
    .link_count          (link_count),
    .link_count_valid    (link_count_valid),
    .link_count_restart  (link_count_restart),
    .link_up             (link_up),
    .tx_release          (tx_release),
    .receive_release     (receive_release),
    .grant_valid         (grant_valid),
    .grant_vc            (grant_vc),
    .select_valid        (select_valid),
    .select_input        (select_input),
    .select_vc           (select_vc),
    .free_adaptive       (free_adaptive)
  );

  // Credit and congestion broadcast
  credit_bcast u_credit_bcast (
    .clk                 (clk_core),
    .rst_n               (top_rst_n),
    .cr_count_in         (cr_count),
    .cr_count_valid_in   (cr_count_valid),
    .cr_count_restart_in (cr_count_restart),
    .cr_link_up_in       (cr_link_up),
    .cr_tx_release_in    (cr_tx_release),
    .free_adaptive       (free_adaptive),
    .link_count          (link_count),
    .link_count_valid    (link_count_valid),
    .link_count_restart  (link_count_restart),
    .link_up             (link_up),
    .tx_release          (tx_release),
    .congestion          (congestion)
  );

  // Crossbar
  xbar u_xbar (
    .clk          (clk_core),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .in_valid     (xbar_in_valid),
    .in_data      (xbar_in_data),
    .in_head      (xbar_in_head),
    .in_tail      (xbar_in_tail),
    .in_poison    (xbar_in_poison),
    .select_valid (select_valid),
    .select_input (select_input),
    .select_vc    (select_vc),
    .out_valid    (xbar_out_valid),
    .out_data     (xbar_out_data),
    .out_head     (xbar_out_head),
    .out_tail     (xbar_out_tail),
    .out_poison   (xbar_out_poison),
    .out_vc       (xbar_out_vc)
  );

endmodule
