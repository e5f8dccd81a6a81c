// Stands in for sync_2ff in the proof. A bit whose source changed since the
// previous destination edge may resolve to its old value at that edge, so it
// reaches the output after two or three destination edges, chosen afresh at
// every edge and bit by bit. Only the source's most recent change can be that
// close to an edge, because source flip-flops never change twice within one
// resolution window. A single Gray step therefore leaves one uncertain bit,
// while a pointer cleared by reset may change every bit at once.
module sync_2ff #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;
  reg [WIDTH-1:0] d_last;
  reg [WIDTH-1:0] moved;
  reg             clk_last;

  wire [WIDTH-1:0] late = $anyseq;

  // bits of the latest change since the last destination edge
  wire             rise = clk & ~clk_last;
  wire [WIDTH-1:0] change = d ^ d_last;
  wire [WIDTH-1:0] recent = (|change) ? change : (rise ? {WIDTH{1'b0}} : moved);

  always @($global_clock) begin
    d_last <= d;
    clk_last <= clk;
    moved <= recent;
  end

  always @(posedge clk) begin
    stage1 <= d ^ (recent & late);
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
