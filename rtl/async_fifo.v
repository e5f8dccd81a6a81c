module async_fifo #(
  parameter WIDTH = 8
) (
  input              test_mode,
  input              wr_clk,
  input              wr_port_rst_n,
  input              wr_valid,
  input  [WIDTH-1:0] wr_data,
  output             wr_ready,
  output             wr_running,
  input              rd_clk,
  input              rd_port_rst_n,
  input              rd_pop,
  output             rd_valid,
  output [WIDTH-1:0] rd_data
);

  reg [WIDTH-1:0] storage [0:7];

  reg [3:0] wr_count;
  reg [3:0] wr_gray;
  reg [3:0] rd_count;
  reg [3:0] rd_gray;
  reg       wr_resumed;
  reg       rd_resumed;

  wire       wr_rst_n;
  wire       rd_rst_n;
  wire [1:0] wr_rst_seen;
  wire [1:0] rd_rst_seen;
  wire [3:0] wr_gray_seen;
  wire [3:0] rd_gray_seen;

  // Either port reset stops both halves: each half synchronizes both port
  // resets, whose assertion is asynchronous, so each half stops at its next
  // edge, even while the partner's clock is stopped.
  wire wr_own_rst_n;
  wire wr_partner_rst_n;
  wire rd_own_rst_n;
  wire rd_partner_rst_n;

  reset_sync u_wr_own_reset (
    .clk       (wr_clk),
    .rst_in_n  (wr_port_rst_n),
    .test_mode (test_mode),
    .rst_out_n (wr_own_rst_n)
  );

  reset_sync u_wr_partner_reset (
    .clk       (wr_clk),
    .rst_in_n  (rd_port_rst_n),
    .test_mode (test_mode),
    .rst_out_n (wr_partner_rst_n)
  );

  reset_sync u_rd_own_reset (
    .clk       (rd_clk),
    .rst_in_n  (rd_port_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rd_own_rst_n)
  );

  reset_sync u_rd_partner_reset (
    .clk       (rd_clk),
    .rst_in_n  (wr_port_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rd_partner_rst_n)
  );

  assign wr_rst_n = wr_own_rst_n & wr_partner_rst_n;
  assign rd_rst_n = rd_own_rst_n & rd_partner_rst_n;

  // crossings: the halves' two reset levels cross apart, so that each first
  // stage takes one flip-flop
  sync_2ff #(.WIDTH(4)) u_sync_wr_gray (.clk(rd_clk), .d(wr_gray), .q(wr_gray_seen));
  sync_2ff #(.WIDTH(2)) u_sync_wr_reset (.clk(rd_clk), .d({wr_own_rst_n, wr_partner_rst_n}), .q(wr_rst_seen));
  sync_2ff #(.WIDTH(4)) u_sync_rd_gray (.clk(wr_clk), .d(rd_gray), .q(rd_gray_seen));
  sync_2ff #(.WIDTH(2)) u_sync_rd_reset (.clk(wr_clk), .d({rd_own_rst_n, rd_partner_rst_n}), .q(rd_rst_seen));

  // A half resumes only once it sees its partner out of reset. The partner
  // leaves reset two of its own edges after clearing its pointer, so a stale
  // pointer is never compared, and a partner without a clock keeps it blocked.
  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_resumed <= 1'b0;
    end else if (&rd_rst_seen) begin
      wr_resumed <= 1'b1;
    end
  end

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_resumed <= 1'b0;
    end else if (&wr_rst_seen) begin
      rd_resumed <= 1'b1;
    end
  end

  // write half
  wire full = wr_gray == {~rd_gray_seen[3:2], rd_gray_seen[1:0]};
  wire push = wr_valid & wr_ready;
  wire [3:0] wr_count_next = wr_count + 4'd1;

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_count <= 4'd0;
      wr_gray <= 4'd0;
    end else if (push) begin
      wr_count <= wr_count_next;
      wr_gray <= wr_count_next ^ {1'b0, wr_count_next[3:1]};
    end
  end

  always @(posedge wr_clk) begin
    if (push) begin
      storage[wr_count[2:0]] <= wr_data;
    end
  end

  assign wr_ready = wr_resumed & ~full;
  assign wr_running = wr_resumed;

  // read half
  wire empty = rd_gray == wr_gray_seen;
  wire pop = rd_pop & rd_valid;
  wire [3:0] rd_count_next = rd_count + 4'd1;

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_count <= 4'd0;
      rd_gray <= 4'd0;
    end else if (pop) begin
      rd_count <= rd_count_next;
      rd_gray <= rd_count_next ^ {1'b0, rd_count_next[3:1]};
    end
  end

  assign rd_valid = rd_resumed & ~empty;
  assign rd_data = storage[rd_count[2:0]];

endmodule
