// Link transmit unit

module link_tx
  import router_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // flit from the crossbar
  input  logic                      xbar_in_valid,
  input  logic [FLIT_W-1:0]         xbar_in_data,
  input  logic                      xbar_in_head,
  input  logic                      xbar_in_tail,
  input  logic [VC_W-1:0]           xbar_in_vc,
  input  logic                      xbar_in_poison,

  // link
  output logic [FWD_W-1:0]          link_out_fwd,
  input  logic [REV_W-1:0]          link_in_rev,

  // configuration
  input  logic                      route_enable,
  input  logic [TIMEOUT_W-1:0]      replay_timeout,

  // link_rx
  input  logic                      completion_done,
  output logic                      link_up,
  output logic                      restart_out,
  output logic                      restart_drain,
  output logic                      restart_anchored,

  // allocator
  output logic [COUNT_W*NUM_VC-1:0] cr_count,
  output logic                      cr_count_valid,
  output logic                      cr_count_restart,
  output logic                      cr_link_up,
  output logic [6:0]                cr_tx_release,

  output logic                      stat_replay
);

  // Checks start once reset has been applied, because gate-level runs start from random states.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end


  localparam logic [16*FWD_CRC-1:0] CRC16_MASK = crc16_masks();
  localparam logic [15:0]           CRC16_INIT = crc16('0);
  localparam logic [8*REV_CRC-1:0]  CRC8_MASK = crc8_masks();
  localparam logic [7:0]            CRC8_INIT = crc8('0);
  localparam int                    ADDRESS_W = $clog2(REPLAY_DEPTH);
  localparam int                    SIDEBAND_W = VC_W + 3;

  // Idle word with sequence 0, no restart and a good CRC. The output holds it
  // during reset, so a neighbor counts no CRC errors while this side is reset.
  localparam logic [FWD_W-1:0]      IDLE_WORD = {CRC16_INIT, {FWD_CRC{1'b0}}};

  // Columns of the CRC generator matrices. Each check bit becomes one XOR
  // reduction of the masked word, so the depth is log2 of the word width.
  function automatic logic [16*FWD_CRC-1:0] crc16_masks();
    logic [16*FWD_CRC-1:0] masks;
    logic [FWD_CRC-1:0]    unit;
    logic [15:0]           column;
    masks = '0;
    for (int i = 0; i < FWD_CRC; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      column = crc16(unit) ^ crc16('0);
      for (int j = 0; j < 16; j++)
        masks[j*FWD_CRC+i] = column[j];
    end
    return masks;
  endfunction

  function automatic logic [8*REV_CRC-1:0] crc8_masks();
    logic [8*REV_CRC-1:0] masks;
    logic [REV_CRC-1:0]   unit;
    logic [7:0]           column;
    masks = '0;
    for (int i = 0; i < REV_CRC; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      column = crc8(unit) ^ crc8('0);
      for (int j = 0; j < 8; j++)
        masks[j*REV_CRC+i] = column[j];
    end
    return masks;
  endfunction

  typedef enum logic [2:0] {
    STATE_RESET,
    STATE_REQUEST,
    STATE_DRAIN,
    STATE_UP,
    STATE_ECHO
  } link_state_t;

  link_state_t             state;
  link_state_t             state_next;
  logic                    leaving;
  logic                    round_start;
  logic                    fresh;
  logic                    fresh_next;
  logic                    anchored;
  logic                    anchored_next;
  logic                    anchor_hit;
  logic                    final_now;
  logic [TIMEOUT_W-1:0]    hold_count;
  logic                    hold_done;

  logic                    xin_valid;
  logic                    xin_head;
  logic                    xin_tail;
  logic [VC_W-1:0]         xin_vc;
  logic                    xin_poison;
  logic [FLIT_W-1:0]       xin_data;
  logic                    xin_clk;

  logic [REV_W-1:0]        rev_word;
  logic [7:0]              rev_syndrome;
  logic                    rev_good;
  logic [SEQ_W-1:0]        rev_ack;
  logic                    rev_nak;
  logic                    rev_restart;
  logic                    rev_drain;
  logic                    normal_word;
  logic                    restart_word;
  logic                    count_clk;

  logic [SEQ_W-1:0]        ack_ptr;
  logic [SEQ_W-1:0]        send_ptr;
  logic [SEQ_W-1:0]        sent_ptr;
  logic [SEQ_W-1:0]        write_ptr;
  logic [SEQ_W-1:0]        send_advanced;
  logic [SEQ_W-1:0]        ack_offset;
  logic [SEQ_W-1:0]        sent_offset;
  logic [SEQ_W-1:0]        send_offset;
  logic [SEQ_W-1:0]        occupancy;
  logic                    ack_in_window;
  logic                    progress;
  logic                    unacked;
  logic                    nak_armed;
  logic                    nak_fire;
  logic                    timeout_fire;
  logic [TIMEOUT_W-1:0]    timer;
  logic [TIMEOUT_W-1:0]    timer_limit;
  logic                    timer_hit;

  logic [NUM_VC-1:0]       in_packet;
  logic [NUM_VC-1:0]       discard_packet;
  logic [NUM_VC-1:0]       in_packet_next;
  logic [NUM_VC-1:0]       discard_next;
  logic                    vc_discarding;
  logic                    arrival_discard;
  logic                    arrival_keep;

  logic [SIDEBAND_W-1:0]   sideband [REPLAY_DEPTH];
  logic                    read_issue;
  logic                    bypass;
  logic                    pending_valid;
  logic [SEQ_W-1:0]        pending_seq;
  logic [SIDEBAND_W-1:0]   pending_sideband;
  logic [63:0]             replay_low;
  logic [63:0]             replay_high;
  logic [FWD_CRC-1:0]      out_body;
  logic [15:0]             out_check;

  // register the crossbar input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xin_valid <= 1'b0;
      xin_head <= 1'b0;
      xin_tail <= 1'b0;
      xin_vc <= '0;
      xin_poison <= 1'b0;
    end else begin
      xin_valid <= xbar_in_valid;
      xin_head <= xbar_in_head;
      xin_tail <= xbar_in_tail;
      xin_vc <= xbar_in_vc;
      xin_poison <= xbar_in_poison;
    end
  end

  clock_gate u_xin_gate (
    .clk         (clk),
    .enable      (xbar_in_valid),
    .test_enable (scan_en),
    .gated_clk   (xin_clk)
  );

  always_ff @(posedge xin_clk)
    xin_data <= xbar_in_data;

  // register the reverse input
  always_ff @(posedge clk)
    rev_word <= link_in_rev;

  // check CRC-8
  always_comb
    for (int j = 0; j < 8; j++)
      rev_syndrome[j] = ^(rev_word[REV_CRC-1:0] & CRC8_MASK[j*REV_CRC +: REV_CRC])
                        ^ CRC8_INIT[j] ^ rev_word[REV_CRC+j];

  assign rev_good = ~|rev_syndrome && rev_word[REV_VALID];
  assign rev_ack = rev_word[REV_ACK +: SEQ_W];
  assign rev_nak = rev_word[REV_NAK];
  assign rev_restart = rev_word[REV_RESTART];
  assign rev_drain = rev_word[REV_ACK];
  assign normal_word = rev_good && !rev_restart;
  assign restart_word = rev_good && rev_restart;

  // pass counts to the allocator
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rev_good || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n)
      cr_count <= '0;
    else
      cr_count <= rev_word[REV_COUNT +: COUNT_W*NUM_VC];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_count_valid <= 1'b0;
      cr_count_restart <= 1'b0;
    end else begin
      cr_count_valid <= rev_good && !(state == STATE_UP && rev_restart && rev_drain);
      cr_count_restart <= rev_restart;
    end
  end

  // anchor on a restart word after the hold
  assign anchor_hit = anchored || (restart_word && hold_done && state != STATE_UP);
  assign anchored_next = anchor_hit && !round_start;
  assign final_now = anchor_hit && completion_done;

  // step the restart state machine
  // Only reverse words move the state. Drain words keep arriving for a round
  // trip after DRAIN went up on one, so UP ignores them.
  always_comb begin
    state_next = state;
    fresh_next = fresh;
    case (state)
      STATE_RESET:
        if (route_enable)
          state_next = STATE_REQUEST;
      STATE_REQUEST,
      STATE_ECHO:
        if (restart_word && rev_nak && final_now)
          state_next = STATE_DRAIN;
      // A restart=0 word may come from a round of the neighbor whose
      // restart words were all lost, so it asks for a new handshake instead.
      STATE_DRAIN:
        if (restart_word && rev_drain && hold_done)
          state_next = STATE_UP;
        else if (normal_word || (restart_word && !rev_nak))
          state_next = STATE_REQUEST;
      STATE_UP:
        if (normal_word)
          fresh_next = 1'b1;
        else if (restart_word && !rev_drain)
          state_next = STATE_ECHO;
      default:
        state_next = STATE_RESET;
    endcase
    if (!route_enable)
      state_next = STATE_RESET;
    if (state_next != STATE_UP)
      fresh_next = 1'b0;
  end

  assign leaving = state == STATE_UP && state_next != STATE_UP;
  assign round_start = leaving || (state != STATE_RESET && state_next == STATE_RESET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_RESET;
      fresh <= 1'b0;
      anchored <= 1'b0;
      link_up <= 1'b0;
      cr_link_up <= 1'b0;
      restart_out <= 1'b1;
      restart_drain <= 1'b0;
      restart_anchored <= 1'b0;
    end else begin
      state <= state_next;
      fresh <= fresh_next;
      anchored <= anchored_next;
      link_up <= state_next == STATE_UP;
      cr_link_up <= state_next == STATE_UP && fresh_next;
      restart_out <= state_next != STATE_UP;
      restart_drain <= state_next == STATE_DRAIN;
      restart_anchored <= state_next != STATE_RESET && anchored_next;
    end
  end

  // hold the restart
  // Every round start waits REPLAY_TIMEOUT cycles before anchoring or going
  // up, so words sent before the neighbor saw the restart and heads granted
  // before the allocator saw it have all arrived.
  always_ff @(posedge clk) begin
    if (!rst_n || round_start) begin
      hold_count <= '0;
      hold_done <= 1'b0;
    end else if (!hold_done) begin
      hold_count <= hold_count + TIMEOUT_W'(1);
      hold_done <= hold_count >= timer_limit;
    end
  end

  // discard packets cut by a restart
  always_comb begin
    vc_discarding = 1'b0;
    for (int v = 0; v < NUM_VC; v++)
      if (xin_vc == VC_W'(v))
        vc_discarding = discard_packet[v];
  end

  assign arrival_discard = xin_valid && (!link_up || (!xin_head && vc_discarding));
  assign arrival_keep = xin_valid && !arrival_discard;

  always_comb begin
    in_packet_next = in_packet;
    discard_next = discard_packet;
    for (int v = 0; v < NUM_VC; v++) begin
      if (xin_valid && xin_vc == VC_W'(v)) begin
        if (xin_head) begin
          in_packet_next[v] = !xin_tail;
          discard_next[v] = !link_up && !xin_tail;
        end else if (xin_tail) begin
          in_packet_next[v] = 1'b0;
          discard_next[v] = 1'b0;
        end
      end
    end
    if (leaving)
      discard_next = in_packet_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= '0;
      discard_packet <= '0;
    end else begin
      in_packet <= in_packet_next;
      discard_packet <= discard_next;
    end
  end

  // measure the acknowledge window
  assign ack_offset = rev_ack - ack_ptr;
  assign sent_offset = sent_ptr - ack_ptr;
  assign occupancy = write_ptr - ack_ptr;
  assign ack_in_window = link_up && normal_word && ack_offset <= sent_offset;
  assign progress = ack_in_window && ack_offset != '0;
  assign unacked = sent_ptr != ack_ptr;

  // detect go-back-N triggers
  // A NAK that also moves the acknowledgement starts a new replay at once,
  // because the neighbor has accepted flits since the last rewind.
  assign nak_fire = ack_in_window && rev_nak && (nak_armed || progress) && !leaving;
  assign timer_hit = timer == timer_limit;
  assign timeout_fire = link_up && unacked && !progress && !nak_fire && timer_hit && !leaving;

  // A timeout of 0 wraps the limit to 1023, so it stands for 1024 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n)
      timer_limit <= '1;
    else
      timer_limit <= replay_timeout - TIMEOUT_W'(1);
  end

  // time replays
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || leaving)
      timer <= '0;
    else if (unacked && !progress && !nak_fire && !timeout_fire)
      timer <= timer + TIMEOUT_W'(1);
    else
      timer <= '0;
  end

  // arm NAK rewinds
  always_ff @(posedge clk) begin
    if (!rst_n || leaving)
      nak_armed <= 1'b1;
    else if (nak_fire)
      nak_armed <= 1'b0;
    else if (ack_in_window && !rev_nak)
      nak_armed <= 1'b1;
  end

  // choose the next flit to send
  assign read_issue = link_up && send_ptr != write_ptr;
  assign bypass = arrival_keep && !pending_valid && send_ptr == write_ptr;
  assign send_advanced = send_ptr + SEQ_W'(read_issue || bypass);
  assign send_offset = send_ptr - ack_ptr;

  // advance the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n || leaving) begin
      ack_ptr <= '0;
      send_ptr <= '0;
      sent_ptr <= '0;
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + SEQ_W'(arrival_keep);
      if (ack_in_window)
        ack_ptr <= rev_ack;
      if ((read_issue && send_ptr == sent_ptr) || bypass)
        sent_ptr <= sent_ptr + SEQ_W'(1);
      // A rewind may meet a bypassed or issued flit in the same cycle. That
      // flit still goes out and counts as sent, and the neighbor drops it.
      if (nak_fire)
        send_ptr <= rev_ack;
      else if (timeout_fire)
        send_ptr <= ack_ptr;
      else if (ack_in_window && ack_offset > send_offset)
        send_ptr <= rev_ack;
      else
        send_ptr <= send_advanced;
    end
  end

  // count entries freed this cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      cr_tx_release <= '0;
    else if (leaving)
      cr_tx_release <= occupancy + 7'(xin_valid);
    else if (ack_in_window)
      cr_tx_release <= ack_offset + 7'(arrival_discard);
    else
      cr_tx_release <= 7'(arrival_discard);
  end

  // count replays
  always_ff @(posedge clk) begin
    if (!rst_n)
      stat_replay <= 1'b0;
    else
      stat_replay <= nak_fire || timeout_fire;
  end

  // store flits for replay
  sram_1r1w_64x64 u_replay_low (
    .clk           (clk),
    .write_enable  (arrival_keep),
    .write_address (write_ptr[ADDRESS_W-1:0]),
    .write_data    (xin_data[63:0]),
    .read_enable   (read_issue),
    .read_address  (send_ptr[ADDRESS_W-1:0]),
    .read_data     (replay_low)
  );

  sram_1r1w_64x64 u_replay_high (
    .clk           (clk),
    .write_enable  (arrival_keep),
    .write_address (write_ptr[ADDRESS_W-1:0]),
    .write_data    (xin_data[127:64]),
    .read_enable   (read_issue),
    .read_address  (send_ptr[ADDRESS_W-1:0]),
    .read_data     (replay_high)
  );

  // store sideband bits in flops
  always_ff @(posedge clk)
    if (arrival_keep)
      sideband[write_ptr[ADDRESS_W-1:0]] <= {xin_poison, xin_vc, xin_tail, xin_head};

  // read the next queued flit
  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else
      pending_valid <= read_issue && !leaving;
  end

  always_ff @(posedge clk) begin
    pending_seq <= send_ptr;
    pending_sideband <= sideband[send_ptr[ADDRESS_W-1:0]];
  end

  // build the forward word
  always_comb begin
    out_body = '0;
    out_body[FWD_RESTART] = restart_out;
    if (pending_valid) begin
      out_body[FWD_VALID] = 1'b1;
      out_body[FWD_DATA +: FLIT_W] = {replay_high, replay_low};
      out_body[FWD_HEAD] = pending_sideband[0];
      out_body[FWD_TAIL] = pending_sideband[1];
      out_body[FWD_VC +: VC_W] = pending_sideband[2 +: VC_W];
      out_body[FWD_POISON] = pending_sideband[SIDEBAND_W-1];
      out_body[FWD_SEQ +: SEQ_W] = pending_seq;
    end else if (bypass) begin
      out_body[FWD_VALID] = 1'b1;
      out_body[FWD_DATA +: FLIT_W] = xin_data;
      out_body[FWD_HEAD] = xin_head;
      out_body[FWD_TAIL] = xin_tail;
      out_body[FWD_VC +: VC_W] = xin_vc;
      out_body[FWD_POISON] = xin_poison;
      out_body[FWD_SEQ +: SEQ_W] = write_ptr;
    end else begin
      out_body[FWD_SEQ +: SEQ_W] = send_ptr;
    end
  end

  always_comb
    for (int j = 0; j < 16; j++)
      out_check[j] = ^(out_body & CRC16_MASK[j*FWD_CRC +: FWD_CRC]) ^ CRC16_INIT[j];

  // register the link output
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_out_fwd <= IDLE_WORD;
    else
      link_out_fwd <= {out_check, out_body};
  end

  // assertions
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && arrival_keep)
      assert (!occupancy[SEQ_W-1])
        else $error("link_tx: flit arrived with the replay buffer full");
    if (checks_armed && rst_n && xin_valid)
      assert (int'(xin_vc) < NUM_VC)
        else $error("link_tx: flit on VC %0d", xin_vc);
    if (checks_armed && rst_n && link_up && normal_word)
      assert (ack_offset <= sent_offset)
        else $error("link_tx: acknowledgement %0d outside the window [%0d, %0d]", rev_ack, ack_ptr, sent_ptr);
  end

endmodule
