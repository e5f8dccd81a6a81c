module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  // nonblocking, so that a zero-delay clock tree cannot race data through two stages
  always @(posedge CLK)
    QN <= ~D;
endmodule
