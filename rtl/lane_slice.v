module lane_slice #(
  parameter OWN_TAPS = 5
) (
  input  wire        clk,
  input  wire [1:0]  host_symbol,
  input  wire [1:0]  west_symbol,
  input  wire [1:0]  east_symbol,
  output reg  [1:0]  host_stage1,
  output reg  [1:0]  own_stage3,
  output reg  [1:0]  west_stage3,
  output reg  [1:0]  east_stage3,
  input  wire [1:0]  own_after,
  input  wire [1:0]  own_next,
  input  wire [5:0]  own_previous,
  input  wire        third_enable,
  input  wire [1:0]  west_next,
  input  wire [1:0]  west_previous,
  input  wire [1:0]  east_next,
  input  wire [1:0]  east_previous,
  input  wire [47:0] coefficient,
  input  wire [55:0] triple,
  input  wire [2:0]  west_offset,
  input  wire [2:0]  east_offset,
  output reg  [6:0]  code
);

  // own taps, both crosstalk taps and the third post-cursor input
  localparam TERMS = OWN_TAPS + 3;

  generate
    if (TERMS < 6 || TERMS > 8) begin : g_unsupported
      $error("lane_slice: OWN_TAPS %0d gives %0d terms, the tree takes 6 to 8", OWN_TAPS, TERMS);
    end
  endgenerate

  // slots present as own taps; the others enter the tree as zero terms
  localparam [7:0] PRESENT = {OWN_TAPS >= 5, 3'b111, OWN_TAPS >= 4, 3'b111};

  // every input is added as unsigned and 128 too high, absent slots included; the constant takes
  // eight of those back and adds the idle code, doubled
  localparam [10:0] BIAS = 11'd128 - 11'd8 * 11'd128;
  localparam [7:0] ZERO_TERM = 8'd128;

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

  // symbols by slot
  wire [15:0] symbols = {own_after, east_selected, west_selected, own_previous, own_stage3, own_next};
  wire [7:0] term_enable = {3'b111, third_enable, 4'b1111};

  // term select: c or 3c, inverted for a negative symbol, with the missing one added later
  wire [87:0] wide;
  wire [7:0] negate;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_term
      if (PRESENT[k]) begin : g_present
        wire [1:0] symbol = symbols[2*k+1:2*k];
        wire [5:0] single_value = coefficient[6*k+5:6*k];
        wire [7:0] single = {{2{single_value[5]}}, single_value};
        wire [7:0] treble = {triple[7*k+6:7*k], single_value[0]};
        wire [7:0] magnitude = symbol[0] ? treble : single;
        wire [7:0] flipped = magnitude ^ {8{~symbol[1]}};
        wire [7:0] biased = term_enable[k] ? {~flipped[7], flipped[6:0]} : ZERO_TERM;

        assign wide[11*k+10:11*k] = {3'b0, biased};
        assign negate[k] = term_enable[k] & ~symbol[1];
      end
      else begin : g_absent
        assign wide[11*k+10:11*k] = {3'b0, ZERO_TERM};
        assign negate[k] = 1'b0;
      end
    end
  endgenerate

  wire [10:0] term_0 = wide[10:0];
  wire [10:0] term_1 = wide[21:11];
  wire [10:0] term_2 = wide[32:22];
  wire [10:0] term_3 = wide[43:33];
  wire [10:0] term_4 = wide[54:44];
  wire [10:0] term_5 = wide[65:55];
  wire [10:0] term_6 = wide[76:66];
  wire [10:0] term_7 = wide[87:77];

  // first level
  wire [10:0] bias = {BIAS[10:1], negate[4]};
  wire [10:0] first_a_sum = term_0 ^ term_1 ^ term_2;
  wire [10:0] first_a_carry = majority(term_0, term_1, term_2);
  wire [10:0] first_b_sum = term_3 ^ term_5 ^ term_6;
  wire [10:0] first_b_carry = majority(term_3, term_5, term_6);
  wire [10:0] first_c_sum = term_7 ^ term_4 ^ bias;
  wire [10:0] first_c_carry = majority(term_7, term_4, bias);

  // second level
  wire [10:0] a_shifted = {first_a_carry[9:0], negate[0]};
  wire [10:0] b_shifted = {first_b_carry[9:0], negate[3]};
  wire [10:0] c_shifted = {first_c_carry[9:0], negate[7]};
  wire [10:0] second_a_sum = first_a_sum ^ a_shifted ^ first_c_sum;
  wire [10:0] second_a_carry = majority(first_a_sum, a_shifted, first_c_sum);
  wire [10:0] second_b_sum = first_b_sum ^ b_shifted ^ c_shifted;
  wire [10:0] second_b_carry = majority(first_b_sum, b_shifted, c_shifted);

  // third and fourth levels, ahead of the stage 4 register so that it holds two rows; bit 10 of the
  // bias passes every level alone and is added back in stage 5
  wire [10:0] heap_a = {BIAS[10], 1'b0, second_a_sum[8:0]};
  wire [10:0] heap_b = {2'b0, second_a_carry[7:0], negate[1]};
  wire [10:0] heap_c = {2'b0, second_b_sum[8:0]};
  wire [10:0] heap_d = {1'b0, second_b_carry[8:0], negate[2]};
  wire [10:0] third_sum = heap_a ^ heap_b ^ heap_c;
  wire [10:0] third_carry = majority(heap_a, heap_b, heap_c);
  wire [10:0] third_shifted = {third_carry[9:0], negate[5]};
  wire [10:0] fourth_sum = third_sum ^ third_shifted ^ heap_d;
  wire [10:0] fourth_carry = majority(third_sum, third_shifted, heap_d);

  reg [9:0]  stage4_sum;
  reg [10:0] stage4_carry;

  always @(posedge clk) begin
    stage4_sum <= fourth_sum[9:0];
    stage4_carry <= {fourth_carry[9:0], negate[6]};
  end

  // carry-propagate add and the code's limits; the code drops the sum's least significant bit
  wire [10:0] total = {BIAS[10], stage4_sum} + stage4_carry;
  wire [9:0] half = total[10:1];
  wire [6:0] limited = half[9] ? 7'd0 : (half[8] | half[7]) ? 7'd127 : half[6:0];

  always @(posedge clk) begin
    code <= limited;
  end

endmodule
