`include "memory_access.svh"

module txffe_xreset_tb;

  logic         clk_tx = 1'b0;
  logic         clk_bc = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_tx_n = 1'b1;
  logic         rst_bc_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic [99:0]  host_sym [8];
  logic         bc_valid = 1'b0;
  logic [15:0]  bc_data = '0;
  logic         cfg_valid = 1'b0;
  logic [31:0]  cfg_data = '0;
  wire          cfg_ready;
  wire  [349:0] dac_code [8];
  wire  [34:0]  scan_out;

  txffe dut (
    .clk_tx     (clk_tx),
    .clk_bc     (clk_bc),
    .clk_cfg    (clk_cfg),
    .rst_tx_n   (rst_tx_n),
    .rst_bc_n   (rst_bc_n),
    .rst_cfg_n  (rst_cfg_n),
    .host_sym_0 (host_sym[0]),
    .host_sym_1 (host_sym[1]),
    .host_sym_2 (host_sym[2]),
    .host_sym_3 (host_sym[3]),
    .host_sym_4 (host_sym[4]),
    .host_sym_5 (host_sym[5]),
    .host_sym_6 (host_sym[6]),
    .host_sym_7 (host_sym[7]),
    .dac_code_0 (dac_code[0]),
    .dac_code_1 (dac_code[1]),
    .dac_code_2 (dac_code[2]),
    .dac_code_3 (dac_code[3]),
    .dac_code_4 (dac_code[4]),
    .dac_code_5 (dac_code[5]),
    .dac_code_6 (dac_code[6]),
    .dac_code_7 (dac_code[7]),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (35'b0),
    .scan_out   (scan_out)
  );

  // the three clocks at their own rates and phases
  always #0.4705 clk_tx = ~clk_tx;

  initial begin
    #0.3;
    forever #1.6 clk_bc = ~clk_bc;
  end

  initial begin
    #0.7;
    forever #2.0 clk_cfg = ~clk_cfg;
  end

  // known host words, new each cycle
  initial
    for (int lane = 0; lane < 8; lane++)
      host_sym[lane] = '0;

  always @(negedge clk_tx)
    for (int lane = 0; lane < 8; lane++)
      for (int word = 0; word < 4; word++)
        host_sym[lane][word * 32 +: 32] <= $urandom;

  // codes known from the transmit reset on, cfg_ready once every domain has been reset
  bit codes_checked = 0;
  bit ready_checked = 0;
  int unknown_codes = 0;
  int unknown_ready = 0;
  int live = 0;
  string phase = "power-up";

  always @(negedge clk_tx)
    if (codes_checked) begin
      for (int lane = 0; lane < 8; lane++) begin
        if ($isunknown(dac_code[lane])) begin
          unknown_codes++;
          if (unknown_codes <= 5)
            $display("FAIL %0.1f ns (%s): dac_code_%0d unknown", $realtime, phase, lane);
        end
        if (dac_code[lane] !== {50{7'd64}})
          live++;
      end
    end

  always @(negedge clk_cfg)
    if (ready_checked && $isunknown({cfg_ready, scan_out})) begin
      unknown_ready++;
      if (unknown_ready <= 5)
        $display("FAIL %0.1f ns (%s): cfg_ready %b, scan_out %b", $realtime, phase, cfg_ready, scan_out);
    end

  task automatic reset_tx();
    @(negedge clk_tx);
    rst_tx_n = 1'b0;
    repeat (8)
      @(negedge clk_tx);
    rst_tx_n = 1'b1;
    codes_checked = 1;
  endtask

  task automatic reset_bc();
    @(negedge clk_bc);
    rst_bc_n = 1'b0;
    repeat (4)
      @(negedge clk_bc);
    rst_bc_n = 1'b1;
  endtask

  task automatic reset_cfg();
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (4)
      @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  task automatic send_word(input logic [31:0] word);
    int waited = 0;
    @(negedge clk_cfg);
    cfg_valid = 1'b1;
    cfg_data = word;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > 500)
        $fatal(1, "FAIL cfg_ready stayed low for 500 cycles (%s)", phase);
    end while (cfg_ready !== 1'b1);
    @(negedge clk_cfg);
    cfg_valid = 1'b0;
  endtask

  // one write packet of one word: mask 0 for the top's registers
  task automatic write_register(input logic [7:0] mask, input logic [7:0] address, input logic [31:0] data);
    send_word({8'h01, mask, 8'd1, address});
    send_word(data);
  endtask

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] result = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      logic feedback = result[15] ^ word[bit_index];
      result = {result[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return result;
  endfunction

  task automatic send_frame(input int first_stamp);
    logic [15:0] words [6];
    logic [15:0] crc = 16'hFFFF;
    words[0] = 16'h5A3C;
    for (int index = 0; index < 4; index++) begin
      logic [6:0] stamp = 7'(first_stamp + 17 * index);
      words[index + 1] = {1'b1, 3'(index * 2 + first_stamp % 2), stamp, index[0], index[1], 3'b000};
      crc = crc_step(crc, words[index + 1]);
    end
    words[5] = crc;
    for (int index = 0; index < 6; index++) begin
      @(negedge clk_bc);
      bc_valid = 1'b1;
      bc_data = words[index];
    end
    @(negedge clk_bc);
    bc_valid = 1'b0;
  endtask

  // through the lanes' gated registers: commit, load of a set never stored, reports, training
  task automatic traffic();
    phase = "CTRL and commit";
    write_register(8'hFF, 8'h00, 32'h0000_0003);
    write_register(8'hFF, 8'h03, 32'h0);
    phase = "load of a set never stored";
    write_register(8'hFF, 8'h04, 32'h0000_0109);
    write_register(8'hFF, 8'h03, 32'h0);
    phase = "reports";
    send_frame(5);
    repeat (100)
      @(negedge clk_tx);
    send_frame(40);
    repeat (100)
      @(negedge clk_tx);
    phase = "training";
    write_register(8'h00, 8'h00, 32'h0000_00FF);
    repeat (100)
      @(negedge clk_tx);
    phase = "store and load";
    write_register(8'hFF, 8'h04, 32'h0000_0002);
    write_register(8'hFF, 8'h04, 32'h0000_0102);
    write_register(8'hFF, 8'h03, 32'h0);
    repeat (100)
      @(negedge clk_tx);
  endtask

  string order = "tx_first";

  initial begin
    void'($value$plusargs("order=%s", order));
    repeat (4)
      @(negedge clk_tx);

    // each reset alone, at its minimum length
    if (order == "tx_first") begin
      phase = "after rst_tx_n";
      reset_tx();
      repeat (20)
        @(negedge clk_tx);
      phase = "after rst_bc_n";
      reset_bc();
      repeat (4)
        @(negedge clk_bc);
      phase = "after rst_cfg_n";
      reset_cfg();
    end
    else if (order == "cfg_first") begin
      reset_cfg();
      repeat (4)
        @(negedge clk_cfg);
      reset_bc();
      repeat (4)
        @(negedge clk_bc);
      phase = "after rst_tx_n";
      reset_tx();
    end
    else
      $fatal(1, "FAIL unknown order %s", order);
    ready_checked = 1;
    repeat (20)
      @(negedge clk_cfg);

    traffic();

    // all three together at their minimum lengths, with a frame and a write on their way
    phase = "after all resets together";
    fork
      send_frame(70);
      write_register(8'hFF, 8'h04, 32'h0000_0006);
      begin
        repeat (3)
          @(negedge clk_bc);
        fork
          reset_tx();
          reset_bc();
          reset_cfg();
        join
      end
    join
    repeat (20)
      @(negedge clk_cfg);
    traffic();

    if (live == 0)
      $fatal(1, "FAIL the codes never left idle");
    if (memory_access::faults != 0)
      $fatal(1, "FAIL the memories were accessed in reset or saw unknown pins in %0d edges", memory_access::faults);
    if (unknown_codes != 0 || unknown_ready != 0)
      $fatal(1, "FAIL unknown outputs: codes in %0d lane-cycles, cfg_ready or scan_out in %0d cycles (order %s)",
             unknown_codes, unknown_ready, order);
    $display("PASS codes and cfg_ready known after each reset alone and all together (order %s, %0.1f ns)", order, $realtime);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "FAIL watchdog (%s)", phase);
  end

endmodule
