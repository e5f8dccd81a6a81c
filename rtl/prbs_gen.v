module prbs_gen #(
  parameter LANE = 0
) (
  input         clk,
  input         rst_n,
  input         enable,
  input         scan_en,
  input         test_mode,
  output [99:0] word
);

  // p[i] = p[i-31] ^ p[i-28], one hundred bits a word
  function [99:0] first_word;
    input integer lane;
    reg [30:0] seed;
    integer i;
    begin
      seed = 31'h2AAAAAAA + lane[30:0];
      first_word = 100'd0;
      first_word[30:0] = seed;
      for (i = 31; i < 100; i = i + 1) begin
        first_word[i] = first_word[i-31] ^ first_word[i-28];
      end
    end
  endfunction

  function [99:0] next_word;
    input [99:0] current;
    integer j;
    reg [99:0] value;
    reg older;
    reg newer;
    begin
      value = 100'd0;
      for (j = 0; j < 100; j = j + 1) begin
        if (j < 31) begin
          older = current[j+69];
        end else begin
          older = value[j-31];
        end
        if (j < 28) begin
          newer = current[j+72];
        end else begin
          newer = value[j-28];
        end
        value[j] = older ^ newer;
      end
      next_word = value;
    end
  endfunction

  localparam [99:0] WORD_ZERO = first_word(LANE);

  reg [99:0] state;
  wire       gated_clk;

  // the gate is open in reset, so a scanned-in all-zero state is always replaced
  clock_gate u_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= WORD_ZERO;
    end else begin
      state <= next_word(state);
    end
  end

  assign word = state;

endmodule
