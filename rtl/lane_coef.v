module lane_coef #(
  parameter OWN_TAPS = 4
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire                    test_mode,
  input  wire                    edge_west,
  input  wire                    edge_east,
  input  wire                    coef_write,
  input  wire [2:0]              coef_slot,
  input  wire [11:0]             coef_value,
  input  wire                    offset_write,
  input  wire [3:0]              offset_value,
  input  wire                    commit_write,
  input  wire                    auto_commit,
  input  wire                    step,
  input  wire [OWN_TAPS+1:0]     step_negative,
  input  wire [9*OWN_TAPS+17:0]  step_magnitude,
  input  wire [OWN_TAPS+2:0]     load,
  input  wire [12*OWN_TAPS+23:0] load_coefficient,
  input  wire [3:0]              load_offset,
  output wire [12*OWN_TAPS+23:0] shadow_coefficient,
  output reg  [3:0]              shadow_offset,
  output reg                     replica_load,
  output wire [6*OWN_TAPS+11:0]  snapshot_coefficient,
  output wire [7*OWN_TAPS+13:0]  snapshot_triple,
  output reg  [3:0]              snapshot_offset
);

  localparam TERMS = OWN_TAPS + 2;

  // shadow set
  wire shadow_clk;
  wire shadow_change = coef_write | offset_write | load[TERMS] | step;

  clock_gate u_shadow_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (shadow_change),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (shadow_clk)
  );

  genvar i;
  generate
    for (i = 0; i < TERMS; i = i + 1) begin : g_shadow
      localparam [2:0] SLOT = (i < OWN_TAPS) ? i : i + 5 - OWN_TAPS;
      localparam [11:0] RESET_VALUE = (i == 1) ? 12'd1024 : 12'd0;

      reg [11:0] value;

      // load, then step, then register write
      wire [11:0] base = load[i] ? load_coefficient[12*i+11:12*i] : value;
      wire negative = step & step_negative[i];
      wire [8:0] magnitude = step_magnitude[9*i+8:9*i] & {9{step}};
      wire [12:0] stepped = {base[11], base} + ({4'b0, magnitude} ^ {13{negative}}) + {12'b0, negative};
      wire [11:0] limited = (stepped[12] == stepped[11]) ? stepped[11:0] : {stepped[12], {11{~stepped[12]}}};
      wire written = coef_write && coef_slot == SLOT;
      wire held = (i == OWN_TAPS && edge_west) || (i == OWN_TAPS + 1 && edge_east);
      wire [11:0] next = held ? 12'd0 : written ? coef_value : limited;

      always @(posedge shadow_clk) begin
        if (!rst_n)
          value <= RESET_VALUE;
        else
          value <= next;
      end

      assign shadow_coefficient[12*i+11:12*i] = value;
    end
  endgenerate

  always @(posedge shadow_clk) begin
    if (!rst_n)
      shadow_offset <= 4'b0;
    else if (offset_write)
      shadow_offset <= offset_value;
    else if (load[TERMS])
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
    for (i = 0; i < TERMS; i = i + 1) begin : g_snapshot
      wire [5:0] integer_part = shadow_coefficient[12*i+11:12*i+6];
      wire [7:0] tripled = {integer_part[5], integer_part, 1'b0} + {{2{integer_part[5]}}, integer_part};

      reg [5:0] coefficient_copy;
      reg [6:0] triple_copy;

      // the low bit of 3c is that of c, so it is not stored twice
      always @(posedge snapshot_clk) begin
        coefficient_copy <= integer_part;
        triple_copy <= tripled[7:1];
      end

      assign snapshot_coefficient[6*i+5:6*i] = coefficient_copy;
      assign snapshot_triple[7*i+6:7*i] = triple_copy;
    end
  endgenerate

  always @(posedge snapshot_clk) begin
    snapshot_offset <= {shadow_offset[3] & shadow_offset[2], ~shadow_offset[3] & shadow_offset[2], shadow_offset[1] & shadow_offset[0], ~shadow_offset[1] & shadow_offset[0]};
  end

endmodule
