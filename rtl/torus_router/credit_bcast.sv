// Credit and congestion broadcast

module credit_bcast
  import router_pkg::NUM_LINKS;
  import router_pkg::COUNT_W;
  import router_pkg::CONGESTION_W;
#(
  parameter int NUM_VC = router_pkg::NUM_VC
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // from the partitions
  input  logic [NUM_LINKS*COUNT_W*NUM_VC-1:0] cr_count_in,
  input  logic [NUM_LINKS-1:0]              cr_count_valid_in,
  input  logic [NUM_LINKS-1:0]              cr_count_restart_in,
  input  logic [NUM_LINKS-1:0]              cr_link_up_in,
  input  logic [NUM_LINKS*7-1:0]            cr_tx_release_in,

  // from the allocator
  input  logic [NUM_LINKS*8-1:0]            free_adaptive,

  // to the allocator
  output logic [NUM_LINKS*COUNT_W*NUM_VC-1:0] link_count,
  output logic [NUM_LINKS-1:0]              link_count_valid,
  output logic [NUM_LINKS-1:0]              link_count_restart,
  output logic [NUM_LINKS-1:0]              link_up,
  output logic [NUM_LINKS*7-1:0]            tx_release,

  // to every route unit
  output logic [NUM_LINKS*CONGESTION_W-1:0] congestion
);

  // count fields carry no reset, they are used only with their valid bit
  always_ff @(posedge clk)
    link_count <= cr_count_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_count_valid <= '0;
      link_count_restart <= '0;
      link_up <= '0;
      tx_release <= '0;
    end else begin
      link_count_valid <= cr_count_valid_in;
      link_count_restart <= cr_count_restart_in;
      link_up <= cr_link_up_in;
      tx_release <= cr_tx_release_in;
    end
  end

  // congestion figure, free adaptive entries in units of 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      congestion <= '0;
    end else begin
      for (int o = 0; o < NUM_LINKS; o++) begin
        if (free_adaptive[8*o + 7])
          congestion[CONGESTION_W*o +: CONGESTION_W] <= '1;
        else
          congestion[CONGESTION_W*o +: CONGESTION_W] <= free_adaptive[8*o + 3 +: CONGESTION_W];
      end
    end
  end

endmodule
