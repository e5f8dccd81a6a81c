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

  // Test mode hands the port straight to the domain. ORing the port in behind
  // test_mode is enough, because stage2 is cleared while the port is low. Do
  // not write this as a mux: synthesis then adds the redundant term
  // rst_in_n & stage2, which keeps the raw port live in func mode.
  assign rst_out_n = stage2 | (test_mode & rst_in_n);

endmodule
