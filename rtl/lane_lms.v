module lane_lms #(
  parameter OWN_TAPS = 4
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   test_mode,
  input  wire                   rpt_valid,
  input  wire [6:0]             rpt_stamp,
  input  wire                   rpt_pos,
  input  wire                   rpt_sign,
  input  wire                   lms_enable,
  input  wire [2:0]             lms_shift,
  input  wire                   history_full,
  input  wire [6:0]             write_stamp,
  output wire                   history_read,
  output wire [6:0]             history_address,
  input  wire [63:0]            history_data,
  input  wire [3:0]             shadow_offset,
  output reg                    step,
  output wire [OWN_TAPS+1:0]    step_negative,
  output wire [9*OWN_TAPS+17:0] step_magnitude
);

  localparam TERMS = OWN_TAPS + 2;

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

  // sample position select; x[p-3] is kept only when slot 4 is present
  wire [21:0] sample = read_position ? history_data[43:22] : history_data[21:0];

  reg [2*OWN_TAPS-1:0] own_window;
  reg [5:0] west_window;
  reg [5:0] east_window;
  reg window_sign;

  always @(posedge payload_clk) begin
    own_window <= sample[9:10-2*OWN_TAPS];
    west_window <= sample[15:10];
    east_window <= sample[21:16];
    window_sign <= read_sign;
  end

  // offset select with the shadow's offsets (01 is +1, 11 is -1)
  wire [1:0] west_symbol = (shadow_offset[1:0] == 2'b01) ? west_window[5:4] : (shadow_offset[1:0] == 2'b11) ? west_window[1:0] : west_window[3:2];
  wire [1:0] east_symbol = (shadow_offset[3:2] == 2'b01) ? east_window[5:4] : (shadow_offset[3:2] == 2'b11) ? east_window[1:0] : east_window[3:2];
  wire [2*TERMS-1:0] symbols;

  genvar i;
  generate
    for (i = 0; i < OWN_TAPS; i = i + 1) begin : g_own
      assign symbols[2*i+1:2*i] = own_window[2*OWN_TAPS-1-2*i:2*OWN_TAPS-2-2*i];
    end
  endgenerate

  assign symbols[2*TERMS-3:2*TERMS-4] = west_symbol;
  assign symbols[2*TERMS-1:2*TERMS-2] = east_symbol;

  // the step lowers S for e*v > 0, and |v| is 3 where both symbol bits agree
  wire [TERMS-1:0] negative_next;
  wire [TERMS-1:0] treble_next;
  reg [TERMS-1:0] negative;
  reg [TERMS-1:0] treble;
  reg [2:0] shift;

  generate
    for (i = 0; i < TERMS; i = i + 1) begin : g_sign
      assign negative_next[i] = window_sign ~^ symbols[2*i+1];
      assign treble_next[i] = symbols[2*i+1] ~^ symbols[2*i];
    end
  endgenerate

  always @(posedge payload_clk) begin
    negative <= negative_next;
    treble <= treble_next;
    shift <= lms_shift;
  end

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

  // step magnitude |v| * 2**s
  generate
    for (i = 0; i < TERMS; i = i + 1) begin : g_magnitude
      wire [8:0] unit = {7'b0, treble[i], 1'b1};
      assign step_magnitude[9*i+8:9*i] = unit << shift;
    end
  endgenerate

  assign step_negative = negative;

endmodule
