// dp control testbench: sequencer, register block, chip setup and both encoders against models of the
// DMA, the focus generators, the capture blocks, the raw banks and four SPI chips.
`timescale 1ns / 1ps

module tb_sequencer;

  // register addresses (domain offsets)
  localparam logic [11:0] CONTROL = 12'h000, STATUS = 12'h001, SHOT_COMMAND = 12'h002, PERIOD = 12'h003;
  localparam logic [11:0] MINIMUM_PERIOD = 12'h004, ENCODER_TRIGGER = 12'h005, START_ENTRY = 12'h006;
  localparam logic [11:0] CHIP_LENGTH = 12'h007, SHOT_COUNTER = 12'h008, TRIGGERS_MERGED = 12'h009;
  localparam logic [11:0] LAW_WAITS = 12'h00A, EVENTS_DROPPED = 12'h00B, ENCODER_COUNT = 12'h010;
  localparam logic [11:0] RAW_CONTROL = 12'h020, RAW_REQUESTED = 12'h021, RAW_CAPTURED = 12'h022;
  localparam logic [11:0] RAW_REFUSED = 12'h023, CHIP_IMAGE = 12'h100, CHIP_ENABLE = 12'h140;
  localparam logic [11:0] CHIP_STATUS = 12'h141, SPI_READ = 12'h142, SPI_READ_DATA = 12'h143;
  localparam logic [11:0] CHIP_LOSSES = 12'h180, SHOT_TABLE = 12'h400;
  localparam int          TRIGGER_CYCLES = 12;
  localparam int          START_BASE = 12;
  localparam int          INPUT_DELAY = 10;

  // clocks and sample phase
  logic       clk = 1'b0;
  logic       sd_clk = 1'b0;
  logic [2:0] phase = 3'b001;
  longint     period_index = 0;
  longint     cycle_index = 0;

  always #(25.0 / 6.0) clk = !clk;
  always #5.0 sd_clk = !sd_clk;

  always @(posedge clk) begin
    phase        <= {phase[1:0], phase[2]};
    period_index <= period_index + (phase[2] ? 1 : 0);
    cycle_index  <= cycle_index + 1;
  end

  logic rst = 1'b1;
  logic sd_rst = 1'b1;

  // mismatches
  int errors = 0;
  string scenario = "start";

  task automatic miss(input string text);
    errors++;
    if (errors <= 200)
      $display("MISMATCH [%s] at %0t ns, period %0d: %s", scenario, $time, period_index, text);
    else if (errors == 201)
      $display("further mismatches are counted, not printed");
  endtask

  // register crossing, domain side
  logic        d_req = 1'b0;
  logic        d_we = 1'b0;
  logic [11:0] d_addr = '0;
  logic [31:0] d_wdata = '0;
  logic        d_ack;
  logic [31:0] d_rdata;
  logic        d_err;

  // dp_regs <-> units
  logic             run;
  logic [1:0]       trigger_source;
  logic [23:0]      period;
  logic [23:0]      minimum_period;
  logic [15:0]      encoder_step;
  logic             encoder_select;
  logic [9:0]       start_entry;
  logic [4:0]       chip_length;
  logic             raw_enable;
  logic [3:0]       chip_enable;
  logic             shot_command;
  logic             running;
  logic             shot_pending;
  logic             law_wait;
  logic             law_torn = 1'b0;
  logic             raw_busy = 1'b0;
  logic [31:0]      shot_counter;
  logic [3:0]       present;
  logic             count_merged, count_law_wait, count_event_dropped;
  logic             count_raw_requested, count_raw_captured, count_raw_refused;
  logic             table_we;
  logic [9:0]       table_addr;
  logic [31:0]      table_wdata;
  logic [31:0]      table_rdata;
  logic [1:0]       encoder_preset;
  logic [31:0]      encoder_preset_value;
  logic [1:0][31:0] encoder_count, encoder_index, encoder_fire, encoder_errors;
  logic             image_we;
  logic [5:0]       image_addr;
  logic [15:0]      image_wdata;
  logic [15:0]      image_rdata;
  logic             spi_read;
  logic [5:0]       spi_read_addr;
  logic             spi_read_busy, spi_read_done;
  logic [15:0]      spi_read_data;
  logic [3:0]       realigning, waiting_chips, failed, handover_ok;
  logic [3:0][3:0]  settled_bin, offset_found;
  logic [3:0][3:0]  phase_bin;
  logic [3:0]       count_loss, count_realign, count_failure;

  // sequencer ports
  logic              fire;
  logic              pulser_trig, pulser_code;
  logic [1:0]        fill_request;
  logic [1:0][25:0]  fill_laws;
  logic [1:0]        filled;
  logic              lead_we = 1'b0;
  logic [5:0]        lead_addr = '0;
  logic [9:0]        lead_wdata = '0;
  logic [1:0]        beam_load, beam_read_half, beam_start;
  logic [1:0][7:0]   beam_start_copy;
  logic [1:0][3:0]   beam_load_copy;
  logic [1:0]        beam_loaded = '0;
  logic [1:0]        beam_clamped = '0;
  logic [1:0][3:0]   beam_present;
  logic [1:0][9:0]   beam_lead;
  logic              shot_start, shot_code, shot_parity, raw_freeze;
  logic [4:0]        shot_chip_length;
  logic [3:0]        shot_present, shot_lost;
  logic [31:0]       raw_shot;
  logic [3:0]        chip_lost = '0;
  logic [3:0]        chip_ready;
  logic [1:0]        desc_we, tail_we;
  logic [1:0][127:0] desc_data;
  logic [1:0][96:0]  tail_data;
  logic              event_we;
  logic [47:0]       event_data;
  logic              event_full = 1'b0;

  // chip setup ports
  logic            fe_spi_sclk, fe_spi_mosi, fe_reset_n;
  logic [3:0]      fe_spi_cs_n;
  logic            fe_spi_miso = 1'b1;
  logic [3:0]      cap_rst, align_request, monitor_arm;
  logic [3:0][3:0] bit_offset;
  logic [3:0]      align_done = '0, align_ok = '0;
  logic [3:0][3:0] align_offset = '0;
  logic [3:0]      toggle_ok;
  logic [3:0]      phase_steady = '0;
  logic [3:0][3:0] phase_settled = '0;

  // encoder pins
  logic [1:0] enc_a = 2'b11, enc_b = 2'b11, enc_z = 2'b11;

  dp_regs regs (
    .clk(clk), .rst(rst),
    .d_req(d_req), .d_we(d_we), .d_addr(d_addr), .d_wdata(d_wdata), .d_ack(d_ack), .d_rdata(d_rdata), .d_err(d_err),
    .run(run), .trigger_source(trigger_source), .period(period), .minimum_period(minimum_period),
    .encoder_step(encoder_step), .encoder_select(encoder_select), .start_entry(start_entry),
    .chip_length(chip_length), .raw_enable(raw_enable), .chip_enable(chip_enable), .shot_command(shot_command),
    .running(running), .shot_pending(shot_pending), .law_wait(law_wait), .law_torn(law_torn), .raw_frozen(raw_busy),
    .shot_counter(shot_counter), .present(present), .count_merged(count_merged), .count_law_wait(count_law_wait),
    .count_event_dropped(count_event_dropped), .count_raw_requested(count_raw_requested),
    .count_raw_captured(count_raw_captured), .count_raw_refused(count_raw_refused),
    .table_we(table_we), .table_addr(table_addr), .table_wdata(table_wdata), .table_rdata(table_rdata),
    .encoder_preset(encoder_preset), .encoder_preset_value(encoder_preset_value),
    .encoder_count(encoder_count), .encoder_index(encoder_index), .encoder_fire(encoder_fire),
    .encoder_errors(encoder_errors),
    .image_we(image_we), .image_addr(image_addr), .image_wdata(image_wdata), .image_rdata(image_rdata),
    .kept_write(),
    .spi_read(spi_read), .spi_read_addr(spi_read_addr), .spi_read_busy(spi_read_busy),
    .spi_read_done(spi_read_done), .spi_read_data(spi_read_data),
    .realigning(realigning), .waiting(waiting_chips), .failed(failed), .handover_ok(handover_ok),
    .settled_bin(settled_bin), .offset_found(offset_found), .phase_bin(phase_bin),
    .count_loss(count_loss), .count_realign(count_realign), .count_failure(count_failure)
  );

  sequencer sequencer (
    .clk(clk), .rst(rst), .phase(phase), .sd_clk(sd_clk), .sd_rst(sd_rst),
    .run(run), .trigger_source(trigger_source), .period(period), .minimum_period(minimum_period),
    .encoder_step(encoder_step), .encoder_select(encoder_select), .start_entry(start_entry),
    .chip_length(chip_length), .raw_enable(raw_enable), .chip_enable(chip_enable), .shot_command(shot_command),
    .running(running), .shot_pending(shot_pending), .law_wait(law_wait), .shot_counter(shot_counter),
    .present(present), .count_merged(count_merged), .count_law_wait(count_law_wait),
    .count_event_dropped(count_event_dropped), .count_raw_requested(count_raw_requested),
    .count_raw_captured(count_raw_captured), .count_raw_refused(count_raw_refused),
    .table_we(table_we), .table_addr(table_addr), .table_wdata(table_wdata), .table_rdata(table_rdata),
    .encoder_count(encoder_count), .encoder_fire_count(encoder_fire), .fire(fire),
    .pulser_trig(pulser_trig), .pulser_code(pulser_code),
    .fill_request(fill_request), .fill_laws(fill_laws), .filled(filled),
    .lead_we(lead_we), .lead_addr(lead_addr), .lead_wdata(lead_wdata),
    .beam_load(beam_load), .beam_read_half(beam_read_half), .beam_loaded(beam_loaded), .beam_start(beam_start),
    .beam_start_copy(beam_start_copy), .beam_load_copy(beam_load_copy),
    .beam_present(beam_present), .beam_lead(beam_lead), .beam_clamped(beam_clamped),
    .shot_start(shot_start), .shot_code(shot_code), .shot_chip_length(shot_chip_length),
    .shot_parity(shot_parity), .shot_present(shot_present), .shot_lost(shot_lost),
    .raw_freeze(raw_freeze), .raw_shot(raw_shot), .raw_busy(raw_busy),
    .chip_lost(chip_lost), .chip_ready(chip_ready),
    .desc_we(desc_we), .desc_data(desc_data), .desc_full(2'b00),
    .tail_we(tail_we), .tail_data(tail_data), .tail_full(2'b00),
    .event_we(event_we), .event_data(event_data), .event_full(event_full)
  );

  chip_setup setup (
    .clk(clk), .rst(rst), .phase(phase),
    .image_we(image_we), .image_addr(image_addr), .image_wdata(image_wdata), .image_rdata(image_rdata),
    .chip_enable(chip_enable), .spi_read(spi_read), .spi_read_addr(spi_read_addr),
    .spi_read_busy(spi_read_busy), .spi_read_done(spi_read_done), .spi_read_data(spi_read_data),
    .realigning(realigning), .waiting(waiting_chips), .failed(failed), .handover_ok(handover_ok),
    .settled_bin(settled_bin), .offset_found(offset_found),
    .count_loss(count_loss), .count_realign(count_realign), .count_failure(count_failure),
    .present(present), .chip_ready(chip_ready),
    .fe_spi_sclk(fe_spi_sclk), .fe_spi_mosi(fe_spi_mosi), .fe_spi_cs_n(fe_spi_cs_n), .fe_spi_miso(fe_spi_miso),
    .fe_reset_n(fe_reset_n),
    .cap_rst(cap_rst), .bit_offset(bit_offset), .align_request(align_request), .align_done(align_done),
    .align_ok(align_ok), .align_offset(align_offset),
    .toggle_ok(toggle_ok), .chip_lost(chip_lost), .monitor_arm(monitor_arm),
    .phase_steady(phase_steady), .phase_settled(phase_settled)
  );

  for (genvar e = 0; e < 2; e++) begin : encoders
    encoder unit (
      .clk(clk), .rst(rst), .a(enc_a[e]), .b(enc_b[e]), .z(enc_z[e]), .fire(fire),
      .preset(encoder_preset[e]), .preset_value(encoder_preset_value),
      .count(encoder_count[e]), .count_index(encoder_index[e]), .count_fire(encoder_fire[e]),
      .errors(encoder_errors[e])
    );
  end

  // ---------------------------------------------------------------------------------------------
  // laws: leads and clamp per law index, from the case file or the default rule of gen_cases.py

  bit       law_known [8192];
  bit       law_clamped [8192];
  int       law_lead [8192][16];

  function automatic int lead_of(input int law, input int mask);
    if (mask == 0)
      return 0;
    if (law_known[law])
      return law_lead[law][mask];
    return (law * 37 + mask * 5) % 200;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // DMA model in sd: fills a half on request, writes its lead entries, and hands it over

  logic [1:0] request_sync1 = '0, request_sync2 = '0, filled_toggle = '0;
  logic       dp_rst_sd1 = 1'b1, dp_rst_sd2 = 1'b1;
  int         fill_half = -1;
  int         fill_timer = 0;
  int         fill_sd_cycles = 1500;
  int         fill_law [2];
  bit         half_valid [2] = '{0, 0};
  int         half_law [2][2];
  int         fills_started = 0, fills_aborted = 0, fills_done = 0;
  int         fill_log [$];
  int         sd_reset_at_fill [$];
  bit         beam_busy [2] = '{0, 0};
  bit         beam_half [2] = '{0, 0};

  assign filled = filled_toggle;

  always @(posedge sd_clk) begin
    dp_rst_sd1 <= rst;
    dp_rst_sd2 <= dp_rst_sd1;
    lead_we    <= 1'b0;
    if (sd_rst || dp_rst_sd2) begin
      request_sync1 <= '0;
      request_sync2 <= '0;
      filled_toggle <= '0;
      if (fill_half >= 0) begin
        fills_aborted++;
        fill_half = -1;
      end
    end else begin
      request_sync1 <= fill_request;
      request_sync2 <= request_sync1;
      if (fill_half < 0) begin
        for (int h = 0; h < 2; h++)
          if (fill_half < 0 && request_sync2[h] != filled_toggle[h]) begin
            for (int b = 0; b < 2; b++)
              if (beam_busy[b] && beam_half[b] == h[0])
                miss($sformatf("DMA starts to fill half %0d while beam %0d reads it", h, b));
            fill_half       = h;
            fill_timer      = 0;
            fill_law[0]     = int'(fill_laws[h][12:0]);
            fill_law[1]     = int'(fill_laws[h][25:13]);
            half_valid[h]   = 1'b0;
            fills_started++;
          end
      end else begin
        fill_timer++;
        if (fill_timer > fill_sd_cycles - 40 && fill_timer <= fill_sd_cycles - 8) begin
          automatic int item = fill_timer - (fill_sd_cycles - 39);
          lead_we    <= 1'b1;
          lead_addr  <= {item[4], fill_half[0], item[3:0]};
          lead_wdata <= 10'(lead_of(fill_law[item / 16], item % 16));
        end
        if (fill_timer == fill_sd_cycles) begin
          half_valid[fill_half]  = 1'b1;
          half_law[fill_half][0] = fill_law[0];
          half_law[fill_half][1] = fill_law[1];
          filled_toggle[fill_half] <= !filled_toggle[fill_half];
          fill_log.push_back(fill_law[0]);
          fills_done++;
          fill_half = -1;
        end
      end
    end
  end

  // sd reset in the middle of chosen fills
  always @(posedge sd_clk)
    if (fill_half >= 0 && fill_timer == fill_sd_cycles / 2 && sd_reset_at_fill.size() > 0
        && sd_reset_at_fill[0] == fills_started) begin
      void'(sd_reset_at_fill.pop_front());
      fork
        begin
          #2;
          sd_rst = 1'b1;
          #(1000);
          sd_rst = 1'b0;
        end
      join_none
    end

  // ---------------------------------------------------------------------------------------------
  // focus_beam models: load from a filled half, loaded after 140 cycles, a line of 2048 samples

  int     load_countdown [2] = '{0, 0};
  int     beam_law [2] = '{0, 0};
  bit     line_on [2] = '{0, 0};
  longint line_start [2] = '{0, 0};

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        beam_loaded[b]  <= 1'b0;
        load_countdown[b] = 0;
        line_on[b]      = 1'b0;
        beam_busy[b]    = 1'b0;
        beam_clamped[b] <= 1'b0;
      end else begin
        if (line_on[b] && period_index >= line_start[b] + 2049) begin
          line_on[b]   = 1'b0;
          beam_busy[b] = 1'b0;
        end
        if (beam_load[b]) begin
          if (line_on[b])
            miss($sformatf("beam %0d loaded during its line", b));
          if (!half_valid[beam_read_half[b]])
            miss($sformatf("beam %0d loads half %0d, which is not filled", b, beam_read_half[b]));
          beam_law[b]       = half_law[beam_read_half[b]][b];
          beam_half[b]      = beam_read_half[b];
          beam_busy[b]      = 1'b1;
          beam_loaded[b]    <= 1'b0;
          beam_clamped[b]   <= 1'b0;
          load_countdown[b] = 140;
        end else if (load_countdown[b] > 0) begin
          load_countdown[b]--;
          if (load_countdown[b] == 0)
            beam_loaded[b] <= 1'b1;
        end
        if (beam_load_copy[b] !== {4{beam_load[b]}})
          miss($sformatf("beam %0d load copies %b against beam_load %b", b, beam_load_copy[b], beam_load[b]));
        if (beam_start_copy[b] !== {8{beam_start[b]}})
          miss($sformatf("beam %0d start copies %b against beam_start %b", b, beam_start_copy[b], beam_start[b]));
        if (beam_start[b]) begin
          if (!phase[0])
            miss($sformatf("beam %0d started off phase 0", b));
          if (!beam_loaded[b])
            miss($sformatf("beam %0d started before it was loaded", b));
          if (line_on[b])
            miss($sformatf("beam %0d started during its line", b));
          line_on[b]    = 1'b1;
          line_start[b] = period_index;
        end
        if (line_on[b] && period_index == line_start[b] + 1000)
          beam_clamped[b] <= law_clamped[beam_law[b]];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // capture and handover models

  bit     clock_on [4] = '{1, 1, 1, 1};
  bit     align_good [4] = '{1, 1, 1, 1};
  int     settle_bin [4] = '{2, 2, 2, 2};
  int     released [4] = '{0, 0, 0, 0};
  int     align_count [4] = '{0, 0, 0, 0};
  int     arm_count [4] = '{0, 0, 0, 0};
  int     cap_reset_cycles [4] = '{0, 0, 0, 0};
  int     cap_reset_longest [4] = '{0, 0, 0, 0};

  always_comb
    for (int n = 0; n < 4; n++) begin
      toggle_ok[n] = clock_on[n] && released[n] > 10;
      phase_bin[n] = 4'(settle_bin[n]);
    end

  always @(posedge clk)
    for (int n = 0; n < 4; n++) begin
      released[n] <= cap_rst[n] ? 0 : (released[n] < 100 ? released[n] + 1 : released[n]);
      if (cap_rst[n])
        cap_reset_cycles[n] <= cap_reset_cycles[n] + 1;
      else begin
        if (cap_reset_cycles[n] > 0 && cap_reset_cycles[n] < 1000000)
          cap_reset_longest[n] <= cap_reset_cycles[n];
        cap_reset_cycles[n] <= 0;
      end

      // bit offset search: 64 sync words and a little
      if (!align_request[n]) begin
        align_done[n]  <= 1'b0;
        align_count[n] <= 0;
      end else if (!align_done[n]) begin
        if (clock_on[n])
          align_count[n] <= align_count[n] + 1;
        if (align_count[n] == 200) begin
          align_done[n]   <= 1'b1;
          align_ok[n]     <= align_good[n];
          align_offset[n] <= 4'(3 + n);
        end
      end

      // settled bin, 64 samples after the monitor is armed
      if (!monitor_arm[n]) begin
        phase_steady[n] <= 1'b0;
        arm_count[n]    <= 0;
      end else if (!phase_steady[n]) begin
        arm_count[n] <= arm_count[n] + 1;
        if (arm_count[n] == 195) begin
          phase_steady[n]  <= 1'b1;
          phase_settled[n] <= 4'(settle_bin[n]);
        end
      end
    end

  // ---------------------------------------------------------------------------------------------
  // raw banks: frozen by a raw shot until drained

  int raw_hold_cycles = 1000;
  int raw_left = 0;

  always @(posedge clk) begin
    if (raw_freeze) begin
      if (raw_busy)
        miss("raw freeze while the raw bank is still frozen");
      raw_busy <= 1'b1;
      raw_left = raw_hold_cycles;
    end else if (raw_left > 0) begin
      raw_left--;
      if (raw_left == 0)
        raw_busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // SPI chips: mode 0 slaves with timing checks, register files and a log of written frames

  logic [15:0] chip_register [4][128];
  int          spi_log [4][$];
  realtime     cs_fall_time [4], last_rise_time [4], last_fall_time [4], cs_rise_time = -1000.0;
  int          frame_bits [4] = '{0, 0, 0, 0};
  logic [23:0] frame_shift [4];
  logic [6:0]  read_register [4];
  bit          read_frame [4];
  bit          frame_active [4] = '{0, 0, 0, 0};
  bit          check_spi_timing = 1'b1;

  function automatic int low_count(input logic [3:0] cs);
    return (!cs[0] ? 1 : 0) + (!cs[1] ? 1 : 0) + (!cs[2] ? 1 : 0) + (!cs[3] ? 1 : 0);
  endfunction

  for (genvar n = 0; n < 4; n++) begin : chips
    always @(negedge fe_spi_cs_n[n]) begin
      if (low_count(fe_spi_cs_n) > 1)
        miss("two chip selects low at once");
      if ($realtime - cs_rise_time < 199.9)
        miss($sformatf("chip select high for %0.1f ns between frames", $realtime - cs_rise_time));
      if (fe_spi_sclk)
        miss("chip select falls with the SPI clock high");
      cs_fall_time[n] = $realtime;
      frame_bits[n]   = 0;
      frame_active[n] = 1'b1;
    end

    always @(posedge fe_spi_sclk)
      if (!fe_spi_cs_n[n]) begin
        if (frame_bits[n] == 0 && $realtime - cs_fall_time[n] < 49.9)
          miss($sformatf("first SPI clock edge %0.1f ns after chip select", $realtime - cs_fall_time[n]));
        if (frame_bits[n] > 0 && ($realtime - last_rise_time[n] < 99.9 || $realtime - last_rise_time[n] > 100.1))
          miss($sformatf("SPI clock period %0.1f ns", $realtime - last_rise_time[n]));
        if (frame_bits[n] > 0 && $realtime - last_fall_time[n] < 49.9)
          miss("SPI clock low for less than 50 ns");
        last_rise_time[n] = $realtime;
        frame_shift[n]    = {frame_shift[n][22:0], fe_spi_mosi};
        frame_bits[n]++;
      end

    always @(negedge fe_spi_sclk)
      if (!fe_spi_cs_n[n]) begin
        if ($realtime - last_rise_time[n] < 49.9)
          miss("SPI clock high for less than 50 ns");
        last_fall_time[n] = $realtime;
        if (frame_bits[n] == 8) begin
          read_frame[n]    = frame_shift[n][7];
          read_register[n] = frame_shift[n][6:0];
        end
        // read frames: MISO valid 30 ns after each falling edge of the data bits
        if (read_frame[n] && frame_bits[n] >= 8 && frame_bits[n] < 24) begin
          automatic logic [15:0] value = chip_register[n][read_register[n]];
          automatic int bit_number = 15 - (frame_bits[n] - 8);
          fork
            begin
              #30;
              fe_spi_miso = value[bit_number];
            end
          join_none
        end
      end

    always @(fe_spi_mosi)
      if (!fe_spi_cs_n[n] && fe_spi_sclk)
        miss("MOSI changes while the SPI clock is high");

    always @(posedge fe_spi_cs_n[n]) if (frame_active[n]) begin
      frame_active[n] = 1'b0;
      if (frame_bits[n] != 24)
        miss($sformatf("SPI frame of %0d bits to chip %0d", frame_bits[n], n));
      else if ($realtime - last_fall_time[n] < 49.9)
        miss($sformatf("chip select rises %0.1f ns after the last falling edge", $realtime - last_fall_time[n]));
      else if (!frame_shift[n][23]) begin
        chip_register[n][frame_shift[n][22:16]] = frame_shift[n][15:0];
        spi_log[n].push_back({frame_shift[n][22:16], frame_shift[n][15:0]});
      end
      cs_rise_time = $realtime;
      fe_spi_miso  = 1'b1;
    end
  end

  // chip reset pin: low in reset and 128 cycles after, first frame at least 10 us after it rises
  int      reset_release_cycles = 0;
  realtime chip_reset_time = 0.0;
  bit      first_frame_due = 1'b0;

  int reset_cycles = 0;

  always @(posedge clk) begin
    if (rst) begin
      reset_release_cycles <= 0;
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 2 && (fe_reset_n !== 1'b0 || fe_spi_cs_n !== 4'hF || fe_spi_sclk !== 1'b0
                                || fe_spi_mosi !== 1'b0 || pulser_trig !== 1'b0 || pulser_code !== 1'b0))
        miss("chip, SPI or pulser pins away from their reset levels during the dp reset");
    end else begin
      reset_cycles <= 0;
      reset_release_cycles <= reset_release_cycles + 1;
      if (fe_reset_n && reset_release_cycles != 0 && chip_reset_time < 0.0) begin
        if (reset_release_cycles < 127 || reset_release_cycles > 130)
          miss($sformatf("fe_reset_n rises %0d cycles after the dp reset", reset_release_cycles));
        chip_reset_time = $realtime;
      end
    end
    if (rst) begin
      chip_reset_time = -1.0;
      first_frame_due = 1'b1;
    end
  end

  always @(negedge fe_spi_cs_n[0] or negedge fe_spi_cs_n[1] or negedge fe_spi_cs_n[2] or negedge fe_spi_cs_n[3])
    if (first_frame_due && !rst) begin
      if (chip_reset_time < 0.0 || $realtime - chip_reset_time < 10000.0)
        miss($sformatf("first SPI frame %0.1f ns after fe_reset_n rose", $realtime - chip_reset_time));
      first_frame_due = 1'b0;
    end

  // ---------------------------------------------------------------------------------------------
  // chip image kept by the testbench, and the replay check when a chip is ready

  logic [15:0] image [4][16];
  bit          ready_seen [4] = '{0, 0, 0, 0};
  realtime     clock_return_time [4];
  realtime     ready_time [4];
  realtime     present_time [4];
  bit          timing_realign [4] = '{0, 0, 0, 0};
  realtime     realign_ready_worst = 0.0, realign_present_worst = 0.0;

  task automatic note_present(input int n);
    if ($realtime - clock_return_time[n] > realign_present_worst)
      realign_present_worst = $realtime - clock_return_time[n];
    $display("chip %0d: ready %0.1f us and present %0.1f us after its bit clock returned", n,
             (ready_time[n] - clock_return_time[n]) / 1000.0, ($realtime - clock_return_time[n]) / 1000.0);
    timing_realign[n] = 1'b0;
  endtask

  always @(posedge clk)
    for (int n = 0; n < 4; n++) begin
      if (chip_ready[n] && !ready_seen[n] && !rst) begin
        // bring-up frames: image registers 2 to 15, sync pattern, normal data
        if (spi_log[n].size() < 16)
          miss($sformatf("chip %0d ready after %0d SPI frames", n, spi_log[n].size()));
        else
          for (int k = 0; k < 16; k++) begin
            automatic int got = spi_log[n][spi_log[n].size() - 16 + k];
            automatic int want;
            if (k < 14)
              want = ((k + 2) << 16) | image[n][k + 2];
            else if (k == 14)
              want = (1 << 16) | 1;
            else
              want = (1 << 16) | image[n][1];
            if (got != want)
              miss($sformatf("chip %0d bring-up frame %0d: register %0d = %04h, expected register %0d = %04h",
                             n, k, got >> 16, got & 16'hFFFF, want >> 16, want & 16'hFFFF));
          end
        if (timing_realign[n]) begin
          ready_time[n] = $realtime;
          if ($realtime - clock_return_time[n] > realign_ready_worst)
            realign_ready_worst = $realtime - clock_return_time[n];
        end
      end
      ready_seen[n] = chip_ready[n];
    end

  // ---------------------------------------------------------------------------------------------
  // pulser pins, fire record and minimum period

  int      fires = 0;
  longint  fire_period [4096];
  bit      fire_code [4096];
  longint  last_fire_period = -100000;
  int      expected_gap = 0;
  int      least_gap = 3200;
  bit      trig_seen = 1'b0;
  int      trig_length = 0;
  realtime code_time = 0.0;
  bit      code_seen = 1'b0;
  bit      expect_raw [4096];
  bit      raw_flag [4096];
  int      raw_expected_requested = 0, raw_expected_captured = 0, raw_expected_refused = 0;
  bit      raw_expect_freeze [4096];
  logic [31:0] encoder_at_fire [2];

  always @(posedge clk) begin
    if (pulser_code != code_seen) begin
      if (pulser_trig)
        miss("pulser_code changes while pulser_trig is high");
      code_time = $realtime;
    end
    code_seen = pulser_code;

    if (pulser_trig && !trig_seen) begin
      if (!phase[0])
        miss("pulser_trig rises off phase 0");
      if (!fire)
        miss("fire pulse missing at pulser_trig");
      if ($realtime - code_time < 999.0)
        miss($sformatf("pulser_code set %0.1f ns before pulser_trig", $realtime - code_time));
      if (period_index - last_fire_period < least_gap)
        miss($sformatf("fire %0d periods after the previous one, minimum %0d", period_index - last_fire_period,
                       least_gap));
      if (expected_gap > 0 && fires > 0 && period_index - last_fire_period != expected_gap)
        miss($sformatf("fire %0d periods after the previous one, expected %0d", period_index - last_fire_period,
                       expected_gap));
      fire_period[fires]  = period_index;
      fire_code[fires]    = pulser_code;
      encoder_at_fire[0]  = encoder_count[0];
      encoder_at_fire[1]  = encoder_count[1];
      // raw decision at the fire
      raw_expect_freeze[fires] = 1'b0;
      if (raw_flag[fires] && raw_enable) begin
        raw_expected_requested++;
        if (raw_busy)
          raw_expected_refused++;
        else begin
          raw_expected_captured++;
          raw_expect_freeze[fires] = 1'b1;
        end
      end
      last_fire_period = period_index;
      for (int b = 0; b < 2; b++)
        if (start_known[b][fires])
          check_start(b, fires);
      fires++;
      trig_length = 0;
    end
    if (pulser_trig)
      trig_length++;
    if (!pulser_trig && trig_seen && trig_length != TRIGGER_CYCLES)
      miss($sformatf("pulser_trig high for %0d cycles", trig_length));
    if (fire && !(pulser_trig && !trig_seen))
      miss("fire pulse without a pulser_trig rise");
    trig_seen = pulser_trig;
  end

  // ---------------------------------------------------------------------------------------------
  // descriptors, tails, and the lines a back-end would form from them

  typedef struct {
    int beam, law, shot, count, present, lost, rejoined, clamped;
  } line_t;

  line_t  lines [2][$];
  bit     check_chips = 1'b0;
  bit     group_open [2] = '{0, 0};
  line_t  group [2];
  int     expected_length = 8;
  bit     check_laws = 1'b1;
  bit     check_timing = 1'b1;

  int     shot_mask [4096];
  bit     shot_first [4096], shot_last [4096], shot_outside [4096];
  int     shot_joining [4096], shot_lost_tail [4096], shot_lost_desc [4096];
  int     shot_offset [4096];
  int     shot_law [2][4096];
  int     start_mask [2][4096];
  longint start_period [2][4096];
  bit     start_known [2][4096];
  int     descs [2] = '{0, 0};
  logic [14:0] desc_flags [2][4096];
  bit     desc_seen [2][4096];
  int     tails [2] = '{0, 0};
  int     shot_lost_at_start [4096];
  int     expect_lost_start [4096];
  bit     shot_started_decoder [4096];

  // start placement: beam sample m reads in the period when address m + 1 - lead is written
  task automatic check_start(input int b, input int n);
    automatic int lead = lead_of(shot_law[b][n], start_mask[b][n]);
    automatic longint want = fire_period[n] + START_BASE + 7 * expected_length - lead;
    if (check_timing && start_period[b][n] != want)
      miss($sformatf("beam %0d of shot %0d starts %0d periods from its fire, expected %0d (lead %0d)", b, n,
                     start_period[b][n] - fire_period[n], want - fire_period[n], lead));
  endtask

  always @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      if (desc_we[b]) begin
        automatic logic [127:0] d = desc_data[b];
        automatic int n = int'(d[63:32]);
        if (n != descs[b])
          miss($sformatf("beam %0d descriptor for shot %0d, expected shot %0d", b, n, descs[b]));
        descs[b]++;
        if (!beam_start[b])
          miss($sformatf("beam %0d descriptor without its start", b));
        if (check_laws && int'(d[28:16]) != beam_law[b])
          miss($sformatf("beam %0d shot %0d descriptor law %0d, the beam loaded law %0d", b, n, d[28:16], beam_law[b]));
        if (beam_present[b] != d[7:4])
          miss($sformatf("beam %0d present mask %h, descriptor %h", b, beam_present[b], d[7:4]));
        if (int'(beam_lead[b]) != lead_of(int'(d[28:16]), int'(d[7:4])))
          miss($sformatf("beam %0d lead %0d, law %0d mask %h gives %0d", b, beam_lead[b], d[28:16], d[7:4],
                         lead_of(int'(d[28:16]), int'(d[7:4]))));
        shot_law[b][n]     = int'(d[28:16]);
        start_mask[b][n]   = int'(d[7:4]);
        start_period[b][n] = period_index;
        start_known[b][n]  = 1'b1;
        if (b == 0) begin
          shot_mask[n]      = int'(d[7:4]);
          shot_first[n]     = d[0];
          shot_last[n]      = d[1];
          shot_outside[n]   = d[29];
          shot_joining[n]   = int'(d[15:12]);
          shot_lost_desc[n] = int'(d[11:8]);
          shot_offset[n]    = d[0] ? 0 : (n > 0 ? shot_offset[n - 1] + 1 : 0);
          for (int c = 0; c < 4; c++)
            if (d[12 + c] && timing_realign[c])
              note_present(c);
          if (d[3] != |(d[15:12] | d[11:8]))
            miss("chips-changed bit differs from the lost and rejoined masks");
        end
        if (n < 4096) begin
          desc_flags[b][n] = {d[29], d[15:12], 4'd0, d[7:4], d[1:0]};
          desc_seen[b][n]  = 1'b1;
          if (desc_seen[1 - b][n] && desc_flags[0][n] != desc_flags[1][n])
            miss($sformatf("shot %0d: beam descriptors disagree", n));
        end
        if (n < fires)
          check_start(b, n);

        // group forming
        if (d[0]) begin
          group_open[b]        = 1'b1;
          group[b].beam        = b;
          group[b].law         = int'(d[28:16]);
          group[b].count       = 0;
          group[b].present     = int'(d[7:4]);
          group[b].lost        = 0;
          group[b].rejoined    = 0;
          group[b].clamped     = 0;
        end
        if (group_open[b] && !d[29]) begin
          group[b].count++;
          group[b].rejoined |= int'(d[15:12]);
        end
      end

      if (tail_we[b]) begin
        automatic logic [96:0] t = tail_data[b];
        automatic int n = tails[b];
        tails[b]++;
        if (n < 4096) begin
          if (b == 0) begin
            shot_lost_tail[n] = int'(t[3:0]);
            if (check_chips)
              check_chip_rules(n);
          end
          if (t[4] != law_clamped[shot_law[b][n]])
            miss($sformatf("beam %0d shot %0d tail clamped %0d, law %0d gives %0d", b, n, t[4], shot_law[b][n],
                           law_clamped[shot_law[b][n]]));
          if (int'(t[3:0]) & ~shot_mask[n])
            miss($sformatf("shot %0d tail lost mask %h outside its present mask %h", n, t[3:0], shot_mask[n]));
        end
        if (t[63:32] != encoder_at_fire[0] || t[95:64] != encoder_at_fire[1])
          miss($sformatf("beam %0d tail encoder counts %0d %0d, at the fire %0d %0d", b, t[63:32], t[95:64],
                         encoder_at_fire[0], encoder_at_fire[1]));
        if (group_open[b] && n < 4096 && !shot_outside[n]) begin
          group[b].lost    |= int'(t[3:0]);
          group[b].clamped |= int'(t[4]);
          if (shot_last[n]) begin
            group[b].shot = n;
            lines[b].push_back(group[b]);
            group_open[b] = 1'b0;
          end
        end
      end
    end


  // decoder start: ten periods after the fire, with the shot's code
  bit last_parity = 1'b0;
  int decoder_shots = 0;

  always @(posedge clk)
    if (shot_start) begin
      automatic int n = decoder_shots;
      if (!phase[0])
        miss("shot_start off phase 0");
      if (n >= fires)
        miss("shot_start without a fire");
      else begin
        if (period_index != fire_period[n] + INPUT_DELAY)
          miss($sformatf("shot_start of shot %0d %0d periods after its fire", n, period_index - fire_period[n]));
        if (shot_code != fire_code[n])
          miss($sformatf("decoder code %0d, pulser code %0d", shot_code, fire_code[n]));
        if (raw_freeze != raw_expect_freeze[n])
          miss($sformatf("shot %0d raw freeze %0d, expected %0d", n, raw_freeze, raw_expect_freeze[n]));
      end
      if (n < 4096) begin
        shot_lost_at_start[n] = int'(shot_lost & shot_present);
        if (shot_lost_at_start[n] != expect_lost_start[n])
          miss($sformatf("shot %0d starts with lost chips %h toward the decoders, expected %h", n,
                         shot_lost_at_start[n], expect_lost_start[n]));
        if (shot_present != 4'(shot_mask[n]) && start_known[0][n])
          miss($sformatf("decoder present %h, descriptor %h", shot_present, shot_mask[n]));
        if (check_timing && shot_chip_length != 5'(expected_length))
          miss($sformatf("decoder chip length %0d, expected %0d", shot_chip_length, expected_length));
      end
      if (n > 0 && shot_parity == last_parity)
        miss("shot parity did not change");
      last_parity = shot_parity;
      decoder_shots++;
    end else if (raw_freeze)
      miss("raw_freeze without shot_start");

  // ---------------------------------------------------------------------------------------------
  // chip events

  typedef struct {
    int chip, kind, shot, address;
  } event_t;

  event_t events [$];
  bit     join_event [int];

  always @(posedge clk)
    if (event_we) begin
      automatic event_t e;
      e.chip    = int'(event_data[1:0]);
      e.kind    = int'(event_data[3:2]);
      e.shot    = int'(event_data[35:4]);
      e.address = int'(event_data[47:36]);
      events.push_back(e);
      if (e.kind == 2) begin
        if (e.address != 2048)
          miss($sformatf("rejoined event of chip %0d with address %0d", e.chip, e.address));
        join_event[e.chip * 65536 + e.shot] = 1'b1;
      end
    end

  // rejoins only at pair starts, chips leave only after a loss and come back only by a rejoin
  task automatic check_chip_rules(input int n);
    if (n > 0 && n < 4096) begin
      automatic int gained = shot_mask[n] & ~shot_mask[n - 1];
      automatic int left = shot_mask[n - 1] & ~shot_mask[n];
      automatic int lost_before = shot_lost_tail[n - 1];
      automatic bit pair_start = !shot_outside[n] && fire_code[n] == 1'b0 && shot_offset[n] % 2 == 0;
      for (int c = 0; c < 4; c++)
        if (shot_joining[n][c] && !join_event.exists(c * 65536 + n))
          miss($sformatf("chip %0d rejoins at shot %0d without a rejoined event", c, n));
      if (shot_joining[n] != 0 && !pair_start)
        miss($sformatf("chips %h rejoin at shot %0d, which is not a pair start", shot_joining[n], n));
      if (gained & ~shot_joining[n])
        miss($sformatf("shot %0d gains chips %h without a rejoin", n, gained & ~shot_joining[n]));
      if (shot_joining[n] & shot_mask[n - 1] & ~lost_before)
        miss($sformatf("chips %h rejoin at shot %0d while present", shot_joining[n] & shot_mask[n - 1] & ~lost_before, n));
      if (left & ~lost_before)
        miss($sformatf("chips %h leave at shot %0d without a loss in shot %0d", left & ~lost_before, n, n - 1));
      if (lost_before & shot_mask[n] & ~shot_joining[n])
        miss($sformatf("chips %h lost in shot %0d are present in shot %0d without a rejoin", lost_before & shot_mask[n] & ~shot_joining[n], n - 1, n));
    end
  endtask


  logic [3:0] present_seen = '0;

  always @(posedge clk)
    for (int n = 0; n < 4; n++) begin
      present_seen[n] <= present[n];
      if (timing_realign[n] && present[n] && !present_seen[n] && !rst)
        note_present(n);
    end

  // ---------------------------------------------------------------------------------------------
  // register access

  int ack_worst = 0;

  task automatic access(input bit we, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value, output int status);
    int cycles;
    @(posedge clk);
    #1;
    d_req   = 1'b1;
    d_we    = we;
    d_addr  = address;
    d_wdata = data;
    @(posedge clk);
    #1;
    d_req  = 1'b0;
    cycles = 1;
    while (!d_ack && cycles <= 17) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (!d_ack) begin
      miss($sformatf("no acknowledge within 16 cycles for %s of %03h", we ? "write" : "read", address));
      value  = '0;
      status = -1;
      return;
    end
    if (cycles > ack_worst)
      ack_worst = cycles;
    value  = d_rdata;
    status = d_err ? int'(d_rdata[2:0]) : 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input int want = 0);
    logic [31:0] value;
    int status;
    access(1'b1, address, data, value, status);
    if (status != want)
      miss($sformatf("write %08h to %03h: status %0d, expected %0d", data, address, status, want));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    int status;
    access(1'b0, address, '0, value, status);
    if (status != 0)
      miss($sformatf("read of %03h: status %0d", address, status));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = '1,
                             input string name = "");
    logic [31:0] value;
    read(address, value);
    if ((value & mask) != (want & mask))
      miss($sformatf("read %s (%03h): %08h, expected %08h", name, address, value & mask, want & mask));
  endtask

  task automatic expect_status(input logic [11:0] address, input int want, input bit we = 1'b0,
                               input logic [31:0] data = '0);
    logic [31:0] value;
    int status;
    access(we, address, data, value, status);
    if (status != want)
      miss($sformatf("%s %03h: status %0d, expected %0d", we ? "write" : "read", address, status, want));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_period_start(input longint target);
    while (!(period_index == target && phase == 3'b001)) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic wait_fires(input int count, input int limit_us);
    realtime deadline = $realtime + limit_us * 1000.0;
    while (fires < count && $realtime < deadline) begin
      @(posedge clk);
      #1;
    end
    if (fires < count)
      miss($sformatf("%0d fires after %0d us, expected %0d", fires, limit_us, count));
  endtask

  task automatic stop_run();
    logic [31:0] value;
    realtime deadline;
    write(CONTROL, {29'd0, trigger_source, 1'b0});
    deadline = $realtime + 100000.0;
    do begin
      wait_cycles(60);
      read(STATUS, value);
    end while (value[0] && $realtime < deadline);
    if (value[0])
      miss("RUNNING still set 100 us after the stop");
  endtask

  task automatic start_run(input int source);
    // the run command reloads every beam, so the halves they hold are free
    beam_busy = '{0, 0};
    fires = 0;
    decoder_shots = 0;
    descs = '{0, 0};
    tails = '{0, 0};
    lines[0].delete();
    lines[1].delete();
    group_open = '{0, 0};
    last_fire_period = -100000;
    for (int n = 0; n < 4096; n++) begin
      start_known[0][n] = 1'b0;
      start_known[1][n] = 1'b0;
      desc_seen[0][n]   = 1'b0;
      desc_seen[1][n]   = 1'b0;
      expect_lost_start[n] = 0;
    end
    join_event.delete();
    events.delete();
    write(CONTROL, {29'd0, 2'(source), 1'b1});
  endtask

  task automatic wait_chips(input logic [3:0] want, input int limit_us);
    logic [31:0] value;
    realtime deadline = $realtime + limit_us * 1000.0;
    do begin
      wait_cycles(600);
      read(CHIP_STATUS, value);
    end while (value[3:0] != want && $realtime < deadline);
    if (value[3:0] != want)
      miss($sformatf("chips present %h after %0d us, expected %h", value[3:0], limit_us, want));
  endtask

  // shot table from the testbench's own rule: entry fields
  function automatic logic [31:0] table_entry(input int law0, input int law1, input int code, input bit start,
                                              input bit finish, input bit raw, input bit last);
    return {1'b0, last, raw, finish, start, 1'(code), 13'(law1), 13'(law0)};
  endfunction

  task automatic load_table(input logic [31:0] entries [1024]);
    for (int i = 0; i < 1024; i++)
      write(SHOT_TABLE + 12'(i), entries[i]);
  endtask

  // ---------------------------------------------------------------------------------------------
  // cases from the scan model

  int          case_count = 0;
  string       case_name [8];
  int          case_start [8], case_shots [8], case_length [8];
  logic [31:0] case_table [8][1024];
  int          case_code [8][512];
  int          case_raw [8][512];
  line_t       case_lines [8][$];

  task automatic read_cases(input string path);
    int fd;
    string keyword;
    int c, index, value, count, code, raw;
    line_t line;
    logic [31:0] word;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_sequencer: cannot open %s", path);
    c = -1;
    while ($fscanf(fd, "%s", keyword) == 1) begin
      if (keyword == "finish")
        break;
      else if (keyword == "case") begin
        c = case_count++;
        count = $fscanf(fd, "%s %d %d %d", case_name[c], case_start[c], case_shots[c], case_length[c]);
        for (int i = 0; i < 1024; i++)
          case_table[c][i] = '0;
      end else if (keyword == "entry") begin
        count = $fscanf(fd, "%d %h", index, word);
        case_table[c][index] = word;
      end else if (keyword == "law") begin
        count = $fscanf(fd, "%d %d", index, value);
        law_known[index]   = 1'b1;
        law_clamped[index] = value[0];
        for (int m = 0; m < 16; m++)
          count = $fscanf(fd, "%d", law_lead[index][m]);
      end else if (keyword == "shot") begin
        count = $fscanf(fd, "%d %d %d %d", index, value, code, raw);
        case_code[c][index] = code;
        case_raw[c][index]  = raw;
      end else if (keyword == "line") begin
        count = $fscanf(fd, "%d %d %d %d %d %d %d %d", line.beam, line.law, line.shot, line.count, line.present,
                        line.lost, line.rejoined, line.clamped);
        case_lines[c].push_back(line);
      end else if (keyword != "end")
        $fatal(1, "tb_sequencer: unknown keyword %s in %s", keyword, path);
    end
    $fclose(fd);
  endtask

  task automatic compare_lines(input int c);
    automatic int got = lines[0].size() + lines[1].size();
    automatic int want = case_lines[c].size();
    automatic int seen [2] = '{0, 0};
    if (got != want)
      miss($sformatf("case %s: %0d lines, the model gives %0d", case_name[c], got, want));
    foreach (case_lines[c][k]) begin
      automatic line_t m = case_lines[c][k];
      automatic line_t r;
      if (seen[m.beam] >= lines[m.beam].size())
        continue;
      r = lines[m.beam][seen[m.beam]++];
      if (r.law != m.law || r.shot != m.shot || r.count != m.count || r.present != m.present || r.lost != m.lost
          || r.rejoined != m.rejoined || r.clamped != m.clamped)
        miss($sformatf("case %s beam %0d line %0d: law %0d shot %0d N %0d chips %h/%h/%h clamped %0d, model law %0d shot %0d N %0d chips %h/%h/%h clamped %0d",
                       case_name[c], m.beam, seen[m.beam] - 1, r.law, r.shot, r.count, r.present, r.lost, r.rejoined,
                       r.clamped, m.law, m.shot, m.count, m.present, m.lost, m.rejoined, m.clamped));
    end
  endtask

  task automatic run_case(input int c);
    logic [31:0] value;
    scenario = case_name[c];
    load_table(case_table[c]);
    write(START_ENTRY, 32'(case_start[c]));
    write(CHIP_LENGTH, 32'(case_length[c]));
    write(PERIOD, 32'd3200);
    expected_length = case_length[c];
    expected_gap = 3200;
    for (int n = 0; n < 512; n++)
      raw_flag[n] = case_raw[c][n] != 0;
    start_run(0);
    wait_fires(case_shots[c], case_shots[c] * 80 + 300);
    stop_run();
    expected_gap = 0;
    if (fires != case_shots[c])
      miss($sformatf("case %s: %0d shots fired, expected %0d", case_name[c], fires, case_shots[c]));
    for (int n = 0; n < fires && n < 512; n++)
      if (fire_code[n] != 1'(case_code[c][n]))
        miss($sformatf("case %s shot %0d: code %0d, the table gives %0d", case_name[c], n, fire_code[n],
                       case_code[c][n]));
    compare_lines(c);
    read(LAW_WAITS, value);
    $display("case %s: %0d shots, %0d lines, %0d fills (%0d cut by an sd reset), law waits so far %0d",
             case_name[c], fires, lines[0].size() + lines[1].size(), fills_done, fills_aborted, value);
  endtask

  // ---------------------------------------------------------------------------------------------
  // encoder pins

  bit [1:0] quadrature [2] = '{2'b11, 2'b11};

  task automatic encoder_steps(input int e, input int count, input int spacing_ns);
    // A leads B going up: AB 00 -> 10 -> 11 -> 01 -> 00
    for (int k = 0; k < (count < 0 ? -count : count); k++) begin
      automatic bit [1:0] ab = quadrature[e];
      if (count > 0)
        case (ab)
          2'b00: ab = 2'b10;
          2'b10: ab = 2'b11;
          2'b11: ab = 2'b01;
          2'b01: ab = 2'b00;
        endcase
      else
        case (ab)
          2'b00: ab = 2'b01;
          2'b01: ab = 2'b11;
          2'b11: ab = 2'b10;
          2'b10: ab = 2'b00;
        endcase
      quadrature[e] = ab;
      enc_a[e] = ab[1];
      enc_b[e] = ab[0];
      #(spacing_ns);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // scenarios

  string only;

  function automatic bit enabled(input string name);
    return only == "" || only == name;
  endfunction

  task automatic reset_values();
    scenario = "reset values";
    expect_read(CONTROL, 32'd0, '1, "DP_CONTROL");
    expect_read(STATUS, 32'd0, 32'h0000_000F, "DP_STATUS");
    expect_read(SHOT_COMMAND, 32'd0, '1, "DP_SHOT_COMMAND");
    expect_read(PERIOD, 32'd4000, '1, "DP_PERIOD");
    expect_read(MINIMUM_PERIOD, 32'd3200, '1, "DP_MINIMUM_PERIOD");
    expect_read(ENCODER_TRIGGER, 32'd1, '1, "DP_ENCODER_TRIGGER");
    expect_read(START_ENTRY, 32'd0, '1, "DP_START_ENTRY");
    expect_read(CHIP_LENGTH, 32'd8, '1, "DP_CHIP_LENGTH");
    expect_read(SHOT_COUNTER, 32'd0, '1, "DP_SHOT_COUNTER");
    expect_read(TRIGGERS_MERGED, 32'd0, '1, "DP_TRIGGERS_MERGED");
    expect_read(LAW_WAITS, 32'd0, '1, "DP_LAW_WAITS");
    expect_read(EVENTS_DROPPED, 32'd0, '1, "DP_EVENTS_DROPPED");
    for (int e = 0; e < 2; e++)
      for (int r = 0; r < 4; r++)
        expect_read(ENCODER_COUNT + 12'(4 * e + r), 32'd0, '1, "encoder register");
    expect_read(RAW_CONTROL, 32'd0, '1, "DP_RAW_CONTROL");
    expect_read(RAW_REQUESTED, 32'd0, '1, "DP_RAW_REQUESTED");
    expect_read(RAW_CAPTURED, 32'd0, '1, "DP_RAW_CAPTURED");
    expect_read(RAW_REFUSED, 32'd0, '1, "DP_RAW_REFUSED");
    expect_read(CHIP_ENABLE, 32'hF, '1, "DP_CHIP_ENABLE");
    expect_read(SPI_READ, 32'd0, '1, "DP_SPI_READ");
    expect_read(SPI_READ_DATA, 32'd0, '1, "DP_SPI_READ_DATA");
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < 3; r++)
        expect_read(CHIP_LOSSES + 12'(16 * n + r), 32'd0, '1, "chip counter");

    // no register, read-only registers, refused values
    expect_status(12'h00C, 2);
    expect_status(12'h00C, 2, 1'b1, 32'd1);
    expect_status(12'h018, 2);
    expect_status(12'h024, 2);
    expect_status(12'h144, 2);
    expect_status(12'h184, 2);
    expect_status(12'h1C0, 2);
    expect_status(12'h800, 2);
    expect_status(12'hFFF, 2, 1'b1, 32'd0);
    expect_status(STATUS, 2, 1'b1, 32'd1);
    expect_status(SHOT_COUNTER, 2, 1'b1, 32'd1);
    expect_status(ENCODER_COUNT + 12'd1, 2, 1'b1, 32'd1);
    expect_status(RAW_REFUSED, 2, 1'b1, 32'd1);
    expect_status(CHIP_STATUS, 2, 1'b1, 32'd1);
    expect_status(SPI_READ_DATA, 2, 1'b1, 32'd1);
    expect_status(CHIP_LOSSES + 12'd3, 2, 1'b1, 32'd1);
    expect_status(CONTROL, 3, 1'b1, 32'b110);
    expect_status(MINIMUM_PERIOD, 3, 1'b1, 32'd3199);
    expect_status(ENCODER_TRIGGER, 3, 1'b1, 32'h0001_0000);
    expect_status(CHIP_LENGTH, 3, 1'b1, 32'd0);
    expect_status(CHIP_LENGTH, 3, 1'b1, 32'd17);
    expect_status(SHOT_COMMAND, 3, 1'b1, 32'd1);
    expect_read(MINIMUM_PERIOD, 32'd3200, '1, "DP_MINIMUM_PERIOD after a refused write");
    expect_read(CHIP_LENGTH, 32'd8, '1, "DP_CHIP_LENGTH after a refused write");
    expect_read(ENCODER_TRIGGER, 32'd1, '1, "DP_ENCODER_TRIGGER after a refused write");
    write(CHIP_LENGTH, 32'hFFFF_FFF0);
    expect_read(CHIP_LENGTH, 32'd16, '1, "DP_CHIP_LENGTH keeps its field only");
    write(CHIP_LENGTH, 32'd8);
  endtask

  task automatic bring_up();
    logic [31:0] value;
    scenario = "bring-up";
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < 16; r++) begin
        image[n][r] = 16'(16'h1000 * (n + 1) + 16'h0101 * r + 16'h0010);
        if (r == 1)
          image[n][r] = 16'd0;
        write(CHIP_IMAGE + 12'(16 * n + r), 32'(image[n][r]));
      end
    for (int n = 0; n < 4; n++) begin
      expect_read(CHIP_IMAGE + 12'(16 * n + 5), 32'(image[n][5]), '1, "DP_CHIP_IMAGE");
      timing_realign[n]    = 1'b1;
      clock_return_time[n] = 0.0;
    end
    wait_chips(4'hF, 400);
    for (int n = 0; n < 4; n++) begin
      for (int r = 1; r < 16; r++)
        if (chip_register[n][r] != image[n][r])
          miss($sformatf("chip %0d register %0d holds %04h, image %04h", n, r, chip_register[n][r], image[n][r]));
      expect_read(CHIP_LOSSES + 12'(16 * n + 1), 32'd1, '1, "DP_CHIP_REALIGNS after bring-up");
      expect_read(CHIP_LOSSES + 12'(16 * n + 3), {15'd0, 1'b1, 4'd0, 4'(3 + n), 4'(settle_bin[n]),
                                                   4'(settle_bin[n])}, '1, "DP_CHIP_PHASE");
    end
    for (int n = 0; n < 4; n++)
      if (events.size() != 4 || events[n].kind != 2 || events[n].address != 2048)
        miss("bring-up without one rejoined event per chip");
    $display("bring-up: chips present %0.1f us after the dp reset", realign_present_worst / 1000.0);
  endtask

  task automatic spi_access();
    logic [31:0] value;
    realtime deadline;
    scenario = "SPI";
    // a host read of chip 2, register 5
    chip_register[2][5] = 16'hBEEF;
    write(SPI_READ, 32'h25);
    write(SPI_READ, 32'h25, 3);
    deadline = $realtime + 20000.0;
    do read(SPI_READ_DATA, value);
    while (!value[16] && $realtime < deadline);
    if (value != 32'h0001_BEEF)
      miss($sformatf("DP_SPI_READ_DATA %08h, expected 0001beef", value));
    write(SPI_READ, 32'h07);
    expect_read(SPI_READ_DATA, 32'd0, 32'h0001_0000, "DONE cleared by the next read");
    wait_cycles(2000);
    chip_register[2][5] = image[2][5];

    // an image write is sent when the chip is idle; register 0 is kept but never sent
    spi_log[1].delete();
    image[1][7] = 16'h5A5A;
    write(CHIP_IMAGE + 12'h17, 32'h5A5A);
    write(CHIP_IMAGE + 12'h10, 32'h1234);
    wait_cycles(2000);
    if (chip_register[1][7] != 16'h5A5A)
      miss("an image write was not sent to the chip");
    if (spi_log[1].size() != 1)
      miss($sformatf("%0d frames for one image write", spi_log[1].size()));
    if (chip_register[1][0] == 16'h1234)
      miss("image register 0 was sent");
    expect_read(CHIP_IMAGE + 12'h10, 32'h1234, '1, "image register 0");

    // a read of a disabled chip is refused
    write(CHIP_ENABLE, 32'h7);
    write(SPI_READ, 32'h30, 3);
    write(CHIP_ENABLE, 32'hF);
    wait_cycles(500);
  endtask

  task automatic triggers();
    logic [31:0] entries [1024];
    logic [31:0] value;
    int merged_before;
    scenario = "triggers";
    for (int i = 0; i < 1024; i++)
      entries[i] = '0;
    // laws with no lead for four chips, so a shot fires 41 periods after its trigger
    entries[0] = table_entry(225, 425, 0, 1, 0, 0, 0);
    entries[1] = table_entry(225, 425, 1, 0, 1, 0, 1);
    load_table(entries);
    write(START_ENTRY, 32'd0);
    write(CHIP_LENGTH, 32'd8);
    expected_length = 8;
    for (int n = 0; n < 512; n++)
      raw_flag[n] = 1'b0;

    // timer: the period, the minimum period floor, a larger minimum
    write(PERIOD, 32'd4000);
    expected_gap = 4000;
    start_run(0);
    wait_fires(5, 600);
    expected_gap = 0;
    write(PERIOD, 32'd1000);
    expect_read(PERIOD, 32'd1000, '1, "pending DP_PERIOD while running");
    wait_fires(6, 200);
    expected_gap = 3200;
    wait_fires(9, 400);
    expected_gap = 0;
    write(MINIMUM_PERIOD, 32'd5000);
    expect_read(MINIMUM_PERIOD, 32'd5000, '1, "pending DP_MINIMUM_PERIOD while running");
    wait_fires(10, 200);
    expected_gap = 5000;
    wait_fires(13, 500);
    expected_gap = 0;
    stop_run();
    write(MINIMUM_PERIOD, 32'd3200);

    // encoder: the chosen encoder, either direction, by STEP, with merged triggers
    scenario = "encoder trigger";
    write(ENCODER_TRIGGER, 32'h0001_000A);
    start_run(1);
    wait_cycles(30000);
    encoder_steps(0, 40, 200);
    wait_cycles(3000);
    if (fires != 0)
      miss($sformatf("%0d fires from the encoder not chosen", fires));
    encoder_steps(1, 9, 200);
    wait_cycles(3000);
    if (fires != 0)
      miss("fire before the encoder moved by STEP");
    encoder_steps(1, 1, 200);
    wait_fires(1, 40);
    expect_read(ENCODER_COUNT + 12'd6, 32'd10, '1, "DP_ENCODER_FIRE of encoder 1");
    wait_cycles(12000);
    encoder_steps(1, -10, 200);
    wait_fires(2, 40);
    expect_read(ENCODER_COUNT + 12'd6, 32'd0, '1, "DP_ENCODER_FIRE after moving back");
    read(TRIGGERS_MERGED, value);
    merged_before = int'(value);
    // 35 counts in 7 us: a fire at 10, a trigger at 25 that waits for the minimum period, one merged at 35
    wait_cycles(12000);
    encoder_steps(1, 35, 200);
    wait_fires(4, 120);
    wait_cycles(12000);
    read(TRIGGERS_MERGED, value);
    if (int'(value) - merged_before != 1)
      miss($sformatf("%0d triggers merged while one waited, expected 1", int'(value) - merged_before));
    if (fires != 4)
      miss($sformatf("%0d encoder fires, expected 4", fires));
    stop_run();

    // host: one shot per command, refused while one waits, never faster than the minimum period
    scenario = "host trigger";
    write(SHOT_COMMAND, 32'd1, 3);
    start_run(2);
    wait_cycles(30000);
    if (fires != 0)
      miss("fire without a host command");
    write(SHOT_COMMAND, 32'd1);
    write(SHOT_COMMAND, 32'd1, 3);
    expect_read(STATUS, 32'h2, 32'h2, "SHOT_PENDING");
    wait_fires(1, 20);
    wait_cycles(600);
    for (int k = 0; k < 3; k++) begin
      write(SHOT_COMMAND, 32'd1);
      wait_fires(2 + k, 120);
      wait_cycles(300);
    end
    write(CONTROL, 32'b011, 0);
    write(SHOT_COMMAND, 32'd1, 3);
    stop_run();
    write(CONTROL, 32'b110, 3);
  endtask

  task automatic raw_shots();
    logic [31:0] entries [1024];
    logic [31:0] requested, captured, refused;
    scenario = "raw refusal";
    for (int i = 0; i < 1024; i++)
      entries[i] = '0;
    entries[0] = table_entry(42, 43, 0, 1, 0, 1, 0);
    entries[1] = table_entry(42, 43, 1, 0, 1, 1, 1);
    load_table(entries);
    write(START_ENTRY, 32'd0);
    write(PERIOD, 32'd4000);
    write(RAW_CONTROL, 32'd1);
    raw_hold_cycles = 18000;
    for (int n = 0; n < 512; n++)
      raw_flag[n] = 1'b1;
    raw_expected_requested = 0;
    raw_expected_captured  = 0;
    raw_expected_refused   = 0;
    read(RAW_REQUESTED, requested);
    read(RAW_CAPTURED, captured);
    read(RAW_REFUSED, refused);
    start_run(0);
    wait_fires(8, 900);
    stop_run();
    expect_read(RAW_REQUESTED, requested + 32'(raw_expected_requested), '1, "DP_RAW_REQUESTED");
    expect_read(RAW_CAPTURED, captured + 32'(raw_expected_captured), '1, "DP_RAW_CAPTURED");
    expect_read(RAW_REFUSED, refused + 32'(raw_expected_refused), '1, "DP_RAW_REFUSED");
    if (raw_expected_refused == 0 || raw_expected_captured == 0)
      miss("raw scenario did not both capture and refuse");
    $display("raw: %0d requested, %0d captured, %0d refused", raw_expected_requested, raw_expected_captured,
             raw_expected_refused);
    write(RAW_CONTROL, 32'd0);
    raw_hold_cycles = 1000;
  endtask

  // the shot that a loss declared in the current period belongs to, and its lost address
  task automatic expected_loss(input longint at, output int shot, output int address);
    shot    = fires;
    address = 0;
    if (fires > 0) begin
      automatic longint k = at - fire_period[fires - 1] - INPUT_DELAY;
      if (k - 7 * expected_length - 3 < 2048) begin
        shot    = fires - 1;
        address = k - 7 * expected_length - 3 < 0 ? 0 : int'(k - 7 * expected_length - 3);
      end
    end
  endtask

  task automatic lose_chip(input int n, input longint at, input int down_us, input bit queue_full = 1'b0);
    int shot, address;
    int seen;
    logic [31:0] dropped_before, dropped_after;
    read(EVENTS_DROPPED, dropped_before);
    event_full = queue_full;
    wait_period_start(at);
    if (!monitor_arm[n])
      miss($sformatf("chip %0d monitor not armed when its loss is declared", n));
    expected_loss(at, shot, address);
    if (address == 0 && shot >= decoder_shots)
      expect_lost_start[shot] |= 1 << n;
    chip_lost[n] = 1'b1;
    clock_on[n]  = 1'b0;
    #0.5;
    if (!shot_lost[n])
      miss($sformatf("chip %0d lost level not raised in the period of the loss", n));
    @(posedge clk);
    #1;
    chip_lost[n] = 1'b0;
    wait_cycles(20);
    seen = 0;
    foreach (events[k])
      if (events[k].chip == n && events[k].kind == 1) begin
        seen++;
        if (events[k].shot != shot || events[k].address != address)
          miss($sformatf("chip %0d lost event shot %0d address %0d, expected shot %0d address %0d", n,
                         events[k].shot, events[k].address, shot, address));
      end
    if (seen != (queue_full ? 0 : 1))
      miss($sformatf("%0d lost events for chip %0d", seen, n));
    events.delete();
    event_full = 1'b0;
    read(EVENTS_DROPPED, dropped_after);
    if (dropped_after - dropped_before != (queue_full ? 1 : 0))
      miss($sformatf("DP_EVENTS_DROPPED went from %0d to %0d", dropped_before, dropped_after));
    fork
      begin
        #(down_us * 1000.0);
        clock_on[n]          = 1'b1;
        clock_return_time[n] = $realtime;
        timing_realign[n]    = 1'b1;
      end
    join_none
  endtask

  task automatic chip_losses();
    logic [31:0] entries [1024];
    logic [31:0] value;
    logic [31:0] losses_before [4];
    scenario = "chip loss";
    for (int i = 0; i < 1024; i++)
      entries[i] = '0;
    entries[0] = table_entry(44, 45, 0, 1, 0, 0, 0);
    entries[1] = table_entry(44, 45, 1, 0, 0, 0, 0);
    entries[2] = table_entry(44, 45, 0, 0, 0, 0, 0);
    entries[3] = table_entry(44, 45, 1, 0, 1, 0, 1);
    load_table(entries);
    write(START_ENTRY, 32'd0);
    write(PERIOD, 32'd4000);
    for (int n = 0; n < 512; n++)
      raw_flag[n] = 1'b0;
    for (int n = 0; n < 4; n++)
      read(CHIP_LOSSES + 12'(16 * n), losses_before[n]);
    check_chips = 1'b1;
    start_run(0);
    wait_fires(3, 400);

    // in the record of a shot
    lose_chip(1, fire_period[2] + INPUT_DELAY + 700, 20);
    wait_fires(5, 400);
    // between shots, after the record
    lose_chip(2, fire_period[4] + 2600, 30);
    wait_fires(7, 400);
    // after the next shot is committed, before its fire
    lose_chip(3, fire_period[6] + 4000 - 20, 10);
    wait_fires(9, 400);
    // just after a fire, before record period 0
    lose_chip(0, fire_period[8] + 4, 5);
    wait_chips(4'hF, 1500);

    // a failed bit offset search, then a handover check outside its window
    scenario = "chip loss, failed bring-up";
    align_good[1] = 1'b0;
    lose_chip(1, fire_period[fires - 1] + 1000, 5, 1'b1);
    wait_cycles(120 * 150);
    wait (failed[1]);
    align_good[1] = 1'b1;
    settle_bin[1] = 8;
    wait_cycles(120 * 120);
    settle_bin[1] = 11;
    wait_chips(4'hF, 1500);
    expect_read(CHIP_LOSSES + 12'h13, {15'd0, 1'b1, 4'd0, 4'd4, 4'd11, 4'd11}, '1, "DP_CHIP_PHASE of chip 1");
    read(CHIP_LOSSES + 12'h12, value);
    if (value < 2)
      miss($sformatf("DP_CHIP_FAILURES of chip 1 is %0d after two failed bring-ups", value));
    settle_bin[1] = 2;
    check_chips = 1'b0;
    stop_run();
    for (int n = 0; n < 4; n++)
      expect_read(CHIP_LOSSES + 12'(16 * n), losses_before[n] + (n == 1 ? 2 : 1), '1, "DP_CHIP_LOSSES");
    $display("chip loss: %0d shots, realign worst %0.1f us to ready, %0.1f us to present", fires,
             realign_ready_worst / 1000.0, realign_present_worst / 1000.0);
  endtask

  task automatic running_registers();
    logic [31:0] entries [1024];
    logic [31:0] value;
    scenario = "registers while running";
    check_timing = 1'b0;
    for (int i = 0; i < 1024; i++)
      entries[i] = '0;
    entries[0] = table_entry(46, 47, 0, 1, 0, 0, 0);
    entries[1] = table_entry(46, 47, 1, 0, 1, 0, 1);
    load_table(entries);
    write(PERIOD, 32'd4000);
    start_run(0);
    wait_fires(2, 300);
    // pending values read back at once, refusals while running
    write(CHIP_LENGTH, 32'd5);
    expect_read(CHIP_LENGTH, 32'd5, '1, "pending DP_CHIP_LENGTH");
    write(START_ENTRY, 32'd9);
    expect_read(START_ENTRY, 32'd9, '1, "pending DP_START_ENTRY");
    write(CHIP_ENABLE, 32'hF);
    expect_read(CHIP_ENABLE, 32'hF, '1, "DP_CHIP_ENABLE");
    write(RAW_CONTROL, 32'd0);
    expect_read(RAW_CONTROL, 32'd0, '1, "DP_RAW_CONTROL");
    write(SHOT_TABLE + 12'd5, 32'h1234_5678, 3);
    expect_read(SHOT_TABLE + 12'd5, 32'd0, '1, "shot table entry after a refused write");
    expect_read(SHOT_TABLE + 12'd1, entries[1], '1, "shot table read while running");
    write(CHIP_IMAGE + 12'h23, 32'h7777, 3);
    expect_read(CHIP_IMAGE + 12'h23, 32'(image[2][3]), '1, "image after a refused write");
    write(CONTROL, 32'b101, 0);
    expect_read(CONTROL, 32'b101, '1, "pending trigger source");
    write(CONTROL, 32'b001, 0);
    read(SHOT_COUNTER, value);
    if (value < 2)
      miss($sformatf("DP_SHOT_COUNTER %0d while running", value));
    // a run command while the stop is still under way
    write(CONTROL, 32'b000);
    write(CONTROL, 32'b001, 3);
    expect_read(STATUS, 32'h1, 32'h1, "RUNNING during the stop");
    stop_run();
    // a torn law slot blocks the run command
    law_torn = 1'b1;
    write(CONTROL, 32'b001, 3);
    law_torn = 1'b0;
    write(CHIP_LENGTH, 32'd8);
    write(START_ENTRY, 32'd0);
    write(SHOT_TABLE + 12'd5, 32'h1234_5678);
    expect_read(SHOT_TABLE + 12'd5, 32'h1234_5678, '1, "shot table entry while stopped");
    write(SHOT_TABLE + 12'd5, 32'd0);
    check_timing = 1'b1;
  endtask

  task automatic law_fills();
    scenario = "laws with sd resets";
    fill_sd_cycles = 3000;
    sd_reset_at_fill.push_back(fills_started + 3);
    sd_reset_at_fill.push_back(fills_started + 6);
    sd_reset_at_fill.push_back(fills_started + 9);
  endtask

  longint sweep_release = -1;
  longint sweep_first = -1;

  always @(posedge clk)
    if (sweep_release >= 0 && sweep_first < 0 && (beam_start != '0 || shot_start || fire))
      sweep_first = period_index;

  // DP_LAW_WAITS counts fires that were due but held for their laws. One-shot groups at the minimum period
  // with fills of 15 us keep their rate, and only the first shot after the run command waits. With fills of
  // 90 us every fire waits.
  task automatic law_waits();
    logic [31:0] entries [1024];
    logic [31:0] waits_before, waits_after;
    scenario = "law waits";
    for (int i = 0; i < 1024; i++)
      entries[i] = '0;
    for (int i = 0; i < 8; i++)
      entries[i] = table_entry(48, 49, 0, 1, 1, 0, i == 7);
    load_table(entries);
    write(START_ENTRY, 32'd0);
    write(PERIOD, 32'd3200);

    read(LAW_WAITS, waits_before);
    expected_gap = 3200;
    start_run(0);
    wait_fires(12, 12 * 80 + 300);
    stop_run();
    expected_gap = 0;
    read(LAW_WAITS, waits_after);
    if (waits_after - waits_before != 32'd1)
      miss($sformatf("one-shot groups at the full rate: %0d law waits in %0d shots, expected 1",
                     waits_after - waits_before, fires));
    $display("law waits: %0d in %0d one-shot groups with 15 us fills", waits_after - waits_before, fires);

    fill_sd_cycles = 9000;
    read(LAW_WAITS, waits_before);
    start_run(0);
    wait_fires(6, 6 * 120 + 300);
    stop_run();
    read(LAW_WAITS, waits_after);
    fill_sd_cycles = 1500;
    if (waits_after - waits_before != 32'(fires))
      miss($sformatf("one-shot groups with 90 us fills: %0d law waits in %0d shots, expected one per shot",
                     waits_after - waits_before, fires));
    $display("law waits: %0d in %0d one-shot groups with 90 us fills", waits_after - waits_before, fires);
  endtask

  task automatic dp_reset();
    logic [31:0] entries [1024];
    logic [31:0] value;
    scenario = "dp reset";
    for (int i = 0; i < 1024; i++)
      entries[i] = '0;
    entries[0] = table_entry(48, 49, 0, 1, 0, 0, 0);
    entries[1] = table_entry(48, 49, 1, 0, 1, 0, 1);
    load_table(entries);
    write(PERIOD, 32'd4000);
    start_run(0);
    wait_fires(2, 300);
    wait_cycles(3000);
    @(posedge clk);
    #1;
    rst = 1'b1;
    wait_cycles(30);
    #1;
    rst = 1'b0;
    events.delete();
    for (int n = 0; n < 4; n++) begin
      timing_realign[n]    = 1'b1;
      clock_return_time[n] = $realtime;
    end
    wait_cycles(10);
    reset_values();
    scenario = "dp reset";
    expect_read(SHOT_TABLE + 12'd1, entries[1], '1, "shot table kept through the dp reset");
    expect_read(CHIP_IMAGE + 12'h37, 32'(image[3][7]), '1, "chip image kept through the dp reset");
    wait_chips(4'hF, 400);
    if (events.size() != 4)
      miss($sformatf("%0d events after the dp reset, expected one rejoin per chip", events.size()));
    for (int n = 0; n < 4; n++)
      for (int r = 1; r < 16; r++)
        if (chip_register[n][r] != image[n][r])
          miss($sformatf("chip %0d register %0d holds %04h after the dp reset, image %04h", n, r, chip_register[n][r],
                         image[n][r]));
    // a run after the reset
    load_table(entries);
    write(PERIOD, 32'd4000);
    start_run(0);
    wait_fires(3, 400);
    stop_run();

    // A run commanded at once after a reset commits nothing for 2,112 periods, while the decoders sweep
    // the record
    scenario = "run right after a dp reset";
    @(posedge clk);
    #1;
    rst = 1'b1;
    wait_cycles(30);
    #1;
    rst = 1'b0;
    sweep_release = period_index;
    sweep_first   = -1;
    for (int n = 0; n < 4; n++) begin
      timing_realign[n]    = 1'b1;
      clock_return_time[n] = $realtime;
    end
    wait_cycles(10);
    write(PERIOD, 32'd4000);
    start_run(0);
    wait_fires(1, 300);
    stop_run();
    if (sweep_first < 0 || sweep_first - sweep_release < 2112)
      miss($sformatf("first beam start, decoder start or fire %0d periods after the reset, expected 2112 or more",
                     sweep_first - sweep_release));
    $display("run right after a dp reset: first beam start, decoder start or fire %0d periods after the reset",
             sweep_first - sweep_release);
    sweep_release = -1;
  endtask

  // ---------------------------------------------------------------------------------------------

  // A run stuck on a handshake that never completes fails here instead of running on until it is killed.
  // The whole case list takes about 22 ms of simulated time.
  initial begin
    #60ms;
    $fatal(1, "tb_sequencer: FAILED, still running after 60 ms of simulated time");
  end

  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases))
      $fatal(1, "tb_sequencer: give +cases=<cases.txt from gen_cases.py>");
    if (!$value$plusargs("only=%s", only))
      only = "";
    read_cases(cases);
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < 128; r++)
        chip_register[n][r] = '0;

    repeat (20) @(posedge clk);
    #1;
    rst    = 1'b0;
    sd_rst = 1'b0;
    wait_cycles(10);

    reset_values();
    bring_up();
    if (enabled("spi"))
      spi_access();
    if (enabled("registers"))
      running_registers();
    for (int c = 0; c < case_count; c++)
      if (enabled(case_name[c]) || (only == "sd" && case_name[c] == "laws")) begin
        if (case_name[c] == "laws")
          law_fills();
        run_case(c);
        if (case_name[c] == "laws" && fills_aborted < 2)
          miss($sformatf("only %0d fills were cut by an sd reset", fills_aborted));
        fill_sd_cycles = 1500;
      end
    if (enabled("triggers"))
      triggers();
    if (enabled("raw"))
      raw_shots();
    if (enabled("chips"))
      chip_losses();
    if (enabled("waits"))
      law_waits();
    if (enabled("reset"))
      dp_reset();

    $display("tb_sequencer: register acknowledge within %0d cycles at worst", ack_worst);
    $display("tb_sequencer: %0d mismatches", errors);
    if (errors != 0)
      $fatal(1, "tb_sequencer: FAILED");
    $finish;
  end

endmodule
