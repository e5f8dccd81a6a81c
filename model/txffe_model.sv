// The crossings are not modelled. Decoded writes and released reports leave on
// the event outputs, and the testbench hands them back on the delivery buses
// at the cycle it chooses, because the arrival cycle in the design is only
// known within a window.
module txffe_model (
  input  logic         clk_tx,
  input  logic         clk_bc,
  input  logic         clk_cfg,
  input  logic         rst_tx_n,
  input  logic         rst_bc_n,
  input  logic         rst_cfg_n,

  input  logic [99:0]  host_sym_0,
  input  logic [99:0]  host_sym_1,
  input  logic [99:0]  host_sym_2,
  input  logic [99:0]  host_sym_3,
  input  logic [99:0]  host_sym_4,
  input  logic [99:0]  host_sym_5,
  input  logic [99:0]  host_sym_6,
  input  logic [99:0]  host_sym_7,
  output logic [349:0] dac_code_0,
  output logic [349:0] dac_code_1,
  output logic [349:0] dac_code_2,
  output logic [349:0] dac_code_3,
  output logic [349:0] dac_code_4,
  output logic [349:0] dac_code_5,
  output logic [349:0] dac_code_6,
  output logic [349:0] dac_code_7,

  input  logic         cfg_valid,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_ready,
  input  logic         bc_valid,
  input  logic [15:0]  bc_data,

  // decoded writes, clk_cfg
  output logic         write_valid,
  output logic [7:0]   write_mask,
  output logic [7:0]   write_addr,
  output logic [31:0]  write_data,

  // finished frames, clk_bc
  output logic         frame_valid,
  output logic         frame_crc_ok,
  output logic [63:0]  frame_reports,

  // delivery to the transmit domain
  input  logic         reg_valid,
  input  logic [7:0]   reg_mask,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_data,
  input  logic         rpt_valid,
  input  logic [2:0]   rpt_lane,
  input  logic [6:0]   rpt_stamp,
  input  logic         rpt_pos,
  input  logic         rpt_sign,

  output logic [7:0]   train,
  output logic         lanes_rst_n
);
  localparam logic [15:0] SYNC_WORD = 16'h5A3C;

  // configuration decoder
  logic [1:0] cfg_sync;
  logic       cfg_in_packet;
  logic       cfg_write_op;
  logic [7:0] cfg_count;
  logic [7:0] cfg_mask;
  logic [7:0] cfg_addr;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n)
      cfg_sync <= 2'b00;
    else
      cfg_sync <= {cfg_sync[0], 1'b1};
  end

  always_ff @(posedge clk_cfg) begin
    write_valid <= 1'b0;
    if (!cfg_sync[1]) begin
      cfg_in_packet <= 1'b0;
    end else if (cfg_valid && cfg_ready) begin
      if (!cfg_in_packet) begin
        cfg_write_op <= cfg_data[31:24] == 8'h01;
        cfg_mask <= cfg_data[23:16];
        cfg_count <= cfg_data[15:8];
        cfg_addr <= cfg_data[7:0];
        cfg_in_packet <= cfg_data[15:8] != 8'd0;
      end else begin
        write_valid <= cfg_write_op;
        write_mask <= cfg_mask;
        write_addr <= cfg_addr;
        write_data <= cfg_data;
        cfg_addr <= cfg_addr + 8'd1;
        cfg_count <= cfg_count - 8'd1;
        cfg_in_packet <= cfg_count != 8'd1;
      end
    end
  end

  // back-channel deframer
  logic [1:0]  bc_sync;
  logic        bc_in_frame;
  logic [2:0]  bc_index;
  logic [63:0] bc_words;

  function automatic logic [15:0] crc16(input logic [63:0] words);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 63; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ words[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  always_ff @(posedge clk_bc or negedge rst_bc_n) begin
    if (!rst_bc_n)
      bc_sync <= 2'b00;
    else
      bc_sync <= {bc_sync[0], 1'b1};
  end

  always_ff @(posedge clk_bc) begin
    frame_valid <= 1'b0;
    if (!bc_sync[1]) begin
      bc_in_frame <= 1'b0;
    end else if (bc_valid) begin
      if (!bc_in_frame) begin
        bc_in_frame <= bc_data == SYNC_WORD;
        bc_index <= 3'd0;
      end else if (bc_index == 3'd4) begin
        frame_valid <= 1'b1;
        frame_crc_ok <= crc16(bc_words) == bc_data;
        frame_reports <= bc_words;
        bc_in_frame <= 1'b0;
      end else begin
        bc_words <= {bc_words[47:0], bc_data};
        bc_index <= bc_index + 3'd1;
      end
    end
  end

  // transmit reset as the lanes see it: released in cycle E+3, asserted at
  // the latest two cycles after the first edge that samples it low
  logic [3:0] tx_sample;
  always_ff @(posedge clk_tx)
    tx_sample <= {tx_sample[2:0], rst_tx_n};
  assign lanes_rst_n = tx_sample[2] && tx_sample[3];

  // training register and generators
  logic [30:0] prbs_state [0:7];
  logic [99:0] prbs_word [0:7];
  logic [99:0] lane_host [0:7];
  logic [99:0] host_in [0:7];

  function automatic logic [130:0] prbs_run(input logic [30:0] state);
    logic [130:0] p;
    p[30:0] = state;
    for (int i = 31; i < 131; i++)
      p[i] = p[i-31] ^ p[i-28];
    return p;
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++)
      prbs_word[k] = prbs_run(prbs_state[k])[99:0];
  end

  always_ff @(posedge clk_tx) begin
    if (!lanes_rst_n) begin
      train <= '0;
      for (int k = 0; k < 8; k++)
        prbs_state[k] <= 31'h2AAAAAAA + 31'(k);
    end else begin
      for (int k = 0; k < 8; k++)
        if (train[k])
          prbs_state[k] <= prbs_run(prbs_state[k])[130:100];
      if (reg_valid && reg_mask == 8'h00 && reg_addr == 8'h00)
        train <= reg_data[7:0];
    end
  end

  assign host_in[0] = host_sym_0;
  assign host_in[1] = host_sym_1;
  assign host_in[2] = host_sym_2;
  assign host_in[3] = host_sym_3;
  assign host_in[4] = host_sym_4;
  assign host_in[5] = host_sym_5;
  assign host_in[6] = host_sym_6;
  assign host_in[7] = host_sym_7;

  always_comb begin
    for (int k = 0; k < 8; k++)
      lane_host[k] = train[k] ? prbs_word[k] : host_in[k];
  end

  // lanes
  logic [349:0] codes [0:7];
  logic [103:0] to_west [0:7];
  logic [103:0] to_east [0:7];

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [103:0] from_west;
    logic [103:0] from_east;
    logic [3:0]   scan_unused;

    assign from_west = k == 0 ? 104'd0 : to_east[k == 0 ? 0 : k - 1];
    assign from_east = k == 7 ? 104'd0 : to_west[k == 7 ? 7 : k + 1];

    txffe_lane_model u_lane (
      .clk_tx       (clk_tx),
      .rst_n        (lanes_rst_n),
      .host_sym     (lane_host[k]),
      .reg_valid    (reg_valid && reg_mask[k]),
      .reg_addr     (reg_addr),
      .reg_data     (reg_data),
      .rpt_valid    (rpt_valid && rpt_lane == 3'(k)),
      .rpt_stamp    (rpt_stamp),
      .rpt_pos      (rpt_pos),
      .rpt_sign     (rpt_sign),
      .edge_west    (k == 0),
      .edge_east    (k == 7),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      (4'd0),
      .scan_out     (scan_unused),
      .dac_code     (codes[k]),
      .west_sym_in  (from_west),
      .west_sym_out (to_west[k]),
      .east_sym_in  (from_east),
      .east_sym_out (to_east[k])
    );
  end

  assign dac_code_0 = codes[0];
  assign dac_code_1 = codes[1];
  assign dac_code_2 = codes[2];
  assign dac_code_3 = codes[3];
  assign dac_code_4 = codes[4];
  assign dac_code_5 = codes[5];
  assign dac_code_6 = codes[6];
  assign dac_code_7 = codes[7];
endmodule
