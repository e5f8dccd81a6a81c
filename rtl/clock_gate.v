module clock_gate (
  input  wire clk,
  input  wire rst_n,
  input  wire enable,
  input  wire scan_en,
  input  wire test_mode,
  output wire clk_gated
);

  // held open in reset so that the registers behind the gate see it
  wire gate_open = enable | ~rst_n | test_mode;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (scan_en),
    .GCLK (clk_gated)
  );

endmodule
