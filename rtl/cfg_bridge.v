module cfg_bridge (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          test_mode,
  input          fifo_valid,
  input  [47:0]  fifo_entry,
  output         fifo_pop,
  output [7:0]   reg_valid,
  output [63:0]  reg_addr,
  output [255:0] reg_data,
  output [7:0]   train
);

  reg [2:0] holdoff;

  wire pop = fifo_valid & (holdoff == 3'd0);

  // write spacing
  always @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 3'd0;
    end else if (pop) begin
      holdoff <= 3'd7;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  assign fifo_pop = pop;

  // first stage, shared by every lane
  reg        stage_valid;
  reg [7:0]  stage_mask;
  reg [7:0]  stage_addr;
  reg [31:0] stage_data;
  wire       stage_clk;

  clock_gate u_stage_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pop),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (stage_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pop;
    end
  end

  always @(posedge stage_clk) begin
    if (!rst_n) begin
      stage_mask <= 8'd0;
      stage_addr <= 8'd0;
      stage_data <= 32'd0;
    end else begin
      stage_mask <= fifo_entry[47:40];
      stage_addr <= fifo_entry[39:32];
      stage_data <= fifo_entry[31:0];
    end
  end

  // second stage, one copy above each lane
  reg [7:0] lane_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 8'd0;
    end else begin
      lane_valid <= {8{stage_valid}} & stage_mask;
    end
  end

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_lane
      reg [7:0]  addr;
      reg [31:0] data;
      wire       lane_clk;

      clock_gate u_lane_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (stage_valid & stage_mask[k]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .clk_gated (lane_clk)
      );

      always @(posedge lane_clk) begin
        if (!rst_n) begin
          addr <= 8'd0;
          data <= 32'd0;
        end else begin
          addr <= stage_addr;
          data <= stage_data;
        end
      end

      assign reg_addr[8*k+7:8*k] = addr;
      assign reg_data[32*k+31:32*k] = data;
    end
  endgenerate

  assign reg_valid = lane_valid;

  // top register, written at the same edge as the lanes' second stage
  reg [7:0] train_bits;
  wire      train_write = stage_valid & (stage_mask == 8'd0) & (stage_addr == 8'h00);

  always @(posedge clk) begin
    if (!rst_n) begin
      train_bits <= 8'd0;
    end else if (train_write) begin
      train_bits <= stage_data[7:0];
    end
  end

  assign train = train_bits;

endmodule
