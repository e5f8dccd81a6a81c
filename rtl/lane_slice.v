module lane_slice #(
  parameter OWN_TAPS = 4
) (
  input  wire                   clk,
  input  wire [1:0]             host_symbol,
  input  wire [1:0]             west_symbol,
  input  wire [1:0]             east_symbol,
  output reg  [1:0]             host_stage1,
  output reg  [1:0]             own_stage3,
  output reg  [1:0]             west_stage3,
  output reg  [1:0]             east_stage3,
  input  wire [1:0]             own_next,
  input  wire [2*OWN_TAPS-5:0]  own_previous,
  input  wire [1:0]             west_next,
  input  wire [1:0]             west_previous,
  input  wire [1:0]             east_next,
  input  wire [1:0]             east_previous,
  input  wire [6*OWN_TAPS+11:0] coefficient,
  input  wire [7*OWN_TAPS+13:0] triple,
  input  wire [2:0]             west_offset,
  input  wire [2:0]             east_offset,
  output reg  [9:0]             sum
);

  localparam TERMS = OWN_TAPS + 2;

  // each term is added as unsigned, 128 too high; the constant takes that back and adds the idle code, doubled
  localparam [10:0] BIAS = 11'd128 - TERMS * 11'd128;

  function [10:0] majority;
    input [10:0] a;
    input [10:0] b;
    input [10:0] c;
    majority = (a & b) | (a & c) | (b & c);
  endfunction

  // stages 1 to 3; from stage 2 on a symbol is held as {sign, magnitude 3} so that stage 4 needs no decoding
  reg [1:0] own_stage2;
  reg [1:0] west_stage2;
  reg [1:0] east_stage2;

  always @(posedge clk) begin
    host_stage1 <= host_symbol;
    own_stage2 <= {host_stage1[1], host_stage1[1] ~^ host_stage1[0]};
    west_stage2 <= {west_symbol[1], west_symbol[1] ~^ west_symbol[0]};
    east_stage2 <= {east_symbol[1], east_symbol[1] ~^ east_symbol[0]};
    own_stage3 <= own_stage2;
    west_stage3 <= west_stage2;
    east_stage3 <= east_stage2;
  end

  // offset select, offsets one-hot as {minus, zero, plus}
  wire [1:0] west_selected = ({2{west_offset[0]}} & west_next) | ({2{west_offset[1]}} & west_stage3) | ({2{west_offset[2]}} & west_previous);
  wire [1:0] east_selected = ({2{east_offset[0]}} & east_next) | ({2{east_offset[1]}} & east_stage3) | ({2{east_offset[2]}} & east_previous);

  wire [2*TERMS-1:0] symbols = {east_selected, west_selected, own_previous, own_stage3, own_next};

  // term select: c or 3c, inverted for a negative symbol, with the missing one added later
  wire [8*TERMS-1:0] biased;
  wire [11*TERMS-1:0] wide;
  wire [TERMS-1:0] negate;

  genvar i;
  generate
    for (i = 0; i < TERMS; i = i + 1) begin : g_term
      wire [1:0] symbol = symbols[2*i+1:2*i];
      wire [7:0] single = {{2{coefficient[6*i+5]}}, coefficient[6*i+5:6*i]};
      wire [7:0] treble = {triple[7*i+6:7*i], coefficient[6*i]};
      wire [7:0] magnitude = symbol[0] ? treble : single;
      wire [7:0] flipped = magnitude ^ {8{~symbol[1]}};
      assign biased[8*i+7:8*i] = {~flipped[7], flipped[6:0]};
      assign wide[11*i+10:11*i] = {3'b0, ~flipped[7], flipped[6:0]};
      assign negate[i] = ~symbol[1];
    end
  endgenerate

  // first compression
  wire [10:0] first_sum = wide[10:0] ^ wide[21:11] ^ wide[32:22];
  wire [10:0] first_carry = majority(wide[10:0], wide[21:11], wide[32:22]);
  wire [10:0] first_shifted = {first_carry[9:0], negate[0]};

  wire [10:0] heap_a;
  wire [10:0] heap_b;
  wire [10:0] heap_c;
  wire [10:0] heap_d;
  wire [3:0] heap_ones;

  generate
    if (TERMS == 5) begin : g_stage4_five
      wire [10:0] second_sum = first_sum ^ first_shifted ^ wide[43:33];
      wire [10:0] second_carry = majority(first_sum, first_shifted, wide[43:33]);

      reg [8:0] stage4_sum;
      reg [8:0] stage4_carry;
      reg [7:0] stage4_term;
      reg [2:0] stage4_ones;

      always @(posedge clk) begin
        stage4_sum <= second_sum[8:0];
        stage4_carry <= {second_carry[7:0], negate[1]};
        stage4_term <= biased[39:32];
        stage4_ones <= negate[4:2];
      end

      assign heap_a = {2'b0, stage4_sum};
      assign heap_b = {2'b0, stage4_carry};
      assign heap_c = {3'b0, stage4_term};
      assign heap_d = 11'b0;
      assign heap_ones = {1'b0, stage4_ones};
    end
    else begin : g_stage4_six
      wire [10:0] other_sum = wide[43:33] ^ wide[54:44] ^ wide[65:55];
      wire [10:0] other_carry = majority(wide[43:33], wide[54:44], wide[65:55]);
      wire [10:0] second_sum = first_sum ^ first_shifted ^ other_sum;
      wire [10:0] second_carry = majority(first_sum, first_shifted, other_sum);

      reg [8:0] stage4_sum;
      reg [8:0] stage4_carry;
      reg [8:0] stage4_other;

      always @(posedge clk) begin
        stage4_sum <= second_sum[8:0];
        stage4_carry <= {second_carry[7:0], negate[2]};
        stage4_other <= {other_carry[7:0], negate[1]};
      end

      assign heap_a = {2'b0, stage4_sum};
      assign heap_b = {2'b0, stage4_carry};
      assign heap_c = {2'b0, stage4_other};

      // the seventh term waits in stage 4 for the last compression
      if (TERMS == 7) begin : g_seventh
        reg [7:0] stage4_term;
        reg [3:0] stage4_ones;

        always @(posedge clk) begin
          stage4_term <= biased[55:48];
          stage4_ones <= negate[6:3];
        end

        assign heap_d = {3'b0, stage4_term};
        assign heap_ones = stage4_ones;
      end
      else begin : g_six
        reg [2:0] stage4_ones;

        always @(posedge clk) begin
          stage4_ones <= negate[5:3];
        end

        assign heap_d = 11'b0;
        assign heap_ones = {1'b0, stage4_ones};
      end
    end
  endgenerate

  // final compression and carry-propagate add
  wire [10:0] third_sum = heap_a ^ heap_b ^ heap_c;
  wire [10:0] third_carry = majority(heap_a, heap_b, heap_c);
  wire [10:0] third_shifted = {third_carry[9:0], heap_ones[0]};
  wire [10:0] total;

  generate
    if (TERMS == 7) begin : g_stage5_four
      wire [10:0] fourth_sum = third_sum ^ third_shifted ^ heap_d;
      wire [10:0] fourth_carry = majority(third_sum, third_shifted, heap_d);
      wire [10:0] fourth_shifted = {fourth_carry[9:0], heap_ones[1]};
      wire [10:0] bias = {BIAS[10:1], heap_ones[2]};
      wire [10:0] fifth_sum = fourth_sum ^ fourth_shifted ^ bias;
      wire [10:0] fifth_carry = majority(fourth_sum, fourth_shifted, bias);
      assign total = fifth_sum + {fifth_carry[9:0], heap_ones[3]};
    end
    else begin : g_stage5_three
      wire [10:0] bias = {BIAS[10:1], heap_ones[1]};
      wire [10:0] fourth_sum = third_sum ^ third_shifted ^ bias;
      wire [10:0] fourth_carry = majority(third_sum, third_shifted, bias);
      assign total = fourth_sum + {fourth_carry[9:0], heap_ones[2]};
    end
  endgenerate

  // the code drops the sum's least significant bit
  always @(posedge clk) begin
    sum <= total[10:1];
  end

endmodule
