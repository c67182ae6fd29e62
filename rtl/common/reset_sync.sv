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
  assign rst_n = test_mode ? async_rst_n : sync_out;

endmodule
