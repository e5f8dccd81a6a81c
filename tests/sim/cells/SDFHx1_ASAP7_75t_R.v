module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  // nonblocking, so that a zero-delay clock tree cannot race data through two stages
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule
