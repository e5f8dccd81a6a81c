module lane_history (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [99:0] own_word,
  input  wire [99:0] west_word,
  input  wire [99:0] east_word,
  input  wire        read,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  output reg  [6:0]  write_stamp,
  output reg         full
);

  // the word in stage 3 was presented three cycles ago, so the write address starts three behind stamp 0
  localparam [6:0] FIRST_ADDRESS = 7'd125;

  reg lap;
  wire last = &write_stamp;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_stamp <= FIRST_ADDRESS;
      lap <= 1'b0;
      full <= 1'b0;
    end
    else begin
      write_stamp <= write_stamp + 7'd1;
      lap <= lap | last;
      full <= full | (lap & last);
    end
  end

  // stage 3 holds {sign, magnitude 3}; the history keeps the host's symbol code
  wire [99:0] own_symbols;
  wire [99:0] west_symbols;
  wire [99:0] east_symbols;

  genvar n;
  generate
    for (n = 0; n < 50; n = n + 1) begin : g_decode
      assign own_symbols[2*n+1:2*n] = {own_word[2*n+1], own_word[2*n+1] ~^ own_word[2*n]};
      assign west_symbols[2*n+1:2*n] = {west_word[2*n+1], west_word[2*n+1] ~^ west_word[2*n]};
      assign east_symbols[2*n+1:2*n] = {east_word[2*n+1], east_word[2*n+1] ~^ east_word[2*n]};
    end
  endgenerate

  // windows around symbols 12 and 37
  wire [23:0] early = {east_symbols[27:22], west_symbols[27:22], own_symbols[29:18]};
  wire [23:0] late = {east_symbols[77:72], west_symbols[77:72], own_symbols[79:68]};

  // no access while the lane is in reset, when stages 1 to 3 may still hold data from before it
  sram_history u_history (
    .clk           (clk),
    .read_enable   (read & rst_n),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (rst_n),
    .write_address (write_stamp),
    .write_data    ({16'b0, late, early})
  );

endmodule
