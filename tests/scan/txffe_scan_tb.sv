module txffe_scan_tb;

`include "chains.svh"
`include "scan_check.svh"

  // every clock port at the shift rate, in phase
  logic clock = 1'b0;
  logic [34:0] scan_in = '0;
  wire  [34:0] scan_out;

  txffe dut (
    .clk_tx     (clock),
    .clk_bc     (clock),
    .clk_cfg    (clock),
    .rst_tx_n   (1'b1),
    .rst_bc_n   (1'b1),
    .rst_cfg_n  (1'b1),
    .host_sym_0 ('0),
    .host_sym_1 ('0),
    .host_sym_2 ('0),
    .host_sym_3 ('0),
    .host_sym_4 ('0),
    .host_sym_5 ('0),
    .host_sym_6 ('0),
    .host_sym_7 ('0),
    .dac_code_0 (),
    .dac_code_1 (),
    .dac_code_2 (),
    .dac_code_3 (),
    .dac_code_4 (),
    .dac_code_5 (),
    .dac_code_6 (),
    .dac_code_7 (),
    .bc_valid   (1'b0),
    .bc_data    ('0),
    .cfg_valid  (1'b0),
    .cfg_data   ('0),
    .cfg_ready  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clock = ~clock;

  // sample before the input moves, half a period ahead of the shifting edge
  initial begin
    if (CHAINS != 35)
      $fatal(1, "FAIL %0d chains in the table, the top has 35", CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    compare_chains();
    if (errors != 0)
      $fatal(1, "FAIL %0d of %0d chains", errors, CHAINS);
    $display("PASS %0d chains, %0d shift cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
