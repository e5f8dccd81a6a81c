module lane_north_copy #(
  parameter OWN_TAPS = 4
) (
  input  wire                  clk,
  input  wire [2*OWN_TAPS-5:0] host_last,
  input  wire [1:0]            west_last,
  input  wire [1:0]            east_last,
  output wire [1:0]            last_stage1,
  output reg  [2*OWN_TAPS-5:0] own_tail,
  output reg  [1:0]            west_tail,
  output reg  [1:0]            east_tail
);

  // the last symbols of the word before, kept at the north end for slices 0 onwards
  reg [2*OWN_TAPS-5:0] own_stage1;
  reg [2*OWN_TAPS-5:0] own_stage2;
  reg [2*OWN_TAPS-5:0] own_stage3;
  reg [1:0] west_stage2;
  reg [1:0] west_stage3;
  reg [1:0] east_stage2;
  reg [1:0] east_stage3;

  // from stage 2 on as {sign, magnitude 3}, as in the slices
  wire [2*OWN_TAPS-5:0] own_encoded;

  genvar j;
  generate
    for (j = 0; j < OWN_TAPS - 2; j = j + 1) begin : g_encode
      assign own_encoded[2*j+1:2*j] = {own_stage1[2*j+1], own_stage1[2*j+1] ~^ own_stage1[2*j]};
    end
  endgenerate

  always @(posedge clk) begin
    own_stage1 <= host_last;
    own_stage2 <= own_encoded;
    own_stage3 <= own_stage2;
    own_tail <= own_stage3;
    west_stage2 <= {west_last[1], west_last[1] ~^ west_last[0]};
    west_stage3 <= west_stage2;
    west_tail <= west_stage3;
    east_stage2 <= {east_last[1], east_last[1] ~^ east_last[0]};
    east_stage3 <= east_stage2;
    east_tail <= east_stage3;
  end

  assign last_stage1 = own_stage1[2*OWN_TAPS-5:2*OWN_TAPS-6];

endmodule
