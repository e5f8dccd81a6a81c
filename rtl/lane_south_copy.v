module lane_south_copy #(
  parameter AHEAD = 2
) (
  input  wire               clk,
  input  wire [2*AHEAD-1:0] host_first,
  input  wire [1:0]         west_first,
  input  wire [1:0]         east_first,
  output wire [1:0]         first_stage1,
  output reg  [2*AHEAD-1:0] own_ahead,
  output reg  [1:0]         west_ahead,
  output reg  [1:0]         east_ahead
);

  // the first symbols of the next word, kept at the south end for the last slices
  reg [2*AHEAD-1:0] own_stage1;
  wire [2*AHEAD-1:0] own_encoded;

  genvar j;
  generate
    for (j = 0; j < AHEAD; j = j + 1) begin : g_encode
      assign own_encoded[2*j+1:2*j] = {own_stage1[2*j+1], own_stage1[2*j+1] ~^ own_stage1[2*j]};
    end
  endgenerate

  always @(posedge clk) begin
    own_stage1 <= host_first;
    own_ahead <= own_encoded;
    west_ahead <= {west_first[1], west_first[1] ~^ west_first[0]};
    east_ahead <= {east_first[1], east_first[1] ~^ east_first[0]};
  end

  // the neighbours get symbol 0 only
  assign first_stage1 = own_stage1[1:0];

endmodule
