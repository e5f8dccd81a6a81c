module lane_locked_power;

  lane_tb bench ();

  string vcd_file;

  initial
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, bench.dut);
    end

  final begin
    $display("window from_ns 0.000 to_ns %0.3f", $realtime);
    if (bench.errors == 0 && bench.checked_codes > 0)
      $display("PASS lane_locked_power");
    else
      $display("FAIL lane_locked_power");
  end

endmodule
