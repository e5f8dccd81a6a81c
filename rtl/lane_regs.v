module lane_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        reg_valid,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_data,
  output reg         lms_enable,
  output reg         auto_commit,
  output reg  [2:0]  lms_shift,
  output reg         main_hold,
  output wire        coef_write,
  output wire [2:0]  coef_slot,
  output wire [11:0] coef_value,
  output wire        offset_write,
  output wire [3:0]  offset_value,
  output wire        commit_write,
  output wire        bank_write,
  output wire [3:0]  bank_set,
  output wire        bank_load
);

  localparam [7:0] ADDRESS_CTRL = 8'h00;
  localparam [7:0] ADDRESS_COEF = 8'h01;
  localparam [7:0] ADDRESS_OFFSET = 8'h02;
  localparam [7:0] ADDRESS_COMMIT = 8'h03;
  localparam [7:0] ADDRESS_BANK = 8'h04;

  // input registers, address decoded on the way in
  reg write_ctrl;
  reg write_coef;
  reg write_offset;
  reg write_commit;
  reg write_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ctrl <= 1'b0;
      write_coef <= 1'b0;
      write_offset <= 1'b0;
      write_commit <= 1'b0;
      write_bank <= 1'b0;
    end
    else begin
      write_ctrl <= reg_valid && reg_addr == ADDRESS_CTRL;
      write_coef <= reg_valid && reg_addr == ADDRESS_COEF;
      write_offset <= reg_valid && reg_addr == ADDRESS_OFFSET;
      write_commit <= reg_valid && reg_addr == ADDRESS_COMMIT;
      write_bank <= reg_valid && reg_addr == ADDRESS_BANK;
    end
  end

  // only the data bits that some field uses are kept
  wire data_clk;
  reg [4:0] data_low;
  reg [5:0] data_integer;
  reg [5:0] data_fraction;

  clock_gate u_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (reg_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (data_clk)
  );

  always @(posedge data_clk) begin
    data_low <= reg_data[4:0];
    data_integer <= reg_data[13:8];
    data_fraction <= reg_data[21:16];
  end

  // CTRL
  wire ctrl_clk;

  clock_gate u_ctrl_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_ctrl),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (ctrl_clk)
  );

  always @(posedge ctrl_clk) begin
    if (!rst_n) begin
      lms_enable <= 1'b0;
      auto_commit <= 1'b0;
      lms_shift <= 3'b0;
    end
    else begin
      lms_enable <= data_low[0];
      auto_commit <= data_low[1];
      lms_shift <= data_low[4:2];
    end
  end

  // CTRL bit 8, on the free-running clock
  always @(posedge clk) begin
    if (!rst_n)
      main_hold <= 1'b0;
    else if (write_ctrl)
      main_hold <= data_integer[0];
  end

  assign coef_write = write_coef;
  assign coef_slot = data_low[2:0];
  assign coef_value = {data_integer, data_fraction};
  assign offset_write = write_offset;
  assign offset_value = data_low[3:0];
  assign commit_write = write_commit;
  assign bank_write = write_bank;
  assign bank_set = data_low[3:0];
  assign bank_load = data_integer[0];

endmodule
