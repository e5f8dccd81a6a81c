module rpt_demux (
  input         clk,
  input         rst_n,
  input         fifo_valid,
  input  [11:0] fifo_entry,
  output        fifo_pop,
  output [7:0]  rpt_valid,
  output [55:0] rpt_stamp,
  output [7:0]  rpt_pos,
  output [7:0]  rpt_sign
);

  // first stage
  reg       stage_valid;
  reg [2:0] stage_lane;
  reg [8:0] stage_report;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_lane <= 3'd0;
      stage_report <= 9'd0;
    end else begin
      stage_valid <= fifo_valid;
      if (fifo_valid) begin
        stage_lane <= fifo_entry[11:9];
        stage_report <= fifo_entry[8:0];
      end
    end
  end

  assign fifo_pop = fifo_valid;

  // second stage, one copy above each lane
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_lane
      reg       valid;
      reg [8:0] report;
      wire      hit = stage_valid & (stage_lane == k);

      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
          report <= 9'd0;
        end else begin
          valid <= hit;
          if (hit) begin
            report <= stage_report;
          end
        end
      end

      assign rpt_valid[k] = valid;
      assign rpt_stamp[7*k+6:7*k] = report[8:2];
      assign rpt_pos[k] = report[1];
      assign rpt_sign[k] = report[0];
    end
  endgenerate

endmodule
