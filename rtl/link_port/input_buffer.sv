// Shared input buffer

module input_buffer
  import router_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      write_valid,
  input  logic [VC_W-1:0]           write_vc,
  input  logic [FLIT_W-1:0]         write_data,
  input  logic                      write_head,
  input  logic                      write_tail,
  input  logic                      write_poison,
  input  logic                      read_valid,
  input  logic [VC_W-1:0]           read_vc,
  output logic [FLIT_W-1:0]         read_data,
  output logic                      read_head,
  output logic                      read_tail,
  output logic                      read_poison,
  output logic [NUM_VC-1:0]         next_is_head,
  output logic [COUNT_W*NUM_VC-1:0] read_count,
  output logic [COUNT_W*NUM_VC-1:0] write_count
);

  // Checks start once reset has been applied, because gate-level runs start from random states.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end


  localparam int ENTRY_W = $clog2(BUFFER_DEPTH);
  localparam int HALF_W = FLIT_W / 2;

  // flag bits: [0] head, [1] tail, [2] poison
  localparam logic [2:0] EMPTY_FLAGS = 3'b001;

  logic [BUFFER_DEPTH-1:0] free_entries;
  logic [ENTRY_W-1:0]      allocate_entry;
  logic [ENTRY_W-1:0]      head_pointer [NUM_VC];
  logic [ENTRY_W-1:0]      second_pointer [NUM_VC];
  logic [ENTRY_W-1:0]      tail_pointer [NUM_VC];
  logic [2:0]              head_flags [NUM_VC];
  logic [COUNT_W-1:0]      written [NUM_VC];
  logic [COUNT_W-1:0]      taken [NUM_VC];
  logic [COUNT_W-1:0]      occupancy [NUM_VC];
  logic [ENTRY_W-1:0]      entry_next [BUFFER_DEPTH];
  logic [2:0]              entry_next_flags [BUFFER_DEPTH];
  logic [2:0]              write_flags;
  logic [2:0]              read_flags;
  logic                    write_occupied;
  logic                    read_occupied;
  logic [2:0]              read_vc_flags;
  logic                    link_valid;
  logic [ENTRY_W-1:0]      link_entry;
  logic [ENTRY_W-1:0]      read_entry;
  logic [ENTRY_W-1:0]      read_second;
  logic [ENTRY_W-1:0]      after_second;
  logic [2:0]              flags_after_head;

  // find the lowest free entry with a binary tree
  function automatic logic [ENTRY_W-1:0] lowest_set(input logic [BUFFER_DEPTH-1:0] bits);
    logic [BUFFER_DEPTH-1:0] found;
    logic [ENTRY_W-1:0]      index [BUFFER_DEPTH];
    found = bits;
    for (int n = 0; n < BUFFER_DEPTH; n++)
      index[n] = '0;
    for (int level = 0; level < ENTRY_W; level++) begin
      for (int n = 0; n < (BUFFER_DEPTH >> (level + 1)); n++) begin
        if (found[2*n])
          index[n] = index[2*n];
        else
          index[n] = index[2*n+1] | ENTRY_W'(1 << level);
        found[n] = found[2*n] | found[2*n+1];
      end
    end
    return index[0];
  endfunction

  assign allocate_entry = lowest_set(free_entries);
  assign write_flags = {write_poison, write_tail, write_head};

  // derive occupancy from the counts
  always_comb begin
    for (int v = 0; v < NUM_VC; v++)
      occupancy[v] = written[v] - taken[v];
  end

  // select the written and read lists
  always_comb begin
    write_occupied = 1'b0;
    link_entry = '0;
    read_occupied = 1'b0;
    read_entry = '0;
    read_second = '0;
    read_vc_flags = EMPTY_FLAGS;
    for (int v = 0; v < NUM_VC; v++) begin
      if (write_vc == VC_W'(v)) begin
        write_occupied = occupancy[v] != '0;
        link_entry = tail_pointer[v];
      end
      if (read_vc == VC_W'(v)) begin
        read_occupied = occupancy[v] != '0;
        read_entry = head_pointer[v];
        read_second = second_pointer[v];
        read_vc_flags = head_flags[v];
      end
    end
  end

  assign link_valid = write_valid && write_occupied;
  assign after_second = entry_next[read_second];
  assign flags_after_head = entry_next_flags[read_entry];

  // store low and high halves
  sram_1r1w_128x64 u_sram_low (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (allocate_entry),
    .write_data    (write_data[HALF_W-1:0]),
    .read_enable   (read_valid),
    .read_address  (read_entry),
    .read_data     (read_data[HALF_W-1:0])
  );

  sram_1r1w_128x64 u_sram_high (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (allocate_entry),
    .write_data    (write_data[FLIT_W-1:HALF_W]),
    .read_enable   (read_valid),
    .read_address  (read_entry),
    .read_data     (read_data[FLIT_W-1:HALF_W])
  );

  // Each entry keeps the pointer to its successor and the successor's flags.
  // Both are written when the successor is appended, so one gated clock per
  // entry covers them.
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic               link_here;
    logic               link_clk;
    logic [ENTRY_W-1:0] successor;
    logic [2:0]         successor_flags;

    assign link_here = link_valid && (link_entry == ENTRY_W'(i));

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_here),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      successor <= allocate_entry;
      successor_flags <= write_flags;
    end

    assign entry_next[i] = successor;
    assign entry_next_flags[i] = successor_flags;
  end

  // update the free list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= '1;
    end else begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (read_valid && (read_entry == ENTRY_W'(i)))
          free_entries[i] <= 1'b1;
        else if (write_valid && (allocate_entry == ENTRY_W'(i)))
          free_entries[i] <= 1'b0;
      end
    end
  end

  // update list heads, tails and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < NUM_VC; v++) begin
        head_pointer[v] <= '0;
        second_pointer[v] <= '0;
        tail_pointer[v] <= '0;
        head_flags[v] <= EMPTY_FLAGS;
        written[v] <= '0;
        taken[v] <= '0;
      end
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        logic write_here;
        logic read_here;
        write_here = write_valid && (write_vc == VC_W'(v));
        read_here = read_valid && (read_vc == VC_W'(v));

        if (write_here) begin
          tail_pointer[v] <= allocate_entry;
          written[v] <= written[v] + 1'b1;
        end

        // With one or two entries left, a write in the same cycle as a read
        // goes straight to the head or second pointer, because its link is
        // not in the entry array yet.
        if (read_here) begin
          taken[v] <= taken[v] + 1'b1;
          if (occupancy[v] == COUNT_W'(1)) begin
            head_pointer[v] <= allocate_entry;
            if (write_here)
              head_flags[v] <= write_flags;
            else
              head_flags[v] <= EMPTY_FLAGS;
          end else begin
            head_pointer[v] <= second_pointer[v];
            head_flags[v] <= flags_after_head;
          end
          if (write_here && (occupancy[v] == COUNT_W'(2)))
            second_pointer[v] <= allocate_entry;
          else
            second_pointer[v] <= after_second;
        end else if (write_here) begin
          if (occupancy[v] == '0) begin
            head_pointer[v] <= allocate_entry;
            head_flags[v] <= write_flags;
          end
          if (occupancy[v] == COUNT_W'(1))
            second_pointer[v] <= allocate_entry;
        end
      end
    end
  end

  // register flags beside the SRAM data
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_flags <= '0;
    else
      read_flags <= read_vc_flags;
  end

  assign read_head = read_flags[0];
  assign read_tail = read_flags[1];
  assign read_poison = read_flags[2];

  // drive the outputs
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      next_is_head[v] = head_flags[v][0];
      read_count[v*COUNT_W +: COUNT_W] = taken[v];
      write_count[v*COUNT_W +: COUNT_W] = written[v];
    end
  end

  // assertions
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(write_valid && (free_entries == '0)))
        else $error("input buffer overflow on VC %0d", write_vc);
      assert (!(read_valid && !read_occupied))
        else $error("read of empty input VC %0d", read_vc);
      assert (!(write_valid && (write_vc >= VC_W'(NUM_VC))))
        else $error("write to input VC %0d out of range", write_vc);
      assert (!(read_valid && (read_vc >= VC_W'(NUM_VC))))
        else $error("read of input VC %0d out of range", read_vc);
    end
  end

endmodule
