module lane_coef #(
  parameter [7:0] SLOTS = 8'b11101111
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        edge_west,
  input  wire        edge_east,
  input  wire        coef_write,
  input  wire [2:0]  coef_slot,
  input  wire [11:0] coef_value,
  input  wire        offset_write,
  input  wire [3:0]  offset_value,
  input  wire        commit_write,
  input  wire        auto_commit,
  input  wire        step,
  input  wire        main_hold,
  input  wire [7:0]  step_negative,
  input  wire [71:0] step_magnitude,
  input  wire [8:0]  load,
  input  wire [95:0] load_coefficient,
  input  wire [3:0]  load_offset,
  output wire [95:0] shadow_coefficient,
  output reg  [3:0]  shadow_offset,
  output reg         replica_load,
  output wire [47:0] snapshot_coefficient,
  output wire [55:0] snapshot_triple,
  output reg  [3:0]  snapshot_offset
);

  // shadow set
  wire shadow_clk;
  wire shadow_change = coef_write | offset_write | load[8] | step;

  clock_gate u_shadow_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (shadow_change),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (shadow_clk)
  );

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_shadow
      if (SLOTS[k]) begin : g_present
        localparam [2:0] SLOT = k;
        localparam [11:0] RESET_VALUE = (k == 1) ? 12'd1024 : 12'd0;

        reg [11:0] value;

        // load, then step, then register write
        wire [11:0] base = load[k] ? load_coefficient[12*k+11:12*k] : value;
        wire stepped_here = step & ~(k == 1 && main_hold);
        wire negative = stepped_here & step_negative[k];
        wire [8:0] magnitude = step_magnitude[9*k+8:9*k] & {9{stepped_here}};
        wire [12:0] stepped = {base[11], base} + ({4'b0, magnitude} ^ {13{negative}}) + {12'b0, negative};
        wire [11:0] limited = (stepped[12] == stepped[11]) ? stepped[11:0] : {stepped[12], {11{~stepped[12]}}};
        wire written = coef_write && coef_slot == SLOT;
        wire held = (k == 5 && edge_west) || (k == 6 && edge_east);
        wire [11:0] next = held ? 12'd0 : written ? coef_value : limited;

        always @(posedge shadow_clk) begin
          if (!rst_n)
            value <= RESET_VALUE;
          else
            value <= next;
        end

        assign shadow_coefficient[12*k+11:12*k] = value;
      end
      else begin : g_absent
        assign shadow_coefficient[12*k+11:12*k] = 12'd0;
      end
    end
  endgenerate

  always @(posedge shadow_clk) begin
    if (!rst_n)
      shadow_offset <= 4'b0;
    else if (offset_write)
      shadow_offset <= offset_value;
    else if (load[8])
      shadow_offset <= load_offset;
  end

  // commit requests
  reg step_commit;
  wire commit = commit_write | step_commit;

  always @(posedge clk) begin
    if (!rst_n) begin
      step_commit <= 1'b0;
      replica_load <= 1'b0;
    end
    else begin
      step_commit <= step & auto_commit;
      replica_load <= commit;
    end
  end

  // commit snapshot: integer parts, their multiples by 3 and the decoded offsets
  wire snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (commit),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (snapshot_clk)
  );

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_snapshot
      if (SLOTS[k]) begin : g_present
        wire [5:0] integer_part = shadow_coefficient[12*k+11:12*k+6];
        wire [7:0] tripled = {integer_part[5], integer_part, 1'b0} + {{2{integer_part[5]}}, integer_part};

        reg [5:0] coefficient_copy;
        reg [6:0] triple_copy;

        // the low bit of 3c is that of c, so it is not stored twice
        always @(posedge snapshot_clk) begin
          coefficient_copy <= integer_part;
          triple_copy <= tripled[7:1];
        end

        assign snapshot_coefficient[6*k+5:6*k] = coefficient_copy;
        assign snapshot_triple[7*k+6:7*k] = triple_copy;
      end
      else begin : g_absent
        assign snapshot_coefficient[6*k+5:6*k] = 6'd0;
        assign snapshot_triple[7*k+6:7*k] = 7'd0;
      end
    end
  endgenerate

  always @(posedge snapshot_clk) begin
    snapshot_offset <= {shadow_offset[3] & shadow_offset[2], ~shadow_offset[3] & shadow_offset[2], shadow_offset[1] & shadow_offset[0], ~shadow_offset[1] & shadow_offset[0]};
  end

endmodule
