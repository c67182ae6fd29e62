// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_stage;
  logic sync_out;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      sync_stage <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_stage <= 1'b1;
      sync_out <= sync_stage;
    end
  end

  // Let the pin reset through in test mode so scan controls it
  // Built from cells, because a synthesized multiplexer here was given a hazard cover that
  // kept a path from the pin into functional logic which case analysis cannot cut.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (async_rst_n),
    .A2 (test_mode),
    .B1 (sync_out),
    .B2 (test_mode_n),
    .Y  (rst_n)
  );

endmodule
