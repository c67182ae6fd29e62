// Host injection port

module inject_port
  import router_pkg::*;
#(
  parameter int PORT_ID = PORT_HOST0,
  parameter int FIFO_DEPTH = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              hold_n,
  input  logic                              scan_en,

  // host
  input  logic                              host_valid,
  input  logic [FLIT_W-1:0]                 host_data,
  output logic                              host_ready,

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

  // toward the crossbar
  output logic                              xbar_out_valid,
  output logic [FLIT_W-1:0]                 xbar_out_data,
  output logic                              xbar_out_head,
  output logic                              xbar_out_tail,
  output logic                              xbar_out_poison,

  // configuration
  input  logic [3*COORD_W-1:0]              cfg_coord,
  input  logic [3*COORD_W-1:0]              cfg_ring_size,
  input  logic [3*COORD_W-1:0]              cfg_dateline,
  input  logic                              cfg_route_enable,
  input  logic [NUM_LINKS*CONGESTION_W-1:0] congestion
);

  // Checks start once reset has been applied, because gate-level runs start from random states.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end


  localparam int POINTER_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_FIFO_W = $clog2(FIFO_DEPTH + 1);
  localparam int OCCUPANCY_W = $clog2(FIFO_DEPTH + 4);
  localparam int STORE_DEPTH = (FIFO_DEPTH + 1) / 2;
  localparam int STORE_POINTER_W = $clog2(STORE_DEPTH);
  localparam int STORE_COUNT_W = $clog2(STORE_DEPTH + 1);
  localparam int OUTSTANDING_W = $clog2(DESC_DEPTH + 1);
  localparam int DESC_W = LENGTH_W + 2 * PORT_W + 4;

  logic                       ready_q;
  logic                       input_valid;
  logic                       input_ready;
  logic [FLIT_W-1:0]          input_data;
  logic                       input_clk;
  logic                       accept;
  logic [4:0]                 flits_left;
  logic                       flit_head;
  logic                       flit_tail;
  logic                       event_valid;
  logic                       event_head;
  logic [OCCUPANCY_W-1:0]     occupancy;
  logic [OCCUPANCY_W+1:0]     committed;
  logic                       grant_q;
  logic                       read_q;

  logic [POINTER_W-1:0]       write_pointer;
  logic [POINTER_W-1:0]       read_pointer;
  logic [COUNT_FIFO_W-1:0]    fifo_count;
  logic [FLIT_W-1:0]          entry_data [FIFO_DEPTH];
  logic                       entry_head [FIFO_DEPTH];
  logic                       entry_tail [FIFO_DEPTH];
  logic                       output_clk;

  logic                       route_local;
  logic                       route_receive_select;
  logic                       route_adaptive_valid;
  logic [PORT_W-1:0]          route_adaptive_port;
  logic [PORT_W-1:0]          route_escape_port;
  logic                       route_escape_class;
  logic [LENGTH_W-1:0]        route_length;
  logic [DESC_W-1:0]          route_descriptor;
  logic [DESC_W-1:0]          push_descriptor;
  logic [DESC_W-1:0]          store_descriptor [STORE_DEPTH];
  logic [STORE_POINTER_W-1:0] store_write;
  logic [STORE_POINTER_W-1:0] store_read;
  logic [STORE_COUNT_W-1:0]   store_count;
  logic [OUTSTANDING_W-1:0]   outstanding;
  logic                       new_descriptor;
  logic                       room;
  logic                       direct_push;
  logic                       store_push;
  logic                       store_append;
  logic                       head_read;

  // Register the host inputs
  // Data is captured only while ready is presented, since it matters only then.
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= host_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= host_valid;
      input_ready <= host_ready;
    end
  end

  assign accept = input_valid && input_ready;

  // Hold ready low from the moment the reset asserts
  assign host_ready = ready_q && hold_n;

  // Frame packets by the header length
  assign flit_head = flits_left == '0;
  assign flit_tail = flits_left == 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flits_left <= '0;
    end else if (accept) begin
      if (flit_head) begin
        flits_left <= packet_flits(input_data[HDR_LENGTH +: LENGTH_W]) - 1'b1;
      end else begin
        flits_left <= flits_left - 1'b1;
      end
    end
  end

  // Compute the route of the arriving header
  route_unit u_route (
    .clk                  (clk),
    .header               (input_data),
    .arrival_port         (PORT_W'(PORT_ID)),
    .arrival_vc           ('0),
    .cfg_coord            (cfg_coord),
    .cfg_ring_size        (cfg_ring_size),
    .cfg_dateline         (cfg_dateline),
    .congestion           (congestion),
    .route_local          (route_local),
    .route_receive_select (route_receive_select),
    .route_adaptive_valid (route_adaptive_valid),
    .route_adaptive_port  (route_adaptive_port),
    .route_escape_port    (route_escape_port),
    .route_escape_class   (route_escape_class),
    .route_length         (route_length)
  );

  // Write the flit into the FIFO
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [FLIT_W-1:0] data;
    logic              head;
    logic              tail;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= input_data;
      head <= flit_head;
      tail <= flit_tail;
    end

    assign entry_data[i] = data;
    assign entry_head[i] = head;
    assign entry_tail[i] = tail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (accept) begin
      if (write_pointer == POINTER_W'(FIFO_DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // Keep the flit event beside the route result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_head <= 1'b0;
    end else begin
      event_valid <= accept;
      event_head <= accept && flit_head;
    end
  end

  // Push the flit event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_flit_valid <= 1'b0;
    end else begin
      sa_flit_valid <= event_valid;
    end
  end

  assign sa_flit_vc = '0;
  assign sa_desc_vc = '0;

  // Queue descriptors beyond the allocator's queue depth
  assign route_descriptor = {route_length, route_local, route_receive_select, route_adaptive_valid,
                             route_adaptive_port, route_escape_port, route_escape_class};
  assign new_descriptor = event_head;
  assign room = outstanding < OUTSTANDING_W'(DESC_DEPTH);
  assign direct_push = new_descriptor && store_count == '0 && room;
  assign store_push = store_count != '0 && room;
  assign store_append = new_descriptor && !direct_push;
  assign push_descriptor = direct_push ? route_descriptor : store_descriptor[store_read];

  always_ff @(posedge clk) begin
    if (store_append) begin
      store_descriptor[store_write] <= route_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
    end else begin
      if (store_append) begin
        if (store_write == STORE_POINTER_W'(STORE_DEPTH - 1)) begin
          store_write <= '0;
        end else begin
          store_write <= store_write + 1'b1;
        end
      end
      if (store_push) begin
        if (store_read == STORE_POINTER_W'(STORE_DEPTH - 1)) begin
          store_read <= '0;
        end else begin
          store_read <= store_read + 1'b1;
        end
      end
      store_count <= store_count + STORE_COUNT_W'(store_append) - STORE_COUNT_W'(store_push);
    end
  end

  // Push the descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_desc_valid <= 1'b0;
    end else begin
      sa_desc_valid <= direct_push || store_push;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_push || store_push) begin
      {sa_desc_length, sa_desc_local, sa_desc_receive_select, sa_desc_adaptive_valid,
       sa_desc_adaptive_port, sa_desc_escape_port, sa_desc_escape_class} <= push_descriptor;
    end
  end

  // Count descriptors the allocator holds
  assign head_read = read_q && entry_head[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_W'(direct_push || store_push) - OUTSTANDING_W'(head_read);
    end
  end

  // Delay the grant to the crossbar slot
  // Two stages match a partition's grant and SRAM read registers, so the flit
  // reaches the output register in the same cycle as a partition's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      grant_q <= sa_grant_valid;
      read_q <= grant_q;
    end
  end

  // Read the granted flit into the output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    xbar_out_data <= entry_data[read_pointer];
    xbar_out_head <= entry_head[read_pointer];
    xbar_out_tail <= entry_tail[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_out_valid <= 1'b0;
      read_pointer <= '0;
    end else begin
      xbar_out_valid <= read_q;
      if (read_q) begin
        if (read_pointer == POINTER_W'(FIFO_DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end
  end

  assign xbar_out_poison = 1'b0;

  // Track flits accepted and not yet read
  // Ready is raised only when the flit it admits will find an entry even if no
  // further grant arrives. Grants already on their way count as reads.
  assign committed = (OCCUPANCY_W+2)'(occupancy) + (OCCUPANCY_W+2)'(accept) + (OCCUPANCY_W+2)'(ready_q)
                   - (OCCUPANCY_W+2)'(read_q) - (OCCUPANCY_W+2)'(grant_q) - (OCCUPANCY_W+2)'(sa_grant_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      ready_q <= 1'b0;
    end else begin
      occupancy <= occupancy + OCCUPANCY_W'(accept) - OCCUPANCY_W'(read_q);
      ready_q <= cfg_route_enable && committed < (OCCUPANCY_W+2)'(FIFO_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + COUNT_FIFO_W'(accept) - COUNT_FIFO_W'(read_q);
    end
  end

  // assertions
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(accept && !read_q && fifo_count == COUNT_FIFO_W'(FIFO_DEPTH)))
        else $error("inject_port: FIFO overflow");
      assert (!(read_q && fifo_count == '0))
        else $error("inject_port: read of an empty FIFO");
      assert (!(sa_grant_valid && sa_grant_vc != '0))
        else $error("inject_port: grant on VC %0d", sa_grant_vc);
      assert (!(store_append && store_count == STORE_COUNT_W'(STORE_DEPTH)))
        else $error("inject_port: descriptor store overflow");
    end
  end

endmodule
