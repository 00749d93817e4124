// Top-level testbench: bf_top with four front-end chips, the SDRAM, a host on the bridge pins and encoders
`timescale 1ps/1fs
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTH */
/* verilator lint_off REALCVT */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
`ifndef TB_FPGA_DRIVE
`define TB_FPGA_DRIVE 1'b0
`endif
module tb_top;

  // Memory sizes, the same as in tests/top/scenario.py
  localparam int PATTERN_SAMPLES = 2176;
  localparam int MAX_PATTERNS    = 64;
  localparam int MAX_RUNS        = 16;
  localparam int MAX_SHOTS       = 2048;
  localparam int MAX_LAW_FILES   = 64;
  localparam int LAW_WORDS       = 1024;
  localparam int CHANNELS        = 32;
  localparam int CHIPS           = 4;

  localparam realtime REF_PERIOD  = 25000.0;
  localparam realtime FIRST_EDGE  = 12500.0;
  localparam realtime BIT_PERIOD  = REF_PERIOD / 6.0;
  localparam realtime US          = 1.0e6;
  localparam realtime NS          = 1.0e3;

  string case_dir;
  int    files_packets, files_requests, files_fires, files_alarms, files_marks, files_traffic;
  int    errors = 0;

  // Board

  logic       ref_clk = 1'b0;
  logic [3:0] fe_bclk_p;
  logic [31:0] fe_data_p;
  logic       fe_spi_sclk, fe_spi_mosi;
  wire        fe_spi_miso;
  logic [3:0] fe_spi_cs_n;
  logic       fe_reset_n;
  logic       pulser_trig, pulser_code;
  logic       enc0_a = 1'b0, enc0_b = 1'b0, enc0_z = 1'b0;
  logic       enc1_a = 1'b0, enc1_b = 1'b0, enc1_z = 1'b0;
  logic [3:0] alarm;
  logic       sdram_clk, sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm;
  logic [1:0] sdram_ba;
  logic [12:0] sdram_a;
  wire  [15:0] sdram_dq;
  logic       usb_clk = 1'b0;
  wire  [15:0] usb_data;
  logic       usb_rxf_n, usb_txe_n;
  logic       usb_rd_n, usb_wr_n, usb_oe_n;
  logic       usb_reset_n;
  logic [3:0] led;

  bf_top dut (
    .ref_clk_a   (ref_clk),
    .ref_clk_b   (ref_clk),
    .fe_bclk_p   (fe_bclk_p),
    .fe_data_p   (fe_data_p),
    .fe_spi_sclk (fe_spi_sclk),
    .fe_spi_mosi (fe_spi_mosi),
    .fe_spi_miso (fe_spi_miso),
    .fe_spi_cs_n (fe_spi_cs_n),
    .fe_reset_n  (fe_reset_n),
    .pulser_trig (pulser_trig),
    .pulser_code (pulser_code),
    .enc0_a      (enc0_a),
    .enc0_b      (enc0_b),
    .enc0_z      (enc0_z),
    .enc1_a      (enc1_a),
    .enc1_b      (enc1_b),
    .enc1_z      (enc1_z),
    .alarm       (alarm),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_dqm   (sdram_dqm),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dq    (sdram_dq),
    .usb_clk     (usb_clk),
    .usb_data    (usb_data),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n),
    .usb_reset_n (usb_reset_n),
    .led         (led)
  );

  // Reference, shared by the FPGA and the chips
  initial begin
    #(FIRST_EDGE);
    forever begin
      ref_clk = 1'b1;
      #(REF_PERIOD / 2.0);
      ref_clk = 1'b0;
      #(REF_PERIOD / 2.0);
    end
  end

  function automatic realtime edge_time(input longint j);
    return FIRST_EDGE + j * REF_PERIOD;
  endfunction

  // Front-end chips

  assign (weak0, weak1) fe_spi_miso = 1'b1;

  for (genvar n = 0; n < CHIPS; n++) begin : g_chip
    fe_chip_model chip (
      .ref_clk  (ref_clk),
      .reset_n  (fe_reset_n),
      .spi_sclk (fe_spi_sclk),
      .spi_mosi (fe_spi_mosi),
      .spi_cs_n (fe_spi_cs_n[n]),
      .spi_miso (fe_spi_miso),
      .bclk_p   (fe_bclk_p[n]),
      .data_p   (fe_data_p[8 * n +: 8])
    );
  end

  // Hierarchical calls into the chips need a constant index
  task automatic chip_load(input int n, input int channel, input longint index, input logic [11:0] value);
    case (n)
      0: g_chip[0].chip.load_sample(channel, index, value);
      1: g_chip[1].chip.load_sample(channel, index, value);
      2: g_chip[2].chip.load_sample(channel, index, value);
      default: g_chip[3].chip.load_sample(channel, index, value);
    endcase
  endtask

  task automatic chip_timing(input int n, input real t_pd);
    case (n)
      0: g_chip[0].chip.set_timing(t_pd, 0.0);
      1: g_chip[1].chip.set_timing(t_pd, 0.0);
      2: g_chip[2].chip.set_timing(t_pd, 0.0);
      default: g_chip[3].chip.set_timing(t_pd, 0.0);
    endcase
  endtask

  task automatic chip_drift(input int n, input real ps_per_us);
    case (n)
      0: g_chip[0].chip.set_drift(ps_per_us);
      1: g_chip[1].chip.set_drift(ps_per_us);
      2: g_chip[2].chip.set_drift(ps_per_us);
      default: g_chip[3].chip.set_drift(ps_per_us);
    endcase
  endtask

  function automatic real chip_delay(input int n);
    case (n)
      0: return g_chip[0].chip.delay_now();
      1: return g_chip[1].chip.delay_now();
      2: return g_chip[2].chip.delay_now();
      default: return g_chip[3].chip.delay_now();
    endcase
  endfunction

  task automatic chip_drop(input int n, input real duration);
    case (n)
      0: g_chip[0].chip.drop_bit_clock(duration);
      1: g_chip[1].chip.drop_bit_clock(duration);
      2: g_chip[2].chip.drop_bit_clock(duration);
      default: g_chip[3].chip.drop_bit_clock(duration);
    endcase
  endtask

  task automatic chip_miss(input int n);
    case (n)
      0: g_chip[0].chip.miss_bit_clock_cycle();
      1: g_chip[1].chip.miss_bit_clock_cycle();
      2: g_chip[2].chip.miss_bit_clock_cycle();
      default: g_chip[3].chip.miss_bit_clock_cycle();
    endcase
  endtask

  // Drift bounces between its limits, checked every microsecond
  real drift_rate [CHIPS];
  real drift_low  [CHIPS];
  real drift_high [CHIPS];

  initial begin
    for (int n = 0; n < CHIPS; n++) drift_rate[n] = 0.0;
    forever begin
      #(US);
      for (int n = 0; n < CHIPS; n++)
        if (drift_rate[n] != 0.0) begin
          if (chip_delay(n) >= drift_high[n] && drift_rate[n] > 0.0) begin
            drift_rate[n] = -drift_rate[n];
            chip_drift(n, drift_rate[n]);
          end else if (chip_delay(n) <= drift_low[n] && drift_rate[n] < 0.0) begin
            drift_rate[n] = -drift_rate[n];
            chip_drift(n, drift_rate[n]);
          end
        end
    end
  end

  // SDRAM

  sdram_model sdram (
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .dqm   (sdram_dqm),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dq    (sdram_dq)
  );

  // SDRAM commands and bridge words, sampled every 100 us for the long runs' bandwidth figures

  initial begin
    wait (files_traffic != 0);
    $fdisplay(files_traffic, "# time_ps sdram_edges active read write precharge refresh words_written words_masked",
              " words_returned usb_edges usb_stalled board_words host_words");
    forever begin
      $fdisplay(files_traffic, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", $time, sdram.edges,
                sdram.count_active, sdram.count_read, sdram.count_write, sdram.count_precharge, sdram.count_refresh,
                sdram.words_written, sdram.words_masked, sdram.words_returned, bridge.edges, bridge.stalled_edges,
                bridge.board_taken, bridge.host_taken);
      #(100.0 * US);
    end
  end

  // Scenario memories

  logic [11:0] patterns [MAX_PATTERNS * CHANNELS * PATTERN_SAMPLES];
  logic [15:0] law_words [MAX_LAW_FILES * LAW_WORDS];
  int          plan_pattern [MAX_RUNS][MAX_SHOTS];
  int          plan_code    [MAX_RUNS][MAX_SHOTS];

  task automatic load_scenario();
    int handle, run, shot, pattern, code, count;
    for (int r = 0; r < MAX_RUNS; r++)
      for (int s = 0; s < MAX_SHOTS; s++) plan_pattern[r][s] = -1;
    $readmemh({case_dir, "/patterns.hex"}, patterns);
    $readmemh({case_dir, "/laws.hex"}, law_words);
    handle = $fopen({case_dir, "/plan.txt"}, "r");
    if (handle == 0) $fatal(1, "tb_top: no plan.txt in %s", case_dir);
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%d %d %d %d\n", run, shot, pattern, code);
      if (count == 4 && run < MAX_RUNS && shot < MAX_SHOTS) begin
        plan_pattern[run][shot] = pattern;
        plan_code[run][shot]    = code;
      end
    end
    $fclose(handle);
  endtask

  // Log files

  task automatic mark(input string keyword, input int seq, input string text);
    $fdisplay(files_marks, "%0d %s %0d %s", $time, keyword, seq, text);
  endtask

  task automatic error(input int seq, input string text);
    errors++;
    $display("tb_top: ERROR at %0.3f us: %s", $realtime / US, text);
    mark("ERROR", seq, text);
  endtask

  // The beam sum takes channel 0's apod_valid for all 32 products, so every slice's must agree with it
  int apod_disagreements = 0;

