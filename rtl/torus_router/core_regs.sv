// Core configuration and status registers

module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mgmt_running,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] request_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic [5:0]  stat_crc_error,
  input  logic [5:0]  stat_replay,
  input  logic [1:0]  receive_poison,
  output logic        cfg_route_enable,
  output logic [17:0] cfg_coord,
  output logic [17:0] cfg_ring_size,
  output logic [17:0] cfg_dateline,
  output logic [9:0]  cfg_replay_timeout
);

  localparam logic [9:0] REPLAY_TIMEOUT_RESET = 10'd128;

  logic [1:0]  request_settle;
  logic        armed;
  logic        take;
  logic        write_strobe;
  logic [5:0]  crc_event;
  logic [5:0]  replay_event;
  logic [1:0]  poison_event;
  logic [15:0] crc_errors [6];
  logic [15:0] replays [6];
  logic [15:0] poisoned_packets [2];
  logic [31:0] select_data;

  // Wait for the request synchronizer to fill
  // It reads low while it fills after reset, which must not count as a low request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_settle <= '0;
    end else begin
      request_settle <= {request_settle[0], 1'b1};
    end
  end

  // Take a request seen low since reset
  // A request left high across a core reset is never taken, because armed is set only by a low request.
  assign take = request && armed && !acknowledge && mgmt_running;
  assign write_strobe = take && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request && request_settle[1]) begin
        armed <= 1'b1;
      end else if (take) begin
        armed <= 1'b0;
      end

      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request || !mgmt_running) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_route_enable <= 1'b0;
      cfg_coord <= '0;
      cfg_ring_size <= '0;
      cfg_dateline <= '0;
      cfg_replay_timeout <= REPLAY_TIMEOUT_RESET;
    end else if (write_strobe) begin
      case (request_address)
        8'h01: cfg_route_enable <= request_wdata[0];
        8'h02: cfg_coord <= {request_wdata[21:16], request_wdata[13:8], request_wdata[5:0]};
        8'h03: cfg_ring_size <= {request_wdata[21:16], request_wdata[13:8], request_wdata[5:0]};
        8'h04: cfg_dateline <= {request_wdata[21:16], request_wdata[13:8], request_wdata[5:0]};
        8'h05: cfg_replay_timeout <= request_wdata[9:0];
        default: ;
      endcase
    end
  end

  // Register the event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_event <= '0;
      replay_event <= '0;
      poison_event <= '0;
    end else begin
      crc_event <= stat_crc_error;
      replay_event <= stat_replay;
      poison_event <= receive_poison;
    end
  end

  // Count link errors
  // A write restarts a counter with the event of its own cycle, so that no event is lost.
  for (genvar p = 0; p < 6; p++) begin : g_link_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        crc_errors[p] <= '0;
        replays[p] <= '0;
      end else if (write_strobe && request_address == 8'h10 + 8'(p)) begin
        crc_errors[p] <= 16'(crc_event[p]);
        replays[p] <= 16'(replay_event[p]);
      end else begin
        if (crc_event[p] && !(&crc_errors[p])) begin
          crc_errors[p] <= crc_errors[p] + 1'b1;
        end
        if (replay_event[p] && !(&replays[p])) begin
          replays[p] <= replays[p] + 1'b1;
        end
      end
    end
  end

  // Count poisoned packets delivered
  for (genvar k = 0; k < 2; k++) begin : g_poison_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        poisoned_packets[k] <= '0;
      end else if (write_strobe && request_address == 8'h18 + 8'(k)) begin
        poisoned_packets[k] <= 16'(poison_event[k]);
      end else if (poison_event[k] && !(&poisoned_packets[k])) begin
        poisoned_packets[k] <= poisoned_packets[k] + 1'b1;
      end
    end
  end

  // Select the read data
  always_comb begin
    select_data = '0;
    case (request_address)
      8'h01: select_data[0] = cfg_route_enable;
      8'h02: select_data = {10'b0, cfg_coord[17:12], 2'b0, cfg_coord[11:6], 2'b0, cfg_coord[5:0]};
      8'h03: select_data = {10'b0, cfg_ring_size[17:12], 2'b0, cfg_ring_size[11:6], 2'b0, cfg_ring_size[5:0]};
      8'h04: select_data = {10'b0, cfg_dateline[17:12], 2'b0, cfg_dateline[11:6], 2'b0, cfg_dateline[5:0]};
      8'h05: select_data[9:0] = cfg_replay_timeout;
      8'h10: select_data = {replays[0], crc_errors[0]};
      8'h11: select_data = {replays[1], crc_errors[1]};
      8'h12: select_data = {replays[2], crc_errors[2]};
      8'h13: select_data = {replays[3], crc_errors[3]};
      8'h14: select_data = {replays[4], crc_errors[4]};
      8'h15: select_data = {replays[5], crc_errors[5]};
      8'h18: select_data[15:0] = poisoned_packets[0];
      8'h19: select_data[15:0] = poisoned_packets[1];
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_data <= select_data;
    end
  end

endmodule
