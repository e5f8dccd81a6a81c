module coef_replica #(
  parameter OWN_TAPS = 4
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   test_mode,
  input  wire                   load,
  input  wire [6*OWN_TAPS+11:0] snapshot_coefficient,
  input  wire [7*OWN_TAPS+13:0] snapshot_triple,
  input  wire [3:0]             snapshot_offset,
  output reg  [6*OWN_TAPS+11:0] coefficient,
  output reg  [7*OWN_TAPS+13:0] triple,
  output wire [2:0]             west_offset,
  output wire [2:0]             east_offset
);

  localparam TERMS = OWN_TAPS + 2;

  // reset set: main tap 16, so 48 for its multiple (stored without its low bit)
  localparam [6*TERMS-1:0] RESET_COEFFICIENT = 16 << 6;
  localparam [7*TERMS-1:0] RESET_TRIPLE = 24 << 7;

  reg [3:0] offset;
  wire replica_clk;

  clock_gate u_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (replica_clk)
  );

  always @(posedge replica_clk) begin
    if (!rst_n) begin
      coefficient <= RESET_COEFFICIENT;
      triple <= RESET_TRIPLE;
      offset <= 4'b0;
    end
    else begin
      coefficient <= snapshot_coefficient;
      triple <= snapshot_triple;
      offset <= snapshot_offset;
    end
  end

  // {minus, zero, plus} for the slices' offset select
  assign west_offset = {offset[1], ~(offset[1] | offset[0]), offset[0]};
  assign east_offset = {offset[3], ~(offset[3] | offset[2]), offset[2]};

endmodule
