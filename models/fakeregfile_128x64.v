module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] words [0:127];
  integer index;

  wire write_unknown = (wen_in === 1'bx) || (wen_in === 1'b1 && ^waddr_in === 1'bx);
  wire read_unknown = (ren_in === 1'bx) || (ren_in === 1'b1 && ^raddr_in === 1'bx);
  wire collision = (wen_in !== 1'b0) && ((waddr_in == raddr_in) !== 1'b0);

  // write, masked bit by bit
  always @(posedge wclk) begin
    if (write_unknown) begin
      for (index = 0; index < 128; index = index + 1)
        words[index] <= {64{1'bx}};
    end
    else if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read, data after the edge, held while idle
  always @(posedge rclk) begin
    if (read_unknown)
      rdata_out <= {64{1'bx}};
    else if (ren_in && collision)
      rdata_out <= {64{1'bx}};
    else if (ren_in)
      rdata_out <= words[raddr_in];
  end

endmodule
