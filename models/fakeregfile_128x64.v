// Register file model, 128 x 64

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output wire [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  reg [63:0] read_register;
  reg [31:0] write_faults;
  reg [31:0] write_faults_seen;

  // An unknown write enable or address leaves the array alone and makes the
  // read port unknown until its next good read.
  always @(posedge wclk) begin
    if ((^wen_in) === 1'bx)
      write_faults <= write_faults + 1;
    else if (wen_in) begin
      if ((^waddr_in) === 1'bx)
        write_faults <= write_faults + 1;
      else
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read into the output register
  always @(posedge rclk) begin
    if ((^ren_in) === 1'bx)
      read_register <= {64{1'bx}};
    else if (ren_in) begin
      write_faults_seen <= write_faults;
      if ((^raddr_in) === 1'bx)
        read_register <= {64{1'bx}};
      else
        read_register <= memory[raddr_in];
    end
  end

  assign rdata_out = (write_faults === write_faults_seen) ? read_register : {64{1'bx}};

  // start with no fault pending
  initial begin
    write_faults = 32'd0;
    write_faults_seen = 32'd0;
  end

endmodule
