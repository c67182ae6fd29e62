// Link port partition

module link_port
  import router_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [7:0]                        scan_in,
  output logic [7:0]                        scan_out,

  // link
  input  logic [FWD_W-1:0]                  link_in_fwd,
  input  logic [REV_W-1:0]                  link_in_rev,
  output logic [FWD_W-1:0]                  link_out_fwd,
  output logic [REV_W-1:0]                  link_out_rev,

  // toward the crossbar
  output logic                              xbar_out_valid,
  output logic [FLIT_W-1:0]                 xbar_out_data,
  output logic                              xbar_out_head,
  output logic                              xbar_out_tail,
  output logic                              xbar_out_poison,

  // from the crossbar
  input  logic                              xbar_in_valid,
  input  logic [FLIT_W-1:0]                 xbar_in_data,
  input  logic                              xbar_in_head,
  input  logic                              xbar_in_tail,
  input  logic [VC_W-1:0]                   xbar_in_vc,
  input  logic                              xbar_in_poison,

  // allocator requests
  output logic                              sa_desc_valid,
  output logic [VC_W-1:0]                   sa_desc_vc,
  output logic [LENGTH_W-1:0]               sa_desc_length,
  output logic                              sa_desc_local,
  output logic                              sa_desc_receive_select,
  output logic                              sa_desc_adaptive_valid,
  output logic [PORT_W-1:0]                 sa_desc_adaptive_port,
  output logic [PORT_W-1:0]                 sa_desc_escape_port,
  output logic                              sa_desc_escape_class,
  output logic                              sa_flit_valid,
  output logic [VC_W-1:0]                   sa_flit_vc,
  input  logic                              sa_grant_valid,
  input  logic [VC_W-1:0]                   sa_grant_vc,

  // credit and link state
  output logic [COUNT_W*NUM_VC-1:0]         cr_count,
  output logic                              cr_count_valid,
  output logic                              cr_count_restart,
  output logic                              cr_link_up,
  output logic [6:0]                        cr_tx_release,
  input  logic [NUM_LINKS*CONGESTION_W-1:0] cr_congestion,

  // configuration
  input  logic [PORT_W-1:0]                 cfg_port_id,
  input  logic [3*COORD_W-1:0]              cfg_coord,
  input  logic [3*COORD_W-1:0]              cfg_ring_size,
  input  logic [3*COORD_W-1:0]              cfg_dateline,
  input  logic                              cfg_route_enable,
  input  logic [TIMEOUT_W-1:0]              cfg_replay_timeout,

  output logic                              stat_crc_error,
  output logic                              stat_replay
);

  logic [PORT_W-1:0]                 port_id;
  logic [3*COORD_W-1:0]              coord;
  logic [3*COORD_W-1:0]              ring_size;
  logic [3*COORD_W-1:0]              dateline;
  logic                              route_enable;
  logic [TIMEOUT_W-1:0]              replay_timeout;
  logic [NUM_LINKS*CONGESTION_W-1:0] congestion;

  logic                              link_up;
  logic                              restart_out;
  logic                              restart_drain;
  logic                              restart_anchored;
  logic                              completion_done;

  logic                              rx_valid;
  logic [VC_W-1:0]                   rx_vc;
  logic [FLIT_W-1:0]                 rx_data;
  logic                              rx_head;
  logic                              rx_tail;
  logic                              rx_poison;
  logic [FLIT_W-1:0]                 rx_early_data;
  logic [VC_W-1:0]                   rx_early_vc;

  logic                              route_local;
  logic                              route_receive_select;
  logic                              route_adaptive_valid;
  logic [PORT_W-1:0]                 route_adaptive_port;
  logic [PORT_W-1:0]                 route_escape_port;
  logic                              route_escape_class;
  logic [LENGTH_W-1:0]               route_length;

  logic                              read_valid;
  logic [VC_W-1:0]                   read_vc;
  logic [FLIT_W-1:0]                 read_data;
  logic                              read_head;
  logic                              read_tail;
  logic                              read_poison;
  logic [NUM_VC-1:0]                 next_is_head;
  logic [COUNT_W*NUM_VC-1:0]         read_count;
  logic [COUNT_W*NUM_VC-1:0]         write_count;

  logic                              unused_inputs;
  logic                              local_rst_n;

  // Scan chains are stitched after placement.
  assign scan_out = '0;
  assign unused_inputs = ^{scan_in, test_mode};

  // Register the reset pin
  // The partition's flops take their reset from this register, so the pin drives one flop
  // and the fan-out tree starts inside the partition with a whole cycle.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // register configuration and congestion
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      port_id <= '0;
      coord <= '0;
      ring_size <= '0;
      dateline <= '0;
      route_enable <= 1'b0;
      replay_timeout <= '0;
      congestion <= '0;
    end else begin
      port_id <= cfg_port_id;
      coord <= cfg_coord;
      ring_size <= cfg_ring_size;
      dateline <= cfg_dateline;
      route_enable <= cfg_route_enable;
      replay_timeout <= cfg_replay_timeout;
      congestion <= cr_congestion;
    end
  end

  // receive and check link words
  link_rx u_link_rx (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .link_in_fwd      (link_in_fwd),
    .link_out_rev     (link_out_rev),
    .link_up          (link_up),
    .restart_out      (restart_out),
    .restart_drain    (restart_drain),
    .restart_anchored (restart_anchored),
    .completion_done  (completion_done),
    .read_count       (read_count),
    .write_count      (write_count),
    .rx_valid         (rx_valid),
    .rx_vc            (rx_vc),
    .rx_data          (rx_data),
    .rx_head          (rx_head),
    .rx_tail          (rx_tail),
    .rx_poison        (rx_poison),
    .rx_early_data    (rx_early_data),
    .rx_early_vc      (rx_early_vc),
    .stat_crc_error   (stat_crc_error)
  );

  // compute routes
  route_unit u_route_unit (
    .clk                  (clk),
    .header               (rx_early_data),
    .arrival_port         (port_id),
    .arrival_vc           (rx_early_vc),
    .cfg_coord            (coord),
    .cfg_ring_size        (ring_size),
    .cfg_dateline         (dateline),
    .congestion           (congestion),
    .route_local          (route_local),
    .route_receive_select (route_receive_select),
    .route_adaptive_valid (route_adaptive_valid),
    .route_adaptive_port  (route_adaptive_port),
    .route_escape_port    (route_escape_port),
    .route_escape_class   (route_escape_class),
    .route_length         (route_length)
  );

  // buffer input flits
  input_buffer u_input_buffer (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .write_valid   (rx_valid),
    .write_vc      (rx_vc),
    .write_data    (rx_data),
    .write_head    (rx_head),
    .write_tail    (rx_tail),
    .write_poison  (rx_poison),
    .read_valid    (read_valid),
    .read_vc       (read_vc),
    .read_data     (read_data),
    .read_head     (read_head),
    .read_tail     (read_tail),
    .read_poison   (read_poison),
    .next_is_head  (next_is_head),
    .read_count    (read_count),
    .write_count   (write_count)
  );

  // request the allocator
  vc_request u_vc_request (
    .clk                    (clk),
    .rst_n                  (local_rst_n),
    .scan_en                (scan_en),
    .flit_valid             (rx_valid),
    .flit_vc                (rx_vc),
    .flit_head              (rx_head),
    .route_local            (route_local),
    .route_receive_select   (route_receive_select),
    .route_adaptive_valid   (route_adaptive_valid),
    .route_adaptive_port    (route_adaptive_port),
    .route_escape_port      (route_escape_port),
    .route_escape_class     (route_escape_class),
    .route_length           (route_length),
    .sa_grant_valid         (sa_grant_valid),
    .sa_grant_vc            (sa_grant_vc),
    .next_is_head           (next_is_head),
    .read_data              (read_data),
    .read_head              (read_head),
    .read_tail              (read_tail),
    .read_poison            (read_poison),
    .sa_desc_valid          (sa_desc_valid),
    .sa_desc_vc             (sa_desc_vc),
    .sa_desc_length         (sa_desc_length),
    .sa_desc_local          (sa_desc_local),
    .sa_desc_receive_select (sa_desc_receive_select),
    .sa_desc_adaptive_valid (sa_desc_adaptive_valid),
    .sa_desc_adaptive_port  (sa_desc_adaptive_port),
    .sa_desc_escape_port    (sa_desc_escape_port),
    .sa_desc_escape_class   (sa_desc_escape_class),
    .sa_flit_valid          (sa_flit_valid),
    .sa_flit_vc             (sa_flit_vc),
    .read_valid             (read_valid),
    .read_vc                (read_vc),
    .xbar_out_valid         (xbar_out_valid),
    .xbar_out_data          (xbar_out_data),
    .xbar_out_head          (xbar_out_head),
    .xbar_out_tail          (xbar_out_tail),
    .xbar_out_poison        (xbar_out_poison)
  );

  // transmit and replay
  link_tx u_link_tx (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .xbar_in_valid    (xbar_in_valid),
    .xbar_in_data     (xbar_in_data),
    .xbar_in_head     (xbar_in_head),
    .xbar_in_tail     (xbar_in_tail),
    .xbar_in_vc       (xbar_in_vc),
    .xbar_in_poison   (xbar_in_poison),
    .link_out_fwd     (link_out_fwd),
    .link_in_rev      (link_in_rev),
    .route_enable     (route_enable),
    .replay_timeout   (replay_timeout),
    .completion_done  (completion_done),
    .link_up          (link_up),
    .restart_out      (restart_out),
    .restart_drain    (restart_drain),
    .restart_anchored (restart_anchored),
    .cr_count         (cr_count),
    .cr_count_valid   (cr_count_valid),
    .cr_count_restart (cr_count_restart),
    .cr_link_up       (cr_link_up),
    .cr_tx_release    (cr_tx_release),
    .stat_replay      (stat_replay)
  );

endmodule
