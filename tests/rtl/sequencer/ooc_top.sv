// Wrapper for the out-of-context timing run: register block, sequencer, chip setup and both encoders
// connected as in the image, every other port brought out.
module ooc_top (
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0]        phase,
  input  logic              sd_clk,
  input  logic              sd_rst,

  input  logic              d_req,
  input  logic              d_we,
  input  logic [11:0]       d_addr,
  input  logic [31:0]       d_wdata,
  output logic              d_ack,
  output logic [31:0]       d_rdata,
  output logic              d_err,
  input  logic              law_torn,

  input  logic [1:0]        enc_a,
  input  logic [1:0]        enc_b,
  input  logic [1:0]        enc_z,
  output logic              pulser_trig,
  output logic              pulser_code,

  output logic [1:0]        fill_request,
  output logic [1:0][25:0]  fill_laws,
  input  logic [1:0]        filled,
  input  logic              lead_we,
  input  logic [5:0]        lead_addr,
  input  logic [9:0]        lead_wdata,

  output logic [1:0]        beam_load,
  output logic [1:0]        beam_read_half,
  input  logic [1:0]        beam_loaded,
  output logic [1:0]        beam_start,
  output logic [1:0][3:0]   beam_present,
  output logic [1:0][9:0]   beam_lead,
  input  logic [1:0]        beam_clamped,

  output logic              shot_start,
  output logic              shot_code,
  output logic [4:0]        shot_chip_length,
  output logic              shot_parity,
  output logic [3:0]        shot_present,
  output logic [3:0]        shot_lost,
  output logic              raw_freeze,
  output logic [31:0]       raw_shot,
  input  logic              raw_busy,

  output logic [1:0]        desc_we,
  output logic [1:0][127:0] desc_data,
  input  logic [1:0]        desc_full,
  output logic [1:0]        tail_we,
  output logic [1:0][96:0]  tail_data,
  input  logic [1:0]        tail_full,
  output logic              event_we,
  output logic [47:0]       event_data,
  input  logic              event_full,

  output logic              fe_spi_sclk,
  output logic              fe_spi_mosi,
  output logic [3:0]        fe_spi_cs_n,
  input  logic              fe_spi_miso,
  output logic              fe_reset_n,
  output logic [3:0]        cap_rst,
  output logic [3:0][3:0]   bit_offset,
  output logic [3:0]        align_request,
  input  logic [3:0]        align_done,
  input  logic [3:0]        align_ok,
  input  logic [3:0][3:0]   align_offset,
  input  logic [3:0]        toggle_ok,
  input  logic [3:0]        chip_lost,
  output logic [3:0]        monitor_arm,
  input  logic [3:0]        phase_steady,
  input  logic [3:0][3:0]   phase_settled,
  input  logic [3:0][3:0]   phase_bin,
  output logic              running
);

  logic             run, raw_enable, encoder_select, shot_command, shot_pending, law_wait;
  logic [1:0]       trigger_source;
  logic [23:0]      period, minimum_period;
  logic [15:0]      encoder_step;
  logic [9:0]       start_entry;
  logic [4:0]       chip_length;
  logic [3:0]       chip_enable, present, chip_ready;
  logic [31:0]      shot_counter;
  logic             count_merged, count_law_wait, count_event_dropped;
  logic             count_raw_requested, count_raw_captured, count_raw_refused;
  logic             table_we;
  logic [9:0]       table_addr;
  logic [31:0]      table_wdata, table_rdata;
  logic [1:0]       encoder_preset;
  logic [31:0]      encoder_preset_value;
  logic [1:0][31:0] encoder_count, encoder_index, encoder_fire, encoder_errors;
  logic             fire;
  logic             image_we, spi_read, spi_read_busy, spi_read_done;
  logic [5:0]       image_addr, spi_read_addr;
  logic [15:0]      image_wdata, image_rdata, spi_read_data;
  logic [3:0]       realigning, waiting, failed, handover_ok, count_loss, count_realign, count_failure;
  logic [3:0][3:0]  settled_bin, offset_found;

  dp_regs regs (
    .clk, .rst, .d_req, .d_we, .d_addr, .d_wdata, .d_ack, .d_rdata, .d_err,
    .run, .trigger_source, .period, .minimum_period, .encoder_step, .encoder_select, .start_entry, .chip_length,
    .raw_enable, .chip_enable, .shot_command, .running, .shot_pending, .law_wait, .law_torn,
    .raw_frozen(raw_busy), .shot_counter, .present, .count_merged, .count_law_wait, .count_event_dropped,
    .count_raw_requested, .count_raw_captured, .count_raw_refused, .table_we, .table_addr, .table_wdata,
    .table_rdata, .encoder_preset, .encoder_preset_value, .encoder_count, .encoder_index, .encoder_fire,
    .encoder_errors, .image_we, .image_addr, .image_wdata, .image_rdata, .spi_read, .spi_read_addr,
    .spi_read_busy, .spi_read_done, .spi_read_data, .realigning, .waiting, .failed, .handover_ok, .settled_bin,
    .offset_found, .phase_bin, .count_loss, .count_realign, .count_failure
  );

  sequencer sequencer (
    .clk, .rst, .phase, .sd_clk, .sd_rst, .run, .trigger_source, .period, .minimum_period, .encoder_step,
    .encoder_select, .start_entry, .chip_length, .raw_enable, .chip_enable, .shot_command, .running,
    .shot_pending, .law_wait, .shot_counter, .present, .count_merged, .count_law_wait, .count_event_dropped,
    .count_raw_requested, .count_raw_captured, .count_raw_refused, .table_we, .table_addr, .table_wdata,
    .table_rdata, .encoder_count, .encoder_fire_count(encoder_fire), .fire, .pulser_trig, .pulser_code,
    .fill_request, .fill_laws, .filled, .lead_we, .lead_addr, .lead_wdata, .beam_load, .beam_read_half,
    .beam_loaded, .beam_start, .beam_present, .beam_lead, .beam_clamped, .shot_start, .shot_code,
    .shot_chip_length, .shot_parity, .shot_present, .shot_lost, .raw_freeze, .raw_shot, .raw_busy, .chip_lost,
    .chip_ready, .desc_we, .desc_data, .desc_full, .tail_we, .tail_data, .tail_full, .event_we, .event_data,
    .event_full
  );

  chip_setup setup (
    .clk, .rst, .phase, .image_we, .image_addr, .image_wdata, .image_rdata, .chip_enable, .spi_read,
    .spi_read_addr, .spi_read_busy, .spi_read_done, .spi_read_data, .realigning, .waiting, .failed, .handover_ok,
    .settled_bin, .offset_found, .count_loss, .count_realign, .count_failure, .present, .chip_ready,
    .fe_spi_sclk, .fe_spi_mosi, .fe_spi_cs_n, .fe_spi_miso, .fe_reset_n, .cap_rst, .bit_offset, .align_request,
    .align_done, .align_ok, .align_offset, .toggle_ok, .chip_lost, .monitor_arm, .phase_steady, .phase_settled
  );

  for (genvar e = 0; e < 2; e++) begin : encoders
    encoder unit (
      .clk, .rst, .a(enc_a[e]), .b(enc_b[e]), .z(enc_z[e]), .fire, .preset(encoder_preset[e]),
      .preset_value(encoder_preset_value), .count(encoder_count[e]), .count_index(encoder_index[e]),
      .count_fire(encoder_fire[e]), .errors(encoder_errors[e])
    );
  end

endmodule
