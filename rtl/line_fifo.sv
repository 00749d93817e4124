// Dual-clock packet FIFO in block RAM with a registered read. The writer puts a packet's words at
// offsets from the committed end and then commits its length, so the reader only ever sees whole
// packets. The committed end crosses as a binary value held under a toggle handshake, because a
// commit moves it by a whole packet, and the read pointer crosses back in Gray code. A reset of the
// reading side empties the FIFO, while a reset of the writing side only drops the packet being written.
module line_fifo #(
  parameter int DEPTH_LOG2   = 14,
  parameter int CAPACITY     = 1 << DEPTH_LOG2,
  parameter int OFFSET_WIDTH = 12,
  parameter int FREE_WIDTH   = 16
) (
  input  logic                    wclk,
  input  logic                    wrst,
  input  logic                    wr_en,
  input  logic [OFFSET_WIDTH-1:0] wr_offset,
  input  logic [15:0]             wr_data,
  input  logic                    wr_commit,
  input  logic [OFFSET_WIDTH-1:0] wr_length,
  output logic [FREE_WIDTH-1:0]   wr_free,

  input  logic                    rclk,
  input  logic                    rrst,
  input  logic                    rd_en,
  output logic [15:0]             rd_data,
  output logic                    rd_empty,
  output logic [DEPTH_LOG2:0]     rd_count,
  output logic                    rd_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int b = DEPTH_LOG2 - 1; b >= 0; b--)
      result[b] = result[b+1] ^ value[b];
    return result;
  endfunction

  // Resets
  logic write_reset;
  logic write_clear;
  logic wrst_all;
  logic rrst_all;
  sync_reset u_wrst (.clk(wclk), .rst_in(wrst), .rst_out(write_reset));
  sync_reset u_wclear (.clk(wclk), .rst_in(rrst), .rst_out(write_clear));
  sync_reset u_rrst (.clk(rclk), .rst_in(rrst), .rst_out(rrst_all));

  // The write side's own reset stops writes and commits but leaves the committed end and its
  // handshake running, so the words already committed are still read out whole.
  assign wrst_all = write_reset || write_clear;

  logic [15:0] memory [DEPTH];

  // Pointer crossings
  logic [DEPTH_LOG2:0] read_gray;
  logic                accept_toggle;

  // Write side
  logic [DEPTH_LOG2:0]   committed;
  logic                  write_enable;
  logic [DEPTH_LOG2-1:0] write_address;
  logic [15:0]           write_data;

  // A write is placed one cycle later while a commit counts at once. The read side still sees the
  // commit at least a cycle after the packet's last write.
  always_ff @(posedge wclk) begin
    write_enable  <= wr_en && !wrst_all;
    write_address <= DEPTH_LOG2'(committed + (DEPTH_LOG2 + 1)'(wr_offset));
    write_data    <= wr_data;
  end

  always_ff @(posedge wclk)
    if (write_enable)
      memory[write_address] <= write_data;

  logic [DEPTH_LOG2:0] read_gray_w;
  logic [DEPTH_LOG2:0] used;
  logic                publish_toggle;
  logic                publish_busy;
  logic [DEPTH_LOG2:0] published;
  logic                accept_toggle_w;

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) u_read_gray (.clk(wclk), .rst(write_clear), .d(read_gray), .q(read_gray_w));
  sync_bit u_accept (.clk(wclk), .rst(write_clear), .d(accept_toggle), .q(accept_toggle_w));

  assign used = committed - from_gray(read_gray_w);

  // Commits are refused during a write reset, which drops the packet being written. A commit in the
  // reset's first cycle can come with the packet's last word, which the reset stops as well.
  always_ff @(posedge wclk) begin
    if (write_clear) begin
      committed      <= '0;
      published      <= '0;
      publish_toggle <= 1'b0;
      publish_busy   <= 1'b0;
    end else begin
      if (wr_commit && !write_reset)
        committed <= committed + (DEPTH_LOG2 + 1)'(wr_length);

      if (!publish_busy && published != committed) begin
        published      <= committed;
        publish_toggle <= !publish_toggle;
        publish_busy   <= 1'b1;
      end else if (publish_busy && accept_toggle_w == publish_toggle) begin
        publish_busy <= 1'b0;
      end
    end

    wr_free <= wrst_all ? '0 : FREE_WIDTH'(CAPACITY - int'(used));
  end

  // Read side
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] visible;
  logic                publish_toggle_r;

  sync_bit u_publish (.clk(rclk), .rst(rrst_all), .d(publish_toggle), .q(publish_toggle_r));

  // The published end has been stable since before its toggle changed
  always_ff @(posedge rclk) begin
    if (rrst_all) begin
      visible       <= '0;
      accept_toggle <= 1'b0;
    end else if (publish_toggle_r != accept_toggle) begin
      visible       <= published;
      accept_toggle <= publish_toggle_r;
    end
  end

  assign rd_empty = rrst_all || visible == read_pointer;
  assign rd_count = rrst_all ? '0 : visible - read_pointer;
  assign rd_reset = rrst_all;

  always_ff @(posedge rclk) begin
    if (rrst_all) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (rd_en && !rd_empty) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge rclk)
    if (rd_en && !rd_empty)
      rd_data <= memory[read_pointer[DEPTH_LOG2-1:0]];

endmodule
