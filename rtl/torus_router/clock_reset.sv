// Clock and reset control

module clock_reset (
  input  logic       ref_clk,
  input  logic       pll_clock,
  input  logic       pll_lock,
  input  logic       core_rst_n,
  input  logic       mgmt_rst_n,
  input  logic       test_mode,
  output logic       clk_core,
  output logic       clk_mgmt,
  output logic       clk_core_host,
  output logic [5:0] clk_core_link,
  output logic       mgmt_rst_sync_n,
  output logic       pll_rst_sync_n,
  output logic       pll_locked,
  output logic       core_running,
  output logic       core_rst_sync_n,
  output logic       mgmt_running,
  output logic [5:0] port_rst_n,
  output logic       top_rst_n
);

  logic pll_root;
  logic core_source_n;
  logic core_in_mgmt_n;
  logic mgmt_in_core_n;
  logic fanout_rst_n;

  // Buffer the PLL output at the root
  clock_buffer u_root (
    .clk_in  (pll_clock),
    .clk_out (pll_root)
  );

  // Select the reference clock for scan
  clock_mux u_test_mux (
    .clk0   (pll_root),
    .clk1   (ref_clk),
    .select (test_mode),
    .clk    (clk_core)
  );

  // Give the management clock a test path of its own
  // Both inputs take ref_clk. The layout delays the test input alone, so that in scan the
  // management registers are clocked with the core registers behind u_test_mux, while in
  // functional mode their clock keeps a short insertion from the pin.
  clock_mux u_mgmt_mux (
    .clk0   (ref_clk),
    .clk1   (ref_clk),
    .select (test_mode),
    .clk    (clk_mgmt)
  );

  // Forward the core clock
  clock_buffer u_host_clock (
    .clk_in  (clk_core),
    .clk_out (clk_core_host)
  );

  for (genvar p = 0; p < 6; p++) begin : g_link_clock
    clock_buffer u_link_clock (
      .clk_in  (clk_core),
      .clk_out (clk_core_link[p])
    );
  end

  // Synchronize the management reset
  reset_sync u_mgmt_reset (
    .clk         (clk_mgmt),
    .async_rst_n (mgmt_rst_n),
    .test_mode   (test_mode),
    .rst_n       (mgmt_rst_sync_n)
  );

  // Synchronize the core reset pin for the PLL configuration
  reset_sync u_pll_reset (
    .clk         (clk_mgmt),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (pll_rst_sync_n)
  );

  // Synchronize lock
  // The synchronizer has no reset, so that neither reset hides the lock state: a management
  // reset must not take the core through reset, and STATUS shows lock during a core reset.
  sync_2ff u_lock_sync (
    .clk   (clk_mgmt),
    .rst_n (1'b1),
    .d     (pll_lock),
    .q     (pll_locked)
  );

  // Hold the core in reset while unlocked
  // Lock is taken from the management domain because the PLL output may stop without it.
  // Scan ignores lock so that only the pin controls the reset.
  assign core_source_n = core_rst_n & (pll_locked | test_mode);

  reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (core_source_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync_n)
  );

  // Cross the core reset into the management domain
  reset_sync u_core_in_mgmt (
    .clk         (clk_mgmt),
    .async_rst_n (core_source_n),
    .test_mode   (test_mode),
    .rst_n       (core_in_mgmt_n)
  );

  sync_2ff u_core_running_sync (
    .clk   (clk_mgmt),
    .rst_n (core_in_mgmt_n),
    .d     (1'b1),
    .q     (core_running)
  );

  // Cross the management reset into the core domain
  reset_sync u_mgmt_in_core (
    .clk         (clk_core),
    .async_rst_n (mgmt_rst_n),
    .test_mode   (test_mode),
    .rst_n       (mgmt_in_core_n)
  );

  sync_2ff u_mgmt_running_sync (
    .clk   (clk_core),
    .rst_n (mgmt_in_core_n),
    .d     (1'b1),
    .q     (mgmt_running)
  );

  // Pipeline the core reset toward the partitions and the hub
  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      fanout_rst_n <= 1'b0;
    end else begin
      fanout_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      port_rst_n <= '0;
      top_rst_n <= 1'b0;
    end else begin
      port_rst_n <= {6{fanout_rst_n}};
      top_rst_n <= fanout_rst_n;
    end
  end

endmodule
