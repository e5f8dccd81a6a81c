module coef_replica #(
  parameter [7:0] SLOTS = 8'b11101111
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        load,
  input  wire [47:0] snapshot_coefficient,
  input  wire [55:0] snapshot_triple,
  input  wire [3:0]  snapshot_offset,
  output wire [47:0] coefficient,
  output wire [55:0] triple,
  output wire [2:0]  west_offset,
  output wire [2:0]  east_offset
);

  reg [3:0] offset;
  wire replica_clk;

  clock_gate u_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (replica_clk)
  );

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_slot
      if (SLOTS[k]) begin : g_present
        // reset set: main tap 16, so 48 for its multiple (stored without its low bit)
        localparam [5:0] RESET_COEFFICIENT = (k == 1) ? 6'd16 : 6'd0;
        localparam [6:0] RESET_TRIPLE = (k == 1) ? 7'd24 : 7'd0;

        reg [5:0] coefficient_copy;
        reg [6:0] triple_copy;

        always @(posedge replica_clk) begin
          if (!rst_n) begin
            coefficient_copy <= RESET_COEFFICIENT;
            triple_copy <= RESET_TRIPLE;
          end
          else begin
            coefficient_copy <= snapshot_coefficient[6*k+5:6*k];
            triple_copy <= snapshot_triple[7*k+6:7*k];
          end
        end

        assign coefficient[6*k+5:6*k] = coefficient_copy;
        assign triple[7*k+6:7*k] = triple_copy;
      end
      else begin : g_absent
        assign coefficient[6*k+5:6*k] = 6'd0;
        assign triple[7*k+6:7*k] = 7'd0;
      end
    end
  endgenerate

  always @(posedge replica_clk) begin
    if (!rst_n)
      offset <= 4'b0;
    else
      offset <= snapshot_offset;
  end

  // {minus, zero, plus} for the slices' offset select
  assign west_offset = {offset[1], ~(offset[1] | offset[0]), offset[0]};
  assign east_offset = {offset[3], ~(offset[3] | offset[2]), offset[2]};

endmodule
