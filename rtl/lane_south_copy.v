module lane_south_copy (
  input  wire       clk,
  input  wire [1:0] host_first,
  input  wire [1:0] west_first,
  input  wire [1:0] east_first,
  output reg  [1:0] first_stage1,
  output reg  [1:0] own_ahead,
  output reg  [1:0] west_ahead,
  output reg  [1:0] east_ahead
);

  // symbol 0 of the next word, kept at the south end for slice 49
  always @(posedge clk) begin
    first_stage1 <= host_first;
    own_ahead <= {first_stage1[1], first_stage1[1] ~^ first_stage1[0]};
    west_ahead <= {west_first[1], west_first[1] ~^ west_first[0]};
    east_ahead <= {east_first[1], east_first[1] ~^ east_first[0]};
  end

endmodule
