module lane_lms #(
  parameter [7:0] SLOTS = 8'b11101111
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        rpt_valid,
  input  wire [6:0]  rpt_stamp,
  input  wire        rpt_pos,
  input  wire        rpt_sign,
  input  wire        lms_enable,
  input  wire [2:0]  lms_shift,
  input  wire        history_full,
  input  wire [6:0]  write_stamp,
  output wire        history_read,
  output wire [6:0]  history_address,
  input  wire [63:0] history_data,
  input  wire [3:0]  shadow_offset,
  output reg         step,
  output wire [7:0]  step_negative,
  output wire [71:0] step_magnitude
);

  // valid chain, outside the gate
  reg report_valid;
  reg read_valid;
  reg window_valid;

  wire payload_clk;

  clock_gate u_payload_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (rpt_valid | report_valid | read_valid | window_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (payload_clk)
  );

  // report input registers
  reg [6:0] report_stamp;
  reg report_position;
  reg report_sign;

  always @(posedge payload_clk) begin
    report_stamp <= rpt_stamp;
    report_position <= rpt_pos;
    report_sign <= rpt_sign;
  end

  // drop rules, then the history read
  wire used = report_valid & lms_enable & history_full & (report_stamp != write_stamp);

  assign history_read = used;
  assign history_address = report_stamp;

  reg read_position;
  reg read_sign;

  always @(posedge payload_clk) begin
    read_position <= report_position;
    read_sign <= report_sign;
  end

  // sample position select: own x[p-3] to x[p+2], then west and east x[p-1] to x[p+1]
  wire [23:0] sample = read_position ? history_data[47:24] : history_data[23:0];

  reg [5:0] west_window;
  reg [5:0] east_window;
  reg window_sign;

  always @(posedge payload_clk) begin
    west_window <= sample[17:12];
    east_window <= sample[23:18];
    window_sign <= read_sign;
  end

  // offset select with the shadow's offsets (01 is +1, 11 is -1)
  wire [1:0] west_symbol = (shadow_offset[1:0] == 2'b01) ? west_window[5:4] : (shadow_offset[1:0] == 2'b11) ? west_window[1:0] : west_window[3:2];
  wire [1:0] east_symbol = (shadow_offset[3:2] == 2'b01) ? east_window[5:4] : (shadow_offset[3:2] == 2'b11) ? east_window[1:0] : east_window[3:2];

  reg [2:0] shift;

  always @(posedge payload_clk) begin
    shift <= lms_shift;
  end

  // one window symbol for each present own slot, then the step sign and |v|
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_slot
      if (SLOTS[k]) begin : g_present
        wire [1:0] symbol;

        if (k == 5) begin : g_west
          assign symbol = west_symbol;
        end
        else if (k == 6) begin : g_east
          assign symbol = east_symbol;
        end
        else begin : g_own
          localparam POSITION = (k == 7) ? 5 : 4 - k;

          reg [1:0] own_window;

          always @(posedge payload_clk) begin
            own_window <= sample[2*POSITION+1:2*POSITION];
          end

          assign symbol = own_window;
        end

        // the step lowers S for e*v > 0, and |v| is 3 where both symbol bits agree
        reg negative;
        reg treble;

        always @(posedge payload_clk) begin
          negative <= window_sign ~^ symbol[1];
          treble <= symbol[1] ~^ symbol[0];
        end

        wire [8:0] unit = {7'b0, treble, 1'b1};

        assign step_negative[k] = negative;
        assign step_magnitude[9*k+8:9*k] = unit << shift;
      end
      else begin : g_absent
        assign step_negative[k] = 1'b0;
        assign step_magnitude[9*k+8:9*k] = 9'b0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      read_valid <= 1'b0;
      window_valid <= 1'b0;
      step <= 1'b0;
    end
    else begin
      report_valid <= rpt_valid;
      read_valid <= used;
      window_valid <= read_valid;
      step <= window_valid;
    end
  end

endmodule
