`include "memory_access.svh"

module lane_xreset_tb;

  localparam int CTRL = 8'h00;
  localparam int COMMIT = 8'h03;
  localparam int BANK = 8'h04;

  logic         clk_tx = 1'b0;
  logic         rst_n = 1'b1;
  logic [99:0]  host_sym = 'x;
  logic         reg_valid = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_data = '0;
  logic         rpt_valid = 1'b0;
  logic [6:0]   rpt_stamp = '0;
  logic         rpt_pos = 1'b0;
  logic         rpt_sign = 1'b0;
  logic [103:0] west_sym_in = 'x;
  logic [103:0] east_sym_in = 'x;
  wire  [349:0] dac_code;
  wire  [103:0] west_sym_out;
  wire  [103:0] east_sym_out;
  wire  [3:0]   scan_out;

  txffe_lane dut (
    .clk_tx       (clk_tx),
    .rst_n        (rst_n),
    .host_sym     (host_sym),
    .reg_valid    (reg_valid),
    .reg_addr     (reg_addr),
    .reg_data     (reg_data),
    .rpt_valid    (rpt_valid),
    .rpt_stamp    (rpt_stamp),
    .rpt_pos      (rpt_pos),
    .rpt_sign     (rpt_sign),
    .edge_west    (1'b0),
    .edge_east    (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out),
    .dac_code     (dac_code),
    .west_sym_in  (west_sym_in),
    .west_sym_out (west_sym_out),
    .east_sym_in  (east_sym_in),
    .east_sym_out (east_sym_out)
  );

  always #0.5 clk_tx = ~clk_tx;

  int cycle = 0;
  int e0 = -1;
  int unknown = 0;
  int reset_cycles = 4;
  string phase = "power-up";

  // Words are unknown up to the first reset cycle and known from the second, so that a reset of
  // the minimum length must flush them out of stages 1 to 3. They change a little after the
  // falling edge, to read the flag that the test sets at that edge.
  bit data_known = 1'b0;

  always @(negedge clk_tx) begin
    cycle <= cycle + 1;
    #0.1;
    if (!data_known) begin
      host_sym <= 'x;
      west_sym_in <= 'x;
      east_sym_in <= 'x;
    end else begin
      for (int word = 0; word < 4; word++) begin
        host_sym[word * 32 +: 32] <= $urandom;
        west_sym_in[word * 32 +: 32] <= $urandom;
        east_sym_in[word * 32 +: 32] <= $urandom;
      end
      west_sym_in[103:96] <= $urandom;
      east_sym_in[103:96] <= $urandom;
    end
  end

  // every output known from the first cycle after reset
  int live = 0;

  always @(negedge clk_tx) begin
    if (e0 >= 0 && cycle >= e0) begin
      if (dac_code !== {50{7'd64}})
        live++;
      if ($isunknown(dac_code) || $isunknown(west_sym_out) || $isunknown(east_sym_out) || $isunknown(scan_out)) begin
        unknown++;
        if (unknown <= 5)
          $display("FAIL cycle e0+%0d (%s): unknown output: dac_code %0d bits, west_sym_out %0d, east_sym_out %0d, scan_out %0d",
                   cycle - e0, phase, unknown_bits(dac_code), unknown_bits(west_sym_out),
                   unknown_bits(east_sym_out), unknown_bits(scan_out));
      end
    end
  end

  function automatic int unknown_bits(logic [349:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 350; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  // inputs change half a period after the edge, so "cycle c" is the one after edge c
  task automatic next_cycle();
    @(negedge clk_tx);
    reg_valid = 1'b0;
    rpt_valid = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    reg_valid = 1'b1;
    reg_addr = address;
    reg_data = data;
  endtask

  task automatic report(input logic [6:0] stamp, input logic position, input logic sign);
    rpt_valid = 1'b1;
    rpt_stamp = stamp;
    rpt_pos = position;
    rpt_sign = sign;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      next_cycle();
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    wait_cycles(3);

    // the reset alone, at its minimum length
    rst_n = 1'b0;
    next_cycle();
    data_known = 1'b1;
    wait_cycles(reset_cycles - 1);
    rst_n = 1'b1;
    e0 = cycle;
    phase = "reset only";

    // first cycle after reset: CTRL write and a report on a stamp not yet written
    write_register(CTRL, 32'h0000_0003);
    report(7'd0, 1'b0, 1'b1);
    next_cycle();
    phase = "reports before the history is full";
    for (int index = 0; index < 8; index++) begin
      report(index[0] ? 7'd100 : 7'd1, index[1], index[2]);
      next_cycle();
    end
    wait_cycles(4);

    phase = "commit";
    write_register(COMMIT, 32'h0);
    wait_cycles(10);

    phase = "load of a set never stored";
    write_register(BANK, 32'h0000_0109);
    wait_cycles(10);
    phase = "commit after the load";
    write_register(COMMIT, 32'h0);
    wait_cycles(10);

    // reports once the history has been filled since reset, each stepping and committing
    wait_cycles(e0 + 140 - cycle);
    phase = "used reports";
    for (int index = 0; index < 8; index++) begin
      report(7'(cycle - e0 - 40), index[0], index[1]);
      next_cycle();
    end
    wait_cycles(10);

    phase = "store and load";
    write_register(BANK, 32'h0000_0003);
    wait_cycles(8);
    write_register(BANK, 32'h0000_0103);
    wait_cycles(8);
    write_register(COMMIT, 32'h0);
    wait_cycles(20);

    // the reset again at its minimum length, with a store, a load and reports in flight
    phase = "reset in traffic";
    write_register(BANK, 32'h0000_0005);
    next_cycle();
    report(7'(cycle - e0 - 20), 1'b1, 1'b0);
    next_cycle();
    report(7'(cycle - e0 - 21), 1'b0, 1'b1);
    rst_n = 1'b0;
    wait_cycles(reset_cycles);
    rst_n = 1'b1;
    e0 = cycle;
    phase = "after a reset in traffic";
    write_register(BANK, 32'h0000_0105);
    wait_cycles(8);
    write_register(COMMIT, 32'h0);
    wait_cycles(8);
    write_register(CTRL, 32'h0000_0003);
    wait_cycles(e0 + 140 - cycle);
    for (int index = 0; index < 8; index++) begin
      report(7'(cycle - e0 - 30), index[0], index[1]);
      next_cycle();
    end
    write_register(BANK, 32'h0000_0006);
    wait_cycles(8);
    write_register(BANK, 32'h0000_0106);
    wait_cycles(8);
    write_register(COMMIT, 32'h0);
    wait_cycles(20);

    if (live == 0)
      $fatal(1, "FAIL the codes never left idle");
    if (memory_access::faults != 0)
      $fatal(1, "FAIL the memories were accessed in reset or saw unknown pins in %0d edges", memory_access::faults);
    if (unknown != 0)
      $fatal(1, "FAIL unknown outputs in %0d cycles after a reset of %0d cycles", unknown, reset_cycles);
    $display("PASS every output known for %0d cycles after a reset of %0d cycles", cycle - e0, reset_cycles);
    $finish;
  end

  initial begin
    #5000;
    $fatal(1, "FAIL watchdog");
  end

endmodule
