// Management register port

module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pll_rst_n,
  input  logic        pll_locked,
  input  logic        core_running,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic [11:0] pll_config,
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [31:0] core_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  localparam logic [31:0] ROUTER_ID = 32'h5254_0001;
  localparam logic [11:0] PLL_CONFIG_RESET = 12'h111;
  localparam int SETTLE_W = 3;

  typedef enum logic [1:0] {
    IDLE,
    BRIDGE,
    RESPOND
  } port_state_t;

  port_state_t state;

  logic                acknowledge_q;
  logic                request_q;
  logic                write_q;
  logic [7:0]          address_q;
  logic [31:0]         wdata_q;
  logic                bridge_request;
  logic                bridge_write;
  logic [7:0]          bridge_address;
  logic [31:0]         bridge_wdata;
  logic                acknowledge_sync;
  logic [SETTLE_W-1:0] settle_count;
  logic                settled;
  logic                new_access;
  logic                is_id;
  logic                is_pll_config;
  logic                is_status;
  logic                is_core;
  logic                launch;
  logic                pll_write;
  logic                lock_clear;
  logic                lock_lost;
  logic [31:0]         local_data;

  // Register the port inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    address_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // Decode the address
  always_comb begin
    is_id = address_q == 8'h00;
    is_pll_config = address_q == 8'h08;
    is_status = address_q == 8'h09;
    is_core = (address_q >= 8'h01 && address_q <= 8'h05)
           || (address_q >= 8'h10 && address_q <= 8'h15)
           || (address_q >= 8'h18 && address_q <= 8'h19);
  end

  always_comb begin
    local_data = '0;
    if (is_id) begin
      local_data = ROUTER_ID;
    end
    if (is_pll_config) begin
      local_data[11:0] = pll_config;
    end
    if (is_status) begin
      local_data[0] = pll_locked;
      local_data[1] = !core_running;
      local_data[2] = lock_lost;
    end
  end

  // Hold off core accesses for a few cycles after reset
  // A request withdrawn by a management reset may still have been seen by the core. Waiting lets
  // its acknowledge arrive, so that it is never taken as the answer to the next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = &settle_count;

  assign new_access = rst_n && state == IDLE && request_q;
  assign launch = new_access && is_core && core_running && settled && !acknowledge_sync;
  assign pll_write = new_access && is_pll_config && write_q;

  // Step the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge_q <= 1'b0;
      reg_error <= 1'b0;
      bridge_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_q) begin
            if (is_id || is_pll_config || is_status) begin
              state <= RESPOND;
              acknowledge_q <= 1'b1;
              reg_error <= 1'b0;
            end else if (!is_core || !core_running) begin
              state <= RESPOND;
              acknowledge_q <= 1'b1;
              reg_error <= 1'b1;
            end else if (launch) begin
              state <= BRIDGE;
              bridge_request <= 1'b1;
            end
          end
        end
        BRIDGE: begin
          if (!core_running) begin
            state <= RESPOND;
            acknowledge_q <= 1'b1;
            reg_error <= 1'b1;
            bridge_request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= RESPOND;
            acknowledge_q <= 1'b1;
            reg_error <= 1'b0;
            bridge_request <= 1'b0;
          end
        end
        default: begin
          if (!request_q) begin
            state <= IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Load the read data
  always_ff @(posedge clk) begin
    if (new_access && !launch) begin
      reg_rdata <= write_q ? '0 : local_data;
    end else if (state == BRIDGE && !core_running) begin
      reg_rdata <= '0;
    end else if (state == BRIDGE && acknowledge_sync) begin
      reg_rdata <= bridge_write ? '0 : core_read_data;
    end
  end

  // Hold the access for the core
  always_ff @(posedge clk) begin
    if (launch) begin
      bridge_write <= write_q;
      bridge_address <= address_q;
      bridge_wdata <= wdata_q;
    end
  end

  assign core_write = bridge_write;
  assign core_address = bridge_address;
  assign core_wdata = bridge_wdata;

  // PLL configuration
  always_ff @(posedge clk) begin
    if (!pll_rst_n) begin
      pll_config <= PLL_CONFIG_RESET;
    end else if (pll_write) begin
      pll_config <= wdata_q[11:0];
    end
  end

  // Hold a loss of lock until a STATUS write clears it
  // A cycle without lock sets the bit even while the same write clears it.
  assign lock_clear = new_access && is_status && write_q && wdata_q[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_lost <= 1'b0;
    end else if (!pll_locked) begin
      lock_lost <= 1'b1;
    end else if (lock_clear) begin
      lock_lost <= 1'b0;
    end
  end

  // Drop the acknowledge from the moment the reset asserts
  assign reg_ack = acknowledge_q && rst_n;

  // Synchronize the request into the core
  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (bridge_request),
    .q     (core_request)
  );

  // Synchronize the acknowledge back
  // Only a core reset clears this synchronizer, so that it still follows the core through a
  // management reset.
  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (core_running),
    .d     (core_acknowledge),
    .q     (acknowledge_sync)
  );

endmodule
