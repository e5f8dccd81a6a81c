module reset_sync (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output rst_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test mode hands the reset port straight to the domain; written as and-or
  // so that case analysis on test_mode cuts the port's path in func mode
  assign rst_out_n = (test_mode & rst_in_n) | (~test_mode & stage2);

endmodule
