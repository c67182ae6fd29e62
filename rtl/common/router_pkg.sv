// Router package

package router_pkg;

  // sizing
  parameter int NUM_VC = 4;
  parameter int VC_W = 3;
  parameter int NUM_LINKS = 6;
  parameter int NUM_PORTS = 8;
  parameter int PORT_W = 3;
  parameter int FLIT_W = 128;
  parameter int SEQ_W = 7;
  parameter int COUNT_W = 8;
  parameter int COORD_W = 6;
  parameter int LENGTH_W = 3;

  // buffers
  parameter int BUFFER_DEPTH = 128;
  parameter int VC_RESERVE = 16;
  parameter int POOL_SIZE = BUFFER_DEPTH - VC_RESERVE * NUM_VC;
  parameter int REPLAY_DEPTH = 64;
  parameter int RECEIVE_FIFO_DEPTH = 8;
  parameter int DESC_DEPTH = 4;
  parameter int CONGESTION_W = 4;
  parameter int TIMEOUT_W = 10;

  // port numbers
  parameter int PORT_XP = 0;
  parameter int PORT_XN = 1;
  parameter int PORT_YP = 2;
  parameter int PORT_YN = 3;
  parameter int PORT_ZP = 4;
  parameter int PORT_ZN = 5;
  parameter int PORT_HOST0 = 6;
  parameter int PORT_HOST1 = 7;

  // forward word layout
  parameter int FWD_VALID = 0;
  parameter int FWD_DATA = 1;
  parameter int FWD_HEAD = 129;
  parameter int FWD_TAIL = 130;
  parameter int FWD_VC = 131;
  parameter int FWD_POISON = 134;
  parameter int FWD_SEQ = 135;
  parameter int FWD_RESTART = 142;
  parameter int FWD_CRC = 143;
  parameter int FWD_W = 159;

  // reverse word layout
  parameter int REV_VALID = 0;
  parameter int REV_ACK = 1;
  parameter int REV_NAK = 8;
  parameter int REV_RESTART = 9;
  parameter int REV_COUNT = 10;
  parameter int REV_CRC = REV_COUNT + COUNT_W * NUM_VC;
  parameter int REV_W = REV_CRC + 8;

  // header fields
  parameter int HDR_X = 0;
  parameter int HDR_Y = 6;
  parameter int HDR_Z = 12;
  parameter int HDR_LENGTH = 18;
  parameter int HDR_RECEIVE = 21;
  parameter int HDR_ADAPTIVE = 22;

  // CRC-16, polynomial 0x1021, bit 142 first
  function automatic logic [15:0] crc16(input logic [FWD_CRC-1:0] bits);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = FWD_CRC - 1; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // CRC-8, polynomial 0x07, top bit first
  function automatic logic [7:0] crc8(input logic [REV_CRC-1:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = 8'hFF;
    for (int i = REV_CRC - 1; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // flits in a packet from the header's length field
  function automatic logic [4:0] packet_flits(input logic [LENGTH_W-1:0] length);
    return {length, 1'b0} + 5'd2;
  endfunction

endpackage
