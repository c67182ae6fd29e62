// Allocator requests and granted reads

module vc_request
  import router_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                flit_valid,
  input  logic [VC_W-1:0]     flit_vc,
  input  logic                flit_head,
  input  logic                route_local,
  input  logic                route_receive_select,
  input  logic                route_adaptive_valid,
  input  logic [PORT_W-1:0]   route_adaptive_port,
  input  logic [PORT_W-1:0]   route_escape_port,
  input  logic                route_escape_class,
  input  logic [LENGTH_W-1:0] route_length,
  input  logic                sa_grant_valid,
  input  logic [VC_W-1:0]     sa_grant_vc,
  input  logic [NUM_VC-1:0]   next_is_head,
  input  logic [FLIT_W-1:0]   read_data,
  input  logic                read_head,
  input  logic                read_tail,
  input  logic                read_poison,
  output logic                sa_desc_valid,
  output logic [VC_W-1:0]     sa_desc_vc,
  output logic [LENGTH_W-1:0] sa_desc_length,
  output logic                sa_desc_local,
  output logic                sa_desc_receive_select,
  output logic                sa_desc_adaptive_valid,
  output logic [PORT_W-1:0]   sa_desc_adaptive_port,
  output logic [PORT_W-1:0]   sa_desc_escape_port,
  output logic                sa_desc_escape_class,
  output logic                sa_flit_valid,
  output logic [VC_W-1:0]     sa_flit_vc,
  output logic                read_valid,
  output logic [VC_W-1:0]     read_vc,
  output logic                xbar_out_valid,
  output logic [FLIT_W-1:0]   xbar_out_data,
  output logic                xbar_out_head,
  output logic                xbar_out_tail,
  output logic                xbar_out_poison
);

  // Checks start once reset has been applied, because gate-level runs start from random states.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end


  localparam int STORE_DEPTH = 64;
  localparam int STORE_W = $clog2(STORE_DEPTH);
  localparam int DESC_W = LENGTH_W + 2 * PORT_W + 4;
  localparam int OUTSTANDING_W = $clog2(DESC_DEPTH + 1);

  logic [DESC_W-1:0]        route_descriptor;
  logic [DESC_W-1:0]        push_descriptor;
  logic [DESC_W-1:0]        descriptor_register;
  logic [VC_W-1:0]          push_vc;
  logic                     push_valid;
  logic                     direct_push;
  logic                     store_append;
  logic                     pop_valid;
  logic [VC_W-1:0]          pop_vc;
  logic [NUM_VC-1:0]        pop_eligible;
  logic [VC_W-1:0]          round_robin;
  logic                     head_grant;

  logic [STORE_DEPTH-1:0]   free_entries;
  logic [STORE_W-1:0]       allocate_entry;
  logic [STORE_W-1:0]       store_head [NUM_VC];
  logic [STORE_W-1:0]       store_tail [NUM_VC];
  logic [DESC_W-1:0]        store_head_descriptor [NUM_VC];
  logic [STORE_W:0]         store_count [NUM_VC];
  logic [OUTSTANDING_W-1:0] outstanding [NUM_VC];
  logic [STORE_W-1:0]       entry_next [STORE_DEPTH];
  logic [DESC_W-1:0]        entry_next_descriptor [STORE_DEPTH];

  logic                     flit_vc_stored;
  logic                     flit_vc_has_room;
  logic                     link_valid;
  logic [STORE_W-1:0]       link_entry;
  logic [STORE_W-1:0]       pop_entry;
  logic [DESC_W-1:0]        pop_descriptor;
  logic [STORE_W-1:0]       pop_next;
  logic [DESC_W-1:0]        pop_next_descriptor;

  logic                     grant_valid;
  logic [VC_W-1:0]          grant_vc;
  logic                     read_pending;
  logic                     flit_clk;

  // find the lowest free entry with a binary tree
  function automatic logic [STORE_W-1:0] lowest_set(input logic [STORE_DEPTH-1:0] bits);
    logic [STORE_DEPTH-1:0] found;
    logic [STORE_W-1:0]     index [STORE_DEPTH];
    found = bits;
    for (int n = 0; n < STORE_DEPTH; n++)
      index[n] = '0;
    for (int level = 0; level < STORE_W; level++) begin
      for (int n = 0; n < (STORE_DEPTH >> (level + 1)); n++) begin
        if (found[2*n])
          index[n] = index[2*n];
        else
          index[n] = index[2*n+1] | STORE_W'(1 << level);
        found[n] = found[2*n] | found[2*n+1];
      end
    end
    return index[0];
  endfunction

  assign allocate_entry = lowest_set(free_entries);

  // register flit events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_flit_valid <= 1'b0;
      sa_flit_vc <= '0;
    end else begin
      sa_flit_valid <= flit_valid;
      sa_flit_vc <= flit_vc;
    end
  end

  assign route_descriptor = {route_length, route_local, route_receive_select, route_adaptive_valid,
                             route_adaptive_port, route_escape_port, route_escape_class};

  // look up the arriving head's VC
  always_comb begin
    flit_vc_stored = 1'b0;
    flit_vc_has_room = 1'b0;
    link_entry = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (flit_vc == VC_W'(v)) begin
        flit_vc_stored = store_count[v] != '0;
        flit_vc_has_room = outstanding[v] < OUTSTANDING_W'(DESC_DEPTH);
        link_entry = store_tail[v];
      end
    end
  end

  // A head goes straight to the allocator when its VC has nothing stored and
  // a free queue slot, otherwise it joins the end of its VC's list.
  assign direct_push = flit_valid && flit_head && !flit_vc_stored && flit_vc_has_room;
  assign store_append = flit_valid && flit_head && !direct_push;
  assign link_valid = store_append && flit_vc_stored;

  // pick a stored descriptor, round robin from the last VC served
  always_comb begin
    for (int v = 0; v < NUM_VC; v++)
      pop_eligible[v] = (store_count[v] != '0) && (outstanding[v] < OUTSTANDING_W'(DESC_DEPTH));
    pop_valid = 1'b0;
    pop_vc = '0;
    for (int offset = NUM_VC - 1; offset >= 0; offset--) begin
      int candidate;
      candidate = int'(round_robin) + offset;
      if (candidate >= NUM_VC)
        candidate = candidate - NUM_VC;
      if (pop_eligible[candidate]) begin
        pop_valid = 1'b1;
        pop_vc = VC_W'(candidate);
      end
    end
    if (direct_push)
      pop_valid = 1'b0;
  end

  always_comb begin
    pop_entry = '0;
    pop_descriptor = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (pop_vc == VC_W'(v)) begin
        pop_entry = store_head[v];
        pop_descriptor = store_head_descriptor[v];
      end
    end
  end

  assign pop_next = entry_next[pop_entry];
  assign pop_next_descriptor = entry_next_descriptor[pop_entry];

  assign push_valid = direct_push || pop_valid;
  assign push_vc = direct_push ? flit_vc : pop_vc;
  assign push_descriptor = direct_push ? route_descriptor : pop_descriptor;

  // Each store entry keeps its successor's pointer and descriptor, written
  // together when the successor arrives, so one gated clock covers both.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic               link_here;
    logic               link_clk;
    logic [STORE_W-1:0] successor;
    logic [DESC_W-1:0]  successor_descriptor;

    assign link_here = link_valid && (link_entry == STORE_W'(i));

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_here),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      successor <= allocate_entry;
      successor_descriptor <= route_descriptor;
    end

    assign entry_next[i] = successor;
    assign entry_next_descriptor[i] = successor_descriptor;
  end

  // update the store free list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= '1;
    end else begin
      for (int i = 0; i < STORE_DEPTH; i++) begin
        if (pop_valid && (pop_entry == STORE_W'(i)))
          free_entries[i] <= 1'b1;
        else if (store_append && (allocate_entry == STORE_W'(i)))
          free_entries[i] <= 1'b0;
      end
    end
  end

  assign head_grant = read_valid && |(next_is_head & (NUM_VC'(1) << read_vc));

  // update store lists and queue use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
      for (int v = 0; v < NUM_VC; v++) begin
        store_head[v] <= '0;
        store_tail[v] <= '0;
        store_head_descriptor[v] <= '0;
        store_count[v] <= '0;
        outstanding[v] <= '0;
      end
    end else begin
      if (pop_valid) begin
        if (pop_vc == VC_W'(NUM_VC - 1))
          round_robin <= '0;
        else
          round_robin <= pop_vc + 1'b1;
      end

      for (int v = 0; v < NUM_VC; v++) begin
        logic append_here;
        logic pop_here;
        logic push_here;
        logic grant_here;
        append_here = store_append && (flit_vc == VC_W'(v));
        pop_here = pop_valid && (pop_vc == VC_W'(v));
        push_here = push_valid && (push_vc == VC_W'(v));
        grant_here = head_grant && (read_vc == VC_W'(v));

        if (push_here && !grant_here)
          outstanding[v] <= outstanding[v] + 1'b1;
        else if (grant_here && !push_here)
          outstanding[v] <= outstanding[v] - 1'b1;

        if (append_here && !pop_here)
          store_count[v] <= store_count[v] + 1'b1;
        else if (pop_here && !append_here)
          store_count[v] <= store_count[v] - 1'b1;

        if (append_here)
          store_tail[v] <= allocate_entry;

        if (pop_here) begin
          if (store_count[v] == (STORE_W + 1)'(1)) begin
            store_head[v] <= allocate_entry;
            store_head_descriptor[v] <= route_descriptor;
          end else begin
            store_head[v] <= pop_next;
            store_head_descriptor[v] <= pop_next_descriptor;
          end
        end else if (append_here && (store_count[v] == '0)) begin
          store_head[v] <= allocate_entry;
          store_head_descriptor[v] <= route_descriptor;
        end
      end
    end
  end

  // register the pushed descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_desc_valid <= 1'b0;
      sa_desc_vc <= '0;
      descriptor_register <= '0;
    end else begin
      sa_desc_valid <= push_valid;
      sa_desc_vc <= push_vc;
      descriptor_register <= push_descriptor;
    end
  end

  assign {sa_desc_length, sa_desc_local, sa_desc_receive_select, sa_desc_adaptive_valid,
          sa_desc_adaptive_port, sa_desc_escape_port, sa_desc_escape_class} = descriptor_register;

  // register grants as buffer reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_vc <= '0;
      read_pending <= 1'b0;
    end else begin
      grant_valid <= sa_grant_valid;
      grant_vc <= sa_grant_vc;
      read_pending <= grant_valid;
    end
  end

  assign read_valid = grant_valid;
  assign read_vc = grant_vc;

  // register the flit toward the crossbar
  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    xbar_out_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_out_valid <= 1'b0;
      xbar_out_head <= 1'b0;
      xbar_out_tail <= 1'b0;
      xbar_out_poison <= 1'b0;
    end else begin
      xbar_out_valid <= read_pending;
      xbar_out_head <= read_head;
      xbar_out_tail <= read_tail;
      xbar_out_poison <= read_poison;
    end
  end

  // assertions
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(store_append && (free_entries == '0)))
        else $error("descriptor store overflow on VC %0d", flit_vc);
      assert (!(flit_valid && (flit_vc >= VC_W'(NUM_VC))))
        else $error("flit event for VC %0d out of range", flit_vc);
    end
  end

endmodule
