module txffe (
  input          clk_tx,
  input          clk_bc,
  input          clk_cfg,
  input          rst_tx_n,
  input          rst_bc_n,
  input          rst_cfg_n,
  input  [99:0]  host_sym_0,
  input  [99:0]  host_sym_1,
  input  [99:0]  host_sym_2,
  input  [99:0]  host_sym_3,
  input  [99:0]  host_sym_4,
  input  [99:0]  host_sym_5,
  input  [99:0]  host_sym_6,
  input  [99:0]  host_sym_7,
  output [349:0] dac_code_0,
  output [349:0] dac_code_1,
  output [349:0] dac_code_2,
  output [349:0] dac_code_3,
  output [349:0] dac_code_4,
  output [349:0] dac_code_5,
  output [349:0] dac_code_6,
  output [349:0] dac_code_7,
  input          bc_valid,
  input  [15:0]  bc_data,
  input          cfg_valid,
  input  [31:0]  cfg_data,
  output         cfg_ready,
  input          scan_en,
  input          test_mode,
  input  [34:0]  scan_in,
  output [34:0]  scan_out
);

  // reset synchronizers
  wire tx_rst_n;
  wire bc_rst_n;
  wire cfg_rst_n;

  reset_sync u_tx_reset (
    .clk       (clk_tx),
    .rst_in_n  (rst_tx_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_n)
  );

  reset_sync u_bc_reset (
    .clk       (clk_bc),
    .rst_in_n  (rst_bc_n),
    .test_mode (test_mode),
    .rst_out_n (bc_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // every lane takes its reset through the same two registers, the second
  // one above the lane, so that all lanes leave reset on one edge. The top's
  // own clk_tx logic resets from the first of them, so that the synchronizer's
  // asynchronous assertion reaches flip-flops only and no clock-gate enable.
  reg       tx_reset_stage;
  reg [7:0] lane_rst_n;

  always @(posedge clk_tx) begin
    tx_reset_stage <= tx_rst_n;
    lane_rst_n <= {8{tx_reset_stage}};
  end

  // configuration
  wire         cfg_push;
  wire [47:0]  cfg_push_entry;
  wire         cfg_fifo_ready;
  wire         cfg_fifo_valid;
  wire [47:0]  cfg_fifo_entry;
  wire         cfg_fifo_pop;
  wire [7:0]   reg_valid;
  wire [63:0]  reg_addr;
  wire [255:0] reg_data;
  wire [7:0]   train;

  cfg_decoder u_cfg_decoder (
    .clk        (clk_cfg),
    .rst_n      (cfg_rst_n),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .ready      (cfg_fifo_ready),
    .push       (cfg_push),
    .push_entry (cfg_push_entry)
  );

  cfg_fifo u_cfg_fifo (
    .test_mode  (test_mode),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .push       (cfg_push),
    .push_entry (cfg_push_entry),
    .ready      (cfg_fifo_ready),
    .clk_tx     (clk_tx),
    .rst_tx_n   (rst_tx_n),
    .pop        (cfg_fifo_pop),
    .valid      (cfg_fifo_valid),
    .entry      (cfg_fifo_entry)
  );

  assign cfg_ready = cfg_fifo_ready;

  cfg_bridge u_cfg_bridge (
    .clk        (clk_tx),
    .rst_n      (tx_reset_stage),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .fifo_valid (cfg_fifo_valid),
    .fifo_entry (cfg_fifo_entry),
    .fifo_pop   (cfg_fifo_pop),
    .reg_valid  (reg_valid),
    .reg_addr   (reg_addr),
    .reg_data   (reg_data),
    .train      (train)
  );

  // back channel
  wire        bc_push;
  wire [11:0] bc_push_entry;
  wire        bc_fifo_valid;
  wire [11:0] bc_fifo_entry;
  wire        bc_fifo_pop;
  wire [7:0]  rpt_valid;
  wire [55:0] rpt_stamp;
  wire [7:0]  rpt_pos;
  wire [7:0]  rpt_sign;

  wire bc_fifo_running;

  bc_deframer u_bc_deframer (
    .clk        (clk_bc),
    .rst_n      (bc_rst_n),
    .flush      (~bc_fifo_running),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .push       (bc_push),
    .push_entry (bc_push_entry)
  );

  // a report that finds the FIFO full or blocked is dropped
  bc_fifo u_bc_fifo (
    .test_mode  (test_mode),
    .clk_bc     (clk_bc),
    .rst_bc_n   (rst_bc_n),
    .push       (bc_push),
    .push_entry (bc_push_entry),
    .ready      (),
    .write_running (bc_fifo_running),
    .clk_tx     (clk_tx),
    .rst_tx_n   (rst_tx_n),
    .pop        (bc_fifo_pop),
    .valid      (bc_fifo_valid),
    .entry      (bc_fifo_entry)
  );

  rpt_demux u_rpt_demux (
    .clk        (clk_tx),
    .rst_n      (tx_reset_stage),
    .fifo_valid (bc_fifo_valid),
    .fifo_entry (bc_fifo_entry),
    .fifo_pop   (bc_fifo_pop),
    .rpt_valid  (rpt_valid),
    .rpt_stamp  (rpt_stamp),
    .rpt_pos    (rpt_pos),
    .rpt_sign   (rpt_sign)
  );

  // training generators and host multiplexers
  wire [99:0] prbs_word_0;
  wire [99:0] prbs_word_1;
  wire [99:0] prbs_word_2;
  wire [99:0] prbs_word_3;
  wire [99:0] prbs_word_4;
  wire [99:0] prbs_word_5;
  wire [99:0] prbs_word_6;
  wire [99:0] prbs_word_7;

  wire [99:0] lane_host_0;
  wire [99:0] lane_host_1;
  wire [99:0] lane_host_2;
  wire [99:0] lane_host_3;
  wire [99:0] lane_host_4;
  wire [99:0] lane_host_5;
  wire [99:0] lane_host_6;
  wire [99:0] lane_host_7;

  prbs_gen #(.LANE(0)) u_prbs_0 (
    .clk       (clk_tx),
    .rst_n     (tx_reset_stage),
    .enable    (train[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .word      (prbs_word_0)
  );

  prbs_gen #(.LANE(1)) u_prbs_1 (
    .clk       (clk_tx),
    .rst_n     (tx_reset_stage),
    .enable    (train[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .word      (prbs_word_1)
  );

  prbs_gen #(.LANE(2)) u_prbs_2 (
    .clk       (clk_tx),
    .rst_n     (tx_reset_stage),
    .enable    (train[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .word      (prbs_word_2)
  );

  prbs_gen #(.LANE(3)) u_prbs_3 (
    .clk       (clk_tx),
    .rst_n     (tx_reset_stage),
    .enable    (train[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .word      (prbs_word_3)
  );

  prbs_gen #(.LANE(4)) u_prbs_4 (
    .clk       (clk_tx),
    .rst_n     (tx_reset_stage),
    .enable    (train[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .word      (prbs_word_4)
  );

  prbs_gen #(.LANE(5)) u_prbs_5 (
    .clk       (clk_tx),
    .rst_n     (tx_reset_stage),
    .enable    (train[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .word      (prbs_word_5)
  );

  prbs_gen #(.LANE(6)) u_prbs_6 (
    .clk       (clk_tx),
    .rst_n     (tx_reset_stage),
    .enable    (train[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .word      (prbs_word_6)
  );

  prbs_gen #(.LANE(7)) u_prbs_7 (
    .clk       (clk_tx),
    .rst_n     (tx_reset_stage),
    .enable    (train[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .word      (prbs_word_7)
  );

  assign lane_host_0 = train[0] ? prbs_word_0 : host_sym_0;
  assign lane_host_1 = train[1] ? prbs_word_1 : host_sym_1;
  assign lane_host_2 = train[2] ? prbs_word_2 : host_sym_2;
  assign lane_host_3 = train[3] ? prbs_word_3 : host_sym_3;
  assign lane_host_4 = train[4] ? prbs_word_4 : host_sym_4;
  assign lane_host_5 = train[5] ? prbs_word_5 : host_sym_5;
  assign lane_host_6 = train[6] ? prbs_word_6 : host_sym_6;
  assign lane_host_7 = train[7] ? prbs_word_7 : host_sym_7;

  // neighbour exchange, west to east
  wire [103:0] east_link_0;
  wire [103:0] east_link_1;
  wire [103:0] east_link_2;
  wire [103:0] east_link_3;
  wire [103:0] east_link_4;
  wire [103:0] east_link_5;
  wire [103:0] east_link_6;

  wire [103:0] west_link_1;
  wire [103:0] west_link_2;
  wire [103:0] west_link_3;
  wire [103:0] west_link_4;
  wire [103:0] west_link_5;
  wire [103:0] west_link_6;
  wire [103:0] west_link_7;

  // lanes
  txffe_lane u_lane_0 (
    .clk_tx       (clk_tx),
    .rst_n        (lane_rst_n[0]),
    .host_sym     (lane_host_0),
    .reg_valid    (reg_valid[0]),
    .reg_addr     (reg_addr[7:0]),
    .reg_data     (reg_data[31:0]),
    .rpt_valid    (rpt_valid[0]),
    .rpt_stamp    (rpt_stamp[6:0]),
    .rpt_pos      (rpt_pos[0]),
    .rpt_sign     (rpt_sign[0]),
    .edge_west    (1'b1),
    .edge_east    (1'b0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .dac_code     (dac_code_0),
    .west_sym_in  (104'd0),
    .west_sym_out (),
    .east_sym_in  (west_link_1),
    .east_sym_out (east_link_0)
  );

  txffe_lane u_lane_1 (
    .clk_tx       (clk_tx),
    .rst_n        (lane_rst_n[1]),
    .host_sym     (lane_host_1),
    .reg_valid    (reg_valid[1]),
    .reg_addr     (reg_addr[15:8]),
    .reg_data     (reg_data[63:32]),
    .rpt_valid    (rpt_valid[1]),
    .rpt_stamp    (rpt_stamp[13:7]),
    .rpt_pos      (rpt_pos[1]),
    .rpt_sign     (rpt_sign[1]),
    .edge_west    (1'b0),
    .edge_east    (1'b0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .dac_code     (dac_code_1),
    .west_sym_in  (east_link_0),
    .west_sym_out (west_link_1),
    .east_sym_in  (west_link_2),
    .east_sym_out (east_link_1)
  );

  txffe_lane u_lane_2 (
    .clk_tx       (clk_tx),
    .rst_n        (lane_rst_n[2]),
    .host_sym     (lane_host_2),
    .reg_valid    (reg_valid[2]),
    .reg_addr     (reg_addr[23:16]),
    .reg_data     (reg_data[95:64]),
    .rpt_valid    (rpt_valid[2]),
    .rpt_stamp    (rpt_stamp[20:14]),
    .rpt_pos      (rpt_pos[2]),
    .rpt_sign     (rpt_sign[2]),
    .edge_west    (1'b0),
    .edge_east    (1'b0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .dac_code     (dac_code_2),
    .west_sym_in  (east_link_1),
    .west_sym_out (west_link_2),
    .east_sym_in  (west_link_3),
    .east_sym_out (east_link_2)
  );

  txffe_lane u_lane_3 (
    .clk_tx       (clk_tx),
    .rst_n        (lane_rst_n[3]),
    .host_sym     (lane_host_3),
    .reg_valid    (reg_valid[3]),
    .reg_addr     (reg_addr[31:24]),
    .reg_data     (reg_data[127:96]),
    .rpt_valid    (rpt_valid[3]),
    .rpt_stamp    (rpt_stamp[27:21]),
    .rpt_pos      (rpt_pos[3]),
    .rpt_sign     (rpt_sign[3]),
    .edge_west    (1'b0),
    .edge_east    (1'b0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .dac_code     (dac_code_3),
    .west_sym_in  (east_link_2),
    .west_sym_out (west_link_3),
    .east_sym_in  (west_link_4),
    .east_sym_out (east_link_3)
  );

  txffe_lane u_lane_4 (
    .clk_tx       (clk_tx),
    .rst_n        (lane_rst_n[4]),
    .host_sym     (lane_host_4),
    .reg_valid    (reg_valid[4]),
    .reg_addr     (reg_addr[39:32]),
    .reg_data     (reg_data[159:128]),
    .rpt_valid    (rpt_valid[4]),
    .rpt_stamp    (rpt_stamp[34:28]),
    .rpt_pos      (rpt_pos[4]),
    .rpt_sign     (rpt_sign[4]),
    .edge_west    (1'b0),
    .edge_east    (1'b0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .dac_code     (dac_code_4),
    .west_sym_in  (east_link_3),
    .west_sym_out (west_link_4),
    .east_sym_in  (west_link_5),
    .east_sym_out (east_link_4)
  );

  txffe_lane u_lane_5 (
    .clk_tx       (clk_tx),
    .rst_n        (lane_rst_n[5]),
    .host_sym     (lane_host_5),
    .reg_valid    (reg_valid[5]),
    .reg_addr     (reg_addr[47:40]),
    .reg_data     (reg_data[191:160]),
    .rpt_valid    (rpt_valid[5]),
    .rpt_stamp    (rpt_stamp[41:35]),
    .rpt_pos      (rpt_pos[5]),
    .rpt_sign     (rpt_sign[5]),
    .edge_west    (1'b0),
    .edge_east    (1'b0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .dac_code     (dac_code_5),
    .west_sym_in  (east_link_4),
    .west_sym_out (west_link_5),
    .east_sym_in  (west_link_6),
    .east_sym_out (east_link_5)
  );

  txffe_lane u_lane_6 (
    .clk_tx       (clk_tx),
    .rst_n        (lane_rst_n[6]),
    .host_sym     (lane_host_6),
    .reg_valid    (reg_valid[6]),
    .reg_addr     (reg_addr[55:48]),
    .reg_data     (reg_data[223:192]),
    .rpt_valid    (rpt_valid[6]),
    .rpt_stamp    (rpt_stamp[48:42]),
    .rpt_pos      (rpt_pos[6]),
    .rpt_sign     (rpt_sign[6]),
    .edge_west    (1'b0),
    .edge_east    (1'b0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24]),
    .dac_code     (dac_code_6),
    .west_sym_in  (east_link_5),
    .west_sym_out (west_link_6),
    .east_sym_in  (west_link_7),
    .east_sym_out (east_link_6)
  );

  txffe_lane u_lane_7 (
    .clk_tx       (clk_tx),
    .rst_n        (lane_rst_n[7]),
    .host_sym     (lane_host_7),
    .reg_valid    (reg_valid[7]),
    .reg_addr     (reg_addr[63:56]),
    .reg_data     (reg_data[255:224]),
    .rpt_valid    (rpt_valid[7]),
    .rpt_stamp    (rpt_stamp[55:49]),
    .rpt_pos      (rpt_pos[7]),
    .rpt_sign     (rpt_sign[7]),
    .edge_west    (1'b0),
    .edge_east    (1'b1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28]),
    .dac_code     (dac_code_7),
    .west_sym_in  (east_link_6),
    .west_sym_out (west_link_7),
    .east_sym_in  (104'd0),
    .east_sym_out ()
  );

  // the top's own chains are stitched after placement
  assign scan_out[34:32] = 3'd0;

endmodule
