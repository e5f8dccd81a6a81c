module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @*
    if (!CLK)
      open = ENA | SE;

  // an unknown enable keeps the gate shut: a register behind it then stays unknown, where
  // an edge of X would load it and hide a gate that reset never opened.
  assign GCLK = CLK & (open === 1'b1);
endmodule
