// Host link testbench: host_link with the bridge model and host driver on its pins, register owners in
// dp, be and sd, a DMA and law fetch model around the SDRAM's law slots, and the board packet queues
`timescale 1ps/1ps
module tb_host;

  localparam realtime USB_PERIOD = 10ns;
  localparam realtime ADVANCE    = 0.625ns;
  localparam realtime DP_PERIOD  = 8.333ns;
  localparam realtime BE_PERIOD  = 12.5ns;
  localparam realtime SD_PERIOD  = 10ns;

  typedef logic [15:0] words_t [$];

  string out_dir = ".";
  int    errors = 0;

  task automatic miss(input string text);
    errors++;
    $display("%0t MISMATCH %s", $realtime, text);
  endtask

  // Clocks: the FPGA's usb clock runs ADVANCE ahead of the bridge clock
  logic usb_clk = 1'b0, clk = 1'b0, dp_clk = 1'b0, be_clk = 1'b0, sd_clk = 1'b0;

  initial begin
    #(USB_PERIOD - ADVANCE);
    forever begin clk = 1'b1; #(USB_PERIOD / 2); clk = 1'b0; #(USB_PERIOD / 2); end
  end
  initial begin
    #(USB_PERIOD);
    forever begin usb_clk = 1'b1; #(USB_PERIOD / 2); usb_clk = 1'b0; #(USB_PERIOD / 2); end
  end
  initial begin
    #3.1ns;
    forever begin dp_clk = 1'b1; #(DP_PERIOD / 2); dp_clk = 1'b0; #(DP_PERIOD / 2); end
  end
  initial begin
    #5.3ns;
    forever begin be_clk = 1'b1; #(BE_PERIOD / 2); be_clk = 1'b0; #(BE_PERIOD / 2); end
  end
  initial begin
    #3.7ns;
    forever begin sd_clk = 1'b1; #(SD_PERIOD / 2); sd_clk = 1'b0; #(SD_PERIOD / 2); end
  end

  // Resets: testbench holds, the link's soft resets, and the usb reset's 64 cycles after its response
  logic usb_hold = 1'b1, dp_hold = 1'b1, be_hold = 1'b1, sd_hold = 1'b1;
  logic rst, dp_rst, be_rst, sd_rst;
  logic soft_reset_dp, soft_reset_be, soft_reset_sd, soft_reset_usb;
  logic [3:0] capture_hold;
  logic law_torn;
  int   usb_soft_count = 0;

  always @(posedge clk)
    if (soft_reset_usb)
      usb_soft_count <= 64;
    else if (usb_soft_count != 0)
      usb_soft_count <= usb_soft_count - 1;

  sync_reset usb_reset (.clk(clk),    .rst_in(usb_hold || usb_soft_count != 0 || soft_reset_usb), .rst_out(rst));
  // dp and be leave reset a few cycles late, as they do after finding their sample phase
  sync_reset #(.STAGES(6)) dp_reset (.clk(dp_clk), .rst_in(dp_hold || soft_reset_dp), .rst_out(dp_rst));
  sync_reset #(.STAGES(5)) be_reset (.clk(be_clk), .rst_in(be_hold || soft_reset_be), .rst_out(be_rst));
  sync_reset sd_reset  (.clk(sd_clk), .rst_in(sd_hold || soft_reset_sd), .rst_out(sd_rst));

  logic [10:0] reset_status;
  sync_bit #(.WIDTH(11)) status_sync (.clk(clk), .rst(1'b0),
    .d({3'b111, capture_hold, 1'b0, sd_rst, be_rst, dp_rst}), .q(reset_status));

  // Bridge pins
  wire  [15:0] usb_data;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;

  // Register ports
  logic              dp_req, dp_we, dp_ack = 1'b0, dp_err = 1'b0, dp_kept = 1'b0;
  logic [11:0]       dp_addr;
  logic [31:0]       dp_wdata, dp_rdata = '0;
  logic [1:0]        be_req, be_we, be_ack, be_err;
  logic [1:0][11:0]  be_addr;
  logic [1:0][31:0]  be_wdata, be_rdata;
  logic              sd_req, sd_we, sd_ack, sd_err;
  logic [11:0]       sd_addr;
  logic [31:0]       sd_wdata, sd_rdata;

  // Upload path
  logic        upload_rd_en = 1'b0, upload_rd_empty, upload_done = 1'b0, upload_abort;
  logic [16:0] upload_rd_data;

  // Packet sources
  logic [1:0]       line_rd_en, line_rd_empty, alarm_rd_en, alarm_rd_empty;
  logic [1:0][15:0] line_rd_data, alarm_rd_data;
  logic             event_rd_en, event_rd_empty, raw_rd_en, raw_rd_empty;
  logic [47:0]      event_rd_data;
  logic [15:0]      raw_rd_data;

  host_link dut (
    .clk, .rst, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .reset_status, .soft_reset_dp, .soft_reset_be, .soft_reset_sd, .soft_reset_usb, .capture_hold, .law_torn,
    .dp_clk, .dp_rst, .dp_req, .dp_we, .dp_addr, .dp_wdata, .dp_ack, .dp_rdata, .dp_err, .dp_kept,
    .be_clk, .be_rst, .be_req, .be_we, .be_addr, .be_wdata, .be_ack, .be_rdata, .be_err,
    .sd_clk, .sd_rst, .sd_req, .sd_we, .sd_addr, .sd_wdata, .sd_ack, .sd_rdata, .sd_err,
    .upload_rd_en, .upload_rd_data, .upload_rd_empty, .upload_done, .upload_abort,
    .line_rd_en, .line_rd_data, .line_rd_empty, .alarm_rd_en, .alarm_rd_data, .alarm_rd_empty,
    .event_rd_en, .event_rd_data, .event_rd_empty, .raw_rd_en, .raw_rd_data, .raw_rd_empty
  );

  host_driver #(.PERIOD(USB_PERIOD)) host (
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .fpga_drive(!dut.phy.g_cells.g_data[0].release_q)
  );

  // be and sd register owners
  tb_responder beam0 (.clk(be_clk), .rst(be_rst), .req(be_req[0]), .we(be_we[0]), .addr(be_addr[0]),
                      .wdata(be_wdata[0]), .ack(be_ack[0]), .rdata(be_rdata[0]), .err(be_err[0]));
  tb_responder beam1 (.clk(be_clk), .rst(be_rst), .req(be_req[1]), .we(be_we[1]), .addr(be_addr[1]),
                      .wdata(be_wdata[1]), .ack(be_ack[1]), .rdata(be_rdata[1]), .err(be_err[1]));
  tb_responder sdregs (.clk(sd_clk), .rst(sd_rst), .req(sd_req), .we(sd_we), .addr(sd_addr),
                       .wdata(sd_wdata), .ack(sd_ack), .rdata(sd_rdata), .err(sd_err));

  // ---------------------------------------------------------------------------------------------
  // SDRAM law slots, the DMA's upload writer and the sequencer's law fetch

  logic [15:0] slots [int][1024];
  int          upload_words_written = 0;
  int          uploads_completed = 0;
  int          dma_gap = 0;
  bit          dma_writing = 1'b0;
  int          dma_slot = 0;
  int          dma_count = 0;
  realtime     last_upload_write = 0.0;
  int          writes_to_slot [int];
  int          done_wait = 0;

  function automatic logic [15:0] pattern(input int tag, input int i);
    return 16'((tag << 12) | (i & 12'hFFF));
  endfunction

  task automatic fill_slot(input int slot, input int tag);
    for (int i = 0; i < 1024; i++)
      slots[slot][i] = pattern(tag, i);
  endtask

  task automatic law_words(input int tag, output logic [15:0] law [1024]);
    for (int i = 0; i < 1024; i++)
      law[i] = pattern(tag, i);
  endtask

  int gap_left = 0;

  always @(posedge sd_clk) begin
    upload_done <= 1'b0;
    if (sd_rst || upload_abort) begin
      dma_writing  = 1'b0;
      done_wait    = 0;
      upload_rd_en <= 1'b0;
    end else begin
      if (upload_rd_en && !upload_rd_empty) begin
        if (upload_rd_data[16]) begin
          if (dma_writing)
            miss("upload index word in the middle of an upload");
          dma_writing = 1'b1;
          dma_slot    = int'(upload_rd_data[12:0]);
          dma_count   = 0;
        end else if (dma_writing) begin
          if (!slots.exists(dma_slot))
            fill_slot(dma_slot, 0);
          slots[dma_slot][dma_count] = upload_rd_data[15:0];
          writes_to_slot[dma_slot] = writes_to_slot.exists(dma_slot) ? writes_to_slot[dma_slot] + 1 : 1;
          last_upload_write = $realtime;
          upload_words_written++;
          dma_count++;
          if (dma_count == 1024) begin
            dma_writing = 1'b0;
            done_wait   = 12;
          end
        end else begin
          miss("upload word without an index word");
        end
        gap_left = dma_gap;
      end
      if (done_wait != 0) begin
        done_wait--;
        if (done_wait == 0) begin
          upload_done <= 1'b1;
          uploads_completed++;
        end
      end
      if (gap_left != 0)
        gap_left--;
      upload_rd_en <= !upload_rd_empty && gap_left == 0 && done_wait == 0 && !(upload_rd_en && !upload_rd_empty && dma_gap != 0);
    end
  end

  // An sd soft reset must never cut an upload that came before it
  logic soft_reset_sd_before = 1'b0;

  always @(posedge sd_clk) begin
    if (soft_reset_sd && !soft_reset_sd_before && (dma_writing || done_wait != 0))
      miss("sd soft reset applied while an upload is still being written");
    soft_reset_sd_before <= soft_reset_sd;
  end

  // ---------------------------------------------------------------------------------------------
  // dp register owner with a sequencer that fetches law slot 5 at the run command and every group

  localparam int FETCH_SLOT = 5;

  logic        run = 1'b0;
  logic        running = 1'b0;
  logic [1:0]  trigger = '0;
  logic [4:0]  chip_length = 5'd8;
  logic [31:0] dp_registers [int];
  bit          dp_pending = 1'b0;
  int          dp_countdown = 0;
  logic        dp_held_we;
  logic [11:0] dp_held_addr;
  logic [31:0] dp_held_wdata;
  int          run_commands = 0;
  realtime     run_time = 0.0;
  int          fetch_tags [$];
  bit          fetching = 1'b0;
  int          fetch_step_ns = 40;
  int          group_gap_ns = 20000;
  logic [11:0] dp_status_bits = 12'h2D8;

  always @(posedge dp_clk) begin
    dp_ack <= 1'b0;
    dp_err <= 1'b0;
    if (dp_rst) begin
      run        = 1'b0;
      trigger    = '0;
      chip_length = 5'd8;
      dp_registers.delete();
      dp_pending = 1'b0;
    end else begin
      if (dp_req) begin
        if (dp_pending)
          miss("dp request while one is pending");
        dp_pending    = 1'b1;
        dp_countdown  = $urandom_range(15, 0);
        dp_held_we    = dp_we;
        dp_held_addr  = dp_addr;
        dp_held_wdata = dp_wdata;
      end
      if (dp_pending && dp_countdown == 0) begin
        dp_pending = 1'b0;
        dp_ack   <= 1'b1;
        dp_rdata <= '0;
        unique case (dp_held_addr)
          12'h000:
            if (dp_held_we) begin
              if (dp_held_wdata[2:1] == 2'd3 || (dp_held_wdata[0] && !run && running)) begin
                dp_err   <= 1'b1;
                dp_rdata <= 32'd3;
              end else begin
                if (dp_held_wdata[0] && !run) begin
                  run_commands++;
                  run_time = $realtime;
                  if (dma_writing || done_wait != 0 || dut.uploads.complete != dut.uploads.tail)
                    miss("run command performed while an upload is still being written");
                  running = 1'b1;
                end
                run     = dp_held_wdata[0];
                trigger = dp_held_wdata[2:1];
              end
            end else begin
              dp_rdata <= {29'd0, trigger, run};
            end
          12'h001:
            if (dp_held_we) begin
              dp_err   <= 1'b1;
              dp_rdata <= 32'd2;
            end else begin
              dp_rdata <= {20'd0, dp_status_bits[11:1], running};
            end
          12'h007:
            if (dp_held_we) begin
              if (dp_held_wdata[4:0] == 5'd0 || dp_held_wdata[4:0] > 5'd16) begin
                dp_err   <= 1'b1;
                dp_rdata <= 32'd3;
              end else begin
                chip_length = dp_held_wdata[4:0];
              end
            end else begin
              dp_rdata <= {27'd0, chip_length};
            end
          default:
            if (dp_held_addr >= 12'h800) begin
              dp_err   <= 1'b1;
              dp_rdata <= 32'd2;
            end else if (dp_held_we) begin
              dp_registers[int'(dp_held_addr)] = dp_held_wdata;
            end else begin
              dp_rdata <= dp_registers.exists(int'(dp_held_addr)) ? dp_registers[int'(dp_held_addr)] : '0;
            end
        endcase
      end else if (dp_pending) begin
        dp_countdown--;
      end
    end
  end

  // The fetch reads the slot word by word; a slot with words of two uploads is a mixed law
  task automatic fetch_law();
    int tag, first_tag;
    bit mixed = 1'b0;
    fetching = 1'b1;
    for (int i = 0; i < 1024; i++) begin
      #(fetch_step_ns * 1ns);
      if (dp_rst) begin
        fetching = 1'b0;
        return;
      end
      tag = slots.exists(FETCH_SLOT) ? int'(slots[FETCH_SLOT][i] >> 12) : 0;
      if (i == 0)
        first_tag = tag;
      else if (tag != first_tag)
        mixed = 1'b1;
    end
    if (mixed)
      miss("law fetch returns a mix of two uploads");
    fetch_tags.push_back(first_tag);
    fetching = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge dp_clk);
      if (dp_rst) begin
        running = 1'b0;
        continue;
      end
      if (running && !fetching && run) begin
        fetch_law();
        if (run) #(group_gap_ns * 1ns);
      end
      if (running && !run && !fetching)
        running = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Board packet queues: lines and alarm reports from be, chip events from dp, raw packets from sd

  logic [1:0]       line_we, line_commit, alarm_we, alarm_commit;
  logic [1:0][11:0] line_waddr, line_length;
  logic [1:0][15:0] line_wdata, line_free, alarm_wdata;
  logic [1:0][3:0]  alarm_waddr, alarm_length;
  logic [1:0][7:0]  alarm_free;
  logic             raw_we = 1'b0, raw_commit = 1'b0;
  logic [11:0]      raw_waddr = '0, raw_length = '0;
  logic [15:0]      raw_wdata = '0, raw_free;
  logic             event_we = 1'b0, event_full;
  logic [47:0]      event_wdata = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar b = 0; b < 2; b++) begin : g_queues
    line_fifo #(.DEPTH_LOG2(14), .OFFSET_WIDTH(12), .FREE_WIDTH(16)) lines (
      .wclk(be_clk), .wrst(be_rst), .wr_en(line_we[b]), .wr_offset(line_waddr[b]), .wr_data(line_wdata[b]),
      .wr_commit(line_commit[b]), .wr_length(line_length[b]), .wr_free(line_free[b]),
      .rclk(clk), .rrst(rst), .rd_en(line_rd_en[b]), .rd_data(line_rd_data[b]), .rd_empty(line_rd_empty[b]),
      .rd_count(), .rd_reset()
    );
    line_fifo #(.DEPTH_LOG2(8), .CAPACITY(176), .OFFSET_WIDTH(4), .FREE_WIDTH(8)) alarms (
      .wclk(be_clk), .wrst(be_rst), .wr_en(alarm_we[b]), .wr_offset(alarm_waddr[b]), .wr_data(alarm_wdata[b]),
      .wr_commit(alarm_commit[b]), .wr_length(alarm_length[b]), .wr_free(alarm_free[b]),
      .rclk(clk), .rrst(rst), .rd_en(alarm_rd_en[b]), .rd_data(alarm_rd_data[b]), .rd_empty(alarm_rd_empty[b]),
      .rd_count(), .rd_reset()
    );
  end

  line_fifo #(.DEPTH_LOG2(12), .OFFSET_WIDTH(12), .FREE_WIDTH(16)) raws (
    .wclk(sd_clk), .wrst(sd_rst), .wr_en(raw_we), .wr_offset(raw_waddr), .wr_data(raw_wdata),
    .wr_commit(raw_commit), .wr_length(raw_length), .wr_free(raw_free),
    .rclk(clk), .rrst(rst), .rd_en(raw_rd_en), .rd_data(raw_rd_data), .rd_empty(raw_rd_empty), .rd_count(), .rd_reset()
  );

  async_fifo #(.WIDTH(48), .DEPTH_LOG2(3)) events (
    .wclk(dp_clk), .wrst(dp_rst), .wen(event_we), .wdata(event_wdata), .wfull(event_full), .wcount(),
    .rclk(clk), .rrst(rst), .ren(event_rd_en), .rdata(event_rd_data), .rempty(event_rd_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Packets waiting to be written, and packets written and expected at the host, per source:
  // 0 line beam 0, 1 line beam 1, 2 alarm beam 0, 3 alarm beam 1, 4 chip events, 5 raw
  localparam int SOURCES = 6;
  // Expected packets sit in one queue with their sources beside them, because a queue of queues picked
  // by a variable index loses its popped element in this Verilator release (5.046)
  words_t to_write [SOURCES][$];
  words_t expected [$];
  int     expected_source [$];
  int     expected_file = 0;
  string  source_names [SOURCES] = '{"line0", "line1", "alarm0", "alarm1", "event", "raw"};

  task automatic note_written(input int source, input words_t words);
    expected.push_back(words);
    expected_source.push_back(source);
    if (expected_file != 0) begin
      automatic string line = source_names[source];
      foreach (words[i])
        line = {line, $sformatf(" %04x", words[i])};
      $fdisplay(expected_file, "%s", line);
    end
  endtask

  function automatic words_t line_packet(input int beam, input int n);
    words_t words;
    int compression = n % 5;
    int points = 2048 >> compression;
    words = {16'hA590, 16'(18 + points), 16'(beam | (compression << 1)), 16'(n), 16'(n >> 16), 16'(n), 16'd2};
    for (int i = 7; i < 19; i++)
      words.push_back(16'(n * 3 + i));
    words.push_back(16'(points));
    for (int j = 0; j < points; j++)
      words.push_back(16'(n * 31 + j * 7 + beam));
    return words;
  endfunction

  function automatic words_t alarm_packet(input int beam, input int n);
    words_t words;
    words = {16'hA592, 16'd9, 16'((beam << 1) | (n & 1)), 16'(n % 2048)};
    for (int i = 4; i < 10; i++)
      words.push_back(16'(n * 5 + i));
    words.push_back(16'(n & 1));
    return words;
  endfunction

  function automatic logic [47:0] chip_event(input int n);
    return {12'(n % 2049), 32'(n * 977), 2'(1 + (n & 1)), 2'(n)};
  endfunction

  function automatic words_t event_packet(input logic [47:0] value);
    return {16'hA594, 16'd5, 16'(value[1:0]), 16'(value[3:2]), value[35:20], value[19:4], 16'(value[47:36])};
  endfunction

  function automatic words_t raw_packet(input int n);
    words_t words;
    words = {16'hA591, 16'd2052, 16'(n >> 16), 16'(n), 16'(n % 32), 16'(n % 128)};
    for (int j = 0; j < 2048; j++) begin
      automatic logic [11:0] sample = 12'(n * 13 + j * 5);
      words.push_back({{4{sample[11]}}, sample});
    end
    return words;
  endfunction

  // Writers: a whole packet at offsets from the committed end, then its commit
  // A queue's free count follows a commit a few cycles late, so a writer waits SETTLE cycles after each
  localparam int SETTLE = 6;

  for (genvar b = 0; b < 2; b++) begin : g_writers
    words_t line_words, alarm_words;
    int     line_index = -1, alarm_index = -1;
    int     line_settle = 0, alarm_settle = 0;

    always @(posedge be_clk) begin
      line_we[b]      <= 1'b0;
      line_commit[b]  <= 1'b0;
      alarm_we[b]     <= 1'b0;
      alarm_commit[b] <= 1'b0;
      if (line_settle != 0)
        line_settle--;
      if (alarm_settle != 0)
        alarm_settle--;
      if (be_rst) begin
        line_index  = -1;
        alarm_index = -1;
      end else begin
        if (line_index < 0 && line_settle == 0 && to_write[b].size() != 0
            && int'(line_free[b]) >= to_write[b][0].size()) begin
          line_words = to_write[b].pop_front();
          line_index = 0;
        end
        if (line_index >= 0 && line_index < line_words.size()) begin
          line_we[b]    <= 1'b1;
          line_waddr[b] <= 12'(line_index);
          line_wdata[b] <= line_words[line_index];
          line_index++;
        end else if (line_index >= 0) begin
          line_commit[b] <= 1'b1;
          line_length[b] <= 12'(line_words.size());
          note_written(b, line_words);
          line_index  = -1;
          line_settle = SETTLE;
        end

        if (alarm_index < 0 && alarm_settle == 0 && to_write[2+b].size() != 0 && int'(alarm_free[b]) >= 11) begin
          alarm_words = to_write[2+b].pop_front();
          alarm_index = 0;
        end
        if (alarm_index >= 0 && alarm_index < 11) begin
          alarm_we[b]    <= 1'b1;
          alarm_waddr[b] <= 4'(alarm_index);
          alarm_wdata[b] <= alarm_words[alarm_index];
          alarm_index++;
        end else if (alarm_index >= 0) begin
          alarm_commit[b] <= 1'b1;
          alarm_length[b] <= 4'd11;
          note_written(2 + b, alarm_words);
          alarm_index  = -1;
          alarm_settle = SETTLE;
        end
      end
    end
  end

  words_t raw_words;
  int     raw_index = -1;
  int     raw_settle = 0;

  always @(posedge sd_clk) begin
    raw_we     <= 1'b0;
    raw_commit <= 1'b0;
    if (raw_settle != 0)
      raw_settle--;
    if (sd_rst) begin
      raw_index = -1;
    end else begin
      if (raw_index < 0 && raw_settle == 0 && to_write[5].size() != 0 && int'(raw_free) >= to_write[5][0].size()) begin
        raw_words = to_write[5].pop_front();
        raw_index = 0;
      end
      if (raw_index >= 0 && raw_index < raw_words.size()) begin
        raw_we    <= 1'b1;
        raw_waddr <= 12'(raw_index);
        raw_wdata <= raw_words[raw_index];
        raw_index++;
      end else if (raw_index >= 0) begin
        raw_commit <= 1'b1;
        raw_length <= 12'(raw_words.size());
        note_written(5, raw_words);
        raw_index  = -1;
        raw_settle = SETTLE;
      end
    end
  end

  logic [47:0] event_values [$];

  always @(posedge dp_clk) begin
    event_we <= 1'b0;
    if (!dp_rst && event_values.size() != 0 && !event_full && !event_we) begin
      event_wdata <= event_values[0];
      event_we    <= 1'b1;
      note_written(4, event_packet(event_values.pop_front()));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Every board packet other than a response is checked against its source's queue

  int      received [SOURCES] = '{default: 0};
  words_t  status_packets [$];
  realtime response_times [$];
  realtime other_times [$];

  function automatic int source_of(input words_t words);
    unique case (words[0])
      16'hA590: return int'(words[2][0]);
      16'hA592: return 2 + int'(words[2][1]);
      16'hA594: return 4;
      16'hA591: return 5;
      default:  return -1;
    endcase
  endfunction

  always @(posedge usb_clk) begin
    #2ps;
    while (host.packets.size() != 0) begin
      words_t  words, want;
      realtime start;
      int      source, found;
      words  = host.packets.pop_front();
      start  = host.packet_times.pop_front();
      source = source_of(words);
      if (words[0][7:0] inside {8'h81, 8'h82, 8'h83}) begin
        response_times.push_back(start);
        continue;
      end
      other_times.push_back(start);
      if (words[0] == 16'hA593) begin
        status_packets.push_back(words);
        continue;
      end
      if (source < 0) begin
        miss($sformatf("board packet of unknown type %04x", words[0]));
        continue;
      end
      found = -1;
      foreach (expected_source[i])
        if (found < 0 && expected_source[i] == source)
          found = i;
      if (found < 0) begin
        miss($sformatf("%s packet %0d not expected", source_names[source], received[source]));
        continue;
      end
      want = expected[found];
      expected.delete(found);
      expected_source.delete(found);
      if (want.size() != words.size())
        miss($sformatf("%s packet %0d has %0d words, expected %0d", source_names[source], received[source],
                       words.size(), want.size()));
      else
        foreach (want[i])
          if (want[i] !== words[i]) begin
            miss($sformatf("%s packet %0d word %0d is %04x, expected %04x", source_names[source],
                           received[source], i, words[i], want[i]));
            break;
          end
      received[source]++;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Line order between the beams, at the transmitter's queue ports

  // A line's choice comes no earlier than the last queue read of the packets before it, nor before its
  // own queue shows a line. The other beam counts as waiting only when its flag was low TURN_MARGIN
  // cycles before that, because the transmitter may register the flags before it chooses. The last beam
  // starts as 1 after a usb reset, which gives beam 0 the turn.
  localparam int TURN_MARGIN = 4;

  int usb_cycle = 0;
  int last_read = -1;
  int last_beam = 1;
  int ready_since [2] = '{-1, -1};
  int line_reads [2] = '{0, 0};
  int packet_words [2] = '{0, 0};
  int line_choices = 0;
  int both_ready = 0;

  always @(posedge clk) begin
    usb_cycle++;
    if (rst) begin
      last_read    = -1;
      last_beam    = 1;
      ready_since  = '{-1, -1};
      line_reads   = '{0, 0};
      packet_words = '{0, 0};
    end else begin
      for (int b = 0; b < 2; b++) begin
        // length word, one cycle after its read
        if (line_reads[b] == 2 && packet_words[b] == 0)
          packet_words[b] = 2 + int'(line_rd_data[b]);

        if (line_rd_en[b] && !line_rd_empty[b]) begin
          if (line_reads[b] == 0) begin
            automatic int earliest = last_read > ready_since[b] ? last_read : ready_since[b];
            automatic bit waiting  = ready_since[1-b] >= 0 && ready_since[1-b] + TURN_MARGIN <= earliest;
            line_choices++;
            if (waiting)
              both_ready++;
            if (waiting && b == last_beam)
              miss($sformatf("line order: beam %0d went first while a line of beam %0d had waited %0d cycles",
                             b, 1 - b, earliest - ready_since[1-b]));
            last_beam = b;
          end
          line_reads[b]++;
        end

        if (packet_words[b] != 0 && line_reads[b] == packet_words[b]) begin
          line_reads[b]   = 0;
          packet_words[b] = 0;
        end
      end

      if ((line_rd_en & ~line_rd_empty) != '0 || (alarm_rd_en & ~alarm_rd_empty) != '0
          || (raw_rd_en && !raw_rd_empty) || event_rd_en)
        last_read = usb_cycle;

      for (int b = 0; b < 2; b++)
        if (line_rd_empty[b])
          ready_since[b] = -1;
        else if (ready_since[b] < 0)
          ready_since[b] = usb_cycle;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Helpers

  task automatic wait_usb(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_us(input real us);
    #(us * 1us);
  endtask

  // Wait until the host has no words left to send and no response is missing
  task automatic settle(input realtime limit = 200us);
    realtime deadline = $realtime + limit;
    while ($realtime < deadline && (host.bridge.host_words.size() != 0 || dut.receiver.outstanding != 0))
      @(posedge clk);
    wait_usb(20);
  endtask

  task automatic expect_status(input string what, input logic [2:0] got, input logic [2:0] want);
    if (got !== want)
      miss($sformatf("%s: status %0d, expected %0d", what, got, want));
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    logic [2:0]  status;
    host.read_wait(address, data, status);
    if (status !== 3'd0 || data !== want)
      miss($sformatf("%s: read %04x gave status %0d data %08x, expected %08x", what, address, status, data, want));
  endtask

  task automatic check_write(input logic [15:0] address, input logic [31:0] data, input logic [2:0] want,
                             input string what);
    logic [2:0] status;
    host.write_wait(address, data, status);
    expect_status($sformatf("%s: write %04x", what, address), status, want);
  endtask

  task automatic drain_responses(input string what);
    if (host.responses.size() != 0) begin
      miss($sformatf("%s: %0d responses left over", what, host.responses.size()));
      host.responses.delete();
    end
  endtask

  task automatic begin_case(input string name);
    $display("%0t case %s", $realtime, name);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Cases

  task automatic case_identity();
    begin_case("identity");
    check_read(16'h0000, 32'h42463332, "identification");
    check_read(16'h0001, 32'h00010000, "version");
    check_read(16'h0005, 32'h00000100, "reset events after configuration");
    check_read(16'h0004, 32'h00000700, "reset status");
    check_write(16'h0005, 32'h100, 3'd0, "clear reset events");
    check_read(16'h0005, 32'h0, "reset events cleared");
    check_read(16'h0007, 32'h0, "write-only status request");
    check_write(16'h0000, 32'h1, 3'd2, "identification is read-only");
    check_write(16'h0040, 32'h1, 3'd2, "no usb register");
  endtask

  // Back-to-back accesses to every domain, answered in request order
  logic [31:0] scratch_value;

  task automatic case_domains();
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    begin_case("register accesses to every domain in order");
    addresses = {16'h0002, 16'h1010, 16'h2003, 16'h3003, 16'h4010, 16'h1011, 16'h2004, 16'h3004, 16'h4011, 16'h0002};
    foreach (addresses[i]) begin
      values.push_back(32'h1000_0001 * (i + 1) ^ {16'h0, addresses[i]});
      host.write_register(addresses[i], values[i]);
    end
    scratch_value = values[9];
    foreach (addresses[i])
      host.read_register(addresses[i]);
    foreach (addresses[i])
      host.expect_response(8'h81, addresses[i], 3'd0);
    foreach (addresses[i])
      host.expect_response(8'h82, addresses[i], 3'd0, addresses[i] == 16'h0002 ? values[9] : values[i]);

    // errors from the domains and from the address decode
    host.write_register(16'h27FF, 32'h5);
    host.write_register(16'h3900, 32'h5);
    host.read_register(16'h4900);
    host.write_register(16'h5000, 32'h5);
    host.read_register(16'hF123);
    host.write_register(16'h2400, 32'h5);
    host.read_register(16'h1800);
    host.expect_response(8'h81, 16'h27FF, 3'd3);
    host.expect_response(8'h81, 16'h3900, 3'd2);
    host.expect_response(8'h82, 16'h4900, 3'd2, 32'h0);
    host.expect_response(8'h81, 16'h5000, 3'd2);
    host.expect_response(8'h82, 16'hF123, 3'd2, 32'h0);
    host.expect_response(8'h81, 16'h2400, 3'd2);
    host.expect_response(8'h82, 16'h1800, 3'd2, 32'h0);
    drain_responses("domains");
  endtask

  task automatic case_bad_packets();
    logic [31:0] skipped_before, bad_before, received_before;
    logic [2:0]  status;
    logic [15:0] law [1024];
    int          written_before;
    begin_case("bad packets and garbage words");
    written_before = upload_words_written;
    host.read_wait(16'h0008, skipped_before, status);
    host.read_wait(16'h0009, bad_before, status);
    host.read_wait(16'h000A, received_before, status);
    law_words(7, law);
    host.send({16'h1234, 16'h00A5, 16'hA4FF});
    host.send({16'hA507, 16'd2, 16'h1111, 16'h2222});
    host.send({16'hA501, 16'd2, 16'h0002, 16'h3333});
    host.send({16'hA502, 16'd0});
    host.send({16'hA5FF, 16'd0});
    host.upload_words(16'hE005, law);
    host.send({16'hBEEF});
    host.read_register(16'h0002);
    host.expect_response(8'h81, 16'hA507, 3'd4);
    host.expect_response(8'h81, 16'hA501, 3'd4);
    host.expect_response(8'h81, 16'hA502, 3'd4);
    host.expect_response(8'h81, 16'hA5FF, 3'd4);
    host.expect_response(8'h83, 16'hE005, 3'd2);
    host.expect_response(8'h82, 16'h0002, 3'd0, scratch_value);
    check_read(16'h0008, skipped_before + 4, "skipped words");
    check_read(16'h0009, bad_before + 4, "bad packets");
    check_read(16'h000A, received_before + 6 + 3, "packets received");
    if (upload_words_written != written_before)
      miss("a law upload with index bits 15:13 set reached the SDRAM");
    drain_responses("bad packets");
  endtask

  // A domain held in reset and released while writes stream to it: every write is answered with
  // status 1 or performed, and requests land on every cycle around the release
  int first_cycle_hits = 0;
  logic [3:0] in_reset_before = '0;

  always @(posedge clk) begin
    for (int d = 0; d < 4; d++)
      if (in_reset_before[d] && !dut.domain_in_reset[d] && dut.master.cross_req[d])
        first_cycle_hits++;
    in_reset_before <= dut.domain_in_reset;
  end

  task automatic set_hold(input int domain, input logic value);
    unique case (domain)
      1: dp_hold = value;
      2: be_hold = value;
      default: sd_hold = value;
    endcase
  endtask

  function automatic logic [15:0] release_address(input int domain, input int trial, input int i);
    unique case (domain)
      1:       return 16'h1100 + 16'(trial * 8 + i);
      2:       return (i % 2 == 0 ? 16'h2000 : 16'h3000) + 16'(trial * 8 + i);
      default: return 16'h4000 + 16'(trial * 8 + i);
    endcase
  endfunction

  task automatic case_reset_release(input int domain, input string name);
    int hits_before, answered_one, answered_zero;
    begin_case($sformatf("%s reset released under a stream of writes", name));
    hits_before   = first_cycle_hits;
    answered_one  = 0;
    answered_zero = 0;
    for (int trial = 0; trial < 24; trial++) begin
      logic [2:0] statuses [8];
      set_hold(domain, 1'b1);
      wait_usb(30);
      for (int i = 0; i < 8; i++)
        host.write_register(release_address(domain, trial, i), 32'hC0DE_0000 + 32'(trial * 8 + i));
      // the release moves by one cycle from trial to trial against the stream
      wait_usb(20 + trial);
      set_hold(domain, 1'b0);
      for (int i = 0; i < 8; i++) begin
        logic [7:0]  kind;
        logic [15:0] address;
        logic [31:0] data;
        host.next_response(kind, address, statuses[i], data, 10us);
        if (kind != 8'h81 || address != release_address(domain, trial, i))
          miss($sformatf("%s reset release: response %02x %04x out of order", name, kind, address));
        if (statuses[i] == 3'd1)
          answered_one++;
        else if (statuses[i] == 3'd0)
          answered_zero++;
        else
          miss($sformatf("%s reset release: write %04x status %0d", name, address, statuses[i]));
      end
      // a write answered with status 0 took effect, one answered with status 1 did not
      for (int i = 0; i < 8; i++) begin
        logic [31:0] data;
        logic [2:0]  status;
        logic [15:0] address;
        address = release_address(domain, trial, i);
        host.read_wait(address, data, status);
        if (status != 3'd0 || data != (statuses[i] == 3'd0 ? 32'hC0DE_0000 + 32'(trial * 8 + i) : 32'h0))
          miss($sformatf("%s reset release: write %04x answered %0d reads back status %0d data %08x", name, address,
                         statuses[i], status, data));
      end
    end
    $display("%s: %0d writes answered in reset, %0d performed, %0d requests in the first cycle after the reset",
             name, answered_one, answered_zero, first_cycle_hits - hits_before);
    if (answered_one == 0 || answered_zero == 0)
      miss($sformatf("%s reset release: the stream did not meet the release", name));
    if (first_cycle_hits == hits_before)
      miss($sformatf("%s reset release: no request in the first cycle after the reset", name));
    drain_responses("reset release");
  endtask

  // Soft resets through USB_RESET_CONTROL, the release answered when the domain is ready
  task automatic case_soft_resets();
    begin_case("soft resets");
    check_write(16'h0005, 32'h1FF, 3'd0, "clear reset events");
    check_write(16'h1020, 32'h77, 3'd0, "dp register before its reset");
    check_write(16'h0003, 32'h1, 3'd0, "dp soft reset");
    if (!dp_rst)
      miss("dp not in reset after its soft reset bit was written");
    check_write(16'h1020, 32'h1, 3'd1, "dp register while dp is in reset");
    check_read(16'h0004, 32'h701, "reset status with dp in reset");
    host.write_register(16'h0003, 32'h0);
    host.read_register(16'h1020);
    host.expect_response(8'h81, 16'h0003, 3'd0);
    if (dut.domain_in_reset[0])
      miss("dp release answered before dp was ready");
    host.expect_response(8'h82, 16'h1020, 3'd0, 32'h0);
    check_read(16'h0005, 32'h1, "reset events after the dp reset");

    check_write(16'h0003, 32'h2, 3'd0, "be soft reset");
    host.write_register(16'h0003, 32'h0);
    host.write_register(16'h2001, 32'h99);
    host.write_register(16'h3001, 32'h98);
    host.expect_response(8'h81, 16'h0003, 3'd0);
    host.expect_response(8'h81, 16'h2001, 3'd0);
    host.expect_response(8'h81, 16'h3001, 3'd0);

    check_write(16'h0003, 32'h4, 3'd0, "sd soft reset");
    check_write(16'h4010, 32'h1, 3'd1, "sd register while sd is in reset");
    host.write_register(16'h0003, 32'h0);
    host.write_register(16'h4010, 32'h55);
    host.expect_response(8'h81, 16'h0003, 3'd0);
    host.expect_response(8'h81, 16'h4010, 3'd0);
    check_read(16'h4010, 32'h55, "sd register after its reset");

    check_write(16'h0003, 32'h30, 3'd0, "capture soft resets");
    if (capture_hold !== 4'h3)
      miss("capture holds do not follow USB_RESET_CONTROL");
    check_write(16'h0003, 32'h0, 3'd0, "capture release");
    check_read(16'h0005, 32'h37, "reset events after every soft reset");
    drain_responses("soft resets");
  endtask

  // A law upload is accepted only while the sequencer is stopped
  task automatic case_upload_then_run(); // link variant 1
    logic [15:0] law [1024];
    begin_case("link v1: upload then run back to back, run waits for the upload");
    fill_slot(FETCH_SLOT, 4'hA);
    fetch_tags.delete();
    dma_gap = 20;
    law_words(4'hB, law);
    host.upload_words(16'(FETCH_SLOT), law);
    host.write_register(16'h1000, 32'h1);
    host.expect_response(8'h83, 16'(FETCH_SLOT), 3'd0, 32'h0, 400us);
    host.expect_response(8'h81, 16'h1000, 3'd0, 32'h0, 100us);
    if (run_time < last_upload_write)
      miss("run performed before the upload's last word was written");
    wait (fetch_tags.size() != 0);
    if (fetch_tags[0] != 4'hB)
      miss($sformatf("first law fetch after the run read pattern %x", fetch_tags[0]));
    check_write(16'h1000, 32'h0, 3'd0, "stop");
    wait (!running);
    dma_gap = 0;
    drain_responses("v1");
  endtask

  task automatic case_response_order(); // link variant 2
    logic [15:0] law [1024];
    begin_case("link v2: responses in request order across a dp reset and behind an upload");
    host.write_register(16'h1007, 32'h4);
    host.write_register(16'h1007, 32'h2);
    wait (dut.master.dp_cross.issued);
    dp_hold = 1'b1;
    host.expect_response(8'h81, 16'h1007, 3'd1);
    host.expect_response(8'h81, 16'h1007, 3'd1);
    dp_hold = 1'b0;
    wait_us(1);

    dma_gap = 20;
    law_words(4'hC, law);
    host.upload_words(16'd9, law);
    host.read_register(16'h0002);
    host.expect_response(8'h83, 16'd9, 3'd0, 32'h0, 400us);
    host.expect_response(8'h82, 16'h0002, 3'd0, scratch_value);
    dma_gap = 0;
    drain_responses("v2");
  endtask

  task automatic case_access_waits_on_reset(); // link variant 3
    realtime sent;
    begin_case("link v3: accesses to a dp held in reset end with status 1");
    host.write_register(16'h1007, 32'h4);
    host.write_register(16'h1007, 32'h2);
    sent = $realtime;
    wait (dut.master.dp_cross.issued);
    dp_hold = 1'b1;
    host.expect_response(8'h81, 16'h1007, 3'd1);
    host.expect_response(8'h81, 16'h1007, 3'd1);
    if ($realtime - sent > 2us)
      miss($sformatf("writes to a dp in reset answered after %0.2f us", ($realtime - sent) / 1us));
    check_read(16'h0002, scratch_value, "scratch with dp in reset");
    dp_hold = 1'b0;
    wait_us(1);
    drain_responses("v3");
  endtask

  task automatic case_upload_during_stop(); // link variant 4
    logic [15:0] law [1024];
    int writes_before;
    begin_case("link v4: upload during a stop is refused while RUNNING is 1");
    fill_slot(FETCH_SLOT, 4'hA);
    fetch_tags.delete();
    writes_before = writes_to_slot.exists(FETCH_SLOT) ? writes_to_slot[FETCH_SLOT] : 0;
    fetch_step_ns = 100;
    check_write(16'h1000, 32'h1, 3'd0, "run");
    wait (fetching);
    check_write(16'h1000, 32'h0, 3'd0, "stop during a fetch");
    if (!running)
      miss("RUNNING fell before the fetch ended, the case does not test the stop");
    law_words(4'hB, law);
    host.upload_words(16'(FETCH_SLOT), law);
    host.read_register(16'h0002);
    host.expect_response(8'h83, 16'(FETCH_SLOT), 3'd3);
    host.expect_response(8'h82, 16'h0002, 3'd0, scratch_value);
    wait (!running);
    if ((writes_to_slot.exists(FETCH_SLOT) ? writes_to_slot[FETCH_SLOT] : 0) != writes_before)
      miss("a refused upload wrote the slot");
    foreach (fetch_tags[i])
      if (fetch_tags[i] != 4'hA)
        miss($sformatf("law fetch %0d read pattern %x", i, fetch_tags[i]));
    fetch_step_ns = 40;
    drain_responses("v4");
  endtask

  task automatic case_read_pending_value(); // link variant 5
    realtime sent;
    begin_case("link v5: write then read of a deferred setting");
    host.write_register(16'h1007, 32'h4);
    host.read_register(16'h1007);
    sent = $realtime;
    host.expect_response(8'h81, 16'h1007, 3'd0);
    host.expect_response(8'h82, 16'h1007, 3'd0, 32'h4);
    if ($realtime - sent > 2us)
      miss("deferred setting read back after more than 2 us");
    drain_responses("v5");
  endtask

  task automatic case_upload_cut(); // link variant 6
    logic [15:0] law [1024];
    begin_case("link v6: upload cut by an sd reset leaves its slot torn");
    fill_slot(FETCH_SLOT, 4'hA);
    fetch_tags.delete();
    dma_gap = 20;
    law_words(4'hB, law);
    host.upload_words(16'(FETCH_SLOT), law);
    host.write_register(16'h1000, 32'h1);
    wait (dma_writing && dma_count > 100);
    sd_hold = 1'b1;
    wait_us(2);
    sd_hold = 1'b0;
    host.expect_response(8'h83, 16'(FETCH_SLOT), 3'd1);
    host.expect_response(8'h81, 16'h1000, 3'd3);
    if (running || !law_torn)
      miss("run performed, or no torn slot, after an upload cut by an sd reset");
    check_write(16'h1000, 32'h1, 3'd3, "run while the slot is torn");
    dma_gap = 0;
    wait_us(1);
    host.upload_words(16'(FETCH_SLOT), law);
    host.expect_response(8'h83, 16'(FETCH_SLOT), 3'd0, 32'h0, 100us);
    if (law_torn)
      miss("slot still torn after it was uploaded again");
    check_write(16'h1000, 32'h1, 3'd0, "run after the slot was uploaded again");
    wait (fetch_tags.size() != 0);
    foreach (fetch_tags[i])
      if (fetch_tags[i] != 4'hB)
        miss($sformatf("law fetch %0d read pattern %x", i, fetch_tags[i]));
    check_write(16'h1000, 32'h0, 3'd0, "stop");
    wait (!running);
    drain_responses("v6");
  endtask

  task automatic case_sd_reset_after_upload(); // link variant 7
    logic [15:0] law [1024];
    realtime reset_seen;
    begin_case("link v7: sd soft reset waits for the upload before it");
    fill_slot(FETCH_SLOT, 4'hA);
    dma_gap = 20;
    law_words(4'hB, law);
    host.upload_words(16'(FETCH_SLOT), law);
    host.write_register(16'h0003, 32'h4);
    fork
      begin
        wait (soft_reset_sd);
        reset_seen = $realtime;
      end
    join_none
    host.expect_response(8'h83, 16'(FETCH_SLOT), 3'd0, 32'h0, 400us);
    host.expect_response(8'h81, 16'h0003, 3'd0);
    if (!soft_reset_sd || reset_seen < last_upload_write)
      miss("sd soft reset applied before the upload's last word");
    check_write(16'h0003, 32'h0, 3'd0, "sd release");
    foreach (slots[FETCH_SLOT][i])
      if (slots[FETCH_SLOT][i] != pattern(4'hB, i)) begin
        miss($sformatf("slot word %0d is %04x after the sd reset", i, slots[FETCH_SLOT][i]));
        break;
      end
    dma_gap = 0;
    drain_responses("v7");
  endtask

  task automatic case_upload_after_run(); // link variant 8
    logic [15:0] law [1024];
    int writes_before;
    begin_case("link v8: upload right after the run command is refused");
    fill_slot(FETCH_SLOT, 4'hA);
    fetch_tags.delete();
    writes_before = writes_to_slot.exists(FETCH_SLOT) ? writes_to_slot[FETCH_SLOT] : 0;
    law_words(4'hB, law);
    host.write_register(16'h1000, 32'h1);
    host.upload_words(16'(FETCH_SLOT), law);
    host.read_register(16'h0002);
    host.expect_response(8'h81, 16'h1000, 3'd0);
    host.expect_response(8'h83, 16'(FETCH_SLOT), 3'd3);
    host.expect_response(8'h82, 16'h0002, 3'd0, scratch_value);
    check_write(16'h1000, 32'h0, 3'd0, "stop");
    wait (!running);
    if ((writes_to_slot.exists(FETCH_SLOT) ? writes_to_slot[FETCH_SLOT] : 0) != writes_before)
      miss("a refused upload wrote the slot");
    foreach (fetch_tags[i])
      if (fetch_tags[i] != 4'hA)
        miss($sformatf("law fetch %0d read pattern %x", i, fetch_tags[i]));
    drain_responses("v8");
  endtask

  task automatic case_upload_in_sd_reset();
    logic [15:0] law [1024];
    int written_before;
    begin_case("upload while sd is in reset gets status 1 at once");
    written_before = upload_words_written;
    sd_hold = 1'b1;
    wait_us(1);
    law_words(4'hD, law);
    host.upload_words(16'd11, law);
    host.read_register(16'h0002);
    host.expect_response(8'h83, 16'd11, 3'd1);
    host.expect_response(8'h82, 16'h0002, 3'd0, scratch_value);
    sd_hold = 1'b0;
    wait_us(1);
    if (upload_words_written != written_before)
      miss("an upload refused in an sd reset wrote the SDRAM");
    if (law_torn)
      miss("an upload refused at its header tore its slot");
    drain_responses("upload in sd reset");
  endtask

  // A law uploaded from a word file reaches its slot word for word
  task automatic case_law_file();
    string path;
    int    file;
    begin_case("law upload from a word file");
    path = {out_dir, "/law_12.txt"};
    file = $fopen(path, "w");
    for (int i = 0; i < 1024; i++)
      $fdisplay(file, "%04x", pattern(4'h6, i * 5));
    $fclose(file);
    host.upload_law(16'd12, path);
    host.expect_response(8'h83, 16'd12, 3'd0, 32'h0, 100us);
    for (int i = 0; i < 1024; i++)
      if (!slots.exists(12) || slots[12][i] != pattern(4'h6, i * 5)) begin
        miss($sformatf("law word %0d of slot 12 differs from the word file", i));
        break;
      end
    drain_responses("law file");
  endtask

  // While 16 responses wait, the board reads no further host words
  bit over_limit = 1'b0;

  always @(posedge clk) begin
    if (dut.receiver.outstanding > 16 && !over_limit)
      miss("more than 16 responses outstanding");
    over_limit <= dut.receiver.outstanding > 16;
  end

  task automatic case_response_limit();
    int taken_at_hold;
    bit held = 1'b0;
    logic [15:0] addresses [5];
    logic [31:0] values [5];
    addresses = '{16'h0000, 16'h0001, 16'h0002, 16'h0004, 16'h0006};
    values    = '{32'h42463332, 32'h00010000, scratch_value, 32'h00000700, 32'h0};
    begin_case("16 responses outstanding stop the reading");
    host.bridge.stall_for(150us);
    for (int i = 0; i < 40; i++)
      host.read_register(addresses[i % 5]);
    fork
      begin
        wait (dut.receiver.rx_hold);
        held = 1'b1;
        wait_usb(1);
        taken_at_hold = host.bridge.host_taken;
      end
    join_none
    wait_us(100);
    if (!held)
      miss("the receiver never held with 16 responses outstanding");
    else if (host.bridge.host_taken > taken_at_hold + 2)
      miss($sformatf("%0d host words read while 16 responses waited", host.bridge.host_taken - taken_at_hold));
    for (int i = 0; i < 40; i++)
      host.expect_response(8'h82, addresses[i % 5], 3'd0, values[i % 5], 200us);
    drain_responses("response limit");
  endtask

  // Lines, raw packets, alarm reports and chip events under host back-pressure, with register reads
  // in between whose responses must overtake the queued packets
  task automatic case_streams();
    int lines_total, raws_total, alarms_total, events_total, reads;
    int words_before, edges_before, stalled_before, choices_before, both_before;
    realtime start, elapsed;
    begin_case("lines, raw, alarm reports and chip events under back-pressure, responses first");
    lines_total  = 24;
    raws_total   = 10;
    alarms_total = 12;
    events_total = 6;
    for (int n = 0; n < lines_total; n++) begin
      to_write[0].push_back(line_packet(0, n));
      to_write[1].push_back(line_packet(1, n + 100));
    end
    for (int n = 0; n < raws_total; n++)
      to_write[5].push_back(raw_packet(n));
    for (int n = 0; n < alarms_total; n += 2) begin
      to_write[2].push_back(alarm_packet(0, n));
      to_write[3].push_back(alarm_packet(1, n + 1));
    end
    for (int n = 0; n < events_total; n++)
      event_values.push_back(chip_event(n));

    start          = $realtime;
    words_before   = host.bridge.board_taken;
    edges_before   = host.bridge.edges;
    stalled_before = host.bridge.stalled_edges;
    choices_before = line_choices;
    both_before    = both_ready;
    host.bridge.stall_random(2, 2, 60);
    reads = 0;
    while (received[0] + received[1] < 2 * lines_total || received[5] < raws_total
           || received[2] + received[3] < alarms_total || received[4] < events_total) begin
      realtime asked, answered;
      int others;
      if ($realtime - start > 3ms) begin
        miss("streams did not complete");
        break;
      end
      // a read: its response overtakes every packet queued behind the one on the bus
      wait_us(5 + $urandom_range(20));
      host.read_register(16'h0001);
      wait (host.bridge.host_words.size() == 0);
      asked = $realtime;
      host.expect_response(8'h82, 16'h0001, 3'd0, 32'h00010000, 3ms);
      answered = response_times[$];
      others = 0;
      foreach (other_times[i])
        if (other_times[i] > asked && other_times[i] < answered)
          others++;
      if (others > 2)
        miss($sformatf("%0d other packets went ahead of a response", others));
      reads++;
      if (reads == 3) begin
        for (int n = 0; n < 4; n += 2) begin
          to_write[2].push_back(alarm_packet(0, 100 + n));
          to_write[3].push_back(alarm_packet(1, 101 + n));
        end
        alarms_total += 4;
      end
    end
    elapsed = $realtime - start;
    host.bridge.stall_random(0, 2, 60);
    begin
      int edges, open, words;
      edges = host.bridge.edges - edges_before;
      open  = edges - (host.bridge.stalled_edges - stalled_before);
      words = host.bridge.board_taken - words_before;
      $display("streams: %0d board words in %0.1f us with TXE# high on %0.0f%% of edges: %0.1f Mb/s, %0.3f words per open edge, %0d reads",
               words, elapsed / 1us, 100.0 * real'(edges - open) / real'(edges),
               16.0 * real'(words) / (elapsed / 1us), real'(words) / real'(open), reads);
    end
    $display("streams: %0d line choices, %0d with both beams waiting", line_choices - choices_before,
             both_ready - both_before);
    if (both_ready - both_before < 8)
      miss("streams: fewer than 8 line choices had both beams waiting");
    foreach (expected_source[i])
      miss($sformatf("%s packet not received", source_names[expected_source[i]]));
    drain_responses("streams");
  endtask

  // Status packets on request and on the interval, merged requests, and their words
  task automatic case_status();
    words_t      words;
    logic [31:0] skipped, bad;
    logic [2:0]  status;
    logic [15:0] want [32];
    logic [15:0] values [16];
    begin_case("status packets");
    values = '{16'h1234, 16'h5678, 16'h1111, 16'h2222, 16'h3333, 16'h4444, 16'h5555, 16'h6666,
               16'h7777, 16'h8888, 16'h9999, 16'hAAAA, 16'hBBBB, 16'hCCCC, 16'hDDDD, 16'hEEEE};
    check_write(16'h1008, {values[0], values[1]}, 3'd0, "shot counter");
    check_write(16'h1010, {values[2], values[3]}, 3'd0, "encoder 0");
    check_write(16'h1014, {values[3], values[2]}, 3'd0, "encoder 1");
    check_write(16'h2020, {values[4], values[5]}, 3'd0, "beam 0 lines");
    check_write(16'h2021, {values[5], values[4]}, 3'd0, "beam 0 drops");
    check_write(16'h3020, {values[6], values[7]}, 3'd0, "beam 1 lines");
    check_write(16'h3021, {values[7], values[6]}, 3'd0, "beam 1 drops");
    check_write(16'h1023, {values[8], values[9]}, 3'd0, "raw refused");
    check_write(16'h4005, {values[10], values[11]}, 3'd0, "raw dropped");
    check_write(16'h4003, {values[12], values[13]}, 3'd0, "raw written");
    check_write(16'h4000, 32'h1, 3'd0, "sd status");
    for (int n = 0; n < 4; n++)
      check_write(16'h1180 + 16'(n * 16), {16'hFFFF, 16'(n + 1)}, 3'd0, "chip losses");
    host.read_wait(16'h0008, skipped, status);
    host.read_wait(16'h0009, bad, status);
    status_packets.delete();

    host.write_register(16'h0007, 32'h1);
    host.write_register(16'h0007, 32'h1);
    host.expect_response(8'h81, 16'h0007, 3'd0);
    host.expect_response(8'h81, 16'h0007, 3'd0);
    wait_us(20);
    if (status_packets.size() != 1)
      miss($sformatf("%0d status packets for two merged requests", status_packets.size()));
    want = '{16'hA593, 16'd30, 16'h0700, {5'd0, 1'b1, 1'b1, 1'b0, 4'h2, 4'hD}, values[0], values[1],
             values[2], values[3], values[3], values[2], skipped[31:16], skipped[15:0], bad[31:16], bad[15:0],
             values[4], values[5], values[5], values[4], values[6], values[7], values[7], values[6],
             values[8], values[9], values[10], values[11], values[12], values[13], 16'd1, 16'd2, 16'd3, 16'd4};
    if (status_packets.size() != 0) begin
      words = status_packets[0];
      if (words.size() != 32)
        miss($sformatf("status packet of %0d words", words.size()));
      else
        foreach (want[i])
          if (words[i] !== want[i])
            miss($sformatf("status word %0d is %04x, expected %04x", i, words[i], want[i]));
    end

    status_packets.delete();
    check_write(16'h0006, 32'd25, 3'd0, "status interval");
    wait_us(110);
    check_write(16'h0006, 32'd0, 3'd0, "status interval off");
    if (status_packets.size() < 4 || status_packets.size() > 5)
      miss($sformatf("%0d status packets in 110 us at a 25 us interval", status_packets.size()));
    status_packets.delete();
    wait_us(60);
    if (status_packets.size() > 1)
      miss("status packets go on after the interval was set to 0");
    drain_responses("status");
  endtask

  // A be reset under a line packet on the bus: the packet already begun arrives whole with its own words
  // and the link goes on
  task automatic case_be_reset_mid_line();
    begin_case("be reset under a line packet on the bus");
    host.bridge.stall_random(3, 20, 60);
    to_write[0].push_back(line_packet(0, 1000));
    wait (dut.transmitter.sending && dut.transmitter.source == 3'd5 && dut.transmitter.index > 300);
    be_hold = 1'b1;
    wait_us(1);
    be_hold = 1'b0;
    host.bridge.stall_random(0, 2, 60);
    wait_us(40);
    check_read(16'h0002, scratch_value, "scratch after the line");
    if (expected.size() != 0)
      miss($sformatf("%0d board packets still expected after a be reset under a line packet", expected.size()));
    expected.delete();
    expected_source.delete();
    drain_responses("be reset in mid line");
  endtask

  // The usb soft reset follows its write response, and the usb registers return to reset
  task automatic case_usb_reset();
    begin_case("usb soft reset");
    check_write(16'h0002, 32'hFEED, 3'd0, "scratch before the usb reset");
    check_write(16'h0003, 32'h100, 3'd0, "usb soft reset");
    wait (rst);
    wait (!rst);
    host.resync();
    wait_us(2);
    check_read(16'h0002, 32'h0, "scratch after the usb reset");
    check_read(16'h0005, 32'h100, "reset events after the usb reset");
    check_read(16'h0003, 32'h0, "reset control after the usb reset");
    drain_responses("usb reset");
  endtask

  // Lines of both beams wait behind a raw packet after a usb reset. The last line before the reset is
  // beam 0's, so beam 0 goes first only if the reset gave it the turn.
  task automatic case_lines_after_usb_reset();
    int both_before, received_before;
    int waited = 0;
    begin_case("lines of both beams after a usb soft reset, beam 0 first");
    received_before = received[0];
    to_write[0].push_back(line_packet(0, 2004));
    while (received[0] == received_before && waited < 20000) begin
      wait_usb(1);
      waited++;
    end
    if (received[0] == received_before)
      miss("line before the usb reset not received");

    check_write(16'h0003, 32'h100, 3'd0, "usb soft reset");
    wait (rst);
    wait (!rst);
    host.resync();
    wait_us(2);

    // hold the raw packet on the bus while both beams commit their lines
    host.bridge.stall_for(1ms);
    to_write[5].push_back(raw_packet(20));
    wait (raw_rd_en);
    for (int n = 0; n < 10; n += 5) begin
      to_write[0].push_back(line_packet(0, 2009 + n));
      to_write[1].push_back(line_packet(1, 2104 + n));
    end
    while (expected.size() < 5)
      wait_usb(1);
    wait_usb(20);
    both_before = both_ready;
    host.bridge.stall_for(0);

    waited = 0;
    while (expected.size() != 0 && waited < 20000) begin
      wait_usb(1);
      waited++;
    end
    if (expected.size() != 0)
      miss($sformatf("%0d board packets not received after the usb reset", expected.size()));
    $display("lines after the usb reset: %0d line choices with both beams waiting", both_ready - both_before);
    if (both_ready - both_before < 3)
      miss("lines after the usb reset: fewer than 3 line choices had both beams waiting");
    drain_responses("lines after a usb reset");
  endtask

  // An upload cut by a usb reset (PLL C losing lock) leaves its slot torn like one cut by an sd reset
  task automatic case_upload_cut_by_usb_reset();
    logic [15:0] law [1024];
    begin_case("upload cut by a usb reset leaves its slot torn");
    fill_slot(FETCH_SLOT, 4'hA);
    fetch_tags.delete();
    dma_gap = 20;
    law_words(4'hB, law);
    host.upload_words(16'(FETCH_SLOT), law);
    wait (dma_writing && dma_count > 100);
    usb_hold = 1'b1;
    wait_us(1);
    usb_hold = 1'b0;
    host.bridge.host_words.delete();
    wait (!rst);
    wait_us(12);
    host.resync();
    host.responses.delete();
    dma_gap = 0;
    check_read(16'h000B, 32'h0001_0000 | FETCH_SLOT, "USB_LAW_TORN after an upload cut by a usb reset");
    check_write(16'h1000, 32'h1, 3'd3, "run after an upload cut by a usb reset");
    host.upload_words(16'(FETCH_SLOT), law);
    host.expect_response(8'h83, 16'(FETCH_SLOT), 3'd0, 32'h0, 100us);
    check_read(16'h000B, 32'h0, "USB_LAW_TORN after the slot was uploaded again");
    check_write(16'h1000, 32'h1, 3'd0, "run after the slot was uploaded again");
    wait (fetch_tags.size() != 0);
    foreach (fetch_tags[i])
      if (fetch_tags[i] != 4'hB)
        miss($sformatf("law fetch %0d read pattern %x", i, fetch_tags[i]));
    check_write(16'h1000, 32'h0, 3'd0, "stop");
    wait (!running);
    drain_responses("upload cut by a usb reset");
  endtask

  // Slots torn by an sd reset and by a usb reset: USB_LAW_TORN gives the lowest torn slot after every
  // upload before the read, and the next one once that slot is uploaded again
  task automatic case_torn_slots();
    logic [15:0] law [1024];
    begin_case("USB_LAW_TORN with two torn slots");
    law_words(4'hC, law);
    check_read(16'h000B, 32'h0, "USB_LAW_TORN with no slot torn");
    dma_gap = 20;
    host.upload_words(16'd300, law);
    wait (dma_writing && dma_count > 100);
    sd_hold = 1'b1;
    wait_us(2);
    sd_hold = 1'b0;
    host.expect_response(8'h83, 16'd300, 3'd1);
    check_read(16'h000B, 32'h0001_0000 | 300, "USB_LAW_TORN after an upload cut by an sd reset");

    host.upload_words(16'd4100, law);
    wait (dma_writing && dma_count > 100);
    usb_hold = 1'b1;
    wait_us(1);
    usb_hold = 1'b0;
    host.bridge.host_words.delete();
    wait (!rst);
    wait_us(12);
    host.resync();
    host.responses.delete();
    dma_gap = 0;
    check_read(16'h000B, 32'h0001_0000 | 300, "USB_LAW_TORN with slots 300 and 4100 torn");
    check_write(16'h1000, 32'h1, 3'd3, "run with two torn slots");

    host.upload_words(16'd300, law);
    host.read_register(16'h000B);
    host.expect_response(8'h83, 16'd300, 3'd0, 32'h0, 100us);
    host.expect_response(8'h82, 16'h000B, 3'd0, 32'h0001_0000 | 4100);
    host.upload_words(16'd4100, law);
    host.read_register(16'h000B);
    host.expect_response(8'h83, 16'd4100, 3'd0, 32'h0, 100us);
    host.expect_response(8'h82, 16'h000B, 3'd0, 32'h0);
    check_write(16'h000B, 32'h0, 3'd2, "write to USB_LAW_TORN");
    drain_responses("torn slots");
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    if ($value$plusargs("out=%s", out_dir)) ;
    host.record({out_dir, "/packets.txt"});
    expected_file = $fopen({out_dir, "/expected.txt"}, "w");

    repeat (5) @(posedge dp_clk);
    dp_hold = 1'b0;
    be_hold = 1'b0;
    sd_hold = 1'b0;
    wait_us(1);
    usb_hold = 1'b0;
    wait_us(2);

    case_identity();
    case_domains();
    case_bad_packets();
    case_reset_release(1, "dp");
    case_reset_release(2, "be");
    case_reset_release(3, "sd");
    case_soft_resets();
    case_upload_then_run();
    case_response_order();
    case_access_waits_on_reset();
    case_upload_during_stop();
    case_read_pending_value();
    case_upload_cut();
    case_sd_reset_after_upload();
    case_upload_after_run();
    case_upload_in_sd_reset();
    case_law_file();
    case_response_limit();
    case_streams();
    case_status();
    host.stop_recording();
    $fclose(expected_file);
    expected_file = 0;
    case_be_reset_mid_line();
    case_usb_reset();
    case_lines_after_usb_reset();
    case_upload_cut_by_usb_reset();
    case_torn_slots();

    wait_us(2);
    errors += host.errors + host.bridge.errors;
    $display("tb_host: %0d packets, %0d bridge errors, %0d host errors, %0d mismatches in all",
             host.packets_seen, host.bridge.errors, host.errors, errors);
    if (errors != 0)
      $fatal(1, "%0d mismatches", errors);
    $finish;
  end

  initial begin
    #40ms;
    $fatal(1, "tb_host: time-out");
  end

endmodule
