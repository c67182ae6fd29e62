// Link receive unit

module link_rx
  import router_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // link
  input  logic [FWD_W-1:0]          link_in_fwd,
  output logic [REV_W-1:0]          link_out_rev,

  // link state from link_tx
  input  logic                      link_up,
  input  logic                      restart_out,
  input  logic                      restart_drain,
  input  logic                      restart_anchored,
  output logic                      completion_done,

  // input buffer counts
  input  logic [COUNT_W*NUM_VC-1:0] read_count,
  input  logic [COUNT_W*NUM_VC-1:0] write_count,

  // accepted flit
  output logic                      rx_valid,
  output logic [VC_W-1:0]           rx_vc,
  output logic [FLIT_W-1:0]         rx_data,
  output logic                      rx_head,
  output logic                      rx_tail,
  output logic                      rx_poison,

  // route computation input
  output logic [FLIT_W-1:0]         rx_early_data,
  output logic [VC_W-1:0]           rx_early_vc,

  output logic                      stat_crc_error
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
  localparam int                    REMAIN_W = 4;
  localparam int                    HISTORY = 3;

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

  logic [FWD_W-1:0]          in_word;
  logic [15:0]               syndrome;
  logic                      crc_ok;
  logic                      word_valid;
  logic                      word_restart;
  logic                      word_head;
  logic                      word_tail;
  logic                      word_poison;
  logic [VC_W-1:0]           word_vc;
  logic [SEQ_W-1:0]          word_seq;
  logic [LENGTH_W-1:0]       word_length;
  logic                      seq_match;
  logic                      accept;
  logic                      out_of_order;
  logic [SEQ_W-1:0]          expected_seq;
  logic                      drop_mode;
  logic [NUM_VC-1:0]         open_packet;
  logic [REMAIN_W-1:0]       remaining [NUM_VC];
  logic [NUM_VC-1:0]         open_next;
  logic [REMAIN_W-1:0]       remaining_next [NUM_VC];
  logic                      complete_valid;
  logic [VC_W-1:0]           complete_vc;
  logic                      complete_tail;
  logic [HISTORY-1:0]        open_history;
  logic                      load_flit;
  logic                      data_clk;
  logic [REV_CRC-1:0]        reverse_body;
  logic [7:0]                reverse_check;
  logic                      vc_open;

  // register the link input
  always_ff @(posedge clk)
    in_word <= link_in_fwd;

  assign rx_early_data = in_word[FWD_DATA +: FLIT_W];
  assign rx_early_vc = in_word[FWD_VC +: VC_W];

  // check CRC-16
  always_comb
    for (int j = 0; j < 16; j++)
      syndrome[j] = ^(in_word[FWD_CRC-1:0] & CRC16_MASK[j*FWD_CRC +: FWD_CRC])
                    ^ CRC16_INIT[j] ^ in_word[FWD_CRC+j];

  assign crc_ok = ~|syndrome;

  // split the word fields
  assign word_valid = in_word[FWD_VALID];
  assign word_restart = in_word[FWD_RESTART];
  assign word_head = in_word[FWD_HEAD];
  assign word_tail = in_word[FWD_TAIL];
  assign word_poison = in_word[FWD_POISON];
  assign word_vc = in_word[FWD_VC +: VC_W];
  assign word_seq = in_word[FWD_SEQ +: SEQ_W];
  assign word_length = in_word[FWD_DATA + HDR_LENGTH +: LENGTH_W];

  // check the sequence
  assign seq_match = word_seq == expected_seq;
  assign accept = link_up && crc_ok && word_valid && !word_restart && seq_match;
  assign out_of_order = link_up && crc_ok && word_valid && !word_restart && !seq_match;

  // Sequence and drop mode are held at their restart values while the link
  // is not up, so the first flit after the handshake must carry sequence 0.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      expected_seq <= '0;
      drop_mode <= 1'b0;
    end else if (accept) begin
      expected_seq <= expected_seq + SEQ_W'(1);
      drop_mode <= 1'b0;
    end else if (!crc_ok || out_of_order) begin
      drop_mode <= 1'b1;
    end
  end

  // pick an open packet to complete
  always_comb begin
    complete_valid = 1'b0;
    complete_vc = '0;
    complete_tail = 1'b0;
    if (!link_up)
      for (int v = NUM_VC - 1; v >= 0; v--)
        if (open_packet[v]) begin
          complete_valid = 1'b1;
          complete_vc = VC_W'(v);
          complete_tail = remaining[v] <= REMAIN_W'(1);
        end
  end

  // track open packets per VC
  always_comb begin
    open_next = open_packet;
    for (int v = 0; v < NUM_VC; v++) begin
      remaining_next[v] = remaining[v];
      if (accept && word_vc == VC_W'(v)) begin
        if (word_head) begin
          open_next[v] = !word_tail;
          remaining_next[v] = REMAIN_W'(packet_flits(word_length) - 5'd1);
        end else begin
          remaining_next[v] = remaining[v] - REMAIN_W'(1);
          if (word_tail)
            open_next[v] = 1'b0;
        end
      end
      if (complete_valid && complete_vc == VC_W'(v)) begin
        remaining_next[v] = remaining[v] - REMAIN_W'(1);
        if (complete_tail)
          open_next[v] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_packet <= '0;
      for (int v = 0; v < NUM_VC; v++)
        remaining[v] <= '0;
    end else begin
      open_packet <= open_next;
      for (int v = 0; v < NUM_VC; v++)
        remaining[v] <= remaining_next[v];
    end
  end

  // Hold final low for a few cycles after the last poisoned flit, until the
  // input buffer's write counts include it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      open_history <= '0;
    else
      open_history <= {open_history[HISTORY-2:0], |open_packet};
  end

  assign completion_done = !(|open_packet) && !(|open_history);

  // register the accepted flit
  assign load_flit = accept || complete_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_vc <= '0;
      rx_head <= 1'b0;
      rx_tail <= 1'b0;
      rx_poison <= 1'b0;
    end else begin
      rx_valid <= load_flit;
      if (complete_valid) begin
        rx_vc <= complete_vc;
        rx_head <= 1'b0;
        rx_tail <= complete_tail;
        rx_poison <= 1'b1;
      end else begin
        rx_vc <= word_vc;
        rx_head <= word_head;
        rx_tail <= word_tail;
        rx_poison <= word_poison;
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_flit),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    rx_data <= complete_valid ? '0 : in_word[FWD_DATA +: FLIT_W];

  // report CRC errors
  always_ff @(posedge clk) begin
    if (!rst_n)
      stat_crc_error <= 1'b0;
    else
      stat_crc_error <= !crc_ok;
  end

  // build the reverse word
  // In a restart word the NAK bit carries final and ack_seq[0] carries drain.
  always_comb begin
    reverse_body = '0;
    reverse_body[REV_VALID] = 1'b1;
    reverse_body[REV_ACK +: SEQ_W] = restart_out ? SEQ_W'(restart_drain) : expected_seq;
    reverse_body[REV_NAK] = restart_out ? restart_anchored && completion_done : drop_mode;
    reverse_body[REV_RESTART] = restart_out;
    reverse_body[REV_COUNT +: COUNT_W*NUM_VC] = restart_out ? write_count : read_count;
  end

  always_comb
    for (int j = 0; j < 8; j++)
      reverse_check[j] = ^(reverse_body & CRC8_MASK[j*REV_CRC +: REV_CRC]) ^ CRC8_INIT[j];

  // register the reverse word
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_out_rev <= '0;
    else
      link_out_rev <= {reverse_check, reverse_body};
  end

  // assertions
  always_comb begin
    vc_open = 1'b0;
    for (int v = 0; v < NUM_VC; v++)
      if (word_vc == VC_W'(v))
        vc_open = open_packet[v];
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && accept)
      assert (int'(word_vc) < NUM_VC)
        else $error("link_rx: accepted flit on VC %0d", word_vc);
    if (checks_armed && rst_n && accept && !word_head)
      assert (vc_open)
        else $error("link_rx: body flit on VC %0d without an open packet", word_vc);
  end

endmodule
