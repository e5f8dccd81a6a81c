module lane_output (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [349:0] codes,
  output wire [349:0] dac_code
);

  localparam [6:0] IDLE = 7'd64;

  // valid chain: a code is driven once its word has seen no reset on the way down
  reg [4:0] valid;

  always @(posedge clk) begin
    if (!rst_n)
      valid <= 5'b0;
    else
      valid <= {valid[3:0], 1'b1};
  end

  wire live = rst_n & valid[4];

  genvar n;
  generate
    for (n = 0; n < 50; n = n + 1) begin : g_code
      reg [6:0] code;

      always @(posedge clk) begin
        if (live)
          code <= codes[7*n+6:7*n];
        else
          code <= IDLE;
      end

      assign dac_code[7*n+6:7*n] = code;
    end
  endgenerate

endmodule
