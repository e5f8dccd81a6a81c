module fakeram_32x46 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [4:0]  addr_in,
  input  wire [45:0] wd_in,
  output reg  [45:0] rd_out
);

  reg [45:0] words [0:31];
  integer index;

  wire control_unknown = (ce_in === 1'bx) || (ce_in === 1'b1 && (we_in === 1'bx || ^addr_in === 1'bx));

  // a write returns unknown data, because the port reads the address it writes
  always @(posedge clk) begin
    if (control_unknown) begin
      rd_out <= {46{1'bx}};
      if (we_in !== 1'b0) begin
        for (index = 0; index < 32; index = index + 1)
          words[index] <= {46{1'bx}};
      end
    end
    else if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
      rd_out <= {46{1'bx}};
    end
    else if (ce_in) begin
      rd_out <= words[addr_in];
    end
  end

endmodule
