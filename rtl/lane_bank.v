module lane_bank #(
  parameter OWN_TAPS = 4
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire                    test_mode,
  input  wire                    bank_write,
  input  wire [3:0]              bank_set,
  input  wire                    bank_load,
  input  wire [12*OWN_TAPS+23:0] shadow_coefficient,
  input  wire [3:0]              shadow_offset,
  output reg  [OWN_TAPS+2:0]     load_apply,
  output wire [12*OWN_TAPS+23:0] load_coefficient,
  output wire [3:0]              load_offset
);

  localparam TERMS = OWN_TAPS + 2;

  // operation sequence: a store writes in its second and third cycles, a load reads in its first two
  reg store_first;
  reg store_second;
  reg load_first;
  reg load_second;
  reg [15:0] set_valid;
  reg [3:0] set_number;
  reg loaded_valid;

  wire busy = store_first | store_second | load_first | load_second | load_apply[0];
  wire start_store = bank_write & ~busy & ~bank_load;
  wire start_load = bank_write & ~busy & bank_load;
  wire requested_valid = set_valid[bank_set];

  // the last cycle of a load is registered once for each coefficient, to keep its fan-out low
  always @(posedge clk) begin
    if (!rst_n) begin
      store_first <= 1'b0;
      store_second <= 1'b0;
      load_first <= 1'b0;
      load_second <= 1'b0;
      load_apply <= {(TERMS+1){1'b0}};
    end
    else begin
      store_first <= start_store;
      store_second <= store_first;
      load_first <= start_load;
      load_second <= load_first;
      load_apply <= {(TERMS+1){load_second}};
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      set_valid <= 16'b0;
    else if (store_second)
      set_valid[set_number] <= 1'b1;
  end

  always @(posedge clk) begin
    if (start_store | start_load) begin
      set_number <= bank_set;
      loaded_valid <= requested_valid;
    end
  end

  // store snapshot and load holding register share one set of fields
  wire word0_clk;
  wire word1_clk;

  clock_gate u_word0_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start_store | load_first),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (word0_clk)
  );

  clock_gate u_word1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start_store | load_second),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (word1_clk)
  );

  wire [45:0] read_data;
  wire [45:0] word0;
  wire [45:0] word1;
  reg [3:0] held_offset;

  // a set never stored since reset loads the reset set
  always @(posedge word0_clk) begin
    if (start_store)
      held_offset <= shadow_offset;
    else
      held_offset <= read_data[45:42] & {4{loaded_valid}};
  end

  genvar k;
  generate
    for (k = 0; k < 7; k = k + 1) begin : g_slot
      localparam PRESENT = (k < OWN_TAPS) || k == 5 || k == 6;
      localparam INDEX = (k < OWN_TAPS) ? k : k + OWN_TAPS - 5;

      if (PRESENT) begin : g_present
        localparam [5:0] RESET_INTEGER = (k == 1) ? 6'd16 : 6'd0;

        reg [5:0] held_integer;
        reg [5:0] held_fraction;

        always @(posedge word0_clk) begin
          if (start_store)
            held_integer <= shadow_coefficient[12*INDEX+11:12*INDEX+6];
          else if (loaded_valid)
            held_integer <= read_data[6*k+5:6*k];
          else
            held_integer <= RESET_INTEGER;
        end

        always @(posedge word1_clk) begin
          if (start_store)
            held_fraction <= shadow_coefficient[12*INDEX+5:12*INDEX];
          else
            held_fraction <= read_data[6*k+5:6*k] & {6{loaded_valid}};
        end

        assign word0[6*k+5:6*k] = held_integer;
        assign word1[6*k+5:6*k] = held_fraction;
        assign load_coefficient[12*INDEX+11:12*INDEX] = {held_integer, held_fraction};
      end
      else begin : g_absent
        assign word0[6*k+5:6*k] = 6'b0;
        assign word1[6*k+5:6*k] = 6'b0;
      end
    end
  endgenerate

  assign word0[45:42] = held_offset;
  assign word1[45:42] = 4'b0;
  assign load_offset = held_offset;

  // memory port
  wire memory_enable = (start_load & requested_valid) | (load_first & loaded_valid) | store_first | store_second;
  wire memory_write = store_first | store_second;
  wire [4:0] memory_address = start_load ? {bank_set, 1'b0} : {set_number, store_second | load_first};
  wire [45:0] memory_data = store_second ? word1 : word0;

  sram_bank u_bank (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .read_data  (read_data)
  );

endmodule
