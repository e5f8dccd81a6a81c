module fifo_reset_check #(
  parameter WIDTH = 48
) (
  input wr_clk,
  input rd_clk,
  input wr_port_rst_n,
  input rd_port_rst_n,
  input wr_valid,
  input rd_pop,
  input [WIDTH-1:0] wr_data
);

  // probes into the FIFO, connected by the proof script after flattening
  wire probe_wr_rst_n;
  wire probe_rd_rst_n;
  wire probe_wr_resumed;
  wire probe_rd_resumed;
  wire [2:0] probe_wr_slot;
  wire [2:0] probe_rd_slot;

  wire             wr_ready;
  wire             wr_running;
  wire             rd_valid;
  wire [WIDTH-1:0] rd_data;

  // Test mode bypasses the reset synchronizers and is only used for scan, so
  // the proof holds it low.
  async_fifo #(.WIDTH(WIDTH)) dut (
    .test_mode     (1'b0),
    .wr_clk        (wr_clk),
    .wr_port_rst_n (wr_port_rst_n),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .wr_running    (wr_running),
    .rd_clk        (rd_clk),
    .rd_port_rst_n (rd_port_rst_n),
    .rd_pop        (rd_pop),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data)
  );

  // previous step on the global clock
  reg             wr_clk_q = 1'b0;
  reg             rd_clk_q = 1'b0;
  reg             wr_port_q = 1'b0;
  reg             rd_port_q = 1'b0;
  reg             push_q = 1'b0;
  reg             pop_q = 1'b0;
  reg [2:0]       wr_slot_q = 3'd0;
  reg [2:0]       rd_slot_q = 3'd0;

  always @($global_clock) begin
    wr_clk_q <= wr_clk;
    rd_clk_q <= rd_clk;
    wr_port_q <= wr_port_rst_n;
    rd_port_q <= rd_port_rst_n;
    push_q <= wr_valid & wr_ready;
    pop_q <= rd_pop & rd_valid;
    wr_slot_q <= probe_wr_slot;
    rd_slot_q <= probe_rd_slot;
  end

  // A flip-flop updates at the step where its clock rises, from the values of
  // the step before, so a push or pop is dated at that step. A reset that
  // starts at the same step came after the edge.
  wire wr_rise = wr_clk & ~wr_clk_q;
  wire rd_rise = rd_clk & ~rd_clk_q;
  wire pushed = wr_rise & push_q;
  wire popped = rd_rise & pop_q;
  wire ports_released = wr_port_rst_n & rd_port_rst_n;
  wire reset_start = wr_port_q & rd_port_q & ~ports_released;

  // both clocks start low, so no edge falls on the first step
  initial begin
    assume (!wr_clk);
    assume (!rd_clk);
  end

  // power-up: both port resets asserted until each clock has given four edges
  reg [2:0] wr_power_edges = 3'd0;
  reg [2:0] rd_power_edges = 3'd0;

  always @($global_clock) begin
    if (wr_rise && wr_power_edges != 3'd4) wr_power_edges <= wr_power_edges + 3'd1;
    if (rd_rise && rd_power_edges != 3'd4) rd_power_edges <= rd_power_edges + 3'd1;
  end

  wire powered = wr_power_edges == 3'd4 && rd_power_edges == 3'd4;

  always @* begin
    if (!powered) begin
      assume (!wr_port_rst_n);
      assume (!rd_port_rst_n);
    end
  end

  // Each port reset is asserted at any step and released only after four
  // edges of its own clock with the reset asserted before and after each edge.
  // The minimum length is counted in edges of the port's own clock, so a port
  // whose clock is stopped keeps its reset asserted until the clock returns.
  reg [2:0] wr_hold_edges = 3'd0;
  reg [2:0] rd_hold_edges = 3'd0;

  always @($global_clock) begin
    if (wr_port_rst_n) wr_hold_edges <= 3'd0;
    else if (wr_rise && !wr_port_q && wr_hold_edges != 3'd4) wr_hold_edges <= wr_hold_edges + 3'd1;
    if (rd_port_rst_n) rd_hold_edges <= 3'd0;
    else if (rd_rise && !rd_port_q && rd_hold_edges != 3'd4) rd_hold_edges <= rd_hold_edges + 3'd1;
  end

  always @* begin
    if (!wr_port_q && wr_port_rst_n) assume (wr_hold_edges == 3'd4);
    if (!rd_port_q && rd_port_rst_n) assume (rd_hold_edges == 3'd4);
  end

  // The halves' resets are asserted asynchronously but act at clock edges, so
  // the first edge of each half after a reset start may still push or pop
  // once. A push there is lost because its pointer is cleared at that edge. A
  // pop there takes the oldest entry left from before the reset, or an
  // undefined one at power-up, where the reset starts with the first step.
  reg wr_first = 1'b1;
  reg rd_first = 1'b1;
  reg rd_started = 1'b0;

  always @($global_clock) begin
    if (reset_start) begin
      wr_first <= 1'b1;
      rd_first <= 1'b1;
    end else begin
      if (wr_rise) wr_first <= 1'b0;
      if (rd_rise) rd_first <= 1'b0;
    end
    if (rd_rise) rd_started <= 1'b1;
  end

  wire wr_first_next = reset_start | (wr_first & ~wr_rise);
  wire rd_first_next = reset_start | (rd_first & ~rd_rise);
  wire lost_push = pushed & wr_first;
  wire late_pop = popped & rd_first;
  wire epoch_push = pushed & ~wr_first;
  wire epoch_pop = popped & ~rd_first;

  // Entries since the last reset start, tagged with the slot the oldest one
  // sits in. Both pointers are zero before the next push or pop of the epoch.
  // Each pop must read the oldest entry of the epoch and each push must write
  // the slot after the newest, so no entry is lost, repeated or overwritten.
  reg [3:0] occupancy = 4'd0;
  reg [2:0] head = 3'd0;

  wire [2:0] tail = head + occupancy[2:0];
  wire [3:0] occupancy_after = occupancy + {3'd0, epoch_push} - {3'd0, epoch_pop};
  wire [2:0] head_after = head + {2'd0, epoch_pop};

  // The oldest entry from before the last reset start stays readable until the
  // read half's first edge after it, and every other older entry is retired.
  reg       late_ready = 1'b0;
  reg [2:0] late_slot = 3'd0;

  wire late_kept = late_ready & ~rd_rise;

  always @($global_clock) begin
    if (reset_start) begin
      occupancy <= 4'd0;
      head <= 3'd0;
      if (!late_kept) begin
        late_ready <= occupancy_after != 4'd0;
        late_slot <= head_after;
      end
    end else begin
      occupancy <= occupancy_after;
      head <= head_after;
      late_ready <= late_kept;
    end
  end

  always @* begin
    // nothing from before the last reset start, nothing never pushed, in order
    if (epoch_pop) assert (occupancy != 4'd0);
    if (epoch_pop) assert (rd_slot_q == head);

    // at the first read edge only the oldest entry from before the reset
    if (late_pop && rd_started) assert (late_ready);
    if (late_pop && rd_started) assert (rd_slot_q == late_slot);

    // no push into a full FIFO, none out of turn
    if (epoch_push) assert (occupancy != 4'd8);
    if (epoch_push) assert (wr_slot_q == tail);

    // no push, lost or kept, over the entry still owed to the read half
    if (pushed && late_ready && !rd_rise) assert (wr_slot_q != late_slot);

    // Past its first edge after a reset start, a half is blocked while its own
    // reset or either port reset is asserted, and until its partner has had
    // its first edge too and so has cleared its pointer.
    if (wr_ready && !wr_first_next) assert (probe_wr_rst_n && ports_released && !rd_first_next);
    if (rd_valid && !rd_first_next) assert (probe_rd_rst_n && ports_released && !wr_first_next);
    assert (wr_running == probe_wr_resumed);
  end

  // The slots above must carry the data. The lowest and highest data bits of
  // one slot, chosen freely, are watched, and each pop from that slot, other
  // than the undefined one at power-up, must return the bits last pushed into
  // it. Storage treats every bit alike. A freely chosen bit would keep the
  // whole storage in the proof, which then no longer finishes in time. This
  // check is proved on its own, and the others without it, for the same reason.
  (* anyconst *) reg [2:0] watched_slot;

  reg [1:0] wr_bits_q = 2'd0;
  reg [1:0] rd_bits_q = 2'd0;
  reg [1:0] watched_data;

  always @($global_clock) begin
    wr_bits_q <= {wr_data[WIDTH-1], wr_data[0]};
    rd_bits_q <= {rd_data[WIDTH-1], rd_data[0]};
    if (pushed && wr_slot_q == watched_slot) watched_data <= wr_bits_q;
  end

  always @* begin
    if ((epoch_pop || (late_pop && rd_started)) && rd_slot_q == watched_slot) data_kept: assert (rd_bits_q == watched_data);
  end

  // Rounds since both port resets were last released: a round ends once both
  // clocks have risen. Seven rounds cover the two edges of each synchronizer,
  // up to three edges to see the partner's release, and the resume edge.
  reg       wr_ticked = 1'b0;
  reg       rd_ticked = 1'b0;
  reg [3:0] rounds = 4'd0;

  wire wr_ticks = wr_ticked | wr_rise;
  wire rd_ticks = rd_ticked | rd_rise;

  always @($global_clock) begin
    if (!wr_port_rst_n || !rd_port_rst_n) begin
      rounds <= 4'd0;
      wr_ticked <= 1'b0;
      rd_ticked <= 1'b0;
    end else if (wr_ticks && rd_ticks) begin
      if (rounds != 4'd15) rounds <= rounds + 4'd1;
      wr_ticked <= 1'b0;
      rd_ticked <= 1'b0;
    end else begin
      wr_ticked <= wr_ticks;
      rd_ticked <= rd_ticks;
    end
  end

  // Edges at which a half waits although its partner has moved: an entry
  // is stored but not shown, or a slot is free but not offered.
  wire rd_waits = occupancy_after != 4'd0 && !rd_valid && probe_rd_resumed && wr_port_rst_n && rd_port_rst_n;
  wire wr_waits = occupancy_after != 4'd8 && !wr_ready && probe_wr_resumed && wr_port_rst_n && rd_port_rst_n;

  // an edge counts only if the half was already waiting before it
  reg       rd_waits_q = 1'b0;
  reg       wr_waits_q = 1'b0;
  reg [2:0] rd_wait_edges = 3'd0;
  reg [2:0] wr_wait_edges = 3'd0;

  always @($global_clock) begin
    rd_waits_q <= rd_waits;
    wr_waits_q <= wr_waits;
    if (!rd_waits) rd_wait_edges <= 3'd0;
    else if (rd_rise && rd_waits_q && rd_wait_edges != 3'd7) rd_wait_edges <= rd_wait_edges + 3'd1;
    if (!wr_waits) wr_wait_edges <= 3'd0;
    else if (wr_rise && wr_waits_q && wr_wait_edges != 3'd7) wr_wait_edges <= wr_wait_edges + 3'd1;
  end

  always @* begin
    // both halves resume once both clocks run
    if (rounds >= 4'd7) assert (probe_wr_resumed && probe_rd_resumed);

    // a pointer change is seen within three edges of the other clock
    assert (rd_wait_edges < 3'd3);
    assert (wr_wait_edges < 3'd3);
  end

  // An entry pushed and popped after a later reset of one port, and after a
  // write port reset during which the read clock stood still.
  reg wr_port_reset_seen = 1'b0;
  reg rd_port_reset_seen = 1'b0;
  reg rd_quiet = 1'b0;
  reg quiet_reset_seen = 1'b0;

  always @($global_clock) begin
    if (powered && wr_port_q && !wr_port_rst_n) wr_port_reset_seen <= 1'b1;
    if (powered && rd_port_q && !rd_port_rst_n) rd_port_reset_seen <= 1'b1;
    if (powered && wr_port_q && !wr_port_rst_n) rd_quiet <= 1'b1;
    else if (rd_rise) rd_quiet <= 1'b0;
    if (rd_quiet && !wr_port_q && wr_port_rst_n) quiet_reset_seen <= 1'b1;
  end

  always @* begin
    cover (popped && wr_port_reset_seen && !rd_port_reset_seen);
    cover (popped && rd_port_reset_seen && !wr_port_reset_seen);
    cover (popped && quiet_reset_seen);
    cover (late_pop && powered);
    cover (lost_push && powered);
    cover (lost_push && late_ready && !rd_rise);
  end

endmodule
