package memory_access;
  int faults = 0;
endpackage

// idle at every edge that ends a reset cycle, known once a reset has been seen
module history_access_check (
  input wire        rclk,
  input wire        ren_in,
  input wire [6:0]  raddr_in,
  input wire        wen_in,
  input wire [6:0]  waddr_in,
  input wire [63:0] wdata_in
);

  bit reset_seen = 1'b0;

  always @(posedge rclk) begin
    if (txffe_lane.rst_n === 1'b0) begin
      reset_seen = 1'b1;
      if (ren_in !== 1'b0 || wen_in !== 1'b0) begin
        memory_access::faults++;
        if (memory_access::faults <= 10)
          $error("FAIL %m at %0.3f ns: history accessed in a reset cycle (read %b, write %b)", $realtime, ren_in, wen_in);
      end
    end else if (reset_seen) begin
      if ($isunknown({ren_in, wen_in}) || (ren_in && $isunknown(raddr_in))
          || (wen_in && $isunknown({waddr_in, wdata_in}))) begin
        memory_access::faults++;
        if (memory_access::faults <= 10)
          $error("FAIL %m at %0.3f ns: history pins unknown after reset (read %b at %h, write %b at %h, %0d data bits unknown)",
                 $realtime, ren_in, raddr_in, wen_in, waddr_in, $countbits(wdata_in, 'x, 'z));
      end
    end
  end

endmodule

module bank_access_check (
  input wire        clk,
  input wire        ce_in,
  input wire        we_in,
  input wire [4:0]  addr_in,
  input wire [45:0] wd_in
);

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (txffe_lane.rst_n === 1'b0) begin
      reset_seen = 1'b1;
      if (ce_in !== 1'b0) begin
        memory_access::faults++;
        if (memory_access::faults <= 10)
          $error("FAIL %m at %0.3f ns: bank selected in a reset cycle (select %b, write %b)", $realtime, ce_in, we_in);
      end
    end else if (reset_seen) begin
      if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in})) || (ce_in && we_in && $isunknown(wd_in))) begin
        memory_access::faults++;
        if (memory_access::faults <= 10)
          $error("FAIL %m at %0.3f ns: bank pins unknown after reset (select %b, write %b, address %h, %0d data bits unknown)",
                 $realtime, ce_in, we_in, addr_in, $countbits(wd_in, 'x, 'z));
      end
    end
  end

endmodule

// Bound into the macros, so that the same check runs on the RTL and on the netlists, where the
// wrappers are flattened. The upward name txffe_lane.rst_n finds the reset of the enclosing lane.
bind fakeregfile_128x64 history_access_check u_access_check (
  .rclk     (rclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in),
  .wen_in   (wen_in),
  .waddr_in (waddr_in),
  .wdata_in (wdata_in)
);

bind fakeram_32x46 bank_access_check u_access_check (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);
