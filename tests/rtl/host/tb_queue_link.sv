// Testbench of queue_link behind a line_fifo: random packets, back-pressure and resets of either side
`timescale 1ps/1ps
`ifndef QUEUE_LINK
`define QUEUE_LINK queue_link
`endif
`define QUEUE_LINK_TEXT(name) `"name`"

module tb_queue_link #(
  parameter int FIFO_LOG2  = 14,
  parameter int HOPS       = 2,
  parameter int DEPTH_LOG2 = 4,
  parameter int CYCLES     = 2000000
);
  localparam int COUNT_WIDTH = FIFO_LOG2 + 1;
  localparam int CAPACITY    = 1 << FIFO_LOG2;
  localparam int RESET_LIMIT = HOPS + 2;
  localparam int LONG_STALL  = 1000;
  localparam int PREFILL     = CAPACITY / 2 < 2000 ? CAPACITY / 2 : 2000;
  localparam int RATE_CYCLES = 16000;
  localparam int MAX_MISSES  = 100;

  // The start-up bound of 2 * HOPS + 2**DEPTH_LOG2 cycles is approximate, so the rate check allows
  // four cycles more
  localparam int START_LIMIT = 2 * HOPS + (1 << DEPTH_LOG2) + 4;

  // Clocks, usb at 100 MHz and be at 80 MHz, offset so that no edges meet
  logic clk = 1'b0, wclk = 1'b0;
  initial forever #5000 clk = ~clk;
  initial begin
    #1300;
    forever #6250 wclk = ~wclk;
  end

  logic                   rst = 1'b1, wrst = 1'b1;
  logic                   wr_en = 1'b0, wr_commit = 1'b0;
  logic [11:0]            wr_offset = '0, wr_length = '0;
  logic [15:0]            wr_data = '0, wr_free;
  logic                   src_rd_en, src_rd_empty, src_reset;
  logic [15:0]            src_rd_data;
  logic [COUNT_WIDTH-1:0] src_rd_count;
  logic                   rd_en = 1'b0, rd_empty;
  logic [15:0]            rd_data;

  line_fifo #(.DEPTH_LOG2(FIFO_LOG2), .OFFSET_WIDTH(12), .FREE_WIDTH(16)) source (
    .wclk, .wrst, .wr_en, .wr_offset, .wr_data, .wr_commit, .wr_length, .wr_free,
    .rclk(clk), .rrst(rst), .rd_en(src_rd_en), .rd_data(src_rd_data), .rd_empty(src_rd_empty),
    .rd_count(src_rd_count), .rd_reset(src_reset)
  );

  `QUEUE_LINK #(.WIDTH(16), .COUNT_WIDTH(COUNT_WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .HOPS(HOPS)) dut (
    .clk, .rst, .src_rd_en, .src_rd_data, .src_rd_empty, .src_rd_count, .src_reset, .rd_en, .rd_data, .rd_empty
  );

  // Misses
  int misses = 0;

  initial $timeformat(-9, 1, " ns", 0);

  task automatic miss(input string text);
    misses++;
    $display("MISS at %t: %s", $realtime, text);
    if (misses >= MAX_MISSES) begin
      summary();
      $fatal(1, "tb_queue_link: stopped after %0d misses", misses);
    end
  endtask

  // Writer settings, changed by the sequence
  bit writing = 1'b0;
  bit varied  = 1'b0;
  int write_percent = 100;
  int shortest = 150;

  // Writer: a packet's words go to offsets 0 up, the first word holds its length, and the length is
  // committed at least a cycle after the last word. Data words count from 512 up, so they never
  // equal a length word.
  localparam int IDLE = 0, WRITE = 1, COMMIT = 2;

  int          state = IDLE, length = 0, offset = 0, settle = 0, pause = 0, waiting = 0;
  logic [15:0] counter = 16'd512;
  int          packets = 0, source_fills = 0, write_resets = 0;
  bit          write_reset_seen = 1'b0;

  always @(posedge wclk) begin
    wr_en     <= 1'b0;
    wr_commit <= 1'b0;
    if (source.wrst_all) begin
      if (state != IDLE && !write_reset_seen) write_resets++;
      write_reset_seen = 1'b1;
      state   = IDLE;
      length  = 0;
      waiting = 0;
      settle  = 2;
    end else if (settle > 0) begin
      write_reset_seen = 1'b0;
      settle--;
    end else begin
      case (state)
        IDLE:
          if (writing) begin
            if (length == 0) begin
              if (varied) begin
                length        = $urandom_range(3) == 0 ? $urandom_range(1, 4) : $urandom_range(1, 300);
                write_percent = $urandom_range(2) == 0 ? 60 : 100;
              end else begin
                length        = $urandom_range(shortest, 300);
                write_percent = 100;
              end
            end
            // wr_free lags a commit by two cycles, hence the settle count
            if (32'(wr_free) >= length) begin
              state   = WRITE;
              offset  = 0;
              waiting = 0;
            end else if (++waiting == 64) begin
              source_fills++;
            end
          end
        WRITE:
          if ($urandom_range(99) < write_percent) begin
            wr_en     <= 1'b1;
            wr_offset <= 12'(offset);
            wr_data   <= offset == 0 ? 16'(length) : counter;
            if (offset != 0) counter = counter == 16'hffff ? 16'd512 : counter + 1'b1;
            offset++;
            if (offset == length) begin
              state = COMMIT;
              pause = $urandom_range(3);
            end
          end
        default:
          if (pause > 0) begin
            pause--;
          end else begin
            wr_commit <= 1'b1;
            wr_length <= 12'(length);
            packets++;
            length = 0;
            state  = IDLE;
            settle = 2 + (varied ? $urandom_range(20) : 0);
          end
      endcase
    end
  end

  // Reader: off, on every cycle, or random stretches that are sometimes long
  localparam int READ_OFF = 0, READ_ALL = 1, READ_RANDOM = 2;

  int read_mode = READ_OFF, stretch = 0, read_percent = 0;

  always @(posedge clk) begin
    if (read_mode == READ_RANDOM) begin
      if (stretch == 0) begin
        case ($urandom_range(99)) inside
          [0:49]:  begin read_percent = $urandom_range(1) == 0 ? 100 : 10 * $urandom_range(2, 9); stretch = $urandom_range(1, 300); end
          [50:89]: begin read_percent = 0; stretch = $urandom_range(1, 40); end
          [90:98]: begin read_percent = 0; stretch = $urandom_range(100, 1500); end
          default: begin read_percent = 0; stretch = $urandom_range(LONG_STALL, 4000); end
        endcase
      end
      stretch--;
      rd_en <= $urandom_range(99) < read_percent;
    end else begin
      rd_en <= read_mode == READ_ALL;
    end
  end

  // Scoreboard: every word the source gives, in order, with its boundary mark
  typedef struct packed {
    logic [63:0] index;
    logic        boundary;
    logic [15:0] value;
  } word_t;

  word_t       expected[$];
  logic [15:0] dropped[$];
  longint      cycle = 0, given = 0, popped = 0;
  bit          source_pending = 1'b0, reader_pending = 1'b0;
  bit          data_known = 1'b0, mid_packet = 1'b0;
  logic [15:0] last_data;

  // Reset taking. Words given before stale_end may still come out, in order, until the deadline,
  // because the link cannot learn of src_reset sooner than its hops allow. A reset that rises again
  // while it is being taken moves the deadline.
  bit     in_reset = 1'b0, flushed = 1'b0, empty_seen = 1'b0, low_reported = 1'b0, was_resetting = 1'b0;
  longint reset_start = 0, deadline = 0, stale_end = 0;
  realtime flush_time = 0;
  int     resets = 0, resets_in_flight = 0, resets_mid_packet = 0, resets_with_source = 0;

  // Rate, stalls and coverage
  bit     rate_phase = 1'b0, rate_gap = 1'b0, empty_gap = 1'b0, starting = 1'b0;
  int     holding = 0, stall = 0, source_holding = 0, startup_longest = 0;
  longint rate_cycles = 0, rate_words = 0, empty_reads = 0;
  int     stalls = 0, stall_reference = -1;
  int     last_count = 0;

  task automatic take(input int words);
    repeat (words) begin
      mid_packet = !expected[0].boundary;
      void'(expected.pop_front());
    end
  endtask

  task automatic check_pop(input logic [15:0] value);
    int found = -1;
    popped++;
    if (expected.size() != 0 && expected[0].value === value) begin
      take(1);
      return;
    end
    // The link has already dropped the words of the reset it is taking
    if (in_reset && !flushed && expected.size() != 0 && expected[0].index < stale_end) begin
      foreach (expected[k])
        if (expected[k].index >= stale_end) begin
          if (expected[k].value === value) begin
            drop_stale();
            take(1);
            return;
          end
          break;
        end
    end
    foreach (dropped[k])
      if (dropped[k] === value) begin
        miss($sformatf("reset: word %h came out after the reset at %t that dropped it", value, flush_time));
        return;
      end
    for (int k = 1; k < expected.size() && k < 40000; k++)
      if (expected[k].value === value) begin
        found = k;
        break;
      end
    if (found > 0) begin
      if (found == 1) miss($sformatf("order: word %h popped, 1 word before it lost (%h)", value, expected[0].value));
      else miss($sformatf("order: word %h popped, %0d words before it lost, the first %h", value, found,
                          expected[0].value));
      take(found + 1);
    end else if (data_known && value === last_data) begin
      miss($sformatf("order: word %h repeated", value));
    end else if (expected.size() == 0) begin
      miss($sformatf("order: word %h popped with no word given by the source", value));
    end else begin
      miss($sformatf("order: word %h popped, expected %h", value, expected[0].value));
      take(1);
    end
  endtask

  task automatic drop_stale;
    flushed    = 1'b1;
    flush_time = $realtime;
    while (expected.size() != 0 && expected[0].index < stale_end) begin
      dropped.push_back(expected[0].value);
      void'(expected.pop_front());
    end
    while (dropped.size() > 4 * CAPACITY) void'(dropped.pop_front());
  endtask

  // Every input is sampled at the clock edge, so each check sees the cycle that the edge closes
  always @(posedge clk) begin
    bit resetting;
    resetting = rst || src_reset;
    cycle++;

    // Word the source gave in the cycle before
    if (source_pending) expected[$].value = src_rd_data;

    // Word popped in the cycle before
    if (reader_pending) begin
      check_pop(rd_data);
      data_known = 1'b1;
    end else if (data_known && rd_data !== last_data) begin
      miss($sformatf("read port: rd_data changed from %h to %h without a pop", last_data, rd_data));
    end
    last_data = rd_data;

    // Reset taking
    if (resetting && !in_reset) begin
      in_reset     = 1'b1;
      flushed      = 1'b0;
      empty_seen   = 1'b0;
      low_reported = 1'b0;
      reset_start  = cycle;
      resets++;
      if (expected.size() != 0) resets_in_flight++;
      if (mid_packet) resets_mid_packet++;
      if (last_count != 0) resets_with_source++;
    end
    if (in_reset) begin
      if (resetting && !was_resetting) deadline = cycle + RESET_LIMIT;
      if (resetting) stale_end = given;
      if (rd_empty) empty_seen = 1'b1;
      if (cycle == reset_start + RESET_LIMIT && !empty_seen)
        miss($sformatf("reset: rd_empty still low %0d cycles after the reset began", RESET_LIMIT));
      if (cycle >= deadline) begin
        if (!flushed) drop_stale();
        if (resetting && !rd_empty && !low_reported) begin
          miss("reset: rd_empty low during a reset");
          low_reported = 1'b1;
        end
        if (!resetting) in_reset = 1'b0;
      end
      mid_packet = 1'b0;
    end
    was_resetting = resetting;

    // No empty inside a packet
    if (!in_reset && mid_packet && rd_empty) begin
      if (!empty_gap) miss("packet: rd_empty high inside a packet");
      empty_gap = 1'b1;
    end else begin
      empty_gap = 1'b0;
    end

    // Rate, a word every cycle once the source has held words for START_LIMIT cycles
    if (rate_phase && !in_reset && rd_en && src_rd_count != 0) holding++;
    else holding = 0;
    if (holding == 1) starting = 1'b1;
    if (starting && holding != 0 && !rd_empty) begin
      if (holding - 1 > startup_longest) startup_longest = holding - 1;
      starting = 1'b0;
    end
    if (holding > START_LIMIT) begin
      rate_cycles++;
      if (!rd_empty) begin
        rate_words++;
        rate_gap = 1'b0;
      end else begin
        if (!rate_gap)
          miss($sformatf("rate: no word for the reader although the source has held words for %0d cycles",
                         holding - 1));
        rate_gap = 1'b1;
      end
    end

    // Credit, the same words held at the end of every long stall
    source_holding = src_rd_count != 0 ? source_holding + 1 : 0;
    if (in_reset) begin
      stall = 0;
    end else if (!rd_en) begin
      stall++;
    end else begin
      if (stall >= LONG_STALL && source_holding >= 200) begin
        stalls++;
        if (stall_reference < 0)
          stall_reference = expected.size();
        else if (expected.size() != stall_reference)
          miss($sformatf("reset: the link took %0d words in a long stall, %0d in the first one", expected.size(),
                         stall_reference));
      end
      stall = 0;
    end

    // Pops of this cycle
    source_pending = src_rd_en && !src_rd_empty;
    if (source_pending) begin
      expected.push_back('{index: given, boundary: src_rd_count == 1, value: 'x});
      given++;
    end
    reader_pending = rd_en && !rd_empty;
    if (rd_en && rd_empty && !resetting) empty_reads++;
    last_count = int'(src_rd_count);
  end

  // Resets
  int usb_resets = 0, be_resets = 0;

  // Resets change on the falling edge of their own clock, away from the sampling edges
  task automatic usb_reset(input int cycles);
    @(negedge clk) rst = 1'b1;
    usb_resets++;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic be_reset(input int cycles);
    @(negedge wclk) wrst = 1'b1;
    be_resets++;
    repeat (cycles) @(negedge wclk);
    wrst = 1'b0;
  endtask

  function automatic int reset_length;
    case ($urandom_range(9)) inside
      [0:2]:   return 1;
      [3:8]:   return $urandom_range(2, 40);
      default: return $urandom_range(200, 2000);
    endcase
  endfunction

  // Half of the source fills run without resets, so that the source does fill
  bit resets_on = 1'b0, resets_paused = 1'b0;

  task automatic random_resets;
    while (resets_on) begin
      repeat ($urandom_range(1000, 12000)) @(posedge clk);
      if (!resets_on) break;
      if (resets_paused) continue;
      case ($urandom_range(9)) inside
        [0:3]:   usb_reset(reset_length());
        [4:7]:   be_reset(reset_length());
        default:
          fork
            be_reset(reset_length());
            begin
              repeat ($urandom_range(20)) @(posedge clk);
              usb_reset(reset_length());
            end
          join
      endcase
    end
  endtask

  // Phases
  task automatic measure_rate(input string name);
    longint words = rate_words, cycles = rate_cycles;
    varied     = 1'b0;
    shortest   = 150;
    writing    = 1'b1;
    read_mode  = READ_OFF;
    rate_phase = 1'b1;
    while (int'(src_rd_count) < PREFILL) @(posedge clk);
    read_mode = READ_ALL;
    repeat (RATE_CYCLES) @(posedge clk);
    rate_phase = 1'b0;
    words  = rate_words - words;
    cycles = rate_cycles - cycles;
    $display("tb_queue_link: %s rate %0d words in %0d cycles after start-up (%.3f per cycle)", name, words, cycles,
             cycles == 0 ? 0.0 : real'(words) / real'(cycles));
    if (cycles < RATE_CYCLES / 2) miss($sformatf("coverage: %s rate measured on %0d cycles only", name, cycles));
  endtask

  task automatic random_traffic;
    longint finish = cycle + CYCLES;
    varied    = 1'b1;
    writing   = 1'b1;
    resets_on = 1'b1;
    fork
      random_resets();
      begin
        while (cycle < finish) begin
          // Busy stretches, now and then a stall long enough to fill the source
          read_mode = READ_RANDOM;
          repeat ($urandom_range(20000, 40000)) @(posedge clk);
          if ($urandom_range(2) == 0) begin
            read_mode     = READ_OFF;
            resets_paused = $urandom_range(1);
            repeat (2 * CAPACITY + 2000) @(posedge clk);
            resets_paused = 1'b0;
          end
        end
        resets_on = 1'b0;
      end
    join
    read_mode = READ_RANDOM;
    repeat (100) @(posedge clk);
  endtask

  task automatic drain;
    int quiet = 0;
    writing   = 1'b0;
    read_mode = READ_ALL;
    for (int k = 0; k < 4 * CAPACITY + 20000 && quiet < 500; k++) begin
      @(posedge clk);
      quiet = state == IDLE && expected.size() == 0 && src_rd_count == 0 && !in_reset ? quiet + 1 : 0;
    end
    if (expected.size() != 0)
      miss($sformatf("order: %0d words given by the source never reached the reader", expected.size()));
    if (src_rd_count != 0) miss($sformatf("flow control: the link stopped taking words with %0d left at the source",
                                         src_rd_count));
  endtask

  function automatic void summary;
    $display("tb_queue_link: %0d packets written, %0d words given, %0d popped, %0d empty reads",
             packets, given, popped, empty_reads);
    $display("tb_queue_link: %0d resets (%0d usb, %0d be), %0d with words in the link, %0d inside a packet at the reader, %0d with words at the source, %0d inside a packet write",
             resets, usb_resets, be_resets, resets_in_flight, resets_mid_packet, resets_with_source, write_resets);
    $display("tb_queue_link: source full %0d times, %0d long stalls holding %0d words, start-up at most %0d cycles (limit %0d)",
             source_fills, stalls, stall_reference, startup_longest, START_LIMIT);
    $display("tb_queue_link: %s, HOPS %0d, DEPTH_LOG2 %0d, %0d misses", `QUEUE_LINK_TEXT(`QUEUE_LINK), HOPS,
             DEPTH_LOG2, misses);
  endfunction

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_queue_link: %s, HOPS %0d, DEPTH_LOG2 %0d, line_fifo of %0d words, seed %0d",
             `QUEUE_LINK_TEXT(`QUEUE_LINK), HOPS, DEPTH_LOG2, CAPACITY, seed);

    repeat (20) @(negedge clk);
    rst = 1'b0;
    @(negedge wclk) wrst = 1'b0;
    repeat (20) @(posedge clk);

    measure_rate("power-up");
    random_traffic();
    measure_rate("after resets");
    drain();

    if (usb_resets < 10 || be_resets < 10)
      miss($sformatf("coverage: %0d usb and %0d be resets", usb_resets, be_resets));
    if (resets_with_source < 10) miss($sformatf("coverage: %0d resets with words at the source", resets_with_source));
    if (write_resets < 5) miss($sformatf("coverage: %0d resets inside a packet write", write_resets));
    if (source_fills < 2) miss($sformatf("coverage: the source was full %0d times", source_fills));
    if (stalls < 5) miss($sformatf("coverage: %0d long stalls", stalls));
    if (empty_reads < 1000) miss($sformatf("coverage: %0d reads while empty", empty_reads));

    summary();
    if (misses != 0) $fatal(1, "tb_queue_link: %0d misses", misses);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_queue_link: time-out");
  end
endmodule
