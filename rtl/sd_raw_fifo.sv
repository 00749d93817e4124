// Raw read-back buffer from sd to usb: two packet places of 2,048 words in four block RAMs. The DMA
// fills the free place with one channel of a raw shot and commits it with the packet's header fields,
// and only then does usb see the packet, so a raw packet always has all of its words buffered when it
// starts. An sd reset drops the packets that usb has not started and lets the one on the bus finish.
// A usb reset empties the buffer, and sd sees it as link_reset.
module sd_raw_fifo (
  // sd side
  input  logic        clk,
  input  logic        rst,
  output logic        space,
  output logic        link_reset,
  input  logic        we,
  input  logic [10:0] windex,
  input  logic [15:0] wdata,
  input  logic        commit,
  input  logic [31:0] commit_shot,
  input  logic [4:0]  commit_channel,
  input  logic [6:0]  commit_slot,

  // usb side
  input  logic        usb_clk,
  input  logic        usb_rst,
  output logic        ready,
  output logic [31:0] shot,
  output logic [4:0]  channel,
  output logic [6:0]  slot,
  input  logic        start,
  input  logic        ren,
  output logic [15:0] rdata
);

  function automatic logic [1:0] gray(input logic [1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [1:0] binary(input logic [1:0] value);
    return {value[1], value[1] ^ value[0]};
  endfunction

  logic [15:0] memory [4096];
  logic [31:0] held_shot [2];
  logic [4:0]  held_channel [2];
  logic [6:0]  held_slot [2];

  // sd side
  // The commit count belongs to the buffer, so an sd reset leaves it alone and only a usb reset
  // clears it.
  logic [1:0] committed;
  logic [1:0] committed_gray;
  logic [1:0] taken_gray;
  logic [1:0] taken_gray_sd;
  logic [1:0] taken_sd;

  sync_reset link_reset_sync (.clk(clk), .rst_in(usb_rst), .rst_out(link_reset));
  sync_bit #(.WIDTH(2)) taken_sync (.clk(clk), .rst(link_reset), .d(taken_gray), .q(taken_gray_sd));

  assign taken_sd = binary(taken_gray_sd);
  // A commit under way moves the count at the next edge, so it already takes the place
  assign space    = !link_reset && !rst && !commit && (committed - taken_sd) != 2'd2;

  always_ff @(posedge clk) begin
    if (we)
      memory[{committed[0], windex}] <= wdata;
    if (commit && !rst) begin
      held_shot[committed[0]]    <= commit_shot;
      held_channel[committed[0]] <= commit_channel;
      held_slot[committed[0]]    <= commit_slot;
    end

    if (link_reset)
      committed <= '0;
    else if (commit && !rst)
      committed <= committed + 2'd1;
    committed_gray <= link_reset ? 2'b00 : gray(committed);
  end

  // usb side
  logic [1:0]  committed_gray_usb;
  logic [1:0]  committed_usb;
  logic [1:0]  taken;
  logic        started;
  logic [10:0] index;
  logic        sd_reset;
  logic        discarding;
  logic [1:0]  discard_to;
  logic [10:0] index_after;
  logic        offered;

  sync_bit #(.WIDTH(2)) committed_sync (.clk(usb_clk), .rst(usb_rst), .d(committed_gray), .q(committed_gray_usb));
  sync_reset sd_reset_sync (.clk(usb_clk), .rst_in(rst), .rst_out(sd_reset));

  assign committed_usb = binary(committed_gray_usb);
  assign shot    = held_shot[taken[0]];
  assign channel = held_channel[taken[0]];
  assign slot    = held_slot[taken[0]];

  // ren comes from a register in the packet framing across the die, so it only selects between two
  // registered addresses. ready is a register too, and a start that follows it is always taken.
  always_ff @(posedge usb_clk) begin
    rdata <= memory[{taken[0], ren ? index_after : index}];

    if (usb_rst) begin
      ready       <= 1'b0;
      index_after <= 11'd1;
      taken      <= '0;
      taken_gray <= '0;
      started    <= 1'b0;
      index      <= '0;
      discarding <= 1'b0;
      discard_to <= '0;
      offered    <= 1'b0;
    end else begin
      offered <= ready;

      ready <= !started && !start && !sd_reset && !discarding && committed_usb != taken;

      if (start && !started) begin
        started     <= 1'b1;
        index       <= '0;
        index_after <= 11'd1;
      end else if (started && ren) begin
        index       <= index_after;
        index_after <= index_after + 11'd1;
        if (index == 11'd2047) begin
          started <= 1'b0;
          taken   <= taken + 2'd1;
        end
      end

      // Packets committed before an sd reset and not started are stepped over one at a time,
      // so that sd sees the count move by one Gray step at a time. A start comes two cycles after
      // the ready that it follows, so no step is taken while ready or offered is still high, or the
      // packet about to start would be stepped over under its own header.
      if (sd_reset) begin
        discarding <= 1'b1;
        discard_to <= committed_usb;
      end
      if (discarding && !started && !start && !ready && !offered) begin
        if (taken != discard_to)
          taken <= taken + 2'd1;
        else if (!sd_reset)
          discarding <= 1'b0;
      end

      taken_gray <= gray(taken);
    end
  end
endmodule
