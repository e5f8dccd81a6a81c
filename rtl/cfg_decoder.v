module cfg_decoder (
  input         clk,
  input         rst_n,
  input         cfg_valid,
  input  [31:0] cfg_data,
  input         ready,
  output        push,
  output [47:0] push_entry
);

  reg       in_packet;
  reg       writing;
  reg [7:0] remaining;
  reg [7:0] mask;
  reg [7:0] address;

  wire accept = cfg_valid & ready;

  // packet state
  always @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (accept) begin
      if (!in_packet) begin
        in_packet <= cfg_data[15:8] != 8'd0;
      end else if (remaining == 8'd1) begin
        in_packet <= 1'b0;
      end
    end
  end

  // header fields
  always @(posedge clk) begin
    if (accept) begin
      if (!in_packet) begin
        writing <= cfg_data[31:24] == 8'h01;
        remaining <= cfg_data[15:8];
        mask <= cfg_data[23:16];
        address <= cfg_data[7:0];
      end else begin
        remaining <= remaining - 8'd1;
        address <= address + 8'd1;
      end
    end
  end

  assign push = accept & in_packet & writing;
  assign push_entry = {mask, address, cfg_data};

endmodule
