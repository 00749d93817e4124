// Back-end of one beam in be. Each shot's descriptor opens, continues or closes a group and
// samples the settings, and the shot's 2,048 beam samples are then taken on phase 0 and added into
// the group sum. On the group's last shot the sum goes on through average, gain, envelope, gates
// and compression into the line FIFO, and the next descriptor waits until that line is written.
// Samples that come while no descriptor is open are discarded, and source_rst (the sample
// source's reset) abandons the shot and its group.
module backend #(
  parameter int BEAM = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   phase,
  input  logic         source_rst,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc,

  input  logic         tail_valid,
  output logic         tail_ready,
  input  logic [96:0]  tail,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [22:0]  smp_data,
  input  logic         smp_late,
  input  logic         smp_early,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  output logic         line_we,
  output logic [11:0]  line_waddr,
  output logic [15:0]  line_wdata,
  output logic         line_commit,
  output logic [11:0]  line_length,
  input  logic [15:0]  line_free,

  output logic [1:0]   alarm_pin,
  output logic         alarm_we,
  output logic [3:0]   alarm_waddr,
  output logic [15:0]  alarm_wdata,
  output logic         alarm_commit,
  output logic [3:0]   alarm_length,
  input  logic [7:0]   alarm_free
);

  `include "avg_corr.svh"

  // Reset copies
  // Every use of rst and source_rst in this unit goes through one of these registers, so the unit
  // sees both resets one cycle late and none of its reset nets reaches back to the clock block. We
  // can afford the cycle because the crossings and queues around us take the same reset
  // directly. Their read sides are empty from the first cycle of either reset until two cycles after
  // it ends, so nothing is taken in the late cycle at the start and nothing is offered in the late
  // cycle at the end, and the queues ignore writes while in reset. The register link holds its own
  // requests for the two cycles of its reset synchronizer.
  logic rst_registers, rst_curve, rst_group, rst_line;
  logic datapath_rst, pipe_rst, source_late;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_registers <= rst;
    rst_curve     <= rst;
    rst_group     <= rst;
    rst_line      <= rst;
    datapath_rst  <= rst || source_rst;
    pipe_rst      <= rst || source_rst;
    source_late   <= source_rst;
  end

  // Registers
  logic [3:0]        point_index;
  logic [27:0]       point_word;
  logic              gain_written;
  logic [1:0][11:0]  reg_gate_start, reg_gate_width;
  logic [1:0][15:0]  reg_gate_threshold;
  logic [15:0]       reg_alarm_hold;
  logic [2:0]        reg_compression;
  logic              count_line, count_drop, count_report_drop;
  logic [1:0]        count_alarm;

  be_regs registers (
    .clk               (clk),
    .rst               (rst_registers),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .point_index       (point_index),
    .point_word        (point_word),
    .gain_written      (gain_written),
    .gate_start        (reg_gate_start),
    .gate_width        (reg_gate_width),
    .gate_threshold    (reg_gate_threshold),
    .alarm_hold        (reg_alarm_hold),
    .compression_log2  (reg_compression),
    .count_line        (count_line),
    .count_drop        (count_drop),
    .count_alarm       (count_alarm),
    .count_report_drop (count_report_drop),
    .alarm_level       (alarm_pin)
  );

  // Gain curve
  logic              order_we;
  logic [4:0]        order_address;
  logic [15:0]       order_word;
  logic              curve_bank;
  logic              table_we;
  logic [4:0]        table_address;
  logic [48:0]       table_word;
  logic              slopes_ready;
  logic              adopt;

  be_slopes slopes (
    .clk           (clk),
    .rst           (rst_curve),
    .start         (gain_written),
    .point_index   (point_index),
    .point_word    (point_word),
    .table_we      (table_we),
    .table_address (table_address),
    .table_word    (table_word),
    .order_we      (order_we),
    .order_address (order_address),
    .order_word    (order_word),
    .bank          (curve_bank),
    .ready         (slopes_ready),
    .adopt         (adopt)
  );

  // Shot and group state
  typedef enum logic [1:0] {WAIT_DESC, SHOT, TAIL, DRAIN} state_t;
  state_t state;

  logic        take_desc;
  logic        pop;
  logic        discard;
  logic [10:0] sample_index;
  logic        shot_used, shot_first, shot_last;
  logic        line_busy;
  logic        line_first;
  logic        line_open;
  logic        line_abort;

  logic        in_group;
  logic [7:0]  group_count;
  logic [7:0]  next_count;
  logic        group_late, group_early, group_clamped, group_changed;
  logic [3:0]  group_present, group_lost, group_rejoined;
  logic [12:0] group_law;
  logic [31:0] last_shot, last_encoder0, last_encoder1;

  logic              curve_valid;
  logic [1:0][11:0]  active_gate_start, active_gate_width;
  logic [1:0][15:0]  active_gate_threshold;
  logic [15:0]       active_alarm_hold;
  logic [2:0]        active_compression;
  logic [2:0]        line_nshift;
  logic signed [15:0] line_correction;

  // The descriptor crossing sits between dp and be, so its word is held in a register here before any
  // logic reads it; a sample is discarded only while neither the crossing nor the hold has a descriptor
  logic         held_valid;
  logic [127:0] held;

  assign desc_ready   = desc_valid && !held_valid && !datapath_rst;
  assign take_desc    = state == WAIT_DESC && held_valid && !datapath_rst;
  assign discard      = state == WAIT_DESC && !held_valid && !desc_valid && smp_valid && !datapath_rst;
  assign pop          = state == SHOT && phase[0] && smp_valid && !datapath_rst;

  always_ff @(posedge clk) begin
    if (desc_ready)
      held <= desc;

    if (datapath_rst)
      held_valid <= 1'b0;
    else if (desc_ready)
      held_valid <= 1'b1;
    else if (take_desc)
      held_valid <= 1'b0;
  end

  // The shot's tail record (final CLAMPED, chips lost in the shot, encoder counts at its fire) follows
  // the line in dp and is matched here by the low bits of the shot number. An older tail is a leftover
  // from a shot this unit discarded and is dropped; a newer one means ours never came, so we go on without.
  // Like the descriptor, the tail is held in a register as soon as the crossing offers it, so the pop
  // depends on flops only and the match starts from the hold.
  logic [26:0] shot_number_low, tail_distance;
  logic        tail_match, tail_done, tail_release;
  logic        tail_held_valid;
  logic [96:0] tail_held;

  assign tail_ready    = tail_valid && !tail_held_valid && !datapath_rst;
  assign tail_distance = tail_held[31:5] - shot_number_low;
  assign tail_match    = tail_held_valid && tail_distance == 27'd0;
  assign tail_done     = state == TAIL && tail_held_valid && !tail_distance[26];
  assign tail_release  = state == TAIL && tail_held_valid && (tail_distance == 27'd0 || tail_distance[26]);

  always_ff @(posedge clk) begin
    if (tail_ready)
      tail_held <= tail;

    if (datapath_rst)
      tail_held_valid <= 1'b0;
    else if (tail_ready)
      tail_held_valid <= 1'b1;
    else if (tail_release)
      tail_held_valid <= 1'b0;
  end

  assign smp_ready    = pop || discard;
  assign adopt        = take_desc && slopes_ready;
  assign line_first   = pop && shot_used && shot_last && sample_index == 11'd0;
  assign line_abort   = source_late && state != WAIT_DESC && shot_used && shot_last;

  // A shot that a stop cancelled after its beam had started comes with a marked tail, sent at the cancel and
  // so held here before the shot's last sample. We drop its line as a reset would, but count no drop,
  // because its group was left open and gives no line.
  logic tail_marked;
  logic tail_cancelled;
  logic line_cancel;

  assign tail_marked    = tail_match && tail_held[96];
  assign tail_cancelled = tail_marked && state == TAIL;
  assign line_cancel    = tail_cancelled && shot_used && shot_last;

  // The marked tail comes a few cycles after the cancel, and from then on the gates are kept from that shot's
  // samples, so no alarm follows the stop. A beam started by a large lead may have crossed before, on the zeros
  // of its first samples, only at a LEVEL of 0.
  logic shot_cancelled;

  always_ff @(posedge clk)
    if (datapath_rst || take_desc)
      shot_cancelled <= 1'b0;
    else if (tail_marked)
      shot_cancelled <= 1'b1;

  assign next_count   = held[0] ? 8'd1 : (group_count == 8'hFF ? group_count : group_count + 8'd1);

  // The correction depends only on N / 2^nshift, so N is shifted up until bit 7 is set and the
  // table is read at {01, bits 6:1}, which leaves 64 entries of the 256 to decode
  function automatic logic signed [15:0] group_correction(input logic [7:0] count);
    logic [7:0] normal;
    normal = count;
    if (normal[7:4] == 4'd0)
      normal = normal << 4;
    if (normal[7:6] == 2'd0)
      normal = normal << 2;
    if (!normal[7])
      normal = normal << 1;
    if (count == 8'd0 || count > 8'd128)
      group_correction = '0;
    else
      group_correction = avg_corr({2'b01, normal[6:1]});
  endfunction

  function automatic logic [2:0] average_shift(input logic [7:0] count);
    logic [7:0] below;
    below = count - 8'd1;
    average_shift = 3'd0;
    for (int b = 0; b < 8; b++)
      if (below[b])
        average_shift = 3'(b + 1);
  endfunction

  always_ff @(posedge clk) begin
    if (datapath_rst) begin
      state        <= WAIT_DESC;
      in_group     <= 1'b0;
      sample_index <= '0;
      shot_used    <= 1'b0;
      shot_first   <= 1'b0;
      shot_last    <= 1'b0;
    end else begin
      case (state)
        WAIT_DESC:
          if (take_desc) begin
            state        <= SHOT;
            sample_index <= '0;
            shot_used    <= held[0] || in_group;
            shot_first   <= held[0];
            shot_last    <= held[1] && (held[0] || in_group);
            in_group     <= (held[0] || in_group) && !held[1];
          end

        SHOT:
          if (pop) begin
            sample_index <= sample_index + 11'd1;
            if (sample_index == 11'd2047)
              state <= TAIL;
          end

        TAIL:
          if (tail_done) begin
            state <= shot_used && shot_last ? DRAIN : WAIT_DESC;
            if (tail_cancelled)
              in_group <= 1'b0;
          end

        DRAIN:
          if (!line_busy)
            state <= WAIT_DESC;

        default: state <= WAIT_DESC;
      endcase
    end
  end

  // The line's first sample is announced one cycle later to keep it off the sample path
  always_ff @(posedge clk)
    line_open <= line_first && !datapath_rst;

  // Group record and settings, taken at each shot start. The average's shift and correction follow
  // the count a cycle later, from its register, and the gain stage first reads them four cycles after
  // the shot starts.
  logic count_taken;

  always_ff @(posedge clk) begin
    if (rst_group) begin
      count_taken     <= 1'b0;
      group_count     <= '0;
      shot_number_low <= '0;
      group_late      <= 1'b0;
      group_early     <= 1'b0;
      group_clamped   <= 1'b0;
      group_changed   <= 1'b0;
      group_present   <= '0;
      group_lost      <= '0;
      group_rejoined  <= '0;
      group_law       <= '0;
      last_shot       <= '0;
      last_encoder0   <= '0;
      last_encoder1   <= '0;
      curve_valid     <= 1'b0;
      active_gate_start     <= '0;
      active_gate_width     <= '0;
      active_gate_threshold <= {16'hFFFF, 16'hFFFF};
      active_alarm_hold     <= '0;
      active_compression    <= '0;
      line_nshift     <= '0;
      line_correction <= '0;
    end else begin
      if (take_desc)
        shot_number_low <= held[58:32];

      count_taken <= take_desc && (held[0] || in_group);
      if (count_taken) begin
        line_nshift     <= average_shift(group_count);
        line_correction <= group_correction(group_count);
      end

      if (tail_match && state == TAIL && shot_used) begin
        group_clamped <= group_clamped || tail_held[4];
        group_lost    <= group_lost | tail_held[3:0];
        group_changed <= group_changed || tail_held[3:0] != 4'd0;
        last_encoder0 <= tail_held[63:32];
        last_encoder1 <= tail_held[95:64];
      end

      if (take_desc && (held[0] || in_group)) begin
        group_count     <= next_count;
        last_shot       <= held[63:32];
        last_encoder0   <= held[95:64];
        last_encoder1   <= held[127:96];
        if (held[0]) begin
          group_late     <= 1'b0;
          group_early    <= 1'b0;
          group_clamped  <= held[2];
          group_changed  <= held[3] || held[11:8] != 4'd0 || held[15:12] != 4'd0;
          group_present  <= held[7:4];
          group_lost     <= held[11:8];
          group_rejoined <= held[15:12];
          group_law      <= held[28:16];
        end else begin
          group_clamped  <= group_clamped || held[2];
          group_changed  <= group_changed || held[3] || held[11:8] != 4'd0 || held[15:12] != 4'd0;
          group_lost     <= group_lost | held[11:8];
          group_rejoined <= group_rejoined | held[15:12];
        end
      end

      if (pop && shot_used) begin
        group_late  <= group_late || smp_late;
        group_early <= group_early || smp_early;
      end

      if (take_desc) begin
        active_gate_start     <= reg_gate_start;
        active_gate_width     <= reg_gate_width;
        active_gate_threshold <= reg_gate_threshold;
        active_alarm_hold     <= reg_alarm_hold;
        active_compression    <= reg_compression;
      end

      if (adopt) begin
        curve_valid     <= 1'b1;
      end
    end
  end

  // Group sum
  logic               sum_valid, sum_last, sum_late;
  logic [10:0]        sum_index;
  logic signed [29:0] sum;

  be_accumulator accumulator (
    .clk       (clk),
    .rst       (pipe_rst),
    .in_valid  (pop && shot_used),
    .in_index  (sample_index),
    .in_sample ($signed(smp_data)),
    .in_first  (shot_first),
    .in_last   (shot_last),
    .in_late   (smp_late),
    .sum_valid (sum_valid),
    .sum_index (sum_index),
    .sum_last  (sum_last),
    .sum_late  (sum_late),
    .sum       (sum)
  );

  // Average and gain
  logic               operand_valid;
  logic signed [17:0] operand_average;
  logic [16:0]        operand_mantissa;
  logic               product_valid;
  logic signed [35:0] product;
  logic               gained_valid;
  logic signed [16:0] gained;
  logic [11:0]        gained_tag;

  be_gain gain (
    .clk              (clk),
    .rst              (pipe_rst),
    .curve_adopted    (curve_valid),
    .curve_bank       (curve_bank),
    .order_we         (order_we),
    .order_address    (order_address),
    .order_word       (order_word),
    .table_we         (table_we),
    .table_address    (table_address),
    .table_word       (table_word),
    .nshift           (line_nshift),
    .correction       (line_correction),
    .code_valid       (pop && shot_used && shot_last),
    .code_index       (sample_index),
    .sum_valid        (sum_valid && sum_last),
    .sum              (sum),
    .sum_tag          ({sum_late, sum_index}),
    .operand_valid    (operand_valid),
    .operand_average  (operand_average),
    .operand_mantissa (operand_mantissa),
    .product_valid    (product_valid),
    .product          (product),
    .out_valid        (gained_valid),
    .out_sample       (gained),
    .out_tag          (gained_tag)
  );

  // Multipliers
  logic               hilbert_valid;
  logic [6:0][17:0]   hilbert_diff;
  logic               hilbert_sum_valid;
  logic signed [37:0] hilbert_sum;

  be_products products (
    .clk                (clk),
    .rst                (pipe_rst),
    .hilbert_valid      (hilbert_valid),
    .hilbert_diff       (hilbert_diff),
    .gain_valid         (operand_valid),
    .gain_average       (operand_average),
    .gain_mantissa      (operand_mantissa),
    .gain_product_valid (product_valid),
    .gain_product       (product),
    .sum_valid          (hilbert_sum_valid),
    .hilbert_sum        (hilbert_sum)
  );

  // Envelope
  logic        env_valid;
  logic [15:0] env;
  logic [10:0] env_index;
  logic        env_late;

  be_envelope envelope (
    .clk           (clk),
    .rst           (pipe_rst),
    .line_start    (line_open),
    .in_valid      (gained_valid),
    .in_sample     (gained),
    .in_late       (gained_tag[11]),
    .hilbert_valid (hilbert_valid),
    .hilbert_diff  (hilbert_diff),
    .sum_valid     (hilbert_sum_valid),
    .hilbert_sum   (hilbert_sum),
    .env_valid     (env_valid),
    .env           (env),
    .env_index     (env_index),
    .env_late      (env_late)
  );

  // Gates and alarm pins
  logic [1:0]       crossed;
  logic [1:0]       cross_event;
  logic [10:0]      cross_index;
  logic             cross_late;
  logic             result_valid;
  logic [1:0][15:0] result_crossing, result_peak, result_position;

  be_gates gates (
    .clk             (clk),
    .rst             (rst_line),
    .line_start      (line_open || line_abort || line_cancel),
    .gate_start      (active_gate_start),
    .gate_width      (active_gate_width),
    .gate_threshold  (active_gate_threshold),
    .alarm_hold      (active_alarm_hold),
    .env_valid       (env_valid && !shot_cancelled),
    .env             (env),
    .env_index       (env_index),
    .env_late        (env_late),
    .alarm_pin       (alarm_pin),
    .crossed         (crossed),
    .cross_event     (cross_event),
    .cross_index     (cross_index),
    .cross_late      (cross_late),
    .result_valid    (result_valid),
    .result_crossing (result_crossing),
    .result_peak     (result_peak),
    .result_position (result_position)
  );

  assign count_alarm = cross_event;

  // Line and alarm reports
  be_line #(.BEAM(BEAM)) line (
    .clk               (clk),
    .rst               (rst_line),
    .line_open         (line_open),
    .line_abort        (line_abort),
    .line_cancel       (line_cancel),
    .compression_log2  (active_compression),
    .header_flags      ({group_lost != 4'd0, group_changed, group_early, group_clamped, group_late}),
    .header_law        (group_law),
    .header_shot       (last_shot),
    .header_count      (group_count),
    .header_encoder0   (last_encoder0),
    .header_encoder1   (last_encoder1),
    .header_chips      ({group_rejoined, group_lost, group_present}),
    .env_valid         (env_valid),
    .env               (env),
    .env_index         (env_index),
    .result_valid      (result_valid),
    .crossed           (crossed),
    .result_crossing   (result_crossing),
    .result_peak       (result_peak),
    .result_position   (result_position),
    .cross_event       (cross_event),
    .cross_index       (cross_index),
    .cross_late        (cross_late),
    .line_we           (line_we),
    .line_waddr        (line_waddr),
    .line_wdata        (line_wdata),
    .line_commit       (line_commit),
    .line_length       (line_length),
    .line_free         (line_free),
    .alarm_we          (alarm_we),
    .alarm_waddr       (alarm_waddr),
    .alarm_wdata       (alarm_wdata),
    .alarm_commit      (alarm_commit),
    .alarm_length      (alarm_length),
    .alarm_free        (alarm_free),
    .busy              (line_busy),
    .count_line        (count_line),
    .count_drop        (count_drop),
    .count_report_drop (count_report_drop)
  );

  logic unused;
  assign unused = ^{phase[1], held[31:29], gained_tag[10:0]};

endmodule
