module txffe_lane #(
  parameter OWN_TAPS = 4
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

  localparam TERMS = OWN_TAPS + 2;
  localparam TAIL = OWN_TAPS - 2;
  localparam GROUPS = 5;

  // chains are stitched after placement
  assign scan_out = 4'b0;

  // far copies of the word's ends
  wire [1:0] first_stage1;
  wire [1:0] last_stage1;
  wire [1:0] own_ahead;
  wire [1:0] west_ahead;
  wire [1:0] east_ahead;
  wire [2*TAIL-1:0] own_tail;
  wire [1:0] west_tail;
  wire [1:0] east_tail;

  lane_north_copy #(
    .OWN_TAPS (OWN_TAPS)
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

  lane_south_copy u_south_copy (
    .clk          (clk_tx),
    .host_first   (host_sym[1:0]),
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
  wire [TERMS-1:0] step_negative;
  wire [9*TERMS-1:0] step_magnitude;
  wire [TERMS:0] load_apply;
  wire [12*TERMS-1:0] load_coefficient;
  wire [3:0] load_offset;
  wire [12*TERMS-1:0] shadow_coefficient;
  wire [3:0] shadow_offset;
  wire replica_load;
  wire [6*TERMS-1:0] snapshot_coefficient;
  wire [7*TERMS-1:0] snapshot_triple;
  wire [3:0] snapshot_offset;

  lane_coef #(
    .OWN_TAPS (OWN_TAPS)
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
    .OWN_TAPS (OWN_TAPS)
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
    .OWN_TAPS (OWN_TAPS)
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
  wire [GROUPS*6*TERMS-1:0] replica_coefficient;
  wire [GROUPS*7*TERMS-1:0] replica_triple;
  wire [GROUPS*3-1:0] replica_west_offset;
  wire [GROUPS*3-1:0] replica_east_offset;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_replica
      coef_replica #(
        .OWN_TAPS (OWN_TAPS)
      ) u_replica (
        .clk                  (clk_tx),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .load                 (replica_load),
        .snapshot_coefficient (snapshot_coefficient),
        .snapshot_triple      (snapshot_triple),
        .snapshot_offset      (snapshot_offset),
        .coefficient          (replica_coefficient[g*6*TERMS+6*TERMS-1:g*6*TERMS]),
        .triple               (replica_triple[g*7*TERMS+7*TERMS-1:g*7*TERMS]),
        .west_offset          (replica_west_offset[3*g+2:3*g]),
        .east_offset          (replica_east_offset[3*g+2:3*g])
      );
    end
  endgenerate

  // output slices, slice 0 northmost
  wire [499:0] sums;

  genvar n;
  genvar j;
  generate
    for (n = 0; n < 50; n = n + 1) begin : g_slice
      localparam GROUP = n / 10;

      wire [1:0] own_next;
      wire [1:0] west_next;
      wire [1:0] east_next;
      wire [1:0] west_previous;
      wire [1:0] east_previous;
      wire [2*TAIL-1:0] own_previous;

      // slice 49 looks ahead into the next word, held in stage 2
      if (n == 49) begin : g_south
        assign own_next = own_ahead;
        assign west_next = west_ahead;
        assign east_next = east_ahead;
      end
      else begin : g_inner_next
        assign own_next = own_stage3[2*n+3:2*n+2];
        assign west_next = west_stage3[2*n+3:2*n+2];
        assign east_next = east_stage3[2*n+3:2*n+2];
      end

      // the first slices reach back into the word before
      if (n == 0) begin : g_north
        assign west_previous = west_tail;
        assign east_previous = east_tail;
      end
      else begin : g_inner_previous
        assign west_previous = west_stage3[2*n-1:2*n-2];
        assign east_previous = east_stage3[2*n-1:2*n-2];
      end

      for (j = 1; j <= TAIL; j = j + 1) begin : g_previous
        if (n - j < 0) begin : g_tail
          assign own_previous[2*j-1:2*j-2] = own_tail[2*(TAIL+n-j)+1:2*(TAIL+n-j)];
        end
        else begin : g_word
          assign own_previous[2*j-1:2*j-2] = own_stage3[2*(n-j)+1:2*(n-j)];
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
        .own_next      (own_next),
        .own_previous  (own_previous),
        .west_next     (west_next),
        .west_previous (west_previous),
        .east_next     (east_next),
        .east_previous (east_previous),
        .coefficient   (replica_coefficient[GROUP*6*TERMS+6*TERMS-1:GROUP*6*TERMS]),
        .triple        (replica_triple[GROUP*7*TERMS+7*TERMS-1:GROUP*7*TERMS]),
        .west_offset   (replica_west_offset[3*GROUP+2:3*GROUP]),
        .east_offset   (replica_east_offset[3*GROUP+2:3*GROUP]),
        .sum           (sums[10*n+9:10*n])
      );
    end
  endgenerate

  // stage 6 in the south band
  lane_output u_output (
    .clk      (clk_tx),
    .rst_n    (rst_n),
    .sums     (sums),
    .dac_code (dac_code)
  );

endmodule
