// Switch allocator

module switch_alloc
  import router_pkg::NUM_PORTS;
  import router_pkg::NUM_LINKS;
  import router_pkg::COUNT_W;
  import router_pkg::BUFFER_DEPTH;
  import router_pkg::VC_RESERVE;
  import router_pkg::REPLAY_DEPTH;
  import router_pkg::RECEIVE_FIFO_DEPTH;
  import router_pkg::DESC_DEPTH;
  import router_pkg::packet_flits;
#(
  parameter int NUM_VC = router_pkg::NUM_VC
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // descriptor and flit events
  input  logic [7:0]            desc_valid,
  input  logic [23:0]           desc_vc,
  input  logic [23:0]           desc_length,
  input  logic [7:0]            desc_local,
  input  logic [7:0]            desc_receive_select,
  input  logic [7:0]            desc_adaptive_valid,
  input  logic [23:0]           desc_adaptive_port,
  input  logic [23:0]           desc_escape_port,
  input  logic [7:0]            desc_escape_class,
  input  logic [7:0]            flit_valid,
  input  logic [23:0]           flit_vc,

  // credit returns
  input  logic [6*8*NUM_VC-1:0] link_count,
  input  logic [5:0]            link_count_valid,
  input  logic [5:0]            link_count_restart,
  input  logic [5:0]            link_up,
  input  logic [41:0]           tx_release,
  input  logic [1:0]            receive_release,

  // grants
  output logic [7:0]            grant_valid,
  output logic [23:0]           grant_vc,
  output logic [7:0]            select_valid,
  output logic [23:0]           select_input,
  output logic [23:0]           select_vc,
  output logic [47:0]           free_adaptive
);

  localparam int PORTS = NUM_PORTS;
  localparam int LINKS = NUM_LINKS;
  localparam int RECEIVERS = NUM_PORTS - NUM_LINKS;
  localparam int POOL = BUFFER_DEPTH - VC_RESERVE * NUM_VC;
  localparam int FIRST_ADAPTIVE = 2;
  localparam int PTR_W = (DESC_DEPTH > 1) ? $clog2(DESC_DEPTH) : 1;
  localparam int QCOUNT_W = $clog2(DESC_DEPTH + 1);
  localparam int SPACE_W = $clog2(REPLAY_DEPTH + 1);
  localparam int FIFO_W = $clog2(RECEIVE_FIFO_DEPTH + 1);
  localparam int OCC_W = COUNT_W;
  localparam int REMAIN_W = 4;
  localparam int HALF_W = 5;
  localparam int LIMIT_W = 4;

  // descriptor word
  localparam int D_LENGTH = 0;
  localparam int D_ADAPTIVE = 3;
  localparam int D_APORT = 4;
  localparam int D_EPORT = 7;
  localparam int D_ECLASS = 10;
  localparam int DESC_W = 11;

  function automatic int input_vcs(input int port);
    return (port < LINKS) ? NUM_VC : 1;
  endfunction

  // lowest request at or above the pointer, else lowest overall
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0] mask);
    logic [7:0] masked;
    logic [7:0] pool;
    logic [7:0] pick;
    logic       seen;
    masked = request & mask;
    pool = (masked != 8'd0) ? masked : request;
    seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      pick[k] = pool[k] & ~seen;
      seen = seen | pool[k];
    end
    return pick;
  endfunction

  // positions above a one-hot winner
  function automatic logic [7:0] mask_above(input logic [7:0] winner);
    logic [7:0] mask;
    logic       seen;
    seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      mask[k] = seen;
      seen = seen | winner[k];
    end
    return mask;
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int k = 0; k < 8; k++)
      if (onehot[k])
        index = index | 3'(k);
    return index;
  endfunction

  // grant register (cycle 5)
  logic             grant_valid_q  [PORTS];
  logic [2:0]       grant_vc_q     [PORTS];
  logic             grant_head_q   [PORTS];
  logic             grant_tail_q   [PORTS];
  logic [2:0]       grant_port_q   [PORTS];
  logic [2:0]       grant_out_vc_q [PORTS];
  logic [2:0]       grant_length_q [PORTS];
  logic             select_valid_q [PORTS];
  logic [2:0]       select_input_q [PORTS];
  logic [2:0]       select_vc_q    [PORTS];
  logic             select_head_q  [PORTS];
  logic             select_tail_q  [PORTS];
  logic [2:0]       select_length_q[PORTS];
  logic             head_delay_q   [PORTS];
  logic [2:0]       length_delay_q [PORTS];

  // link output state
  logic [OCC_W-1:0]  occupancy_q  [LINKS][NUM_VC];
  logic [OCC_W-1:0]  read_q       [LINKS][NUM_VC];
  logic              busy_q       [LINKS][NUM_VC];
  logic [HALF_W-1:0] half_avail_q [LINKS][NUM_VC];
  logic [SPACE_W-1:0] space_q     [LINKS];
  logic              space_ge1_q  [LINKS];
  logic              space_ge2_q  [LINKS];
  logic              link_up_q    [LINKS];
  logic [7:0]        free_adaptive_q [LINKS];

  // reception port state
  logic [FIFO_W-1:0] fifo_space_q [RECEIVERS];
  logic              fifo_ge1_q   [RECEIVERS];
  logic              fifo_ge2_q   [RECEIVERS];
  logic              lock_q       [RECEIVERS];

  // round-robin pointers
  logic [7:0] input_mask_q  [PORTS];
  logic [7:0] output_mask_q [PORTS];

  // Every input VC registers two requests: one for the flit at its front and
  // one for the flit behind it. The request stage applies the grant register
  // of the cycle ending to the state, which takes that grant only one cycle
  // later. The arbiter picks between the two requests with the newest grant
  // register, so it never acts on a request that is a cycle old.
  logic             now_valid   [PORTS][NUM_VC];
  logic             now_head    [PORTS][NUM_VC];
  logic             now_tail    [PORTS][NUM_VC];
  logic [7:0]       now_port    [PORTS][NUM_VC];
  logic [2:0]       now_vc      [PORTS][NUM_VC];
  logic             after_valid [PORTS][NUM_VC];
  logic             after_head  [PORTS][NUM_VC];
  logic             after_tail  [PORTS][NUM_VC];
  logic [7:0]       after_port  [PORTS][NUM_VC];
  logic [2:0]       after_vc    [PORTS][NUM_VC];
  logic [2:0]       head_length [PORTS][NUM_VC];

  // request stage

  // encode incoming descriptors
  logic [DESC_W-1:0] desc_word [PORTS];

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      desc_word[i][D_LENGTH +: 3] = desc_length[3*i +: 3];
      desc_word[i][D_ADAPTIVE] = desc_adaptive_valid[i] & ~desc_local[i];
      desc_word[i][D_APORT +: 3] = desc_adaptive_port[3*i +: 3];
      desc_word[i][D_EPORT +: 3] = desc_local[i] ? {2'b11, desc_receive_select[i]} : desc_escape_port[3*i +: 3];
      desc_word[i][D_ECLASS] = desc_escape_class[i] & ~desc_local[i];
    end
  end

  // Fit limits include the heads granted in the last two cycles, which the
  // occupancy behind half_avail_q does not hold yet. A head in the cycle just
  // ending is covered by the no-head-after-head rule instead.
  logic [LIMIT_W-1:0] fit_limit [PORTS][NUM_VC];
  logic               vc_free   [PORTS][NUM_VC];
  logic [LIMIT_W-1:0] best_limit [PORTS];
  logic [2:0]         best_vc    [PORTS];
  logic [3:0]         pending_half [LINKS];
  logic [HALF_W:0]    limit_diff;

  always_comb begin
    limit_diff = '0;
    for (int o = 0; o < PORTS; o++) begin
      best_limit[o] = '0;
      best_vc[o] = 3'(FIRST_ADAPTIVE);
      for (int w = 0; w < NUM_VC; w++) begin
        fit_limit[o][w] = '0;
        vc_free[o][w] = 1'b0;
      end
    end

    for (int o = 0; o < LINKS; o++) begin
      if (select_head_q[o])
        pending_half[o] = {1'b0, select_length_q[o]} + 4'd1;
      else if (head_delay_q[o])
        pending_half[o] = {1'b0, length_delay_q[o]} + 4'd1;
      else
        pending_half[o] = 4'd0;
      for (int w = 0; w < NUM_VC; w++) begin
        limit_diff = {1'b0, half_avail_q[o][w]} - {2'b00, pending_half[o]};
        if (limit_diff[HALF_W])
          fit_limit[o][w] = '0;
        else if (limit_diff[HALF_W-1:0] >= HALF_W'(8))
          fit_limit[o][w] = LIMIT_W'(8);
        else
          fit_limit[o][w] = limit_diff[LIMIT_W-1:0];
        vc_free[o][w] = ~busy_q[o][w] & ~(select_head_q[o] & (select_vc_q[o] == 3'(w)));
      end

      // roomiest free adaptive VC, so one compare per head covers them all
      for (int w = FIRST_ADAPTIVE; w < NUM_VC; w++) begin
        if (vc_free[o][w] && fit_limit[o][w] > best_limit[o]) begin
          best_limit[o] = fit_limit[o][w];
          best_vc[o] = 3'(w);
        end
      end
    end

    for (int r = 0; r < RECEIVERS; r++) begin
      fit_limit[LINKS + r][0] = LIMIT_W'(8);
      vc_free[LINKS + r][0] = ~lock_q[r] & ~select_head_q[LINKS + r];
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : gen_input
    for (genvar v = 0; v < NUM_VC; v++) begin : gen_vc
      if (v < input_vcs(i)) begin : gen_used

        logic                granted;
        logic                granted_head;
        logic                granted_tail;
        logic                flit_event;
        logic                push;

        logic [COUNT_W-1:0]  count_q;
        logic [COUNT_W-1:0]  count_next;
        logic                next_ge1;
        logic                next_ge2;
        logic [PTR_W-1:0]    read_ptr_q;
        logic [PTR_W-1:0]    write_ptr_q;
        logic [PTR_W-1:0]    read_ptr_next;
        logic [QCOUNT_W-1:0] queue_count_q;
        logic [REMAIN_W-1:0] remain_q;
        logic [REMAIN_W-1:0] remain_next;
        logic [2:0]          port_q;
        logic [2:0]          vc_q;
        logic [2:0]          port_next;
        logic [2:0]          vc_next;
        logic [DESC_W-1:0]   entry_q [DESC_DEPTH];

        logic [DESC_W-1:0]   front;
        logic                front_valid;
        logic [2:0]          length;
        logic [2:0]          adaptive_port;
        logic [2:0]          escape_port;
        logic [2:0]          escape_vc;
        logic                escape_class;
        logic [LIMIT_W-1:0]  escape_limit;
        logic                escape_free;
        logic                adaptive_ok;
        logic                escape_base;
        logic                escape_own;
        logic                escape_ok_now;
        logic                escape_ok_after;
        logic                head_ok_now;
        logic                head_ok_after;
        logic [7:0]          head_port;
        logic [2:0]          head_vc;
        logic [7:0]          current_port;

        logic                now_valid_q;
        logic                now_head_q;
        logic                now_tail_q;
        logic [7:0]          now_port_q;
        logic [2:0]          now_vc_q;
        logic                after_valid_q;
        logic                after_head_q;
        logic                after_tail_q;
        logic [7:0]          after_port_q;
        logic [2:0]          after_vc_q;
        logic [2:0]          head_length_q;

        // decode events and last grant
        assign granted = grant_valid_q[i] & (grant_vc_q[i] == 3'(v));
        assign granted_head = granted & grant_head_q[i];
        assign granted_tail = granted & grant_tail_q[i];
        assign flit_event = flit_valid[i] & (flit_vc[3*i +: 3] == 3'(v));
        assign push = desc_valid[i] & (desc_vc[3*i +: 3] == 3'(v));

        // count after the last grant and this cycle's flit event
        assign count_next = count_q + COUNT_W'(flit_event) - COUNT_W'(granted);
        always_comb begin
          case ({flit_event, granted})
            2'b10: begin
              next_ge1 = 1'b1;
              next_ge2 = (count_q != '0);
            end
            2'b01: begin
              next_ge1 = (count_q >= COUNT_W'(2));
              next_ge2 = (count_q >= COUNT_W'(3));
            end
            default: begin
              next_ge1 = (count_q != '0);
              next_ge2 = (count_q >= COUNT_W'(2));
            end
          endcase
        end

        // queue front after the last head grant
        assign read_ptr_next = read_ptr_q + PTR_W'(granted_head);
        always_comb begin
          if (queue_count_q > QCOUNT_W'(granted_head)) begin
            front = entry_q[read_ptr_next];
            front_valid = 1'b1;
          end else begin
            front = desc_word[i];
            front_valid = push;
          end
        end

        // current packet after the last grant
        always_comb begin
          if (granted_head)
            remain_next = {grant_length_q[i], 1'b1};
          else if (granted)
            remain_next = remain_q - REMAIN_W'(1);
          else
            remain_next = remain_q;
          port_next = granted_head ? grant_port_q[i] : port_q;
          vc_next = granted_head ? grant_out_vc_q[i] : vc_q;
        end

        // The output VC of this input's own packet is free as soon as its tail
        // is granted, two cycles before vc_free shows it. The now variant
        // needs it when the tail was in the last grant, the after variant
        // assumes the tail is granted in the cycle running now. Only the
        // escape VC takes this shortcut, an adaptive head uses another free
        // adaptive VC in those two cycles.
        assign length = front[D_LENGTH +: 3];
        assign adaptive_port = front[D_APORT +: 3];
        assign escape_port = front[D_EPORT +: 3];
        assign escape_class = front[D_ECLASS];
        assign escape_vc = {2'b00, escape_class};
        assign escape_limit = escape_class ? fit_limit[escape_port][1] : fit_limit[escape_port][0];
        assign escape_free = escape_class ? vc_free[escape_port][1] : vc_free[escape_port][0];

        always_comb begin
          adaptive_ok = front[D_ADAPTIVE] & ({1'b0, length} < best_limit[adaptive_port]);
          escape_base = {1'b0, length} < escape_limit;
          escape_own = (escape_port == port_next) & (escape_vc == vc_next);
          escape_ok_now = escape_base & (escape_free | (granted_tail & escape_own));
          escape_ok_after = escape_base & (escape_free | escape_own);

          head_ok_now = adaptive_ok | escape_ok_now;
          head_ok_after = adaptive_ok | escape_ok_after;
          if (adaptive_ok) begin
            head_port = 8'b1 << adaptive_port;
            head_vc = best_vc[adaptive_port];
          end else begin
            head_port = 8'b1 << escape_port;
            head_vc = escape_vc;
          end
          current_port = 8'b1 << port_next;
        end

        // request registers
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            now_valid_q <= 1'b0;
            after_valid_q <= 1'b0;
            now_head_q <= 1'b0;
            now_tail_q <= 1'b0;
            after_head_q <= 1'b0;
            after_tail_q <= 1'b0;
            now_port_q <= '0;
            after_port_q <= '0;
            now_vc_q <= '0;
            after_vc_q <= '0;
            head_length_q <= '0;
          end else begin
            head_length_q <= length;
            if (remain_next == '0) begin
              now_valid_q <= front_valid & next_ge1 & head_ok_now;
              now_head_q <= 1'b1;
              now_tail_q <= 1'b0;
              now_port_q <= head_port;
              now_vc_q <= head_vc;
              after_valid_q <= next_ge2;
              after_head_q <= 1'b0;
              after_tail_q <= (length == 3'd0);
              after_port_q <= head_port;
              after_vc_q <= head_vc;
            end else begin
              now_valid_q <= next_ge1;
              now_head_q <= 1'b0;
              now_tail_q <= (remain_next == REMAIN_W'(1));
              now_port_q <= current_port;
              now_vc_q <= vc_next;
              if (remain_next == REMAIN_W'(1)) begin
                after_valid_q <= front_valid & next_ge2 & head_ok_after;
                after_head_q <= 1'b1;
                after_tail_q <= 1'b0;
                after_port_q <= head_port;
                after_vc_q <= head_vc;
              end else begin
                after_valid_q <= next_ge2;
                after_head_q <= 1'b0;
                after_tail_q <= (remain_next == REMAIN_W'(2));
                after_port_q <= current_port;
                after_vc_q <= vc_next;
              end
            end
          end
        end

        // input VC state
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            count_q <= '0;
            read_ptr_q <= '0;
            write_ptr_q <= '0;
            queue_count_q <= '0;
            remain_q <= '0;
            port_q <= '0;
            vc_q <= '0;
          end else begin
            count_q <= count_next;
            read_ptr_q <= read_ptr_next;
            write_ptr_q <= write_ptr_q + PTR_W'(push);
            queue_count_q <= queue_count_q + QCOUNT_W'(push) - QCOUNT_W'(granted_head);
            remain_q <= remain_next;
            port_q <= port_next;
            vc_q <= vc_next;
          end
        end

        // descriptor entries, clock-gated on write
        for (genvar k = 0; k < DESC_DEPTH; k++) begin : gen_entry
          logic              entry_clk;
          logic [DESC_W-1:0] stored_q;

          clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push & (write_ptr_q == PTR_W'(k))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
          );

          always_ff @(posedge entry_clk)
            stored_q <= desc_word[i];

          assign entry_q[k] = stored_q;
        end

        assign now_valid[i][v] = now_valid_q;
        assign now_head[i][v] = now_head_q;
        assign now_tail[i][v] = now_tail_q;
        assign now_port[i][v] = now_port_q;
        assign now_vc[i][v] = now_vc_q;
        assign after_valid[i][v] = after_valid_q;
        assign after_head[i][v] = after_head_q;
        assign after_tail[i][v] = after_tail_q;
        assign after_port[i][v] = after_port_q;
        assign after_vc[i][v] = after_vc_q;
        assign head_length[i][v] = head_length_q;

        // assertions
        always_ff @(posedge clk) begin
          if (rst_n) begin
            assert (!granted || count_q != '0)
              else $error("switch_alloc: grant without an announced flit, input %0d vc %0d", i, v);
            assert (!granted_head || queue_count_q != '0)
              else $error("switch_alloc: head grant without a descriptor, input %0d vc %0d", i, v);
            assert (!granted_head || remain_q == '0)
              else $error("switch_alloc: head grant inside a packet, input %0d vc %0d", i, v);
            assert (!(push && queue_count_q == QCOUNT_W'(DESC_DEPTH) && !granted_head))
              else $error("switch_alloc: descriptor queue overflow, input %0d vc %0d", i, v);
            assert (!(flit_event && !granted && count_q == '1))
              else $error("switch_alloc: flit count overflow, input %0d vc %0d", i, v);
          end
        end

      end else begin : gen_unused
        assign now_valid[i][v] = 1'b0;
        assign now_head[i][v] = 1'b0;
        assign now_tail[i][v] = 1'b0;
        assign now_port[i][v] = '0;
        assign now_vc[i][v] = '0;
        assign after_valid[i][v] = 1'b0;
        assign after_head[i][v] = 1'b0;
        assign after_tail[i][v] = 1'b0;
        assign after_port[i][v] = '0;
        assign after_vc[i][v] = '0;
        assign head_length[i][v] = '0;
      end
    end
  end

  // allocation

  // Transmit and FIFO space counts lag the grant register by one cycle, so
  // a grant in the last cycle costs one more entry here.
  logic output_ok_body [PORTS];
  logic output_ok_head [PORTS];

  always_comb begin
    for (int o = 0; o < LINKS; o++) begin
      output_ok_body[o] = space_ge2_q[o] | (space_ge1_q[o] & ~select_valid_q[o]);
      output_ok_head[o] = output_ok_body[o] & ~select_head_q[o] & link_up[o];
    end
    for (int r = 0; r < RECEIVERS; r++) begin
      output_ok_body[LINKS + r] = fifo_ge2_q[r] | (fifo_ge1_q[r] & ~select_valid_q[LINKS + r]);
      output_ok_head[LINKS + r] = output_ok_body[LINKS + r] & ~select_head_q[LINKS + r];
    end
  end

  // pick the request of each VC by the last grant
  logic [NUM_VC-1:0] eligible      [PORTS];
  logic [7:0]        request_port  [PORTS][NUM_VC];
  logic              request_head  [PORTS][NUM_VC];
  logic              request_tail  [PORTS][NUM_VC];
  logic [2:0]        request_vc    [PORTS][NUM_VC];
  logic [7:0]        granted_port  [PORTS];
  logic [7:0]        ok_for_now;
  logic [7:0]        ok_for_after;
  logic [7:0]        after_port_used;
  logic [2:0]        after_vc_used;
  logic              last_granted;

  // The request stage may pick another output VC for a head in the cycle
  // after it was granted, so the body behind a granted head follows the
  // grant register instead of the after variant.
  always_comb begin
    for (int i = 0; i < PORTS; i++)
      granted_port[i] = 8'b1 << grant_port_q[i];
  end

  always_comb begin
    ok_for_now = '0;
    ok_for_after = '0;
    after_port_used = '0;
    after_vc_used = '0;
    last_granted = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        last_granted = grant_valid_q[i] & (grant_vc_q[i] == 3'(v));
        if (grant_head_q[i]) begin
          after_port_used = granted_port[i];
          after_vc_used = grant_out_vc_q[i];
        end else begin
          after_port_used = after_port[i][v];
          after_vc_used = after_vc[i][v];
        end
        for (int o = 0; o < PORTS; o++) begin
          ok_for_now[o] = now_head[i][v] ? output_ok_head[o] : output_ok_body[o];
          ok_for_after[o] = after_head[i][v] ? output_ok_head[o] : output_ok_body[o];
        end
        if (last_granted) begin
          eligible[i][v] = after_valid[i][v] & ((after_port_used & ok_for_after) != '0);
          request_port[i][v] = after_port_used;
          request_head[i][v] = after_head[i][v];
          request_tail[i][v] = after_tail[i][v];
          request_vc[i][v] = after_vc_used;
        end else begin
          eligible[i][v] = now_valid[i][v] & ((now_port[i][v] & ok_for_now) != '0);
          request_port[i][v] = now_port[i][v];
          request_head[i][v] = now_head[i][v];
          request_tail[i][v] = now_tail[i][v];
          request_vc[i][v] = now_vc[i][v];
        end
      end
    end
  end

  // input stage: one VC per input
  logic [7:0] input_winner  [PORTS];
  logic [7:0] winner_port   [PORTS];
  logic       winner_head   [PORTS];
  logic       winner_tail   [PORTS];
  logic [2:0] winner_vc     [PORTS];
  logic [2:0] winner_length [PORTS];

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      input_winner[i] = round_robin(8'(eligible[i]), input_mask_q[i]);
      winner_port[i] = '0;
      winner_head[i] = 1'b0;
      winner_tail[i] = 1'b0;
      winner_vc[i] = '0;
      winner_length[i] = '0;
      for (int v = 0; v < NUM_VC; v++) begin
        if (input_winner[i][v]) begin
          winner_port[i] = winner_port[i] | request_port[i][v];
          winner_head[i] = winner_head[i] | request_head[i][v];
          winner_tail[i] = winner_tail[i] | request_tail[i][v];
          winner_vc[i] = winner_vc[i] | request_vc[i][v];
          winner_length[i] = winner_length[i] | head_length[i][v];
        end
      end
    end
  end

  // output stage: one input per output
  logic [7:0] output_request [PORTS];
  logic [7:0] output_grant   [PORTS];
  logic       input_granted  [PORTS];

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++)
        output_request[o][i] = winner_port[i][o];
      output_grant[o] = round_robin(output_request[o], output_mask_q[o]);
    end
    for (int i = 0; i < PORTS; i++) begin
      input_granted[i] = 1'b0;
      for (int o = 0; o < PORTS; o++)
        input_granted[i] = input_granted[i] | output_grant[o][i];
    end
  end

  // grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < PORTS; i++) begin
        grant_valid_q[i] <= 1'b0;
        grant_vc_q[i] <= '0;
        grant_head_q[i] <= 1'b0;
        grant_tail_q[i] <= 1'b0;
        grant_port_q[i] <= '0;
        grant_out_vc_q[i] <= '0;
        grant_length_q[i] <= '0;
        input_mask_q[i] <= '0;
      end
      for (int o = 0; o < PORTS; o++) begin
        select_valid_q[o] <= 1'b0;
        select_input_q[o] <= '0;
        select_vc_q[o] <= '0;
        select_head_q[o] <= 1'b0;
        select_tail_q[o] <= 1'b0;
        select_length_q[o] <= '0;
        head_delay_q[o] <= 1'b0;
        length_delay_q[o] <= '0;
        output_mask_q[o] <= '0;
      end
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        grant_valid_q[i] <= input_granted[i];
        grant_vc_q[i] <= encode8(input_winner[i]);
        grant_head_q[i] <= input_granted[i] & winner_head[i];
        grant_tail_q[i] <= input_granted[i] & winner_tail[i];
        grant_port_q[i] <= encode8(winner_port[i]);
        grant_out_vc_q[i] <= winner_vc[i];
        grant_length_q[i] <= winner_length[i];
        if (input_granted[i])
          input_mask_q[i] <= mask_above(input_winner[i]);
      end
      for (int o = 0; o < PORTS; o++) begin
        select_valid_q[o] <= output_grant[o] != '0;
        select_input_q[o] <= encode8(output_grant[o]);
        select_vc_q[o] <= '0;
        select_head_q[o] <= 1'b0;
        select_tail_q[o] <= 1'b0;
        select_length_q[o] <= '0;
        for (int i = 0; i < PORTS; i++) begin
          if (output_grant[o][i]) begin
            select_vc_q[o] <= winner_vc[i];
            select_head_q[o] <= winner_head[i];
            select_tail_q[o] <= winner_tail[i];
            select_length_q[o] <= winner_length[i];
          end
        end
        head_delay_q[o] <= select_head_q[o];
        length_delay_q[o] <= select_length_q[o];
        if (output_grant[o] != '0)
          output_mask_q[o] <= mask_above(output_grant[o]);
      end
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : gen_grant_out
    assign grant_valid[i] = grant_valid_q[i];
    assign grant_vc[3*i +: 3] = grant_vc_q[i];
    assign select_valid[i] = select_valid_q[i];
    assign select_input[3*i +: 3] = select_input_q[i];
    assign select_vc[3*i +: 3] = select_vc_q[i];
  end

  // output state, from the grant register

  for (genvar o = 0; o < LINKS; o++) begin : gen_link

    // downstream mirror
    logic [OCC_W-1:0] reported [NUM_VC];
    logic [OCC_W-1:0] reserve  [NUM_VC];

    always_comb begin
      for (int w = 0; w < NUM_VC; w++) begin
        reported[w] = link_count[(o*NUM_VC + w)*COUNT_W +: COUNT_W];
        if (select_head_q[o] && select_vc_q[o] == 3'(w))
          reserve[w] = OCC_W'(packet_flits(select_length_q[o]));
        else
          reserve[w] = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int w = 0; w < NUM_VC; w++) begin
          occupancy_q[o][w] <= '0;
          read_q[o][w] <= '0;
          busy_q[o][w] <= 1'b0;
        end
      end else begin
        for (int w = 0; w < NUM_VC; w++) begin
          // a restart word carries the neighbor's write count and wins over a reservation
          if (link_count_valid[o] && link_count_restart[o]) begin
            occupancy_q[o][w] <= reported[w] - read_q[o][w];
          end else if (link_count_valid[o]) begin
            occupancy_q[o][w] <= occupancy_q[o][w] + reserve[w] + read_q[o][w] - reported[w];
            read_q[o][w] <= reported[w];
          end else begin
            occupancy_q[o][w] <= occupancy_q[o][w] + reserve[w];
          end
          if (select_head_q[o] && select_vc_q[o] == 3'(w))
            busy_q[o][w] <= 1'b1;
          else if (select_tail_q[o] && select_vc_q[o] == 3'(w))
            busy_q[o][w] <= 1'b0;
        end
      end
    end

    // free entries per VC, registered for the request stage
    logic [4:0]          own_free [NUM_VC];
    logic [OCC_W-1:0]    pool_over [NUM_VC];
    logic [OCC_W+2:0]    pool_use;
    logic [OCC_W-1:0]    pool_free;
    logic [4:0]          pool_reach;
    logic [OCC_W+1:0]    adaptive_total;
    logic                link_ready;

    always_comb begin
      pool_use = '0;
      for (int w = 0; w < NUM_VC; w++) begin
        if (occupancy_q[o][w] < OCC_W'(VC_RESERVE)) begin
          own_free[w] = 5'(VC_RESERVE) - occupancy_q[o][w][4:0];
          pool_over[w] = '0;
        end else begin
          own_free[w] = '0;
          pool_over[w] = occupancy_q[o][w] - OCC_W'(VC_RESERVE);
        end
        pool_use = pool_use + (OCC_W+3)'(pool_over[w]);
      end
      if (pool_use > (OCC_W+3)'(POOL))
        pool_free = '0;
      else
        pool_free = OCC_W'(POOL) - pool_use[OCC_W-1:0];
      pool_reach = (pool_free >= OCC_W'(VC_RESERVE)) ? 5'(VC_RESERVE) : pool_free[4:0];
      adaptive_total = (OCC_W+2)'(pool_free);
      for (int w = FIRST_ADAPTIVE; w < NUM_VC; w++)
        adaptive_total = adaptive_total + (OCC_W+2)'(own_free[w]);
      link_ready = link_up[o] & link_up_q[o];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_up_q[o] <= 1'b0;
        free_adaptive_q[o] <= '0;
        for (int w = 0; w < NUM_VC; w++)
          half_avail_q[o][w] <= '0;
      end else begin
        link_up_q[o] <= link_up[o];
        if (!link_ready)
          free_adaptive_q[o] <= '0;
        else if (adaptive_total > (OCC_W+2)'(255))
          free_adaptive_q[o] <= 8'd255;
        else
          free_adaptive_q[o] <= adaptive_total[7:0];
        for (int w = 0; w < NUM_VC; w++)
          half_avail_q[o][w] <= link_ready ? HALF_W'(({1'b0, own_free[w]} + {1'b0, pool_reach}) >> 1) : '0;
      end
    end

    assign free_adaptive[8*o +: 8] = free_adaptive_q[o];

    // transmit space
    logic [SPACE_W-1:0] space_next;

    assign space_next = space_q[o] + tx_release[7*o +: 7] - SPACE_W'(select_valid_q[o]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        space_q[o] <= SPACE_W'(REPLAY_DEPTH);
        space_ge1_q[o] <= 1'b1;
        space_ge2_q[o] <= 1'b1;
      end else begin
        space_q[o] <= space_next;
        space_ge1_q[o] <= space_next != '0;
        space_ge2_q[o] <= space_next >= SPACE_W'(2);
      end
    end

    // assertions
    logic [OCC_W+3:0] total_use;

    always_comb begin
      total_use = '0;
      for (int w = 0; w < NUM_VC; w++)
        total_use = total_use + (OCC_W+4)'(occupancy_q[o][w]);
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        if (link_ready) begin
          assert (total_use <= (OCC_W+4)'(BUFFER_DEPTH))
            else $error("switch_alloc: downstream overfill on output %0d (%0d entries)", o, total_use);
          assert (pool_use <= (OCC_W+3)'(POOL))
            else $error("switch_alloc: shared pool overrun on output %0d (%0d entries)", o, pool_use);
        end
        assert (!select_valid_q[o] || {1'b0, space_q[o]} + {1'b0, tx_release[7*o +: 7]} != '0)
          else $error("switch_alloc: transmit space negative on output %0d", o);
        assert ({1'b0, space_q[o]} + {1'b0, tx_release[7*o +: 7]} <= (SPACE_W+1)'(REPLAY_DEPTH))
          else $error("switch_alloc: transmit space above %0d on output %0d", REPLAY_DEPTH, o);
        assert (!(select_head_q[o] && !link_up_q[o]))
          else $error("switch_alloc: head granted while link %0d was down", o);
      end
    end
  end

  for (genvar r = 0; r < RECEIVERS; r++) begin : gen_receiver
    logic [FIFO_W-1:0] fifo_next;

    assign fifo_next = fifo_space_q[r] + FIFO_W'(receive_release[r]) - FIFO_W'(select_valid_q[LINKS + r]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_space_q[r] <= FIFO_W'(RECEIVE_FIFO_DEPTH);
        fifo_ge1_q[r] <= 1'b1;
        fifo_ge2_q[r] <= 1'b1;
        lock_q[r] <= 1'b0;
      end else begin
        fifo_space_q[r] <= fifo_next;
        fifo_ge1_q[r] <= fifo_next != '0;
        fifo_ge2_q[r] <= fifo_next >= FIFO_W'(2);
        if (select_head_q[LINKS + r])
          lock_q[r] <= 1'b1;
        else if (select_tail_q[LINKS + r])
          lock_q[r] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!select_valid_q[LINKS + r] || fifo_space_q[r] != '0 || receive_release[r])
          else $error("switch_alloc: reception FIFO space negative on port %0d", LINKS + r);
        assert ({1'b0, fifo_space_q[r]} + (FIFO_W+1)'(receive_release[r]) <= (FIFO_W+1)'(RECEIVE_FIFO_DEPTH))
          else $error("switch_alloc: reception FIFO space above %0d on port %0d", RECEIVE_FIFO_DEPTH, LINKS + r);
      end
    end
  end

  // grant register assertions
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < PORTS; i++) begin
        automatic int hits = 0;
        for (int o = 0; o < PORTS; o++)
          if (select_valid_q[o] && select_input_q[o] == 3'(i))
            hits++;
        assert (hits == int'(grant_valid_q[i]))
          else $error("switch_alloc: input %0d holds %0d output grants", i, hits);
      end
      for (int o = 0; o < PORTS; o++)
        assert (!(select_head_q[o] && head_delay_q[o]))
          else $error("switch_alloc: head grants in consecutive cycles on output %0d", o);
    end
  end

endmodule
