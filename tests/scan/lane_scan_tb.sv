module lane_scan_tb;

`include "chains.svh"
`include "scan_check.svh"

  logic clk_tx = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;

  txffe_lane dut (
    .clk_tx       (clk_tx),
    .rst_n        (1'b1),
    .host_sym     ('0),
    .reg_valid    (1'b0),
    .reg_addr     ('0),
    .reg_data     ('0),
    .rpt_valid    (1'b0),
    .rpt_stamp    ('0),
    .rpt_pos      (1'b0),
    .rpt_sign     (1'b0),
    .edge_west    (1'b0),
    .edge_east    (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dac_code     (),
    .west_sym_in  ('0),
    .west_sym_out (),
    .east_sym_in  ('0),
    .east_sym_out ()
  );

  always #5 clk_tx = ~clk_tx;

  // sample before the input moves, half a period ahead of the shifting edge
  initial begin
    if (CHAINS != 4)
      $fatal(1, "FAIL %0d chains in the table, the lane has 4", CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_tx);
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
