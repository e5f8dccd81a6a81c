module txffe_lane #(
  parameter OWN_TAPS = 5
) (
  input  wire         clk_tx,
  input  wire         rst_n,
  input  wire [99:0]  host_sym,
  input  wire         reg_valid,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_data,
  input  wire         rpt_valid,
  input  wire [6:0]   rpt_stamp,
  input  wire         rpt_pos,
  input  wire         rpt_sign,
  input  wire         edge_west,
  input  wire         edge_east,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  output wire [349:0] dac_code,
  input  wire [103:0] west_sym_in,
  output wire [103:0] west_sym_out,
  input  wire [103:0] east_sym_in,
  output wire [103:0] east_sym_out
);

  // present coefficient slots, bit k for slot k; slot 4 is absent in this revision
  localparam [7:0] SLOTS = {OWN_TAPS >= 5, 3'b110, OWN_TAPS >= 4, 3'b111};

  // symbols reached in the word before and in the next word
  localparam TAIL = (OWN_TAPS >= 4) ? 2 : 1;
  localparam AHEAD = (OWN_TAPS >= 5) ? 2 : 1;
  localparam GROUPS = 5;

  // a slice input with no symbol takes a positive one, the sign of a zero term
  localparam [1:0] POSITIVE = 2'b10;

  // chains are stitched after placement
  assign scan_out = 4'b0;

  // far copies of the word's ends
  wire [1:0] first_stage1;
  wire [1:0] last_stage1;
  wire [2*AHEAD-1:0] own_ahead;
  wire [1:0] west_ahead;
  wire [1:0] east_ahead;
  wire [2*TAIL-1:0] own_tail;
  wire [1:0] west_tail;
  wire [1:0] east_tail;

  lane_north_copy #(
    .TAIL (TAIL)
  ) u_north_copy (
    .clk         (clk_tx),
    .host_last   (host_sym[99:100-2*TAIL]),
    .west_last   (west_sym_in[103:102]),
    .east_last   (east_sym_in[103:102]),
    .last_stage1 (last_stage1),
    .own_tail    (own_tail),
    .west_tail   (west_tail),
    .east_tail   (east_tail)
  );

  lane_south_copy #(
    .AHEAD (AHEAD)
  ) u_south_copy (
    .clk          (clk_tx),
    .host_first   (host_sym[2*AHEAD-1:0]),
    .west_first   (west_sym_in[101:100]),
    .east_first   (east_sym_in[101:100]),
    .first_stage1 (first_stage1),
    .own_ahead    (own_ahead),
    .west_ahead   (west_ahead),
    .east_ahead   (east_ahead)
  );

  // neighbour exchange, straight from stage 1
  wire [99:0] host_stage1;

  assign west_sym_out = {last_stage1, first_stage1, host_stage1};
  assign east_sym_out = {last_stage1, first_stage1, host_stage1};

  // register bus
  wire lms_enable;
  wire auto_commit;
  wire [2:0] lms_shift;
  wire main_hold;
  wire coef_write;
  wire [2:0] coef_slot;
  wire [11:0] coef_value;
  wire offset_write;
  wire [3:0] offset_value;
  wire commit_write;
  wire bank_write;
  wire [3:0] bank_set;
  wire bank_load;

  lane_regs u_regs (
    .clk          (clk_tx),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .reg_valid    (reg_valid),
    .reg_addr     (reg_addr),
    .reg_data     (reg_data),
    .lms_enable   (lms_enable),
    .auto_commit  (auto_commit),
    .lms_shift    (lms_shift),
    .main_hold    (main_hold),
    .coef_write   (coef_write),
    .coef_slot    (coef_slot),
    .coef_value   (coef_value),
    .offset_write (offset_write),
    .offset_value (offset_value),
    .commit_write (commit_write),
    .bank_write   (bank_write),
    .bank_set     (bank_set),
    .bank_load    (bank_load)
  );

  // shadow set and commit snapshot
  wire step;
  wire [7:0] step_negative;
  wire [71:0] step_magnitude;
  wire [8:0] load_apply;
  wire [95:0] load_coefficient;
  wire [3:0] load_offset;
  wire [95:0] shadow_coefficient;
  wire [3:0] shadow_offset;
  wire replica_load;
  wire [47:0] snapshot_coefficient;
  wire [55:0] snapshot_triple;
  wire [3:0] snapshot_offset;

  lane_coef #(
    .SLOTS (SLOTS)
  ) u_coef (
    .clk                  (clk_tx),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .edge_west            (edge_west),
    .edge_east            (edge_east),
    .coef_write           (coef_write),
    .coef_slot            (coef_slot),
    .coef_value           (coef_value),
    .offset_write         (offset_write),
    .offset_value         (offset_value),
    .commit_write         (commit_write),
    .auto_commit          (auto_commit),
    .step                 (step),
    .main_hold            (main_hold),
    .step_negative        (step_negative),
    .step_magnitude       (step_magnitude),
    .load                 (load_apply),
    .load_coefficient     (load_coefficient),
    .load_offset          (load_offset),
    .shadow_coefficient   (shadow_coefficient),
    .shadow_offset        (shadow_offset),
    .replica_load         (replica_load),
    .snapshot_coefficient (snapshot_coefficient),
    .snapshot_triple      (snapshot_triple),
    .snapshot_offset      (snapshot_offset)
  );

  // coefficient bank
  lane_bank #(
    .SLOTS (SLOTS)
  ) u_bank (
    .clk                (clk_tx),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .bank_write         (bank_write),
    .bank_set           (bank_set),
    .bank_load          (bank_load),
    .shadow_coefficient (shadow_coefficient),
    .shadow_offset      (shadow_offset),
    .load_apply         (load_apply),
    .load_coefficient   (load_coefficient),
    .load_offset        (load_offset)
  );

  // history and adaptation
  wire [99:0] own_stage3;
  wire [99:0] west_stage3;
  wire [99:0] east_stage3;
  wire history_read;
  wire [6:0] history_address;
  wire [63:0] history_data;
  wire [6:0] write_stamp;
  wire history_full;

  lane_history u_history (
    .clk          (clk_tx),
    .rst_n        (rst_n),
    .own_word     (own_stage3),
    .west_word    (west_stage3),
    .east_word    (east_stage3),
    .read         (history_read),
    .read_address (history_address),
    .read_data    (history_data),
    .write_stamp  (write_stamp),
    .full         (history_full)
  );

  lane_lms #(
    .SLOTS (SLOTS)
  ) u_lms (
    .clk             (clk_tx),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .rpt_valid       (rpt_valid),
    .rpt_stamp       (rpt_stamp),
    .rpt_pos         (rpt_pos),
    .rpt_sign        (rpt_sign),
    .lms_enable      (lms_enable),
    .lms_shift       (lms_shift),
    .history_full    (history_full),
    .write_stamp     (write_stamp),
    .history_read    (history_read),
    .history_address (history_address),
    .history_data    (history_data),
    .shadow_offset   (shadow_offset),
    .step            (step),
    .step_negative   (step_negative),
    .step_magnitude  (step_magnitude)
  );

  // active coefficients, one replica for each group of ten slices
  wire [GROUPS*48-1:0] replica_coefficient;
  wire [GROUPS*56-1:0] replica_triple;
  wire [GROUPS*3-1:0] replica_west_offset;
  wire [GROUPS*3-1:0] replica_east_offset;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_replica
      coef_replica #(
        .SLOTS (SLOTS)
      ) u_replica (
        .clk                  (clk_tx),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .load                 (replica_load),
        .snapshot_coefficient (snapshot_coefficient),
        .snapshot_triple      (snapshot_triple),
        .snapshot_offset      (snapshot_offset),
        .coefficient          (replica_coefficient[48*g+47:48*g]),
        .triple               (replica_triple[56*g+55:56*g]),
        .west_offset          (replica_west_offset[3*g+2:3*g]),
        .east_offset          (replica_east_offset[3*g+2:3*g])
      );
    end
  endgenerate

  // symbols of word t as the slices see them, from the tail of word t-1 to the head of word t+1
  wire [2*(TAIL+52)-1:0] own_window;
  wire [103:0] west_window = {west_ahead, west_stage3, west_tail};
  wire [103:0] east_window = {east_ahead, east_stage3, east_tail};

  generate
    if (AHEAD == 2) begin : g_ahead_two
      assign own_window = {own_ahead, own_stage3, own_tail};
    end
    else begin : g_ahead_one
      assign own_window = {POSITIVE, own_ahead, own_stage3, own_tail};
    end
  endgenerate

  // output slices, slice 0 northmost
  wire [349:0] codes;

  genvar n;
  genvar j;
  generate
    for (n = 0; n < 50; n = n + 1) begin : g_slice
      localparam GROUP = n / 10;
      localparam OWN = 2 * (n + TAIL);
      localparam OTHER = 2 * (n + 1);

      // x[n-1] to x[n-3]; a post-cursor that this revision lacks gets the symbol of a zero term
      wire [5:0] own_previous;

      for (j = 1; j <= 3; j = j + 1) begin : g_previous
        if (j <= TAIL) begin : g_symbol
          assign own_previous[2*j-1:2*j-2] = own_window[OWN-2*j+1:OWN-2*j];
        end
        else begin : g_none
          assign own_previous[2*j-1:2*j-2] = POSITIVE;
        end
      end

      lane_slice #(
        .OWN_TAPS (OWN_TAPS)
      ) u_slice (
        .clk           (clk_tx),
        .host_symbol   (host_sym[2*n+1:2*n]),
        .west_symbol   (west_sym_in[2*n+1:2*n]),
        .east_symbol   (east_sym_in[2*n+1:2*n]),
        .host_stage1   (host_stage1[2*n+1:2*n]),
        .own_stage3    (own_stage3[2*n+1:2*n]),
        .west_stage3   (west_stage3[2*n+1:2*n]),
        .east_stage3   (east_stage3[2*n+1:2*n]),
        .own_after     (own_window[OWN+5:OWN+4]),
        .own_next      (own_window[OWN+3:OWN+2]),
        .own_previous  (own_previous),
        .third_enable  (1'b0),
        .west_next     (west_window[OTHER+3:OTHER+2]),
        .west_previous (west_window[OTHER-1:OTHER-2]),
        .east_next     (east_window[OTHER+3:OTHER+2]),
        .east_previous (east_window[OTHER-1:OTHER-2]),
        .coefficient   (replica_coefficient[48*GROUP+47:48*GROUP]),
        .triple        (replica_triple[56*GROUP+55:56*GROUP]),
        .west_offset   (replica_west_offset[3*GROUP+2:3*GROUP]),
        .east_offset   (replica_east_offset[3*GROUP+2:3*GROUP]),
        .code          (codes[7*n+6:7*n])
      );
    end
  endgenerate

  // stage 6 in the south band
  lane_output u_output (
    .clk      (clk_tx),
    .rst_n    (rst_n),
    .codes    (codes),
    .dac_code (dac_code)
  );

endmodule
