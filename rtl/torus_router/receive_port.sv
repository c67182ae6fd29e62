// Host reception port

module receive_port
  import router_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hold_n,
  input  logic              scan_en,

  // from the crossbar
  input  logic              in_valid,
  input  logic [FLIT_W-1:0] in_data,
  input  logic              in_head,
  input  logic              in_tail,
  input  logic              in_poison,

  // host
  output logic              host_valid,
  output logic [FLIT_W-1:0] host_data,
  output logic              host_head,
  output logic              host_tail,
  output logic              host_error,
  input  logic              host_ready,

  // allocator and counters
  output logic              release_flit,
  output logic              poison_packet
);

  // Checks start once reset has been applied, because gate-level runs start from random states.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end


  localparam int DEPTH = RECEIVE_FIFO_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W_FIFO = $clog2(DEPTH + 1);

  logic                    packet_poisoned;
  logic                    in_error;
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;
  logic [COUNT_W_FIFO-1:0] fifo_count;
  logic                    fifo_empty;
  logic [FLIT_W-1:0]       entry_data [DEPTH];
  logic                    entry_head [DEPTH];
  logic                    entry_tail [DEPTH];
  logic                    entry_error [DEPTH];
  logic                    output_valid;
  logic                    output_free;
  logic                    taken;
  logic                    load_output;
  logic                    bypass;
  logic                    pop;
  logic                    push;
  logic                    output_clk;
  logic                    in_packet;

  // Mark poisoned flits and the tail of a poisoned packet
  assign in_error = in_poison || (in_tail && (packet_poisoned && !in_head));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_poisoned <= 1'b0;
    end else if (in_valid) begin
      if (in_tail) begin
        packet_poisoned <= 1'b0;
      end else if (in_head) begin
        packet_poisoned <= in_poison;
      end else if (in_poison) begin
        packet_poisoned <= 1'b1;
      end
    end
  end

  // Move a flit to the output when it is free
  // A flit that finds the FIFO empty goes straight to the output register and
  // frees its FIFO credit at once, so the credit loop stays within 8 cycles.
  assign fifo_empty = fifo_count == '0;
  assign taken = host_valid && host_ready;
  assign output_free = !output_valid || taken;
  assign pop = output_free && !fifo_empty;
  assign bypass = output_free && fifo_empty && in_valid;
  assign load_output = pop || bypass;
  assign push = in_valid && !bypass;

  // Write the FIFO
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [FLIT_W-1:0] data;
    logic              head;
    logic              tail;
    logic              error;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      head <= in_head;
      tail <= in_tail;
      error <= in_error;
    end

    assign entry_data[i] = data;
    assign entry_head[i] = head;
    assign entry_tail[i] = tail;
    assign entry_error[i] = error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        if (write_pointer == POINTER_W'(DEPTH - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
      if (pop) begin
        if (read_pointer == POINTER_W'(DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
      fifo_count <= fifo_count + COUNT_W_FIFO'(push) - COUNT_W_FIFO'(pop);
    end
  end

  // Load the output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (bypass) begin
      host_data <= in_data;
    end else begin
      host_data <= entry_data[read_pointer];
    end
  end

  // Flags are reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_head <= 1'b0;
      host_tail <= 1'b0;
      host_error <= 1'b0;
    end else if (bypass) begin
      host_head <= in_head;
      host_tail <= in_tail;
      host_error <= in_error;
    end else if (pop) begin
      host_head <= entry_head[read_pointer];
      host_tail <= entry_tail[read_pointer];
      host_error <= entry_error[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= load_output;
    end
  end

  // Hold valid low from the moment the reset asserts
  assign host_valid = output_valid && hold_n;

  // Return credits and count poisoned packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_flit <= 1'b0;
      poison_packet <= 1'b0;
    end else begin
      release_flit <= load_output;
      poison_packet <= taken && host_tail && host_error;
    end
  end

  // assertions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (in_valid) begin
      in_packet <= !in_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(push && !pop && fifo_count == COUNT_W_FIFO'(DEPTH)))
        else $error("receive_port: FIFO overflow");
      assert (!(in_valid && in_head == in_packet))
        else $error("receive_port: packets interleaved");
    end
  end

endmodule
