// One beam's back-end between the dp-side crossings it takes its shots from and the line and
// alarm queues read in usb, driven by gen_vectors.py and checked word by word against the model
`timescale 1ps / 1ps

module tb_backend;

  parameter int BEAM = 0;

  // be cycles from the edge that takes crossing sample c from its FIFO to the first edge that
  // samples the pin high
  localparam int ALARM_LATENCY = 55;
  localparam int LATENCY_BUDGET = 60;
  localparam int HILBERT_DELAY = 26;
  localparam int MAX_LINES = 256;
  localparam int MAX_WORDS = 2068;
  localparam int MAX_REPORTS = 256;
  localparam int MAX_CROSSINGS = 256;
  localparam int REPORT_LIMIT = 30;

  // Clocks: dp and be locked to the 25 ns sample period, usb free-running
  logic dp_clk = 1'b0;
  logic be_clk = 1'b0;
  logic usb_clk = 1'b0;

  initial forever begin
    dp_clk = 1'b1; #4167; dp_clk = 1'b0; #4166;
    dp_clk = 1'b1; #4167; dp_clk = 1'b0; #4166;
    dp_clk = 1'b1; #4167; dp_clk = 1'b0; #4167;
  end

  initial forever begin
    be_clk = 1'b1; #6250; be_clk = 1'b0; #6250;
  end

  initial begin
    #3100;
    forever begin
      usb_clk = 1'b1; #5005; usb_clk = 1'b0; #5005;
    end
  end

  logic dp_rst = 1'b1;
  logic be_rst = 1'b1;
  logic usb_rst = 1'b1;
  logic [1:0] be_phase = 2'b01;

  always @(posedge be_clk)
    be_phase <= {be_phase[0], be_phase[1]};

  // Shot descriptors and beam samples from dp
  logic         desc_wen = 1'b0;
  logic [127:0] desc_wdata = '0;
  logic         desc_full;
  logic         smp_wen = 1'b0;
  logic [24:0]  smp_wdata = '0;
  logic         smp_full;
  logic [2:0]   desc_unused_count;
  logic [5:0]   smp_unused_count;

  logic         desc_valid, desc_ready, desc_empty;
  logic [127:0] desc;
  logic         smp_valid, smp_ready, smp_empty;
  logic [24:0]  smp_word;

  async_fifo #(.WIDTH(128), .DEPTH_LOG2(2)) desc_fifo (
    .wclk(dp_clk), .wrst(dp_rst), .wen(desc_wen), .wdata(desc_wdata), .wfull(desc_full), .wcount(desc_unused_count),
    .rclk(be_clk), .rrst(be_rst), .ren(desc_ready), .rdata(desc), .rempty(desc_empty)
  );

  async_fifo #(.WIDTH(25), .DEPTH_LOG2(5)) smp_fifo (
    .wclk(dp_clk), .wrst(dp_rst), .wen(smp_wen), .wdata(smp_wdata), .wfull(smp_full), .wcount(smp_unused_count),
    .rclk(be_clk), .rrst(be_rst), .ren(smp_ready), .rdata(smp_word), .rempty(smp_empty)
  );

  assign desc_valid = !desc_empty;

  // Tail records: one per whole shot, with the descriptor's encoder counts and shot number, so the
  // expected lines stay those of the descriptors
  logic        tail_wen = 1'b0;
  logic [96:0] tail_wdata = '0;
  logic        tail_full, tail_empty, tail_valid, tail_ready;
  logic [2:0]  tail_unused_count;
  logic [96:0] tail;

  async_fifo #(.WIDTH(97), .DEPTH_LOG2(2)) tail_fifo (
    .wclk(dp_clk), .wrst(dp_rst), .wen(tail_wen), .wdata(tail_wdata), .wfull(tail_full), .wcount(tail_unused_count),
    .rclk(be_clk), .rrst(be_rst), .ren(tail_ready), .rdata(tail), .rempty(tail_empty)
  );

  assign tail_valid = !tail_empty;
  assign smp_valid  = !smp_empty;

  // Register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  // Back-end and its two queues
  logic        line_we, line_commit;
  logic [11:0] line_waddr, line_length;
  logic [15:0] line_wdata, line_free;
  logic [1:0]  alarm_pin;
  logic        alarm_we, alarm_commit;
  logic [3:0]  alarm_waddr, alarm_length;
  logic [15:0] alarm_wdata;
  logic [7:0]  alarm_free;

  // The sample source's reset as the back-end sees it
  logic source_rst;
  sync_reset source_reset (.clk(be_clk), .rst_in(dp_rst), .rst_out(source_rst));

  backend #(.BEAM(BEAM)) dut (
    .clk          (be_clk),
    .rst          (be_rst),
    .phase        (be_phase),
    .source_rst   (source_rst),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc         (desc),
    .tail_valid   (tail_valid),
    .tail_ready   (tail_ready),
    .tail         (tail),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_word[22:0]),
    .smp_late     (smp_word[23]),
    .smp_early    (smp_word[24]),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .line_we      (line_we),
    .line_waddr   (line_waddr),
    .line_wdata   (line_wdata),
    .line_commit  (line_commit),
    .line_length  (line_length),
    .line_free    (line_free),
    .alarm_pin    (alarm_pin),
    .alarm_we     (alarm_we),
    .alarm_waddr  (alarm_waddr),
    .alarm_wdata  (alarm_wdata),
    .alarm_commit (alarm_commit),
    .alarm_length (alarm_length),
    .alarm_free   (alarm_free)
  );

  logic        line_rd_en = 1'b0;
  logic [15:0] line_rd_data;
  logic        line_rd_empty;
  logic [14:0] line_rd_count;
  logic        alarm_rd_en = 1'b0;
  logic [15:0] alarm_rd_data;
  logic        alarm_rd_empty;
  logic [8:0]  alarm_rd_count;

  line_fifo #(.DEPTH_LOG2(14), .OFFSET_WIDTH(12), .FREE_WIDTH(16)) lines (
    .wclk(be_clk), .wrst(be_rst), .wr_en(line_we), .wr_offset(line_waddr), .wr_data(line_wdata),
    .wr_commit(line_commit), .wr_length(line_length), .wr_free(line_free),
    .rclk(usb_clk), .rrst(usb_rst), .rd_en(line_rd_en), .rd_data(line_rd_data), .rd_empty(line_rd_empty),
    .rd_count(line_rd_count), .rd_reset()
  );

  line_fifo #(.DEPTH_LOG2(8), .CAPACITY(176), .OFFSET_WIDTH(4), .FREE_WIDTH(8)) alarms (
    .wclk(be_clk), .wrst(be_rst), .wr_en(alarm_we), .wr_offset(alarm_waddr), .wr_data(alarm_wdata),
    .wr_commit(alarm_commit), .wr_length(alarm_length), .wr_free(alarm_free),
    .rclk(usb_clk), .rrst(usb_rst), .rd_en(alarm_rd_en), .rd_data(alarm_rd_data), .rd_empty(alarm_rd_empty),
    .rd_count(alarm_rd_count), .rd_reset()
  );

  // Expected results
  int          expected_lines, expected_reports, expected_crossings;
  int          line_length_of [MAX_LINES];
  logic [15:0] line_words [MAX_LINES][MAX_WORDS];
  int          report_length_of [MAX_REPORTS];
  logic [15:0] report_words [MAX_REPORTS][16];
  logic [31:0] crossing_shot [MAX_CROSSINGS];
  int          crossing_gate [MAX_CROSSINGS];
  int          crossing_index [MAX_CROSSINGS];
  int          crossing_hold [MAX_CROSSINGS];
  int          final_counts [5];

  int errors = 0;

  task automatic miss(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH %s", text);
  endtask

  initial begin : load_expected
    int fd, count, value, k;
    string kind;
    string path;
    if (!$value$plusargs("vectors=%s", path))
      path = ".";
    fd = $fopen({path, "/expected.txt"}, "r");
    if (fd == 0)
      $fatal(1, "no %s/expected.txt", path);
    expected_lines = 0;
    expected_reports = 0;
    expected_crossings = 0;
    while ($fscanf(fd, "%s", kind) == 1) begin
      if (kind == "L") begin
        void'($fscanf(fd, "%d", count));
        line_length_of[expected_lines] = count;
        for (k = 0; k < count; k++) begin
          void'($fscanf(fd, "%h", value));
          line_words[expected_lines][k] = 16'(value);
        end
        expected_lines++;
      end else if (kind == "A") begin
        void'($fscanf(fd, "%d", count));
        report_length_of[expected_reports] = count;
        for (k = 0; k < count; k++) begin
          void'($fscanf(fd, "%h", value));
          report_words[expected_reports][k] = 16'(value);
        end
        expected_reports++;
      end else if (kind == "X") begin
        void'($fscanf(fd, "%h %d %d %d", crossing_shot[expected_crossings], crossing_gate[expected_crossings],
                      crossing_index[expected_crossings], crossing_hold[expected_crossings]));
        expected_crossings++;
      end else if (kind == "C") begin
        void'($fscanf(fd, "%d %d %d %d %d", final_counts[0], final_counts[1], final_counts[2], final_counts[3],
                      final_counts[4]));
      end else begin
        $fatal(1, "expected.txt: unknown record %s", kind);
      end
    end
    $fclose(fd);
  end

  // Line and alarm readers in usb, with random pauses
  logic reader_enable = 1'b1;
  logic line_taken = 1'b0;
  logic alarm_taken = 1'b0;
  int   line_count = 0, line_word = 0, line_size = 0;
  int   report_count = 0, report_word = 0, report_size = 0;

  always @(posedge usb_clk) begin
    line_rd_en  <= reader_enable && ($urandom_range(3) != 0);
    alarm_rd_en <= $urandom_range(1) != 0;
    line_taken  <= line_rd_en && !line_rd_empty;
    alarm_taken <= alarm_rd_en && !alarm_rd_empty;

    if (usb_rst) begin
      line_word   = 0;
      report_word = 0;
    end

    if (line_taken) begin
      if (line_word == 1)
        line_size = int'(line_rd_data) + 2;
      if (line_count >= expected_lines)
        miss($sformatf("line %0d word %0d: %04x beyond the %0d expected lines", line_count, line_word,
                       line_rd_data, expected_lines));
      else if (line_word >= line_length_of[line_count])
        miss($sformatf("line %0d word %0d: %04x beyond its %0d words", line_count, line_word, line_rd_data,
                       line_length_of[line_count]));
      else if (line_rd_data !== line_words[line_count][line_word])
        miss($sformatf("line %0d word %0d: got %04x expected %04x", line_count, line_word, line_rd_data,
                       line_words[line_count][line_word]));
      line_word++;
      if (line_word >= 2 && line_word == line_size) begin
        if (line_count < expected_lines && line_size != line_length_of[line_count])
          miss($sformatf("line %0d: %0d words, expected %0d", line_count, line_size, line_length_of[line_count]));
        line_count++;
        line_word = 0;
      end
    end

    if (alarm_taken) begin
      if (report_word == 1)
        report_size = int'(alarm_rd_data) + 2;
      if (report_count >= expected_reports)
        miss($sformatf("alarm report %0d word %0d: %04x beyond the %0d expected", report_count, report_word,
                       alarm_rd_data, expected_reports));
      else if (alarm_rd_data !== report_words[report_count][report_word])
        miss($sformatf("alarm report %0d word %0d: got %04x expected %04x", report_count, report_word,
                       alarm_rd_data, report_words[report_count][report_word]));
      report_word++;
      if (report_word >= 2 && report_word == report_size) begin
        report_count++;
        report_word = 0;
      end
    end
  end

  // Alarm pins against the crossings: each expected crossing is armed when its sample is popped
  longint cycle = 0;
  logic [31:0] current_shot = '0;
  int          popped = 0;
  longint      rise_due [2][$];
  int          rise_hold [2][$];
  longint      pop_of_crossing [2][$];
  longint      held_until [2] = '{0, 0};
  logic [1:0]  pin_before = 2'b00;
  longint      armed_pop [2];
  int          alarms_seen = 0;
  int          worst_latency = 0;

  always @(posedge be_clk) begin
    cycle++;
    if (desc_valid && desc_ready) begin
      current_shot = desc[63:32];
      popped = 0;
    end else if (smp_valid && smp_ready) begin
      for (int k = 0; k < expected_crossings; k++)
        if (crossing_shot[k] == current_shot && crossing_index[k] == popped) begin
          rise_due[crossing_gate[k]].push_back(cycle + longint'(ALARM_LATENCY));
          rise_hold[crossing_gate[k]].push_back(crossing_hold[k]);
          pop_of_crossing[crossing_gate[k]].push_back(cycle);
        end
      popped++;
    end

    for (int g = 0; g < 2; g++) begin
      if (rise_due[g].size() != 0 && rise_due[g][0] == cycle) begin
        held_until[g] = cycle + longint'(80 * (rise_hold[g][0] == 0 ? 1 : rise_hold[g][0]));
        armed_pop[g] = pop_of_crossing[g][0];
        void'(rise_due[g].pop_front());
        void'(rise_hold[g].pop_front());
        void'(pop_of_crossing[g].pop_front());
        alarms_seen++;
      end
      if (alarm_pin[g] !== (cycle < held_until[g]))
        miss($sformatf("alarm pin %0d is %b at be cycle %0d, expected %b", g, alarm_pin[g], cycle,
                       cycle < held_until[g]));
      if (alarm_pin[g] && !pin_before[g]) begin
        $display("alarm pin %0d rose %0d be cycles after its crossing sample was taken (%0d after the newest sample of its envelope)",
                 g, cycle - armed_pop[g], cycle - armed_pop[g] - longint'(HILBERT_DELAY));
        if (int'(cycle - armed_pop[g]) > worst_latency)
          worst_latency = int'(cycle - armed_pop[g]);
      end
    end
    pin_before = alarm_pin;
  end

  // Optional trace of every line's group sums, gained samples, FIR sums and envelope
  int trace_fd = 0;
  initial begin
    string trace_path;
    if ($value$plusargs("trace=%s", trace_path))
      trace_fd = $fopen(trace_path, "w");
  end

  always @(posedge be_clk)
    if (trace_fd != 0) begin
      if (dut.gained_valid)
        $fdisplay(trace_fd, "yg %0d", dut.gained);
      if (dut.sum_valid && dut.sum_last)
        $fdisplay(trace_fd, "sum %0d %0d", dut.sum_index, dut.sum);
      if (dut.hilbert_sum_valid)
        $fdisplay(trace_fd, "q %0d", dut.hilbert_sum >>> 17);
      if (dut.env_valid)
        $fdisplay(trace_fd, "env %0d %0d", dut.env_index, dut.env);
    end

  // Register access in be, answered within 16 cycles
  task automatic access(input logic we, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic err);
    int waited;
    @(posedge be_clk);
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge be_clk);
    reg_req <= 1'b0;
    waited = 1;
    while (!reg_ack) begin
      @(posedge be_clk);
      waited++;
      if (waited > 16) begin
        miss($sformatf("register %03x not answered within 16 cycles", address));
        break;
      end
    end
    rdata = reg_rdata;
    err = reg_err;
  endtask

  task automatic periods(input int count);
    repeat (3 * count) @(posedge dp_clk);
  endtask

  // Commands
  int feeder_stalls = 0;
  int usb_reset_at = -1;

  task automatic pulse_usb_reset();
    @(posedge usb_clk);
    usb_rst <= 1'b1;
    repeat (10) @(posedge usb_clk);
    usb_rst <= 1'b0;
  endtask

  initial begin : run
    int fd, count, code;
    string path, command;
    logic [31:0] address, value, rdata, words [4];
    int expect_err, status;
    logic err;

    if (!$value$plusargs("vectors=%s", path))
      path = ".";
    fd = $fopen({path, "/stimulus.txt"}, "r");
    if (fd == 0)
      $fatal(1, "no %s/stimulus.txt", path);

    repeat (20) @(posedge be_clk);
    dp_rst = 1'b0;
    be_rst = 1'b0;
    usb_rst = 1'b0;
    repeat (20) @(posedge be_clk);

    forever begin
      code = $fscanf(fd, "%s", command);
      if (code != 1)
        $fatal(1, "stimulus.txt ends without Q");

      if (command == "W") begin
        void'($fscanf(fd, "%h %h %d %d", address, value, expect_err, status));
        access(1'b1, address[11:0], value, rdata, err);
        if (err !== 1'(expect_err) || (err && rdata[2:0] !== 3'(status)))
          miss($sformatf("write %03x: error %b status %0d, expected error %0d status %0d", address[11:0], err,
                         rdata[2:0], expect_err, status));

      end else if (command == "R") begin
        void'($fscanf(fd, "%h %h %d", address, value, expect_err));
        access(1'b0, address[11:0], '0, rdata, err);
        if (err !== 1'(expect_err) || (err ? rdata[2:0] !== value[2:0] : rdata !== value))
          miss($sformatf("read %03x: %08x error %b, expected %08x error %0d", address[11:0], rdata, err, value,
                         expect_err));

      end else if (command == "U") begin
        void'($fscanf(fd, "%d", usb_reset_at));

      end else if (command == "G") begin
        void'($fscanf(fd, "%d", count));
        periods(count);

      end else if (command == "T") begin
        void'($fscanf(fd, "%d", count));
        periods(300);
        if (count == 0) begin
          wait (line_rd_empty);
          periods(10);
          reader_enable = 1'b0;
        end else begin
          reader_enable = 1'b1;
          periods(10);
          wait (line_rd_empty);
          periods(10);
        end

      end else if (command == "D" || command == "K") begin
        void'($fscanf(fd, "%h %h %h %h %d", words[3], words[2], words[1], words[0], count));
        @(posedge dp_clk);
        while (desc_full) @(posedge dp_clk);
        desc_wdata <= {words[3], words[2], words[1], words[0]};
        desc_wen   <= 1'b1;
        @(posedge dp_clk);
        desc_wen   <= 1'b0;
        @(posedge dp_clk);
        @(posedge dp_clk);
        for (int k = 0; k < count; k++) begin
          if (k == usb_reset_at) begin
            fork
              pulse_usb_reset();
            join_none
            usb_reset_at = -1;
          end
          void'($fscanf(fd, "%h", value));
          while (smp_full) begin
            @(posedge dp_clk);
            feeder_stalls++;
          end
          smp_wdata <= value[24:0];
          smp_wen   <= 1'b1;
          @(posedge dp_clk);
          smp_wen   <= 1'b0;
          @(posedge dp_clk);
          @(posedge dp_clk);
        end
        if (command == "D" && count == 2048) begin
          while (tail_full) @(posedge dp_clk);
          tail_wdata <= {1'b0, words[3], words[2], words[1][26:0], 5'd0};
          tail_wen   <= 1'b1;
          @(posedge dp_clk);
          tail_wen   <= 1'b0;
        end
        if (command == "K") begin
          dp_rst <= 1'b1;
          repeat (12) @(posedge dp_clk);
          dp_rst <= 1'b0;
        end

      end else if (command == "Q") begin
        break;

      end else begin
        $fatal(1, "stimulus.txt: unknown command %s", command);
      end
    end
    $fclose(fd);

    // Let the last line drain and the longest hold run out
    periods(4000);
    wait (line_rd_empty && alarm_rd_empty);
    periods(10);

    begin
      logic [31:0] counter;
      automatic int addresses [5] = '{32, 33, 34, 35, 37};
      automatic string names [5] = '{"lines formed", "lines dropped", "gate 0 alarms", "gate 1 alarms", "reports dropped"};
      for (int k = 0; k < 5; k++) begin
        access(1'b0, 12'(addresses[k]), '0, counter, err);
        if (err || counter !== 32'(final_counts[k]))
          miss($sformatf("%s: %0d, expected %0d", names[k], counter, final_counts[k]));
      end
      access(1'b0, 12'h024, '0, counter, err);
      if (err || counter !== 32'd0)
        miss($sformatf("alarm status %0d after the holds, expected 0", counter));
    end

    if (line_count != expected_lines || line_word != 0)
      miss($sformatf("%0d lines and %0d words received, expected %0d lines", line_count, line_word, expected_lines));
    if (report_count != expected_reports || report_word != 0)
      miss($sformatf("%0d alarm reports received, expected %0d", report_count, expected_reports));
    if (alarms_seen != expected_crossings)
      miss($sformatf("%0d alarm pin events, expected %0d", alarms_seen, expected_crossings));
    for (int g = 0; g < 2; g++)
      if (rise_due[g].size() != 0)
        miss($sformatf("gate %0d: %0d alarm pin events never came due", g, rise_due[g].size()));
    if (worst_latency > LATENCY_BUDGET)
      miss($sformatf("alarm latency %0d be cycles above the budget of %0d", worst_latency, LATENCY_BUDGET));

    $display("beam %0d: %0d lines, %0d alarm reports, %0d alarm pin events compared, alarm latency %0d be cycles, %0d feeder stalls",
             BEAM, line_count, report_count, alarms_seen, ALARM_LATENCY, feeder_stalls);
    $display("%0d mismatches", errors);
    if (errors != 0)
      $fatal(1, "back-end testbench failed");
    $finish;
  end

  // Watchdog
  initial begin
    #400ms;
    $fatal(1, "time-out: %0d lines and %0d alarm reports received", line_count, report_count);
  end

endmodule
