module lane_bank #(
  parameter [7:0] SLOTS = 8'b11101111
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        bank_write,
  input  wire [3:0]  bank_set,
  input  wire        bank_load,
  input  wire [95:0] shadow_coefficient,
  input  wire [3:0]  shadow_offset,
  output wire [8:0]  load_apply,
  output wire [95:0] load_coefficient,
  output wire [3:0]  load_offset
);

  // operation sequence: a store writes in its second and third cycles, a load reads in its first two
  reg store_first;
  reg store_second;
  reg load_first;
  reg load_second;
  reg offset_apply;
  reg [15:0] set_valid;
  reg [3:0] set_number;
  reg loaded_valid;

  wire busy = store_first | store_second | load_first | load_second | offset_apply;
  wire start_store = bank_write & ~busy & ~bank_load;
  wire start_load = bank_write & ~busy & bank_load;
  wire requested_valid = set_valid[bank_set];

  always @(posedge clk) begin
    if (!rst_n) begin
      store_first <= 1'b0;
      store_second <= 1'b0;
      load_first <= 1'b0;
      load_second <= 1'b0;
      offset_apply <= 1'b0;
    end
    else begin
      store_first <= start_store;
      store_second <= store_first;
      load_first <= start_load;
      load_second <= load_first;
      offset_apply <= load_second;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      set_valid <= 16'b0;
    else if (store_second)
      set_valid[set_number] <= 1'b1;
  end

  // reset too, so that the memory's address and data are known from the end of a reset
  always @(posedge clk) begin
    if (!rst_n) begin
      set_number <= 4'b0;
      loaded_valid <= 1'b0;
    end
    else if (start_store | start_load) begin
      set_number <= bank_set;
      loaded_valid <= requested_valid;
    end
  end

  // store snapshot and load holding register share one set of fields
  wire [1:0] word_clk;

  clock_gate u_word0_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start_store | load_first),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (word_clk[0])
  );

  clock_gate u_word1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start_store | load_second),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (word_clk[1])
  );

  wire [45:0] read_data;
  wire [45:0] word0;
  wire [45:0] word1;
  reg [1:0] held_west;
  reg [1:0] held_east;

  // a set never stored since reset loads the reset set
  always @(posedge word_clk[0]) begin
    if (start_store)
      held_west <= shadow_offset[1:0];
    else
      held_west <= read_data[45:44] & {2{loaded_valid}};
  end

  always @(posedge word_clk[1]) begin
    if (start_store)
      held_east <= shadow_offset[3:2];
    else
      held_east <= read_data[45:44] & {2{loaded_valid}};
  end

  assign word0[45:44] = held_west;
  assign word1[45:44] = held_east;
  assign load_offset = {held_east, held_west};

  // a coefficient is kept as S[11:1]; the load restores S with bit 0 clear
  wire [87:0] fields;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_slot
      localparam WORD = k / 4;
      localparam FIELD = 11 * (k % 4);

      if (SLOTS[k]) begin : g_present
        localparam [10:0] RESET_STORED = (k == 1) ? 11'd512 : 11'd0;

        reg [10:0] held;
        reg apply;

        always @(posedge word_clk[WORD]) begin
          if (start_store)
            held <= shadow_coefficient[12*k+11:12*k+1];
          else if (loaded_valid)
            held <= read_data[FIELD+10:FIELD];
          else
            held <= RESET_STORED;
        end

        // the last cycle of a load is registered once for each coefficient, to keep its fan-out low
        always @(posedge clk) begin
          if (!rst_n)
            apply <= 1'b0;
          else
            apply <= load_second;
        end

        assign fields[11*k+10:11*k] = held;
        assign load_apply[k] = apply;
        assign load_coefficient[12*k+11:12*k] = {held, 1'b0};
      end
      else begin : g_absent
        assign fields[11*k+10:11*k] = 11'd0;
        assign load_apply[k] = 1'b0;
        assign load_coefficient[12*k+11:12*k] = 12'd0;
      end
    end
  endgenerate

  assign word0[43:0] = fields[43:0];
  assign word1[43:0] = fields[87:44];
  assign load_apply[8] = offset_apply;

  // memory port, idle while the lane is in reset
  wire memory_enable = rst_n & ((start_load & requested_valid) | (load_first & loaded_valid) | store_first | store_second);
  wire memory_write = rst_n & (store_first | store_second);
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
