module lane_north_copy #(
  parameter TAIL = 2
) (
  input  wire              clk,
  input  wire [2*TAIL-1:0] host_last,
  input  wire [1:0]        west_last,
  input  wire [1:0]        east_last,
  output wire [1:0]        last_stage1,
  output wire [2*TAIL-1:0] own_tail,
  output reg  [1:0]        west_tail,
  output reg  [1:0]        east_tail
);

  // the last symbols of the word before, kept at the north end for slices 0 onwards;
  // copy j holds symbol 50-j, so that a longer tail only adds copies
  genvar j;
  generate
    for (j = 1; j <= TAIL; j = j + 1) begin : g_copy
      localparam LOW = 2 * (TAIL - j);

      reg [1:0] own_stage1;
      reg [1:0] own_stage2;
      reg [1:0] own_stage3;
      reg [1:0] own_previous;

      // from stage 2 on as {sign, magnitude 3}, as in the slices
      always @(posedge clk) begin
        own_stage1 <= host_last[LOW+1:LOW];
        own_stage2 <= {own_stage1[1], own_stage1[1] ~^ own_stage1[0]};
        own_stage3 <= own_stage2;
        own_previous <= own_stage3;
      end

      assign own_tail[LOW+1:LOW] = own_previous;

      // symbol 49 goes to the neighbours
      if (j == 1) begin : g_last
        assign last_stage1 = own_stage1;
      end
    end
  endgenerate

  reg [1:0] west_stage2;
  reg [1:0] west_stage3;
  reg [1:0] east_stage2;
  reg [1:0] east_stage3;

  always @(posedge clk) begin
    west_stage2 <= {west_last[1], west_last[1] ~^ west_last[0]};
    west_stage3 <= west_stage2;
    west_tail <= west_stage3;
    east_stage2 <= {east_last[1], east_last[1] ~^ east_last[0]};
    east_stage3 <= east_stage2;
    east_tail <= east_stage3;
  end

endmodule
