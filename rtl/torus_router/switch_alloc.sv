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

  // Checks start once reset has been applied, because gate-level runs start from random states.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end


  localparam int PORTS = NUM_PORTS;
  localparam int LINKS = NUM_LINKS;
  localparam int RECEIVERS = NUM_PORTS - NUM_LINKS;
  localparam int POOL = BUFFER_DEPTH - VC_RESERVE * NUM_VC;
  localparam int FIRST_ADAPTIVE = 2;
  localparam int PTR_W = (DESC_DEPTH > 1) ? $clog2(DESC_DEPTH) : 1;
  localparam int QCOUNT_W = $clog2(DESC_DEPTH + 1);
  localparam int SPACE_W = $clog2(REPLAY_DEPTH + 1);
  localparam int FIFO_W = $clog2(RECEIVE_FIFO_DEPTH + 1);
  localparam int FLITS_W = $clog2(VC_RESERVE + POOL + 1);
  localparam int OCC_W = $clog2(BUFFER_DEPTH);
  localparam int REMAIN_W = 4;
  localparam int REACH_W = 6;
  localparam int LIMIT_W = 4;

  // Descriptor word. The target is the escape choice {port, class}, a local
  // packet's reception port with class 0. Adaptive port code 7 means none.
  localparam int D_LENGTH = 0;
  localparam int D_ADAPTIVE = 3;
  localparam int D_TARGET = 6;
  localparam int DESC_W = 10;
  localparam logic [2:0] NO_ADAPTIVE = 3'd7;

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

  // next descriptor slot
  function automatic logic [PTR_W-1:0] next_slot(input logic [PTR_W-1:0] slot);
    return (slot == PTR_W'(DESC_DEPTH - 1)) ? '0 : slot + PTR_W'(1);
  endfunction

  // whole entry pairs left after the pending head, capped at the longest packet
  function automatic logic [LIMIT_W-1:0] fit_limit(input logic [REACH_W-1:0] reach, input logic [4:0] taken);
    logic [REACH_W:0] difference;
    difference = {1'b0, reach} - (REACH_W+1)'(taken);
    if (difference[REACH_W])
      return '0;
    else if (difference[REACH_W-1:0] >= REACH_W'(16))
      return LIMIT_W'(8);
    else
      return difference[LIMIT_W:1];
  endfunction

  // grant register (cycle 5)
  logic             grant_valid_q  [PORTS];
  logic [2:0]       grant_vc_q     [PORTS];
  logic             grant_head_q   [PORTS];
  logic             select_valid_q [PORTS];
  logic [2:0]       select_input_q [PORTS];
  logic [2:0]       select_vc_q    [PORTS];
  logic             select_head_q  [PORTS];
  logic             select_tail_q  [PORTS];
  logic [2:0]       select_length_q[PORTS];
  logic             head_delay_q   [PORTS];
  logic [2:0]       length_delay_q [LINKS];
  logic [2:0]       vc_delay_q     [LINKS];

  // link output state
  logic [OCC_W-1:0]   reserved_q   [LINKS][NUM_VC];
  logic [OCC_W-1:0]   occupancy    [LINKS][NUM_VC];
  logic               busy_q       [LINKS][NUM_VC];
  logic               busy_next    [LINKS][NUM_VC];
  logic               escape_open_q [PORTS][1:0];
  logic [4:0]         own_free_q   [LINKS][NUM_VC];
  logic [REACH_W-1:0] reach_q      [LINKS][NUM_VC];
  logic [SPACE_W-1:0] space_q      [LINKS];
  logic               space_ge1_q  [LINKS];
  logic               space_ge2_q  [LINKS];
  logic               link_up_q    [LINKS];
  logic [7:0]         free_adaptive_q [LINKS];
  logic [2:0]         best_vc_q    [LINKS];
  logic [2:0]         adaptive_vc  [PORTS];

  // reception port state
  logic [FIFO_W-1:0] fifo_space_q [RECEIVERS];
  logic              fifo_ge1_q   [RECEIVERS];
  logic              fifo_ge2_q   [RECEIVERS];
  logic              lock_q       [RECEIVERS];
  logic              lock_next    [RECEIVERS];

  // round-robin pointers
  logic [7:0] input_mask_q  [PORTS];
  logic [7:0] output_mask_q [PORTS];

  // requests of each input VC, as seen by the arbiter
  logic [NUM_VC-1:0] eligible         [PORTS];
  logic [2:0]        request_port     [PORTS][NUM_VC];
  logic              request_head     [PORTS][NUM_VC];
  logic              request_tail     [PORTS][NUM_VC];
  logic              request_adaptive [PORTS][NUM_VC];
  logic [2:0]        request_vc       [PORTS][NUM_VC];
  logic [2:0]        request_length   [PORTS][NUM_VC];

  // input stage winners
  logic [7:0] input_winner    [PORTS];
  logic       input_granted   [PORTS];
  logic       winner_any      [PORTS];
  logic [2:0] winner_port     [PORTS];
  logic       winner_head     [PORTS];
  logic       winner_tail     [PORTS];
  logic       winner_adaptive [PORTS];
  logic [2:0] winner_vc       [PORTS];
  logic [2:0] winner_out_vc   [PORTS];
  logic [2:0] winner_length   [PORTS];

  // request stage

  // encode incoming descriptors
  logic [DESC_W-1:0] desc_word [PORTS];

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      desc_word[i][D_LENGTH +: 3] = desc_length[3*i +: 3];
      if (desc_adaptive_valid[i] && !desc_local[i])
        desc_word[i][D_ADAPTIVE +: 3] = desc_adaptive_port[3*i +: 3];
      else
        desc_word[i][D_ADAPTIVE +: 3] = NO_ADAPTIVE;
      if (desc_local[i])
        desc_word[i][D_TARGET +: 4] = {2'b11, desc_receive_select[i], 1'b0};
      else
        desc_word[i][D_TARGET +: 4] = {desc_escape_port[3*i +: 3], desc_escape_class[i]};
    end
  end

  // Every head looks up its fit in tables built once per output. A limit
  // counts entry pairs: a head of length field L fits while L < limit. The
  // entries that a VC can reach lack a head granted in the last two cycles,
  // which takes its own VC's free entries first and the pool after them, so
  // the tables take it off exactly. A head in the cycle just ending is
  // covered by the no-head-after-head rule instead.
  logic               pending        [LINKS];
  logic [2:0]         pending_vc     [LINKS];
  logic [4:0]         pending_flits  [LINKS];
  logic [4:0]         pending_own    [LINKS];
  logic [4:0]         pending_spill  [LINKS];
  logic [4:0]         taken          [LINKS][NUM_VC];
  logic [LIMIT_W-1:0] vc_limit       [LINKS][NUM_VC];
  logic               vc_free        [LINKS][NUM_VC];
  logic [LIMIT_W-1:0] best_limit     [LINKS];
  logic [2:0]         best_vc        [LINKS];
  logic [LIMIT_W-1:0] adaptive_limit [LINKS];
  logic [LIMIT_W-1:0] escape_limit   [LINKS][2];

  always_comb begin
    // adaptive VC free, a tail granted last cycle already counts
    for (int o = 0; o < LINKS; o++) begin
      for (int w = 0; w < NUM_VC; w++) begin
        vc_free[o][w] = (~busy_q[o][w] | (select_tail_q[o] & (select_vc_q[o] == 3'(w))))
                        & ~(select_head_q[o] & (select_vc_q[o] == 3'(w)));
      end
    end

    // head not yet in the mirror, and what it takes from each VC's reach
    for (int o = 0; o < LINKS; o++) begin
      pending[o] = select_head_q[o] | head_delay_q[o];
      pending_vc[o] = select_head_q[o] ? select_vc_q[o] : vc_delay_q[o];
      pending_flits[o] = packet_flits(select_head_q[o] ? select_length_q[o] : length_delay_q[o]);
      pending_own[o] = '0;
      for (int w = 0; w < NUM_VC; w++)
        pending_own[o] = pending_own[o] | ({5{pending_vc[o] == 3'(w)}} & own_free_q[o][w]);
      pending_spill[o] = (pending_flits[o] > pending_own[o]) ? pending_flits[o] - pending_own[o] : '0;
      for (int w = 0; w < NUM_VC; w++) begin
        if (!pending[o])
          taken[o][w] = '0;
        else if (pending_vc[o] == 3'(w))
          taken[o][w] = pending_flits[o];
        else
          taken[o][w] = pending_spill[o];
        vc_limit[o][w] = fit_limit(reach_q[o][w], taken[o][w]);
      end
    end

    // roomiest free adaptive VC, so one compare per head covers them all
    for (int o = 0; o < LINKS; o++) begin
      best_limit[o] = '0;
      best_vc[o] = 3'(FIRST_ADAPTIVE);
      for (int w = FIRST_ADAPTIVE; w < NUM_VC; w++) begin
        if (vc_free[o][w] && vc_limit[o][w] > best_limit[o]) begin
          best_limit[o] = vc_limit[o][w];
          best_vc[o] = 3'(w);
        end
      end
    end

    // fill the tables
    for (int o = 0; o < LINKS; o++) begin
      adaptive_limit[o] = best_limit[o];
      for (int c = 0; c < 2; c++)
        escape_limit[o][c] = vc_limit[o][c];
    end
  end

  // the adaptive VC of a granted head, chosen by the output
  always_ff @(posedge clk) begin
    for (int o = 0; o < LINKS; o++)
      best_vc_q[o] <= best_vc[o];
  end

  always_comb begin
    for (int o = 0; o < PORTS; o++)
      adaptive_vc[o] = (o < LINKS) ? best_vc_q[o] : 3'd0;
  end

  // Transmit and FIFO space counts lag the grant register by one cycle, so
  // a grant in the last cycle costs one more entry here.
  logic [7:0] ready_body;
  logic [7:0] ready_head;

  always_comb begin
    for (int o = 0; o < LINKS; o++) begin
      ready_body[o] = space_ge2_q[o] | (space_ge1_q[o] & ~select_valid_q[o]);
      ready_head[o] = ready_body[o] & ~select_head_q[o] & link_up[o];
    end
    for (int r = 0; r < RECEIVERS; r++) begin
      ready_body[LINKS + r] = fifo_ge2_q[r] | (fifo_ge1_q[r] & ~select_valid_q[LINKS + r]);
      ready_head[LINKS + r] = ready_body[LINKS + r] & ~select_head_q[LINKS + r];
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : gen_input
    for (genvar v = 0; v < NUM_VC; v++) begin : gen_vc
      if (v < input_vcs(i)) begin : gen_used

        logic                granted;
        logic                granted_head;
        logic                flit_event;
        logic                push;

        logic [FLITS_W-1:0]  count_q;
        logic [FLITS_W-1:0]  count_next;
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
        logic [DESC_W-1:0]   entry_q [DESC_DEPTH];

        logic                stored_front;
        logic [DESC_W-1:0]   front;
        logic                front_valid;
        logic [2:0]          length;
        logic [2:0]          adaptive_port;
        logic [2:0]          escape_port;
        logic                escape_class;
        logic [LIMIT_W-1:0]  adaptive_bound;
        logic [LIMIT_W-1:0]  escape_bound [2];
        logic                adaptive_ok;
        logic                escape_fits;

        logic                now_valid_q;
        logic                after_valid_q;
        logic                at_head_q;
        logic                at_tail_q;
        logic                after_tail_q;
        logic [2:0]          head_port_q;
        logic                head_adaptive_q;
        logic                head_class_q;
        logic [2:0]          head_length_q;

        // decode events and last grant
        if (input_vcs(i) > 1) begin : gen_decode
          assign granted = grant_valid_q[i] & (grant_vc_q[i] == 3'(v));
          assign flit_event = flit_valid[i] & (flit_vc[3*i +: 3] == 3'(v));
          assign push = desc_valid[i] & (desc_vc[3*i +: 3] == 3'(v));
        end else begin : gen_single
          assign granted = grant_valid_q[i];
          assign flit_event = flit_valid[i];
          assign push = desc_valid[i];

          // assertions
          always_ff @(posedge clk) begin
            if (checks_armed && rst_n) begin
              assert (!flit_valid[i] || flit_vc[3*i +: 3] == '0)
                else $error("switch_alloc: flit event on VC %0d of input %0d", flit_vc[3*i +: 3], i);
              assert (!desc_valid[i] || desc_vc[3*i +: 3] == '0)
                else $error("switch_alloc: descriptor on VC %0d of input %0d", desc_vc[3*i +: 3], i);
            end
          end
        end
        assign granted_head = granted & grant_head_q[i];

        // count after the last grant and this cycle's flit event
        assign count_next = count_q + FLITS_W'(flit_event) - FLITS_W'(granted);
        always_comb begin
          case ({flit_event, granted})
            2'b10: begin
              next_ge1 = 1'b1;
              next_ge2 = (count_q != '0);
            end
            2'b01: begin
              next_ge1 = (count_q >= FLITS_W'(2));
              next_ge2 = (count_q >= FLITS_W'(3));
            end
            default: begin
              next_ge1 = (count_q != '0);
              next_ge2 = (count_q >= FLITS_W'(2));
            end
          endcase
        end

        // queue front after the last head grant
        assign read_ptr_next = granted_head ? next_slot(read_ptr_q) : read_ptr_q;
        assign stored_front = queue_count_q > QCOUNT_W'(granted_head);
        always_comb begin
          front = stored_front ? '0 : desc_word[i];
          for (int k = 0; k < DESC_DEPTH; k++)
            front = front | ({DESC_W{stored_front && read_ptr_next == PTR_W'(k)}} & entry_q[k]);
          front_valid = stored_front | push;
        end

        // flits left in the current packet after the last grant
        always_comb begin
          if (granted_head)
            remain_next = {head_length_q, 1'b1};
          else if (granted)
            remain_next = remain_q - REMAIN_W'(1);
          else
            remain_next = remain_q;
        end

        // look up the front head in the output tables
        assign length = front[D_LENGTH +: 3];
        assign adaptive_port = front[D_ADAPTIVE +: 3];
        assign escape_port = front[D_TARGET + 1 +: 3];
        assign escape_class = front[D_TARGET];

        always_comb begin
          adaptive_bound = '0;
          for (int c = 0; c < 2; c++)
            escape_bound[c] = '0;
          for (int o = 0; o < LINKS; o++) begin
            adaptive_bound = adaptive_bound | ({LIMIT_W{adaptive_port == 3'(o)}} & adaptive_limit[o]);
            for (int c = 0; c < 2; c++)
              escape_bound[c] = escape_bound[c] | ({LIMIT_W{escape_port == 3'(o)}} & escape_limit[o][c]);
          end
          if (escape_port[2:1] == 2'b11)
            escape_bound[0] = LIMIT_W'(8);
        end

        // An escape head requests its VC even while another packet holds
        // it. The arbiter checks the VC against the grant register, so it
        // passes on in the cycle after that packet's tail.
        assign adaptive_ok = {1'b0, length} < adaptive_bound;
        assign escape_fits = {1'b0, length} < escape_bound[escape_class];

        // Two requests per VC: one for the flit at its front (now) and one
        // for the flit behind it (after), taken when the front was granted
        // in the cycle just ending, which this stage sees a cycle late.
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            now_valid_q <= 1'b0;
            after_valid_q <= 1'b0;
            at_head_q <= 1'b0;
            at_tail_q <= 1'b0;
          end else begin
            now_valid_q <= next_ge1 & ((remain_next != '0) | (front_valid & (adaptive_ok | escape_fits)));
            after_valid_q <= next_ge2 & ((remain_next != REMAIN_W'(1)) | (front_valid & (adaptive_ok | escape_fits)));
            at_head_q <= remain_next == '0;
            at_tail_q <= remain_next == REMAIN_W'(1);
          end
        end

        // head choice, read only under a valid request
        always_ff @(posedge clk) begin
          after_tail_q <= (remain_next == '0) ? (length == 3'd0) : (remain_next == REMAIN_W'(2));
          head_port_q <= adaptive_ok ? adaptive_port : escape_port;
          head_adaptive_q <= adaptive_ok;
          head_class_q <= escape_class;
          head_length_q <= length;
        end

        // input VC state
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            count_q <= '0;
            read_ptr_q <= '0;
            write_ptr_q <= '0;
            queue_count_q <= '0;
            remain_q <= '0;
          end else begin
            count_q <= count_next;
            read_ptr_q <= read_ptr_next;
            if (push)
              write_ptr_q <= next_slot(write_ptr_q);
            queue_count_q <= queue_count_q + QCOUNT_W'(push) - QCOUNT_W'(granted_head);
            remain_q <= remain_next;
          end
        end

        // Output of the packet in flight. It is taken whenever the head wins
        // at its input, granted or not, since the VC sends no body before
        // that head and the last take is the one granted.
        logic packet_clk;

        clock_gate u_packet_gate (
          .clk         (clk),
          .enable      (input_winner[i][v] & winner_head[i]),
          .test_enable (scan_en),
          .gated_clk   (packet_clk)
        );

        always_ff @(posedge packet_clk) begin
          port_q <= winner_port[i];
          vc_q <= winner_out_vc[i];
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

        // pick the request by the last grant
        logic use_head;
        logic head_ready;

        assign use_head = granted ? at_tail_q : at_head_q;
        assign head_ready = ready_head[head_port_q] & (head_adaptive_q | escape_open_q[head_port_q][head_class_q]);
        assign eligible[i][v] = (granted ? after_valid_q : now_valid_q) & (use_head ? head_ready : ready_body[port_q]);
        assign request_port[i][v] = use_head ? head_port_q : port_q;
        assign request_head[i][v] = use_head;
        assign request_tail[i][v] = granted ? after_tail_q : at_tail_q;
        assign request_adaptive[i][v] = use_head & head_adaptive_q;
        assign request_vc[i][v] = use_head ? {2'b00, head_class_q} : vc_q;
        assign request_length[i][v] = head_length_q;

        // assertions
        always_ff @(posedge clk) begin
          if (checks_armed && rst_n) begin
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
        assign eligible[i][v] = 1'b0;
        assign request_port[i][v] = '0;
        assign request_head[i][v] = 1'b0;
        assign request_tail[i][v] = 1'b0;
        assign request_adaptive[i][v] = 1'b0;
        assign request_vc[i][v] = '0;
        assign request_length[i][v] = '0;
      end
    end
  end

  // allocation

  // input stage: one VC per input
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      input_winner[i] = round_robin(8'(eligible[i]), input_mask_q[i]);
      winner_any[i] = eligible[i] != '0;
      winner_port[i] = '0;
      winner_head[i] = 1'b0;
      winner_tail[i] = 1'b0;
      winner_adaptive[i] = 1'b0;
      winner_vc[i] = '0;
      winner_length[i] = '0;
      for (int v = 0; v < NUM_VC; v++) begin
        if (input_winner[i][v]) begin
          winner_port[i] = winner_port[i] | request_port[i][v];
          winner_head[i] = winner_head[i] | request_head[i][v];
          winner_tail[i] = winner_tail[i] | request_tail[i][v];
          winner_adaptive[i] = winner_adaptive[i] | request_adaptive[i][v];
          winner_vc[i] = winner_vc[i] | request_vc[i][v];
          winner_length[i] = winner_length[i] | request_length[i][v];
        end
      end
      winner_out_vc[i] = winner_adaptive[i] ? adaptive_vc[winner_port[i]] : winner_vc[i];
    end
  end

  // output stage: one input per output
  logic [7:0] output_request [PORTS];
  logic [7:0] output_grant   [PORTS];

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++)
        output_request[o][i] = winner_any[i] & (winner_port[i] == 3'(o));
      output_grant[o] = round_robin(output_request[o], output_mask_q[o]);
    end
    for (int i = 0; i < PORTS; i++) begin
      input_granted[i] = 1'b0;
      for (int o = 0; o < PORTS; o++)
        input_granted[i] = input_granted[i] | output_grant[o][i];
    end
  end

  // grant register contents per output
  logic       select_valid_next [PORTS];
  logic [2:0] select_vc_next    [PORTS];
  logic       select_head_next  [PORTS];
  logic       select_tail_next  [PORTS];
  logic       escape_tail_next  [LINKS][2];

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      select_valid_next[o] = output_grant[o] != '0;
      select_vc_next[o] = '0;
      select_head_next[o] = 1'b0;
      select_tail_next[o] = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        if (output_grant[o][i]) begin
          select_vc_next[o] = select_vc_next[o] | (winner_adaptive[i] ? adaptive_vc[o] : winner_vc[i]);
          select_head_next[o] = select_head_next[o] | winner_head[i];
          select_tail_next[o] = select_tail_next[o] | winner_tail[i];
        end
      end
    end

    // tails leaving an escape VC, decoded ahead of the output grant
    for (int o = 0; o < LINKS; o++)
      for (int c = 0; c < 2; c++) begin
        escape_tail_next[o][c] = 1'b0;
        for (int i = 0; i < PORTS; i++)
          escape_tail_next[o][c] = escape_tail_next[o][c]
                                   | (output_grant[o][i] & winner_tail[i] & (winner_vc[i] == 3'(c)));
      end
  end

  // grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < PORTS; i++) begin
        grant_valid_q[i] <= 1'b0;
        grant_vc_q[i] <= '0;
        grant_head_q[i] <= 1'b0;
        input_mask_q[i] <= '0;
      end
      for (int o = 0; o < PORTS; o++) begin
        select_valid_q[o] <= 1'b0;
        select_input_q[o] <= '0;
        select_vc_q[o] <= '0;
        select_head_q[o] <= 1'b0;
        select_tail_q[o] <= 1'b0;
        head_delay_q[o] <= 1'b0;
        output_mask_q[o] <= '0;
      end
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        grant_valid_q[i] <= input_granted[i];
        grant_vc_q[i] <= encode8(input_winner[i]);
        grant_head_q[i] <= input_granted[i] & winner_head[i];
        if (input_granted[i])
          input_mask_q[i] <= mask_above(input_winner[i]);
      end
      for (int o = 0; o < PORTS; o++) begin
        select_valid_q[o] <= select_valid_next[o];
        select_input_q[o] <= encode8(output_grant[o]);
        select_vc_q[o] <= select_vc_next[o];
        select_head_q[o] <= select_head_next[o];
        select_tail_q[o] <= select_tail_next[o];
        head_delay_q[o] <= select_head_q[o];
        if (output_grant[o] != '0)
          output_mask_q[o] <= mask_above(output_grant[o]);
      end
    end
  end

  // granted head lengths, read only with a head grant
  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      select_length_q[o] <= '0;
      for (int i = 0; i < PORTS; i++)
        if (output_grant[o][i])
          select_length_q[o] <= winner_length[i];
    end
    for (int o = 0; o < LINKS; o++) begin
      length_delay_q[o] <= select_length_q[o];
      vc_delay_q[o] <= select_vc_q[o];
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

    // Downstream mirror. The count fields hold the last good reverse word,
    // so between restart words they are the neighbor's read counts and stand
    // in for a copy of them here. The pool rule keeps every occupancy below
    // BUFFER_DEPTH, so the counters are compared modulo that size.
    logic [OCC_W-1:0] reported [NUM_VC];
    logic [OCC_W-1:0] reserve_base;
    logic [OCC_W-1:0] reserve_sum;
    logic             reload;

    always_comb begin
      reserve_base = '0;
      for (int w = 0; w < NUM_VC; w++) begin
        reported[w] = link_count[(o*NUM_VC + w)*COUNT_W +: OCC_W];
        occupancy[o][w] = reserved_q[o][w] - reported[w];
        reserve_base = reserve_base | ({OCC_W{select_vc_q[o] == 3'(w)}} & reserved_q[o][w]);
      end
      reserve_sum = reserve_base + OCC_W'(packet_flits(select_length_q[o]));
      reload = link_count_valid[o] & link_count_restart[o];
    end

    // reserve a head's packet, a restart word's write count wins over it
    for (genvar w = 0; w < NUM_VC; w++) begin : gen_reserve
      logic             reserve_clk;
      logic [OCC_W-1:0] reserved_count_q;

      clock_gate u_reserve_gate (
        .clk         (clk),
        .enable      (~rst_n | reload | (select_head_q[o] & (select_vc_q[o] == 3'(w)))),
        .test_enable (scan_en),
        .gated_clk   (reserve_clk)
      );

      always_ff @(posedge reserve_clk) begin
        if (!rst_n)
          reserved_count_q <= '0;
        else if (reload)
          reserved_count_q <= reported[w];
        else
          reserved_count_q <= reserve_sum;
      end

      assign reserved_q[o][w] = reserved_count_q;
    end

    // output VCs held by a packet
    always_comb begin
      for (int w = 0; w < NUM_VC; w++) begin
        if (select_head_q[o] && select_vc_q[o] == 3'(w))
          busy_next[o][w] = 1'b1;
        else if (select_tail_q[o] && select_vc_q[o] == 3'(w))
          busy_next[o][w] = 1'b0;
        else
          busy_next[o][w] = busy_q[o][w];
      end
    end

    // Escape VCs open to a head in the next cycle. A tail granted now frees
    // its VC at once, and a head granted now blocks the output for a cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int w = 0; w < NUM_VC; w++)
          busy_q[o][w] <= 1'b0;
        for (int c = 0; c < 2; c++)
          escape_open_q[o][c] <= 1'b1;
      end else begin
        for (int w = 0; w < NUM_VC; w++)
          busy_q[o][w] <= busy_next[o][w];
        for (int c = 0; c < 2; c++)
          escape_open_q[o][c] <= ~busy_next[o][c] | escape_tail_next[o][c];
      end
    end

    // Free entries per VC, registered for the request stage. Each VC claims
    // at least its reserve, and the pool holds what the claims leave over.
    logic [4:0]       own_free [NUM_VC];
    logic [OCC_W-1:0] claim    [NUM_VC];
    logic [OCC_W+2:0] claimed;
    logic [OCC_W-1:0] pool_free;
    logic [REACH_W-1:0] pool_reach;
    logic [7:0]       adaptive_total;
    logic             link_ready;

    always_comb begin
      claimed = '0;
      for (int w = 0; w < NUM_VC; w++) begin
        if (occupancy[o][w] < OCC_W'(VC_RESERVE)) begin
          own_free[w] = 5'(VC_RESERVE) - {1'b0, occupancy[o][w][3:0]};
          claim[w] = OCC_W'(VC_RESERVE);
        end else begin
          own_free[w] = '0;
          claim[w] = occupancy[o][w];
        end
        claimed = claimed + (OCC_W+3)'(claim[w]);
      end
      if (claimed >= (OCC_W+3)'(BUFFER_DEPTH))
        pool_free = '0;
      else
        pool_free = OCC_W'(BUFFER_DEPTH - int'(claimed));
      pool_reach = (pool_free >= OCC_W'(2 * VC_RESERVE)) ? REACH_W'(2 * VC_RESERVE) : pool_free[REACH_W-1:0];
      adaptive_total = 8'(pool_free);
      for (int w = FIRST_ADAPTIVE; w < NUM_VC; w++)
        adaptive_total = adaptive_total + 8'(own_free[w]);
      link_ready = link_up[o] & link_up_q[o];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_up_q[o] <= 1'b0;
        free_adaptive_q[o] <= '0;
        for (int w = 0; w < NUM_VC; w++) begin
          own_free_q[o][w] <= '0;
          reach_q[o][w] <= '0;
        end
      end else begin
        link_up_q[o] <= link_up[o];
        free_adaptive_q[o] <= link_ready ? adaptive_total : 8'd0;
        for (int w = 0; w < NUM_VC; w++) begin
          own_free_q[o][w] <= link_ready ? own_free[w] : '0;
          reach_q[o][w] <= link_ready ? REACH_W'(own_free[w]) + pool_reach : '0;
        end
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
        total_use = total_use + (OCC_W+4)'(occupancy[o][w]);
    end

    always_ff @(posedge clk) begin
      if (checks_armed && rst_n) begin
        if (link_ready) begin
          assert (total_use <= (OCC_W+4)'(BUFFER_DEPTH))
            else $error("switch_alloc: downstream overfill on output %0d (%0d entries)", o, total_use);
          assert (claimed <= (OCC_W+3)'(BUFFER_DEPTH))
            else $error("switch_alloc: shared pool overrun on output %0d (%0d entries)", o, int'(claimed) - VC_RESERVE * NUM_VC);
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

    // packet lock, open to a head in the cycle after the tail's grant
    always_comb begin
      if (select_head_q[LINKS + r])
        lock_next[r] = 1'b1;
      else if (select_tail_q[LINKS + r])
        lock_next[r] = 1'b0;
      else
        lock_next[r] = lock_q[r];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_space_q[r] <= FIFO_W'(RECEIVE_FIFO_DEPTH);
        fifo_ge1_q[r] <= 1'b1;
        fifo_ge2_q[r] <= 1'b1;
        lock_q[r] <= 1'b0;
        escape_open_q[LINKS + r][0] <= 1'b1;
        escape_open_q[LINKS + r][1] <= 1'b0;
      end else begin
        fifo_space_q[r] <= fifo_next;
        fifo_ge1_q[r] <= fifo_next != '0;
        fifo_ge2_q[r] <= fifo_next >= FIFO_W'(2);
        lock_q[r] <= lock_next[r];
        escape_open_q[LINKS + r][0] <= ~lock_next[r] | select_tail_next[LINKS + r];
        escape_open_q[LINKS + r][1] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && rst_n) begin
        assert (!select_valid_q[LINKS + r] || fifo_space_q[r] != '0 || receive_release[r])
          else $error("switch_alloc: reception FIFO space negative on port %0d", LINKS + r);
        assert ({1'b0, fifo_space_q[r]} + (FIFO_W+1)'(receive_release[r]) <= (FIFO_W+1)'(RECEIVE_FIFO_DEPTH))
          else $error("switch_alloc: reception FIFO space above %0d on port %0d", RECEIVE_FIFO_DEPTH, LINKS + r);
      end
    end
  end

  // grant register assertions
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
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