`ifndef TB_NETLIST
  always @(posedge dut.clk_dp)
    for (int c = 1; c < 32; c++)
      if (dut.apod_valid[c] !== dut.apod_valid[0]) begin
        apod_disagreements++;
        if (apod_disagreements <= 5)
          error(0, $sformatf("slice %0d apod_valid %b, slice 0 %b", c, dut.apod_valid[c], dut.apod_valid[0]));
      end
`else
  // In the netlist, apod_valid and its delay chain exist only in slice 0, because nothing reads them in the
  // other slices, and the names of the removed ones are tied to x. We compare instead what each slice's chain
  // is made from: rd_valid, the phase copy and the slice reset, which the netlist keeps with their RTL meaning.
  logic [CHANNELS-1:0][1:0] slice_rd_valid;
  logic [CHANNELS-1:0][2:0] slice_phase;
  logic [CHANNELS-1:0]      slice_rst;

`define TB_SLICE_NETS(c) \
  assign slice_rd_valid[c] = dut.\g_slice[``c``].slice.rd_valid ; \
  assign slice_phase[c]    = dut.\g_slice[``c``].slice.phase_late ; \
  assign slice_rst[c]      = dut.\g_slice[``c``].slice_rst ;

  `TB_SLICE_NETS(0)  `TB_SLICE_NETS(1)  `TB_SLICE_NETS(2)  `TB_SLICE_NETS(3)
  `TB_SLICE_NETS(4)  `TB_SLICE_NETS(5)  `TB_SLICE_NETS(6)  `TB_SLICE_NETS(7)
  `TB_SLICE_NETS(8)  `TB_SLICE_NETS(9)  `TB_SLICE_NETS(10) `TB_SLICE_NETS(11)
  `TB_SLICE_NETS(12) `TB_SLICE_NETS(13) `TB_SLICE_NETS(14) `TB_SLICE_NETS(15)
  `TB_SLICE_NETS(16) `TB_SLICE_NETS(17) `TB_SLICE_NETS(18) `TB_SLICE_NETS(19)
  `TB_SLICE_NETS(20) `TB_SLICE_NETS(21) `TB_SLICE_NETS(22) `TB_SLICE_NETS(23)
  `TB_SLICE_NETS(24) `TB_SLICE_NETS(25) `TB_SLICE_NETS(26) `TB_SLICE_NETS(27)
  `TB_SLICE_NETS(28) `TB_SLICE_NETS(29) `TB_SLICE_NETS(30) `TB_SLICE_NETS(31)

  always @(posedge dut.clk_dp)
    for (int c = 1; c < 32; c++)
      if ({slice_rd_valid[c], slice_phase[c], slice_rst[c]} !== {slice_rd_valid[0], slice_phase[0], slice_rst[0]}) begin
        apod_disagreements++;
        if (apod_disagreements <= 5)
          error(0, $sformatf("slice %0d rd_valid %b phase %b reset %b, slice 0 %b %b %b", c, slice_rd_valid[c],
                             slice_phase[c], slice_rst[c], slice_rd_valid[0], slice_phase[0], slice_rst[0]));
      end
`endif

  // Shots: each rise of pulser_trig is a fire, and its samples go to the chips edge by edge

  int      current_run = -1;
  int      shots_in_run = 0;
  longint  fire_edge [MAX_RUNS][MAX_SHOTS];
  longint  last_loaded = -1;
  realtime trig_rise = 0.0;
  realtime code_change = 0.0;

  always @(pulser_code) code_change = $realtime;

  always @(posedge pulser_trig) begin
    longint  j;
    realtime offset;
    int      shot, pattern;
    trig_rise = $realtime;
    j = longint'($floor(($realtime - FIRST_EDGE + 2.0 * NS) / REF_PERIOD));
    if (j < 0) j = 0;
    offset = $realtime - edge_time(j);
    if (offset < -2.0 * NS || offset > 10.0 * NS)
      error(0, $sformatf("pulser_trig rose %0.2f ns from the nearest reference edge", offset / NS));
    if ($realtime - code_change < 1.0 * US)
      error(0, $sformatf("pulser_code changed %0.3f us before pulser_trig", ($realtime - code_change) / US));

    if (current_run < 0) begin
      error(0, "fire before any run command");
    end else begin
      shot = shots_in_run;
      shots_in_run++;
      if (shot >= MAX_SHOTS || plan_pattern[current_run][shot] < 0) begin
        error(0, $sformatf("run %0d shot %0d was not planned", current_run, shot));
      end else begin
        if (plan_code[current_run][shot] != int'(pulser_code))
          error(0, $sformatf("run %0d shot %0d fired with pulser_code %0d, the shot table gives %0d",
                             current_run, shot, pulser_code, plan_code[current_run][shot]));
        fire_edge[current_run][shot] = j;
        record_fire(shot, j);
        load_shot(plan_pattern[current_run][shot], j);
      end
    end
  end

  always @(negedge pulser_trig)
    if ($realtime - trig_rise < 99.0 * NS || $realtime - trig_rise > 101.0 * NS)
      error(0, $sformatf("pulser_trig high for %0.1f ns", ($realtime - trig_rise) / NS));

  // Sample 0 is taken at the fire edge, before pulser_trig rises. The chip models read their stream only
  // when a word leaves their pipeline, so loading it now still fills sample 0. The chips get zeros between
  // shots.
  task automatic load_shot(input int pattern, input longint j);
    if (last_loaded >= 0)
      for (int k = 0; k < PATTERN_SAMPLES; k++)
        for (int c = 0; c < CHANNELS; c++) chip_load(c / 8, c % 8, last_loaded + k, 12'd0);
    for (int k = 0; k < PATTERN_SAMPLES; k++)
      for (int c = 0; c < CHANNELS; c++)
        chip_load(c / 8, c % 8, j + k, patterns[(pattern * CHANNELS + c) * PATTERN_SAMPLES + k]);
    last_loaded = j;
  endtask

  task automatic record_fire(input int shot, input longint j);
    $fdisplay(files_fires, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", current_run, shot,
              longint'(edge_time(j)), $time, pulser_code, encoder_count[0], encoder_before(0),
              encoder_count[1], encoder_before(1), longint'(chip_delay(0)), longint'(chip_delay(1)),
              longint'(chip_delay(2)), longint'(chip_delay(3)));
  endtask

  // Encoders: quadrature steps with A leading B for upward counts, encoder 1 moving the other way at half
  // the rate, and an index pulse every 400 counts

  int      encoder_count [2] = '{0, 0};
  int      encoder_previous [2] = '{0, 0};
  realtime encoder_changed [2] = '{0.0, 0.0};
  int      encoder_step_ns = 0;
  int      encoder_reverse = 0;

  function automatic int encoder_before(input int e);
    return $realtime - encoder_changed[e] < 150.0 * NS ? encoder_previous[e] : encoder_count[e];
  endfunction

  task automatic encoder_step(input int e, input int direction);
    logic [1:0] state;
    state = e == 0 ? {enc0_a, enc0_b} : {enc1_a, enc1_b};
    // Gray sequence 00, 10, 11, 01 upwards
    case ({state, direction > 0})
      3'b001: state = 2'b10;
      3'b101: state = 2'b11;
      3'b111: state = 2'b01;
      3'b011: state = 2'b00;
      3'b000: state = 2'b01;
      3'b010: state = 2'b11;
      3'b110: state = 2'b10;
      default: state = 2'b00;
    endcase
    encoder_previous[e] = encoder_count[e];
    encoder_changed[e]  = $realtime;
    encoder_count[e]   += direction;
    if (e == 0) begin
      {enc0_a, enc0_b} = state;
      enc0_z = encoder_count[0] % 400 == 0;
    end else begin
      {enc1_a, enc1_b} = state;
      enc1_z = encoder_count[1] % 400 == 0;
    end
  endtask

  initial begin
    static int steps = 0;
    static int direction = 1;
    forever begin
      if (encoder_step_ns == 0) #(US);
      else begin
        #(encoder_step_ns * NS);
        encoder_step(0, direction);
        if (steps % 2 == 0) encoder_step(1, -direction);
        steps++;
        if (encoder_reverse != 0 && steps % encoder_reverse == 0) direction = -direction;
      end
    end
  end

  // Alarm pins

  always @(alarm[0]) $fdisplay(files_alarms, "0 %0d %0d", alarm[0], $time);
  always @(alarm[1]) $fdisplay(files_alarms, "1 %0d %0d", alarm[1], $time);
  always @(alarm[2]) $fdisplay(files_alarms, "2 %0d %0d", alarm[2], $time);
  always @(alarm[3]) $fdisplay(files_alarms, "3 %0d %0d", alarm[3], $time);

  // Domain resets inside the FPGA, so that a reset can be placed against the packets on the bus
  always @(posedge dut.dp_rst) mark("RESET_ASSERTED", 0, "dp");
  always @(posedge dut.be_rst) mark("RESET_ASSERTED", 0, "be");
  always @(posedge dut.sd_rst) mark("RESET_ASSERTED", 0, "sd");
  always @(posedge dut.usb_rst) mark("RESET_ASSERTED", 0, "usb");
  always @(negedge dut.dp_rst) mark("RESET_RELEASED", 0, "dp");
  always @(negedge dut.be_rst) mark("RESET_RELEASED", 0, "be");
  always @(negedge dut.sd_rst) mark("RESET_RELEASED", 0, "sd");
  always @(negedge dut.usb_rst) mark("RESET_RELEASED", 0, "usb");

  // Read-only probes of the sequencer's commits, beam starts and RUN, so that the checker can place each stop
  // against them. beam_start is high for one sample period. The flattened netlist has no sequencer scope, and
  // its smoke case has no stop, so the netlist build leaves them out.
`ifndef TB_NETLIST
  logic [1:0] beam_start_before = 2'b00;
  logic       run_before = 1'b0;

  always @(posedge dut.clk_dp) begin
    if (dut.shot_sequencer.commit === 1'b1) mark("COMMIT", 0, "");
    if (dut.shot_sequencer.run !== 1'b1 && run_before === 1'b1) mark("RUN_LOW", 0, "");
    run_before = dut.shot_sequencer.run;
    for (int b = 0; b < 2; b++)
      if (dut.beam_start[b] === 1'b1 && beam_start_before[b] !== 1'b1) mark("BEAM_START", 0, $sformatf("%0d", b));
    beam_start_before = dut.beam_start;
  end
`endif

  // Bridge, with the usb clock from the testbench so that it can run off frequency. The bridge checks the
  // turnaround against the FPGA's own data enable.

  realtime usb_period = 10000.0;
  logic    fpga_drive;

  assign fpga_drive = `TB_FPGA_DRIVE;

  bridge_model bridge (
    .usb_clk    (usb_clk),
    .usb_data   (usb_data),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .fpga_drive (fpga_drive)
  );

  initial begin
    wait (usb_reset_n === 1'b1);
    forever begin
      usb_clk = 1'b1;
      #(usb_period / 2.0);
      usb_clk = 1'b0;
      #(usb_period / 2.0);
    end
  end

  always @(posedge usb_clk)
    while (bridge.board_words.size() != 0)
      board_word(bridge.board_words.pop_front(), bridge.board_times.pop_front());

  task automatic host_word(input logic [15:0] word);
    bridge.host_words.push_back(word);
  endtask

  // Random back-pressure: stretches of TXE high started with a chance per edge, so the duty is p L / (1 + p L)
  // for a mean stretch of L edges. The bridge takes whole percents, so at low duty the stretches are
  // shortened until the chance reaches 1%.
  task automatic random_stalls(input int duty_pct, input int mean_ns, input int length_us);
    real duty, stretch, chance;
    duty    = duty_pct >= 99 ? 0.99 : duty_pct / 100.0;
    stretch = mean_ns / 10.0 < 2.0 ? 2.0 : mean_ns / 10.0;
    chance  = duty / ((1.0 - duty) * stretch);
    if (chance < 0.01) begin
      chance  = 0.01;
      stretch = duty / ((1.0 - duty) * chance);
    end
    bridge.stall_random(int'(chance * 100.0), int'(stretch / 2.0) < 1 ? 1 : int'(stretch / 2.0),
                        int'(stretch * 1.5) < 2 ? 2 : int'(stretch * 1.5));
    #(length_us * US);
    bridge.stall_random(0, 2, 40);
  endtask

  // Board packets, assembled word by word

  logic [15:0] packet_words [$];
  realtime     packet_start = 0.0;
  realtime     last_board_word = 0.0;
  int          responses_received = 0;
  int          lines_in_run = 0;
  bit          usb_reset_window = 1'b0;
  logic [31:0] response_data [int];
  int          response_status [int];

  task automatic board_word(input logic [15:0] word, input realtime taken);
    if (usb_reset_window && packet_words.size() != 0 && word[15:8] == 8'hA5 &&
        taken - last_board_word > 300.0 * NS)
      write_packet("C");
    last_board_word = taken;
    if (packet_words.size() == 0) begin
      if (word[15:8] != 8'hA5) begin
        $fdisplay(files_packets, "S %0d %0d 1 %04x", longint'(taken), longint'(taken), word);
        return;
      end
      packet_start = taken;
    end
    packet_words.push_back(word);
    if (packet_words.size() >= 2 && packet_words.size() == int'(packet_words[1]) + 2) begin
      packet_done();
      write_packet("P");
    end
  endtask

  task automatic write_packet(input string kind);
    string text;
    text = $sformatf("%s %0d %0d %0d", kind, longint'(packet_start), longint'(last_board_word), packet_words.size());
    foreach (packet_words[i]) text = {text, $sformatf(" %04x", packet_words[i])};
    $fdisplay(files_packets, "%s", text);
    packet_words.delete();
  endtask

  task automatic packet_done();
    case (packet_words[0][7:0])
      8'h81, 8'h83: begin
        response_status[responses_received] = packet_words[3];
        responses_received++;
      end
      8'h82: begin
        response_status[responses_received] = packet_words[3];
        response_data[responses_received]   = {packet_words[4], packet_words[5]};
        responses_received++;
      end
      8'h90: lines_in_run++;
      default: ;
    endcase
  endtask

  // Word 2 of a line packet carries the beam, so a wait can pick one beam's line
  function automatic bit packet_begun(input int kind, input int words, input int beam);
    if (packet_words.size() == 0 || packet_words.size() < words || packet_words[0][7:0] != kind[7:0])
      return 1'b0;
    return beam < 0 || (packet_words.size() >= 3 && int'(packet_words[2][0]) == beam);
  endfunction

  // Host requests

  int requests_sent = 0;

  task automatic log_request(input int seq, input string kind, input int address, input int data,
                             input int statuses, input int value, input int mask);
    $fdisplay(files_requests, "%0d %s %0d %04x %08x %02x %08x %08x", seq, kind, $time, address[15:0], data, statuses,
              value, mask);
  endtask

  task automatic send_write(input int seq, input int address, input int data, input int statuses);
    log_request(seq, "W", address, data, statuses, 0, 0);
    host_word(16'hA501);
    host_word(16'd3);
    host_word(address[15:0]);
    host_word(data[31:16]);
    host_word(data[15:0]);
    requests_sent++;
  endtask

  task automatic send_read(input int seq, input string kind, input int address, input int statuses,
                           input int value, input int mask);
    log_request(seq, kind, address, 0, statuses, value, mask);
    host_word(16'hA502);
    host_word(16'd1);
    host_word(address[15:0]);
    requests_sent++;
  endtask

  task automatic send_upload(input int seq, input int slot, input int file, input int statuses);
    log_request(seq, "U", slot, file, statuses, 0, 0);
    host_word(16'hA503);
    host_word(16'd1025);
    host_word(slot[15:0]);
    for (int w = 0; w < LAW_WORDS; w++) host_word(law_words[file * LAW_WORDS + w]);
    requests_sent++;
  endtask

  // Waits with a time-out

  task automatic wait_for_responses(input int seq, input int count, input int timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * US;
    while (responses_received < count && $realtime < limit) #(100.0 * NS);
    if (responses_received < count)
      error(seq, $sformatf("%0d of %0d responses after %0d us", responses_received, count, timeout_us));
  endtask

  task automatic poll(input int seq, input int address, input int mask, input int value, input int timeout_us);
    realtime limit;
    int index;
    limit = $realtime + timeout_us * US;
    forever begin
      send_read(seq, "P", address, 1, value, mask);
      index = requests_sent - 1;
      wait_for_responses(seq, requests_sent, timeout_us);
      if (responses_received <= index) return;
      if (response_status[index] == 0 && (response_data[index] & mask) == value) return;
      if ($realtime >= limit) begin
        error(seq, $sformatf("register %04x read %08x, waited %0d us for %08x under mask %08x", address,
                             response_data[index], timeout_us, value, mask));
        return;
      end
      #(5.0 * US);
    end
  endtask

  task automatic wait_quiet(input int seq, input int quiet_us, input int timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * US;
    while ($realtime - last_board_word < quiet_us * US && $realtime < limit) #(US);
    if ($realtime - last_board_word < quiet_us * US)
      error(seq, $sformatf("board words still flowing after %0d us", timeout_us));
  endtask

  task automatic wait_until(input realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // Command script

  task automatic run_commands();
    int    handle, seq, count, a0, a1, a2, a3, a4;
    string line, keyword;
    handle = $fopen({case_dir, "/commands.txt"}, "r");
    if (handle == 0) $fatal(1, "tb_top: no commands.txt in %s", case_dir);
    while ($fgets(line, handle) != 0) begin
      count = $sscanf(line, "%s %d", keyword, seq);
      if (count < 2) continue;
      case (keyword)
        "PHASE": begin
          void'($sscanf(line, "%s %d %d %d", keyword, seq, a0, a1));
          chip_timing(a0, real'(a1));
        end
        "DRIFT": begin
          void'($sscanf(line, "%s %d %d %d %d %d", keyword, seq, a0, a1, a2, a3));
          drift_rate[a0] = real'(a1) / 1000.0;
          drift_low[a0]  = real'(a2);
          drift_high[a0] = real'(a3);
          chip_drift(a0, drift_rate[a0]);
        end
        "USBCLK": begin
          void'($sscanf(line, "%s %d %d", keyword, seq, a0));
          usb_period = real'(a0) / 1000.0;
        end
        "ENCODER": begin
          void'($sscanf(line, "%s %d %d %d", keyword, seq, a0, a1));
          encoder_step_ns = a0;
          encoder_reverse = a1;
        end
        "WAIT_LINK": begin
          void'($sscanf(line, "%s %d %d", keyword, seq, a0));
          wait (usb_reset_n === 1'b1);
          #(a0 * US);
          mark("LINK", seq, "");
        end
        "WAIT_US": begin
          void'($sscanf(line, "%s %d %d", keyword, seq, a0));
          #(a0 * US);
        end
        "WAIT_SHOTS": begin
          realtime limit;
          void'($sscanf(line, "%s %d %d %d", keyword, seq, a0, a1));
          limit = $realtime + a1 * US;
          while (shots_in_run < a0 && $realtime < limit) #(US);
          if (shots_in_run < a0) error(seq, $sformatf("%0d of %0d shots after %0d us", shots_in_run, a0, a1));
        end
        "WAIT_LINES": begin
          realtime limit;
          void'($sscanf(line, "%s %d %d %d", keyword, seq, a0, a1));
          limit = $realtime + a1 * US;
          while (lines_in_run < a0 && $realtime < limit) #(US);
          if (lines_in_run < a0) error(seq, $sformatf("%0d of %0d lines after %0d us", lines_in_run, a0, a1));
        end
        "WAIT_RESPONSES": begin
          void'($sscanf(line, "%s %d %d", keyword, seq, a0));
          wait_for_responses(seq, requests_sent, a0);
        end
        "WAIT_QUIET": begin
          void'($sscanf(line, "%s %d %d %d", keyword, seq, a0, a1));
          wait_quiet(seq, a0, a1);
        end
        "WAIT_PACKET": begin
          realtime limit;
          a3 = -1;
          void'($sscanf(line, "%s %d %h %d %d %d", keyword, seq, a0, a1, a2, a3));
          limit = $realtime + a2 * US;
          while (!packet_begun(a0, a1, a3) && $realtime < limit)
            #(10.0 * NS);
          if (packet_begun(a0, a1, a3))
            mark("PACKET", seq, $sformatf("%02x %0d", a0[7:0], packet_words.size()));
          else
            error(seq, $sformatf("no packet of type %02x with %0d words in after %0d us", a0[7:0], a1, a2));
        end
        "WAIT_ANSWERED": begin
          realtime limit;
          void'($sscanf(line, "%s %d %d %d", keyword, seq, a0, a1));
          limit = $realtime + a1 * US;
          while (responses_received < requests_sent && $realtime < limit) #(1.0 * NS);
          if (responses_received < requests_sent)
            error(seq, $sformatf("%0d of %0d responses after %0d us", responses_received, requests_sent, a1));
          else begin
            mark("ANSWERED", seq, $sformatf("%0d", a0));
            #(a0 * NS);
          end
        end
        "WAIT_SAMPLE": begin
          realtime limit;
          void'($sscanf(line, "%s %d %d %d %d %d", keyword, seq, a0, a1, a2, a3));
          limit = $realtime + a3 * US;
          while (shots_in_run <= a1 && $realtime < limit) #(100.0 * NS);
          if (shots_in_run <= a1) error(seq, $sformatf("shot %0d never fired", a1));
          else wait_until(edge_time(fire_edge[current_run][a1] + a2 + 8) + chip_delay(a0));
        end
        "RUN": begin
          void'($sscanf(line, "%s %d %d", keyword, seq, a0));
          current_run  = a0;
          shots_in_run = 0;
          lines_in_run = 0;
          mark("RUN", seq, $sformatf("%0d", a0));
        end
        "W": begin
          void'($sscanf(line, "%s %d %h %h %h", keyword, seq, a0, a1, a2));
          send_write(seq, a0, a1, a2);
        end
        "R": begin
          void'($sscanf(line, "%s %d %h %h %h %h", keyword, seq, a0, a1, a2, a3));
          send_read(seq, "R", a0, a1, a2, a3);
        end
        "POLL": begin
          void'($sscanf(line, "%s %d %h %h %h %d", keyword, seq, a0, a1, a2, a3));
          wait_for_responses(seq, requests_sent, 400);
          poll(seq, a0, a1, a2, a3);
        end
        "U": begin
          void'($sscanf(line, "%s %d %d %d %h", keyword, seq, a0, a1, a2));
          send_upload(seq, a0, a1, a2);
        end
        "H": begin
          logic [15:0] words [$];
          void'($sscanf(line, "%s %d %d %d %h", keyword, seq, a0, a1, a2));
          for (int i = 0; i < a0; i++) begin
            void'($fgets(line, handle));
            void'($sscanf(line, "%h", a4));
            words.push_back(a4[15:0]);
          end
          log_request(seq, "H", words[0], a0, a2, a1, 0);
          foreach (words[i]) host_word(words[i]);
          if (a1 != 0) requests_sent++;
        end
        "STALL": begin
          void'($sscanf(line, "%s %d %d", keyword, seq, a0));
          bridge.stall_for(a0 * US);
          mark("STALL", seq, $sformatf("%0d", a0));
        end
        "STALL_RANDOM": begin
          void'($sscanf(line, "%s %d %d %d %d", keyword, seq, a0, a1, a2));
          mark("STALL_RANDOM", seq, $sformatf("%0d %0d %0d", a0, a1, a2));
          fork
            random_stalls(a0, a1, a2);
          join_none
        end
        "LOSS": begin
          void'($sscanf(line, "%s %d %d %d", keyword, seq, a0, a1));
          mark("LOSS", seq, $sformatf("%0d", a0));
          chip_drop(a0, real'(a1));
          fork
            begin
              automatic int chip = a0;
              automatic int number = seq;
              #(real'(a1));
              mark("FAULT_END", number, $sformatf("%0d", chip));
            end
          join_none
        end
        "SLIP": begin
          void'($sscanf(line, "%s %d %d %d", keyword, seq, a0, a1));
          mark("SLIP", seq, $sformatf("%0d %0d", a0, a1));
          for (int i = 0; i < a1; i++) begin
            chip_miss(a0);
            #(BIT_PERIOD);
          end
          mark("FAULT_END", seq, $sformatf("%0d", a0));
        end
        "USB_RESET": begin
          void'($sscanf(line, "%s %d %d", keyword, seq, a0));
          wait_for_responses(seq, requests_sent, 400);
          usb_reset_window = 1'b1;
          bridge.host_hold = 1'b1;
          mark("USB_RESET", seq, "");
          #(a0 * US);
          bridge.host_hold = 1'b0;
          usb_reset_window = 1'b0;
        end
        "END": begin
          mark("END", seq, "");
          return;
        end
        default: error(seq, {"unknown command ", keyword});
      endcase
    end
    error(0, "command script ended without END");
  endtask

  // Run

  initial begin
    realtime limit;
    static int timeout_us = 20000;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "tb_top: give +case=<folder>");
    void'($value$plusargs("timeout_us=%d", timeout_us));
    files_packets  = $fopen({case_dir, "/packets.txt"}, "w");
    files_requests = $fopen({case_dir, "/requests.txt"}, "w");
    files_fires    = $fopen({case_dir, "/fires.txt"}, "w");
    files_alarms   = $fopen({case_dir, "/alarms.txt"}, "w");
    files_marks    = $fopen({case_dir, "/marks.txt"}, "w");
    files_traffic  = $fopen({case_dir, "/traffic.txt"}, "w");
    load_scenario();
    fork
      run_commands();
      begin
        #(timeout_us * US);
        error(0, $sformatf("simulation time limit of %0d us", timeout_us));
      end
    join_any
    if (packet_words.size() != 0) write_packet("C");
    if (bridge.errors != 0) error(0, $sformatf("the bridge model reported %0d error(s)", bridge.errors));
    $fclose(files_packets);
    $fclose(files_requests);
    $fclose(files_fires);
    $fclose(files_alarms);
    $fclose(files_marks);
    $fclose(files_traffic);
    $display("tb_top: %s ended at %0.1f us with %0d testbench error(s)", case_dir, $realtime / US, errors);
    $finish;
  end

endmodule
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on ZERODLY */
/* verilator lint_on INITIALDLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on REALCVT */
/* verilator lint_on WIDTH */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
