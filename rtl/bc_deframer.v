module bc_deframer (
  input         clk,
  input         rst_n,
  input         flush,
  input         bc_valid,
  input  [15:0] bc_data,
  output        push,
  output [11:0] push_entry
);

  localparam [15:0] SYNC = 16'h5A3C;

  function [15:0] crc_update;
    input [15:0] crc;
    input [15:0] word;
    integer i;
    reg [15:0] value;
    reg feedback;
    begin
      value = crc;
      for (i = 15; i >= 0; i = i - 1) begin
        feedback = value[15] ^ word[i];
        value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
      crc_update = value;
    end
  endfunction

  reg        in_frame;
  reg [2:0]  count;
  reg [15:0] crc;
  reg [51:0] collect;
  reg [51:0] hold;

  wire report_word = bc_valid & in_frame & (count != 3'd4);
  wire check_word = bc_valid & in_frame & (count == 3'd4);
  wire release_frame = check_word & (bc_data == crc);

  // frame tracking
  always @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (bc_valid) begin
      if (!in_frame) begin
        in_frame <= bc_data == SYNC;
      end else if (count == 3'd4) begin
        in_frame <= 1'b0;
      end
    end
  end

  // report words and their check
  always @(posedge clk) begin
    if (bc_valid && !in_frame) begin
      count <= 3'd0;
      crc <= 16'hFFFF;
    end else if (report_word) begin
      count <= count + 3'd1;
      crc <= crc_update(crc, bc_data);
      collect <= {bc_data[15:3], collect[51:13]};
    end
  end

  // reports leave the holding register one a cycle, so it is empty again
  // well before the next frame can pass its check.
  // Released reports are dropped while the FIFO's write half is stopped, which
  // a transmit reset causes too, because they name words sent before it.
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      hold <= 52'd0;
    end else if (release_frame) begin
      hold <= collect;
    end else begin
      hold <= {13'd0, hold[51:13]};
    end
  end

  assign push = hold[12];
  assign push_entry = hold[11:0];

endmodule
