// Receive beamformer image. Four chips' LVDS words are captured, handed over to dp on one fixed cycle per
// sample, decoded per channel and recorded, and two beams are formed from the records by the focus
// generators, interpolator slices and beam sums. The beam samples cross into be, where each beam's
// back-end forms its lines and alarms. The SDRAM holds the laws and the raw ring, and the bridge carries
// packets and the register bus to the host.
module bf_top (
  input  logic        ref_clk_a,
  input  logic        ref_clk_b,

  input  logic [3:0]  fe_bclk_p,
  input  logic [31:0] fe_data_p,
  output logic        fe_spi_sclk,
  output logic        fe_spi_mosi,
  input  logic        fe_spi_miso,
  output logic [3:0]  fe_spi_cs_n,
  output logic        fe_reset_n,

  output logic        pulser_trig,
  output logic        pulser_code,
  input  logic        enc0_a,
  input  logic        enc0_b,
  input  logic        enc0_z,
  input  logic        enc1_a,
  input  logic        enc1_b,
  input  logic        enc1_z,
  output logic [3:0]  alarm,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic        sdram_dqm,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [15:0] sdram_dq,

  input  logic        usb_clk,
  inout  wire  [15:0] usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_reset_n,
  output logic [3:0]  led
);
  localparam int CHANNELS = 32;

  // Clocks and resets
  logic       clk_dp, clk_dp90, clk_be, clk_sd, clk_sdram, clk_usb;
  logic       dp_rst, be_rst, sd_rst, usb_rst;
  logic [2:0] dp_phase;
  logic [1:0] be_phase;
  logic       dp_phase_error, be_phase_error;
  logic       lock_a, lock_b, lock_c;
  logic [10:0] reset_status;
  logic       soft_reset_dp, soft_reset_be, soft_reset_sd, soft_reset_usb;
  logic [3:0] cap_clk, cap_hold, cap_rst;

  clocks clock_block (
    .ref_clk_a(ref_clk_a), .ref_clk_b(ref_clk_b), .usb_clk(usb_clk),
    .soft_reset_dp(soft_reset_dp), .soft_reset_be(soft_reset_be), .soft_reset_sd(soft_reset_sd),
    .soft_reset_usb(soft_reset_usb),
    .cap_clk(cap_clk), .cap_hold(cap_hold),
    .clk_dp(clk_dp), .clk_dp90(clk_dp90), .clk_be(clk_be), .clk_sd(clk_sd), .clk_sdram(clk_sdram),
    .clk_usb(clk_usb),
    .dp_rst(dp_rst), .be_rst(be_rst), .sd_rst(sd_rst), .usb_rst(usb_rst), .cap_rst(cap_rst),
    .dp_phase(dp_phase), .be_phase(be_phase), .dp_phase_error(dp_phase_error), .be_phase_error(be_phase_error),
    .lock_a(lock_a), .lock_b(lock_b), .lock_c(lock_c), .usb_reset_n(usb_reset_n), .reset_status(reset_status)
  );

  // dp phase and reset copies
  // No register drives the whole dp domain. The clock block's phase and reset go to one copy per region (the
  // channels of each chip, each focus beam and the control units), and every unit takes its own copy from its
  // region's. Each copy equals dp_phase and follows dp_rst two cycles later in every unit alike.
  localparam int REGION_FOCUS   = 4;
  localparam int REGION_CONTROL = 6;

  logic [6:0][2:0] region_phase;
  logic [6:0]      region_rst;

  for (genvar r = 0; r < 7; r++) begin : g_region
    domain_copy copy (.clk(clk_dp), .phase_in(dp_phase), .rst_in(dp_rst), .phase(region_phase[r]), .rst(region_rst[r]));
  end

  // be likewise: a copy for each beam's back-end, crossings and queues, and one for the register link
  logic [1:0][1:0] beam_be_phase;
  logic [1:0]      beam_be_rst;
  logic            be_link_rst;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]      be_link_phase;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < 2; b++) begin : g_be_copy
    domain_copy #(.PHASES(2)) copy (.clk(clk_be), .phase_in(be_phase), .rst_in(be_rst), .phase(beam_be_phase[b]),
                                    .rst(beam_be_rst[b]));
  end

  domain_copy #(.PHASES(2)) be_link_copy (.clk(clk_be), .phase_in(be_phase), .rst_in(be_rst), .phase(be_link_phase),
                                          .rst(be_link_rst));

  logic [2:0] handover_phase, decoder_phase, sequencer_phase, setup_phase;
  logic       handover_rst, decoder_rst, sequencer_rst, setup_rst, registers_rst, sdram_dp_rst, control_rst;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] registers_phase, sdram_dp_phase, control_phase;
  /* verilator lint_on UNUSEDSIGNAL */

  domain_copy handover_copy  (.clk(clk_dp), .phase_in(region_phase[REGION_CONTROL]), .rst_in(region_rst[REGION_CONTROL]),
                              .phase(handover_phase), .rst(handover_rst));
  domain_copy decoder_copy   (.clk(clk_dp), .phase_in(region_phase[REGION_CONTROL]), .rst_in(region_rst[REGION_CONTROL]),
                              .phase(decoder_phase), .rst(decoder_rst));
  domain_copy sequencer_copy (.clk(clk_dp), .phase_in(region_phase[REGION_CONTROL]), .rst_in(region_rst[REGION_CONTROL]),
                              .phase(sequencer_phase), .rst(sequencer_rst));
  domain_copy setup_copy     (.clk(clk_dp), .phase_in(region_phase[REGION_CONTROL]), .rst_in(region_rst[REGION_CONTROL]),
                              .phase(setup_phase), .rst(setup_rst));
  domain_copy registers_copy (.clk(clk_dp), .phase_in(region_phase[REGION_CONTROL]), .rst_in(region_rst[REGION_CONTROL]),
                              .phase(registers_phase), .rst(registers_rst));
  domain_copy sdram_dp_copy  (.clk(clk_dp), .phase_in(region_phase[REGION_CONTROL]), .rst_in(region_rst[REGION_CONTROL]),
                              .phase(sdram_dp_phase), .rst(sdram_dp_rst));
  domain_copy control_copy   (.clk(clk_dp), .phase_in(region_phase[REGION_CONTROL]), .rst_in(region_rst[REGION_CONTROL]),
                              .phase(control_phase), .rst(control_rst));

  // Capture
  logic [3:0][95:0] cap_word;
  logic [3:0]       cap_toggle;
  logic [3:0]       eclk_stop, divider_reset, capture_ready, capture_hold;
  logic [3:0]       align_request, align_done, align_ok, clock_ok, bit_toggle;
  logic [3:0][3:0]  align_offset;

  for (genvar n = 0; n < 4; n++) begin : g_chip
    cap_chip #(.CLOCKING(n == 3 ? "PLL" : n == 1 ? "BRIDGE" : "DIVIDER")) capture (
      .bclk_p(fe_bclk_p[n]), .data_p(fe_data_p[8*n +: 8]),
      .eclk_stop(eclk_stop[n]), .divider_reset(divider_reset[n]), .cap_rst(cap_rst[n]), .cap_clk(cap_clk[n]),
      .clock_ok(clock_ok[n]), .bit_toggle(bit_toggle[n]),
      .word(cap_word[n]), .word_toggle(cap_toggle[n]),
      .align_request(align_request[n]), .align_done(align_done[n]), .align_ok(align_ok[n]),
      .align_offset(align_offset[n])
    );
  end

  // Handover
  logic [3:0]          chip_reset_request, monitor_arm, phase_steady, window_ok;
  logic [4*96-1:0]     handover_sample;
  logic [3:0]          toggle_seen, chip_ok, chip_lost;
  logic [3:0][3:0]     live_bin, settled_bin, check_bin;
  logic [3:0]          clock_lost, capture_hold_soft;

  // chip 3's PLL losing lock holds its capture in reset until it locks again. The loss itself is declared
  // earlier by the handover's watch of chip 3's bit clock, since LOCK falls only well after the clock stops.
  sync_bit #(.WIDTH(4), .RESET_VALUE(4'hF)) clock_lost_sync (.clk(clk_dp), .rst(control_rst), .d(~clock_ok), .q(clock_lost));
  logic [3:0] capture_hold_soft_dp;
  sync_bit #(.WIDTH(4)) capture_hold_soft_sync (.clk(clk_dp), .rst(control_rst), .d(capture_hold_soft), .q(capture_hold_soft_dp));
  assign capture_hold = chip_reset_request | clock_lost | capture_hold_soft_dp;

  cap_handover #(.CLOCK_WATCH(4'b1000)) handover (
    .clk(clk_dp), .rst(handover_rst), .clk_dp90(clk_dp90), .phase(handover_phase),
    .cap_word(cap_word), .cap_toggle(cap_toggle), .cap_rst(cap_rst), .bit_toggle(bit_toggle),
    .capture_hold(capture_hold), .eclk_stop(eclk_stop), .divider_reset(divider_reset), .cap_hold(cap_hold),
    .capture_ready(capture_ready),
    .monitor_arm(monitor_arm), .steady(phase_steady), .window_ok(window_ok),
    .sample(handover_sample), .toggle_seen(toggle_seen), .chip_ok(chip_ok), .chip_lost(chip_lost),
    .live_bin(live_bin), .settled_bin(settled_bin), .check_bin(check_bin)
  );

  // Shot control
  logic        shot_start, shot_code, shot_parity, raw_freeze, raw_busy;
  logic [4:0]  shot_chip_length;
  logic [3:0]  shot_present, shot_lost, present, chip_ready;
  logic [31:0] raw_shot;

  // The sequencer marks a shot's first input sample with a pulse in phase 0 of the period in which that
  // sample leaves the handover (fire + 11). The decoder takes the pulse itself, and the raw banks take it
  // with the sample at the end of phase 2, carried two cycles: through a register per chip here and one
  // in each bank, so that no single register drives all 32 banks across the die.
  logic [3:0] channel_shot_start, channel_raw_shot;

  for (genvar chip = 0; chip < 4; chip++) begin : g_start
    (* keep *)
    always_ff @(posedge clk_dp) begin
      channel_shot_start[chip] <= shot_start && !control_rst;
      channel_raw_shot[chip]   <= raw_freeze && !control_rst;
    end
  end

  // Decoders, records and raw banks
  logic [CHANNELS-1:0]        rec_we;
  logic [CHANNELS-1:0][10:0]  rec_addr;
  logic [CHANNELS-1:0][17:0]  rec_wdata;
  logic [CHANNELS-1:0][11:0]  lost_address;
  logic [CHANNELS-1:0]        raw_frozen, raw_pending;
  logic                       raw_thaw;
  logic [10:0]                raw_raddr;
  logic [CHANNELS-1:0][11:0]  raw_rdata;

  logic [3:0][11:0]           chip_lost_address;

  golay_decoder decoder (
    .clk(clk_dp), .rst(decoder_rst), .phase(decoder_phase),
    .x(handover_sample), .shot_start(shot_start), .code(shot_code), .chip_length(shot_chip_length),
    .present(shot_present), .shot_parity(shot_parity), .lost(shot_lost),
    .rec_we(rec_we), .rec_addr(rec_addr), .rec_wdata(rec_wdata), .lost_address(chip_lost_address)
  );

  // The DMA's read address and the thaw reach each chip's raw banks through registers of the chip's own.
  // The banks then thaw a cycle later, which the drain handshake waits for.
  logic [3:0][10:0] raw_raddr_chip;
  logic [3:0]       raw_thaw_chip;

  for (genvar chip = 0; chip < 4; chip++) begin : g_thaw
    (* keep *)
    always_ff @(posedge clk_dp)
      raw_thaw_chip[chip] <= raw_thaw && !control_rst;
  end

  // Named per chip, so that the floorplan can place each chip's copy among that chip's raw banks
  for (genvar chip = 0; chip < 4; chip++) begin : g_raw_address
    logic [10:0] address_copy;

    (* keep *)
    always_ff @(posedge clk_sd)
      address_copy <= raw_raddr;

    assign raw_raddr_chip[chip] = address_copy;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign lost_address[c] = chip_lost_address[c/8];

    logic [2:0] bank_phase;
    logic       bank_rst;

    domain_copy bank_copy (.clk(clk_dp), .phase_in(region_phase[c/8]), .rst_in(region_rst[c/8]),
                           .phase(bank_phase), .rst(bank_rst));

    raw_bank raw (
      .clk(clk_dp), .rst(bank_rst), .phase(bank_phase),
      .x(handover_sample[12*c +: 12]), .shot_start(channel_shot_start[c/8]), .raw_shot(channel_raw_shot[c/8]),
      .thaw(raw_thaw_chip[c/8]),
      .frozen(raw_frozen[c]), .raw_pending(raw_pending[c]),
      .sd_clk(clk_sd), .raw_raddr(raw_raddr_chip[c/8]), .raw_rdata(raw_rdata[c])
    );
  end

  // The frozen flags come in through a register per chip and one for all, so that no logic gathers 32 flags
  // from across the die. The sequencer and the drain take them two cycles late, which neither minds: a bank
  // freezes only after its shot's last sample, long before the next raw shot is decided, and the drain waits
  // for the flag to fall after a thaw.
  logic [3:0] raw_frozen_chip;

  for (genvar chip = 0; chip < 4; chip++) begin : g_frozen
    (* keep *)
    always_ff @(posedge clk_dp)
      raw_frozen_chip[chip] <= |raw_frozen[8*chip +: 8];
  end

  always_ff @(posedge clk_dp)
    raw_busy <= |raw_frozen_chip;

  // Focus generators
  logic [1:0]         lb_we;
  logic [1:0][9:0]    lb_addr;
  logic [1:0][35:0]   lb_wdata;
  logic [1:0]         beam_load, beam_read_half, beam_loaded, beam_start, beam_clamped;
  logic [1:0][7:0]    beam_start_copy;
  logic [1:0][3:0]    beam_load_copy;
  logic [1:0][3:0]    beam_present;
  logic [1:0][9:0]    beam_lead;
  logic [1:0]         focus_valid, focus_late;
  logic [1:0][10:0]   focus_sample;
  logic [1:0][3:0]    focus_group_valid;
  logic [1:0][3:0][10:0] focus_group_sample;
  logic [1:0][319:0]  focus_index;
  logic [1:0][127:0]  focus_phase;
  logic [1:0][511:0]  focus_weight;
  logic [1:0][31:0]   focus_active;

  for (genvar b = 0; b < 2; b++) begin : g_focus
    logic [2:0] focus_phase_copy;
    logic       focus_rst;

    domain_copy focus_copy (.clk(clk_dp), .phase_in(region_phase[REGION_FOCUS + b]), .rst_in(region_rst[REGION_FOCUS + b]),
                            .phase(focus_phase_copy), .rst(focus_rst));

    focus_beam focus (
      .clk(clk_dp), .rst(focus_rst), .phase(focus_phase_copy),
      .sd_clk(clk_sd), .sd_rst(sd_rst), .lb_we(lb_we[b]), .lb_addr(lb_addr[b]), .lb_wdata(lb_wdata[b]),
      .read_half(beam_read_half[b]), .load(beam_load[b]), .loaded(beam_loaded[b]), .start(beam_start[b]),
      .group_start(beam_start_copy[b][3:0]), .group_load(beam_load_copy[b]),
      .present_mask(beam_present[b]), .lead(beam_lead[b]),
      .out_valid(focus_valid[b]), .out_sample(focus_sample[b]),
      .group_valid(focus_group_valid[b]), .group_sample(focus_group_sample[b]), .out_index(focus_index[b]),
      .out_phase(focus_phase[b]), .out_weight(focus_weight[b]), .out_active(focus_active[b]), .out_late(focus_late[b]),
      .clamped(beam_clamped[b])
    );
  end

  // Interpolator slices and beam sums
  logic [CHANNELS-1:0][1:0]       apod_valid, slice_early;
  logic [CHANNELS-1:0][1:0][17:0] apod;
  logic [1:0][31:0][17:0]         sum_in;
  logic [1:0]                     sum_in_valid, sum_valid;
  logic [1:0][22:0]               beam_sum_value;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_slice
    logic [1:0][9:0]  index;
    logic [1:0][3:0]  delay_phase;
    logic [1:0][15:0] weight;
    logic [1:0]       active;
    logic [1:0]       valid;
    logic [1:0][10:0] sample;

    for (genvar b = 0; b < 2; b++) begin : g_beam
      assign valid[b]       = focus_group_valid[b][c/8];
      assign sample[b]      = focus_group_sample[b][c/8];
      assign index[b]       = focus_index[b][10*c +: 10];
      assign delay_phase[b] = focus_phase[b][4*c +: 4];
      assign weight[b]      = focus_weight[b][16*c +: 16];
      assign active[b]      = focus_active[b][c];
      assign sum_in[b][c]   = apod[c][b];
    end

    logic [2:0] slice_phase;
    logic       slice_rst;

    domain_copy slice_copy (.clk(clk_dp), .phase_in(region_phase[c/8]), .rst_in(region_rst[c/8]),
                            .phase(slice_phase), .rst(slice_rst));

    interp_slice slice (
      .clk(clk_dp), .rst(slice_rst), .phase(slice_phase),
      .rec_we(rec_we[c]), .rec_addr(rec_addr[c]), .rec_wdata(rec_wdata[c]), .shot_parity(shot_parity),
      .beam_valid(valid), .beam_sample(sample), .beam_index(index), .beam_phase(delay_phase),
      .beam_weight(weight), .beam_active(active), .line_clear({beam_start_copy[1][4 + c/8], beam_start_copy[0][4 + c/8]}),
      .apod_valid(apod_valid[c]), .apod(apod[c]), .early(slice_early[c])
    );
  end

  assign sum_in_valid = apod_valid[0];

  beam_sum sums (
    .clk(clk_dp), .rst(control_rst), .in_valid(sum_in_valid), .apod(sum_in),
    .sum_valid(sum_valid), .sum(beam_sum_value)
  );

  // One strobe per sample period in the middle of each held value: the focus outputs and the sums are
  // levels held for whole periods while their valid is high, so we count periods from the rising edge
  // instead of tying the strobe to a phase of either unit's pipeline.
  logic [1:0] focus_strobe, sum_strobe;

  for (genvar b = 0; b < 2; b++) begin : g_strobe
    logic [1:0] focus_count, sum_count;
    logic       focus_before, sum_before;

    always_ff @(posedge clk_dp) begin
      focus_before <= focus_valid[b] && !control_rst;
      sum_before   <= sum_valid[b] && !control_rst;
      focus_count  <= (!focus_before || focus_count == 2'd2) ? 2'd0 : focus_count + 2'd1;
      sum_count    <= (!sum_before || sum_count == 2'd2) ? 2'd0 : sum_count + 2'd1;
    end

    assign focus_strobe[b] = focus_valid[b] && focus_before && focus_count == 2'd0;
    assign sum_strobe[b]   = sum_valid[b] && sum_before && sum_count == 2'd0;
  end

  // Late flags ride alongside the slices and sums in order, one per sample
  logic [1:0] sum_late;

  for (genvar b = 0; b < 2; b++) begin : g_late
    logic [15:0] late_ring;
    logic [3:0]  late_write, late_read;
    logic        late_strobe, late_value, late_clear;

    // The focus strobe and flag are registered first, since the focus beam and the sums sit apart. The ring
    // is read many samples after it is written, so the extra cycle costs nothing.
    always_ff @(posedge clk_dp) begin
      late_strobe <= focus_strobe[b];
      late_value  <= focus_late[b];
      late_clear  <= beam_start[b] && !focus_valid[b];
    end

    // The ring itself needs no reset, since the pointers start it afresh
    always_ff @(posedge clk_dp)
      if (late_strobe)
        late_ring[late_write] <= late_value;

    always_ff @(posedge clk_dp) begin
      if (control_rst || late_clear) begin
        late_write <= '0;
        late_read  <= '0;
      end else begin
        if (late_strobe)
          late_write <= late_write + 4'd1;
        if (sum_strobe[b])
          late_read <= late_read + 4'd1;
      end
    end

    assign sum_late[b] = late_ring[late_read];
  end

  // Beam samples and shot descriptors into be
  logic [1:0]         desc_we, desc_full, tail_we, tail_full;
  logic [1:0][127:0]  desc_data;
  logic [1:0][96:0]   tail_data;
  logic               dp_rst_in_be;

  sync_reset dp_reset_in_be (.clk(clk_be), .rst_in(control_rst), .rst_out(dp_rst_in_be));

  logic [1:0]         be_desc_valid, be_desc_ready, be_smp_valid, be_smp_ready, be_smp_late, be_smp_early;
  logic [1:0]         be_desc_empty, be_smp_empty, be_tail_valid, be_tail_ready, be_tail_empty;
  logic [1:0][96:0]   be_tail;
  logic [1:0][127:0]  be_desc;
  logic [1:0][22:0]   be_smp_data;

  for (genvar b = 0; b < 2; b++) begin : g_crossing
    logic        early_any;
    logic [24:0] sample_word;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]  sample_count;
    logic [2:0]  desc_count;
    /* verilator lint_on UNUSEDSIGNAL */
    // The back-end takes a sample every sample period, so the FIFO never fills; a full FIFO would drop
    // the sample, which the back-end then sees as a short shot.
    /* verilator lint_off UNUSEDSIGNAL */
    logic        sample_full;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
      early_any = 1'b0;
      for (int c = 0; c < CHANNELS; c++) early_any |= slice_early[c][b];
    end

    async_fifo #(.WIDTH(25), .DEPTH_LOG2(4)) samples (
      .wclk(clk_dp), .wrst(control_rst), .wen(sum_strobe[b]), .wdata({early_any, sum_late[b], beam_sum_value[b]}),
      .wfull(sample_full), .wcount(sample_count),
      .rclk(clk_be), .rrst(beam_be_rst[b]), .ren(be_smp_ready[b]), .rdata(sample_word), .rempty(be_smp_empty[b])
    );

    assign be_smp_valid[b] = !be_smp_empty[b];
    assign be_smp_data[b]  = sample_word[22:0];
    assign be_smp_late[b]  = sample_word[23];
    assign be_smp_early[b] = sample_word[24];

    // The sequencer's descriptor and tail words reach their FIFOs through a register hop, since the sequencer
    // sits under the top pins. The sequencer writes at most one of each per shot and beam, so it judges the
    // full flags long after the hop has passed its last word on.
    logic         desc_we_hop, tail_we_hop;
    logic [127:0] desc_data_hop;
    logic [96:0]  tail_data_hop;

    always_ff @(posedge clk_dp) begin
      desc_we_hop   <= desc_we[b] && !control_rst;
      desc_data_hop <= desc_data[b];
      tail_we_hop   <= tail_we[b] && !control_rst;
      tail_data_hop <= tail_data[b];
    end

    async_fifo #(.WIDTH(128), .DEPTH_LOG2(2)) descriptors (
      .wclk(clk_dp), .wrst(control_rst), .wen(desc_we_hop), .wdata(desc_data_hop), .wfull(desc_full[b]),
      .wcount(desc_count),
      .rclk(clk_be), .rrst(beam_be_rst[b]), .ren(be_desc_ready[b]), .rdata(be_desc[b]), .rempty(be_desc_empty[b])
    );

    assign be_desc_valid[b] = !be_desc_empty[b];

    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0] tail_count;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(.WIDTH(97), .DEPTH_LOG2(2)) tails (
      .wclk(clk_dp), .wrst(control_rst), .wen(tail_we_hop), .wdata(tail_data_hop), .wfull(tail_full[b]),
      .wcount(tail_count),
      .rclk(clk_be), .rrst(beam_be_rst[b]), .ren(be_tail_ready[b]), .rdata(be_tail[b]), .rempty(be_tail_empty[b])
    );

    assign be_tail_valid[b] = !be_tail_empty[b];
  end

  // Back-ends, line queues and alarm queues
  logic [1:0]        be_reg_req, be_reg_we, be_reg_ack, be_reg_err;
  logic [1:0][11:0]  be_reg_addr;
  logic [1:0][31:0]  be_reg_wdata, be_reg_rdata;
  logic [1:0]        line_rd_en, line_rd_empty, alarm_rd_en, alarm_rd_empty;
  logic [1:0][15:0]  line_rd_data, alarm_rd_data;
  logic [1:0][14:0]  line_rd_count;
  logic [1:0][8:0]   alarm_rd_count;
  logic [1:0][1:0]   alarm_pins;

  for (genvar b = 0; b < 2; b++) begin : g_backend
    logic        line_we, line_commit, alarm_we, alarm_commit;
    logic [11:0] line_waddr, line_length;
    logic [15:0] line_wdata, line_free, alarm_wdata;
    logic [3:0]  alarm_waddr, alarm_length;
    logic [7:0]  alarm_free;

    backend #(.BEAM(b)) back_end (
      .clk(clk_be), .rst(beam_be_rst[b]), .phase(beam_be_phase[b]), .source_rst(dp_rst_in_be),
      .desc_valid(be_desc_valid[b]), .desc_ready(be_desc_ready[b]), .desc(be_desc[b]),
      .tail_valid(be_tail_valid[b]), .tail_ready(be_tail_ready[b]), .tail(be_tail[b]),
      .smp_valid(be_smp_valid[b]), .smp_ready(be_smp_ready[b]), .smp_data(be_smp_data[b]),
      .smp_late(be_smp_late[b]), .smp_early(be_smp_early[b]),
      .reg_req(be_reg_req[b]), .reg_we(be_reg_we[b]), .reg_addr(be_reg_addr[b]), .reg_wdata(be_reg_wdata[b]),
      .reg_ack(be_reg_ack[b]), .reg_rdata(be_reg_rdata[b]), .reg_err(be_reg_err[b]),
      .line_we(line_we), .line_waddr(line_waddr), .line_wdata(line_wdata), .line_commit(line_commit),
      .line_length(line_length), .line_free(line_free),
      .alarm_pin(alarm_pins[b]), .alarm_we(alarm_we), .alarm_waddr(alarm_waddr), .alarm_wdata(alarm_wdata),
      .alarm_commit(alarm_commit), .alarm_length(alarm_length), .alarm_free(alarm_free)
    );

    // The queues sit with the back-ends on the bottom RAM row and the transmitter under the top pins, so each
    // queue's read port reaches the host link through a queue link of plain register hops
    logic        line_src_en, line_src_empty, line_src_reset, alarm_src_en, alarm_src_empty, alarm_src_reset;
    logic [15:0] line_src_data, alarm_src_data;

    line_fifo #(.DEPTH_LOG2(14)) line_queue (
      .wclk(clk_be), .wrst(beam_be_rst[b]), .wr_en(line_we), .wr_offset(line_waddr), .wr_data(line_wdata),
      .wr_commit(line_commit), .wr_length(line_length), .wr_free(line_free),
      .rclk(clk_usb), .rrst(usb_rst), .rd_en(line_src_en), .rd_data(line_src_data),
      .rd_empty(line_src_empty), .rd_count(line_rd_count[b]), .rd_reset(line_src_reset)
    );

    queue_link #(.COUNT_WIDTH(15)) line_link (
      .clk(clk_usb), .rst(usb_rst),
      .src_rd_en(line_src_en), .src_rd_data(line_src_data), .src_rd_empty(line_src_empty),
      .src_rd_count(line_rd_count[b]), .src_reset(line_src_reset),
      .rd_en(line_rd_en[b]), .rd_data(line_rd_data[b]), .rd_empty(line_rd_empty[b])
    );

    line_fifo #(.DEPTH_LOG2(8), .CAPACITY(176), .OFFSET_WIDTH(4), .FREE_WIDTH(8)) alarm_queue (
      .wclk(clk_be), .wrst(beam_be_rst[b]), .wr_en(alarm_we), .wr_offset(alarm_waddr), .wr_data(alarm_wdata),
      .wr_commit(alarm_commit), .wr_length(alarm_length), .wr_free(alarm_free),
      .rclk(clk_usb), .rrst(usb_rst), .rd_en(alarm_src_en), .rd_data(alarm_src_data),
      .rd_empty(alarm_src_empty), .rd_count(alarm_rd_count[b]), .rd_reset(alarm_src_reset)
    );

    queue_link #(.COUNT_WIDTH(9)) alarm_link (
      .clk(clk_usb), .rst(usb_rst),
      .src_rd_en(alarm_src_en), .src_rd_data(alarm_src_data), .src_rd_empty(alarm_src_empty),
      .src_rd_count(alarm_rd_count[b]), .src_reset(alarm_src_reset),
      .rd_en(alarm_rd_en[b]), .rd_data(alarm_rd_data[b]), .rd_empty(alarm_rd_empty[b])
    );
  end

  assign alarm = {alarm_pins[1], alarm_pins[0]};

  // Encoders
  logic              fire;
  logic [1:0]        encoder_preset;
  logic [31:0]       encoder_preset_value;
  logic [1:0][31:0]  encoder_count, encoder_index, encoder_fire, encoder_errors;
  logic [1:0][2:0]   encoder_pins;

  assign encoder_pins = {{enc1_z, enc1_b, enc1_a}, {enc0_z, enc0_b, enc0_a}};

  for (genvar e = 0; e < 2; e++) begin : g_encoder
    encoder quadrature (
      .clk(clk_dp), .rst(control_rst), .a(encoder_pins[e][0]), .b(encoder_pins[e][1]), .z(encoder_pins[e][2]),
      .fire(fire), .preset(encoder_preset[e]), .preset_value(encoder_preset_value),
      .count(encoder_count[e]), .count_index(encoder_index[e]), .count_fire(encoder_fire[e]),
      .errors(encoder_errors[e])
    );
  end

  // Sequencer, chip setup and the dp registers
  logic             dp_reg_req, dp_reg_we, dp_reg_ack, dp_reg_err, dp_reg_kept;
  logic [11:0]      dp_reg_addr;
  logic [31:0]      dp_reg_wdata, dp_reg_rdata;
  logic             run, raw_enable, shot_command, encoder_select;
  logic [1:0]       trigger_source;
  logic [23:0]      period, minimum_period;
  logic [15:0]      encoder_step;
  logic [9:0]       start_entry;
  logic [4:0]       chip_length;
  logic [3:0]       chip_enable;
  logic             running, shot_pending, law_wait, law_torn;
  logic [31:0]      shot_counter;
  logic             count_merged, count_law_wait, count_event_dropped;
  logic             count_raw_requested, count_raw_captured, count_raw_refused;
  logic             table_we;
  logic [9:0]       table_addr;
  logic [31:0]      table_wdata, table_rdata;
  logic [1:0]       fill_request, filled;
  logic [1:0][25:0] fill_laws;
  logic             lead_we;
  logic [5:0]       lead_addr;
  logic [9:0]       lead_wdata;
  logic             event_we, event_full;
  logic [47:0]      event_data;

  sequencer #(.INPUT_DELAY(11), .DECODE_DELAY(4)) shot_sequencer (
    .clk(clk_dp), .rst(sequencer_rst), .phase(sequencer_phase), .sd_clk(clk_sd), .sd_rst(sd_rst),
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
    .desc_we(desc_we), .desc_data(desc_data), .desc_full(desc_full),
    .tail_we(tail_we), .tail_data(tail_data), .tail_full(tail_full),
    .event_we(event_we), .event_data(event_data), .event_full(event_full)
  );

  logic             image_we, spi_read, spi_read_busy, spi_read_done;
  logic [5:0]       image_addr, spi_read_addr;
  logic [15:0]      image_wdata, image_rdata, spi_read_data;
  logic [3:0]       realigning, waiting, failed, handover_ok, count_loss, count_realign, count_failure;
  logic [3:0][3:0]  setup_settled_bin, offset_found, unused_bit_offset;

  chip_setup setup (
    .clk(clk_dp), .rst(setup_rst), .phase(setup_phase),
    .image_we(image_we), .image_addr(image_addr), .image_wdata(image_wdata), .image_rdata(image_rdata),
    .chip_enable(chip_enable), .spi_read(spi_read), .spi_read_addr(spi_read_addr),
    .spi_read_busy(spi_read_busy), .spi_read_done(spi_read_done), .spi_read_data(spi_read_data),
    .realigning(realigning), .waiting(waiting), .failed(failed), .handover_ok(handover_ok),
    .settled_bin(setup_settled_bin), .offset_found(offset_found),
    .count_loss(count_loss), .count_realign(count_realign), .count_failure(count_failure),
    .present(present), .chip_ready(chip_ready),
    .fe_spi_sclk(fe_spi_sclk), .fe_spi_mosi(fe_spi_mosi), .fe_spi_cs_n(fe_spi_cs_n), .fe_spi_miso(fe_spi_miso),
    .fe_reset_n(fe_reset_n),
    .cap_rst(chip_reset_request), .bit_offset(unused_bit_offset),
    .align_request(align_request), .align_done(align_done), .align_ok(align_ok), .align_offset(align_offset),
    .toggle_ok(toggle_seen), .chip_lost(chip_lost), .monitor_arm(monitor_arm),
    .phase_steady(phase_steady), .phase_settled(settled_bin)
  );

  dp_regs dp_registers (
    .clk(clk_dp), .rst(registers_rst),
    .d_req(dp_reg_req), .d_we(dp_reg_we), .d_addr(dp_reg_addr), .d_wdata(dp_reg_wdata),
    .d_ack(dp_reg_ack), .d_rdata(dp_reg_rdata), .d_err(dp_reg_err),
    .run(run), .trigger_source(trigger_source), .period(period), .minimum_period(minimum_period),
    .encoder_step(encoder_step), .encoder_select(encoder_select), .start_entry(start_entry),
    .chip_length(chip_length), .raw_enable(raw_enable), .chip_enable(chip_enable), .shot_command(shot_command),
    .running(running), .shot_pending(shot_pending), .law_wait(law_wait), .law_torn(law_torn),
    .raw_frozen(raw_busy), .shot_counter(shot_counter), .present(present),
    .count_merged(count_merged), .count_law_wait(count_law_wait), .count_event_dropped(count_event_dropped),
    .count_raw_requested(count_raw_requested), .count_raw_captured(count_raw_captured),
    .count_raw_refused(count_raw_refused),
    .table_we(table_we), .table_addr(table_addr), .table_wdata(table_wdata), .table_rdata(table_rdata),
    .encoder_preset(encoder_preset), .encoder_preset_value(encoder_preset_value),
    .encoder_count(encoder_count), .encoder_index(encoder_index), .encoder_fire(encoder_fire),
    .encoder_errors(encoder_errors),
    .image_we(image_we), .image_addr(image_addr), .image_wdata(image_wdata), .image_rdata(image_rdata),
    .kept_write(dp_reg_kept), .spi_read(spi_read), .spi_read_addr(spi_read_addr), .spi_read_busy(spi_read_busy),
    .spi_read_done(spi_read_done), .spi_read_data(spi_read_data),
    .realigning(realigning), .waiting(waiting), .failed(failed), .handover_ok(handover_ok),
    .settled_bin(settled_bin), .offset_found(offset_found), .phase_bin(live_bin),
    .count_loss(count_loss), .count_realign(count_realign), .count_failure(count_failure)
  );

  // SDRAM, DMA and sd registers
  logic              sd_reg_req, sd_reg_we, sd_reg_ack, sd_reg_err;
  logic [11:0]       sd_reg_addr;
  logic [31:0]       sd_reg_wdata, sd_reg_rdata;
  logic              upload_rd_en, upload_rd_empty, upload_done, upload_abort;
  logic [16:0]       upload_rd_data;
  logic              packet_ready, packet_start, packet_ren;
  logic [31:0]       packet_shot;
  logic [4:0]        packet_channel;
  logic [6:0]        packet_slot;
  logic [15:0]       packet_data;
  logic [1:0]        lb_we_both;
  logic [9:0]        lb_addr_both;
  logic [35:0]       lb_wdata_both;

  sd_block sdram_side (
    .clk(clk_sd), .rst(sd_rst), .clk_shift(clk_sdram), .dp_clk(clk_dp), .dp_rst(sdram_dp_rst),
    .usb_clk(clk_usb), .usb_rst(usb_rst),
    .fill_request(fill_request), .fill_laws(fill_laws), .filled(filled),
    .lead_we(lead_we), .lead_addr(lead_addr), .lead_wdata(lead_wdata),
    .raw_freeze(raw_freeze), .raw_shot(raw_shot),
    .lb_we(lb_we_both), .lb_addr(lb_addr_both), .lb_wdata(lb_wdata_both),
    .raw_frozen(raw_busy), .raw_thaw(raw_thaw), .raw_raddr(raw_raddr), .raw_rdata(raw_rdata),
    .upload_rd_en(upload_rd_en), .upload_rd_data(upload_rd_data), .upload_rd_empty(upload_rd_empty),
    .upload_done(upload_done), .upload_abort(upload_abort),
    .packet_ready(packet_ready), .packet_shot(packet_shot), .packet_channel(packet_channel),
    .packet_slot(packet_slot), .packet_start(packet_start), .packet_ren(packet_ren), .packet_data(packet_data),
    .d_req(sd_reg_req), .d_we(sd_reg_we), .d_addr(sd_reg_addr), .d_wdata(sd_reg_wdata),
    .d_ack(sd_reg_ack), .d_rdata(sd_reg_rdata), .d_err(sd_reg_err),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n), .sdram_dqm(sdram_dqm), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dq(sdram_dq)
  );

  for (genvar b = 0; b < 2; b++) begin : g_law_write
    assign lb_we[b]    = lb_we_both[b];
    assign lb_addr[b]  = lb_addr_both;
    assign lb_wdata[b] = lb_wdata_both;
  end

  // Bridge, packet layer and register bus
  logic        raw_rd_en, raw_rd_empty, event_rd_en, event_rd_empty;
  logic [15:0] raw_rd_data;
  logic [47:0] event_rd_data;
  logic [3:0]  event_count;
  logic        law_torn_usb;

  async_fifo #(.WIDTH(48), .DEPTH_LOG2(3)) chip_events (
    .wclk(clk_dp), .wrst(control_rst), .wen(event_we), .wdata(event_data), .wfull(event_full), .wcount(event_count),
    .rclk(clk_usb), .rrst(usb_rst), .ren(event_rd_en), .rdata(event_rd_data), .rempty(event_rd_empty)
  );

  raw_packet raw_framing (
    .clk(clk_usb), .rst(usb_rst),
    .packet_ready(packet_ready), .packet_shot(packet_shot), .packet_channel(packet_channel),
    .packet_slot(packet_slot), .packet_start(packet_start), .packet_ren(packet_ren), .packet_data(packet_data),
    .rd_en(raw_rd_en), .rd_data(raw_rd_data), .rd_empty(raw_rd_empty)
  );

  host_link host (
    .clk(clk_usb), .rst(usb_rst),
    .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .reset_status(reset_status), .soft_reset_dp(soft_reset_dp), .soft_reset_be(soft_reset_be),
    .soft_reset_sd(soft_reset_sd), .soft_reset_usb(soft_reset_usb), .capture_hold(capture_hold_soft),
    .law_torn(law_torn_usb),
    .dp_clk(clk_dp), .dp_rst(registers_rst), .dp_req(dp_reg_req), .dp_we(dp_reg_we), .dp_addr(dp_reg_addr),
    .dp_wdata(dp_reg_wdata), .dp_ack(dp_reg_ack), .dp_rdata(dp_reg_rdata), .dp_err(dp_reg_err),
    .dp_kept(dp_reg_kept), .be_clk(clk_be), .be_rst(be_link_rst), .be_req(be_reg_req), .be_we(be_reg_we),
    .be_addr(be_reg_addr),
    .be_wdata(be_reg_wdata), .be_ack(be_reg_ack), .be_rdata(be_reg_rdata), .be_err(be_reg_err),
    .sd_clk(clk_sd), .sd_rst(sd_rst), .sd_req(sd_reg_req), .sd_we(sd_reg_we), .sd_addr(sd_reg_addr),
    .sd_wdata(sd_reg_wdata), .sd_ack(sd_reg_ack), .sd_rdata(sd_reg_rdata), .sd_err(sd_reg_err),
    .upload_rd_en(upload_rd_en), .upload_rd_data(upload_rd_data), .upload_rd_empty(upload_rd_empty),
    .upload_done(upload_done), .upload_abort(upload_abort),
    .line_rd_en(line_rd_en), .line_rd_data(line_rd_data), .line_rd_empty(line_rd_empty),
    .alarm_rd_en(alarm_rd_en), .alarm_rd_data(alarm_rd_data), .alarm_rd_empty(alarm_rd_empty),
    .event_rd_en(event_rd_en), .event_rd_data(event_rd_data), .event_rd_empty(event_rd_empty),
    .raw_rd_en(raw_rd_en), .raw_rd_data(raw_rd_data), .raw_rd_empty(raw_rd_empty)
  );

  sync_bit law_torn_sync (.clk(clk_dp), .rst(control_rst), .d(law_torn_usb), .q(law_torn));

  // Status LEDs: usb heartbeat, running, all enabled chips present, any alarm stretched to 50 ms
  logic [23:0] heartbeat;
  logic [21:0] alarm_stretch;
  logic        running_usb, chips_usb;

  always_ff @(posedge clk_usb) begin
    if (usb_rst) heartbeat <= '0;
    else         heartbeat <= heartbeat + 24'd1;
  end

  always_ff @(posedge clk_be) begin
    if (be_rst)                    alarm_stretch <= '0;
    else if (|alarm)               alarm_stretch <= 22'd4000000;
    else if (alarm_stretch != '0)  alarm_stretch <= alarm_stretch - 22'd1;
  end

  sync_bit #(.WIDTH(2)) led_sync (
    .clk(clk_usb), .rst(usb_rst), .d({running, (present & chip_enable) == chip_enable}), .q({running_usb, chips_usb})
  );

  assign led = {alarm_stretch != '0, chips_usb, running_usb, heartbeat[23]};

  // Status that no register reads yet, and FIFO levels kept for the testbench's probes
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_status;
  assign unused_status = ^{dp_phase_error, be_phase_error, lock_a, lock_b, lock_c, capture_ready, window_ok,
                           chip_ok, check_bin, lost_address, raw_pending, apod_valid, setup_settled_bin, event_count,
                           focus_sample};
  /* verilator lint_on UNUSEDSIGNAL */
endmodule
