module cfg_fifo (
  input         test_mode,
  input         clk_cfg,
  input         rst_cfg_n,
  input         push,
  input  [47:0] push_entry,
  output        ready,
  input         clk_tx,
  input         rst_tx_n,
  input         pop,
  output        valid,
  output [47:0] entry
);

  // the reset inputs are the raw reset ports
  async_fifo #(.WIDTH(48)) u_core (
    .test_mode     (test_mode),
    .wr_clk        (clk_cfg),
    .wr_port_rst_n (rst_cfg_n),
    .wr_valid      (push),
    .wr_data       (push_entry),
    .wr_ready      (ready),
    .wr_running    (),
    .rd_clk        (clk_tx),
    .rd_port_rst_n (rst_tx_n),
    .rd_pop        (pop),
    .rd_valid      (valid),
    .rd_data       (entry)
  );

endmodule
