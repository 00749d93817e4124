// Shot sequencer. It steps through the shot table, keeps the next group's two laws coming from the DMA
// through the law buffer halves, and fires when its trigger, the minimum period, the laws and the beams
// allow. Each shot is committed at least 1 us ahead of its fire (further with a large lead, since a beam may
// start before the fire), and from then on its pins, beam starts, decoder start, descriptors and tail
// records follow on fixed sample periods counted from the fire. Chips leave after a loss and rejoin only
// at a pair start, and every loss and rejoin is queued as a chip event.
module sequencer #(
  parameter int INPUT_DELAY  = 10,
  parameter int DECODE_DELAY = 3,
  parameter int CODE_SETUP   = 41
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0]        phase,
  input  logic              sd_clk,
  input  logic              sd_rst,

  // settings from the register block (pending values)
  input  logic              run,
  input  logic [1:0]        trigger_source,
  input  logic [23:0]       period,
  input  logic [23:0]       minimum_period,
  input  logic [15:0]       encoder_step,
  input  logic              encoder_select,
  input  logic [9:0]        start_entry,
  input  logic [4:0]        chip_length,
  input  logic              raw_enable,
  input  logic [3:0]        chip_enable,
  input  logic              shot_command,

  // status and counter pulses
  output logic              running,
  output logic              shot_pending,
  output logic              law_wait,
  output logic [31:0]       shot_counter,
  output logic [3:0]        present,
  output logic              count_merged,
  output logic              count_law_wait,
  output logic              count_event_dropped,
  output logic              count_raw_requested,
  output logic              count_raw_captured,
  output logic              count_raw_refused,

  // shot table, register side
  input  logic              table_we,
  input  logic [9:0]        table_addr,
  input  logic [31:0]       table_wdata,
  output logic [31:0]       table_rdata,

  // encoders
  input  logic [1:0][31:0]  encoder_count,
  input  logic [1:0][31:0]  encoder_fire_count,
  output logic              fire,

  // pulser pins
  output logic              pulser_trig,
  output logic              pulser_code,

  // law half handshake with the DMA
  output logic [1:0]        fill_request,
  output logic [1:0][25:0]  fill_laws,
  input  logic [1:0]        filled,

  // lead table, written by the DMA in sd
  input  logic              lead_we,
  input  logic [5:0]        lead_addr,
  input  logic [9:0]        lead_wdata,

  // focus_beam control
  output logic [1:0]        beam_load,
  output logic [1:0]        beam_read_half,
  input  logic [1:0]        beam_loaded,
  output logic [1:0]        beam_start,
  output logic [1:0][7:0]   beam_start_copy,
  output logic [1:0][3:0]   beam_load_copy,
  output logic [1:0][3:0]   beam_present,
  output logic [1:0][9:0]   beam_lead,
  input  logic [1:0]        beam_clamped,

  // decoders, record parity and raw banks
  output logic              shot_start,
  output logic              shot_code,
  output logic [4:0]        shot_chip_length,
  output logic              shot_parity,
  output logic [3:0]        shot_present,
  output logic [3:0]        shot_lost,
  output logic              raw_freeze,
  output logic [31:0]       raw_shot,
  input  logic              raw_busy,

  // chips
  input  logic [3:0]        chip_lost,
  input  logic [3:0]        chip_ready,

  // shot descriptors and tail records to the back-ends
  output logic [1:0]        desc_we,
  output logic [1:0][127:0] desc_data,
  input  logic [1:0]        desc_full,
  output logic [1:0]        tail_we,
  output logic [1:0][96:0]  tail_data,
  input  logic [1:0]        tail_full,

  // chip events
  output logic              event_we,
  output logic [47:0]       event_data,
  input  logic              event_full
);

  localparam int                 START_BASE    = INPUT_DELAY + DECODE_DELAY - 1;
  localparam logic [7:0]         GROUP_MAXIMUM = 8'd128;
  localparam logic signed [13:0] TIME_LIMIT    = 14'sd8191;
  localparam logic [1:0]         SOURCE_TIMER  = 2'd0;
  localparam logic [1:0]         SOURCE_ENCODER = 2'd1;
  localparam logic [1:0]         SOURCE_HOST   = 2'd2;
  localparam logic [1:0]         EVENT_LOST    = 2'd1;
  localparam logic [1:0]         EVENT_JOINED  = 2'd2;
  localparam logic [11:0]        NO_ADDRESS    = 12'd2048;
  localparam logic [3:0]         TRIGGER_HOLD  = 4'd11;

  typedef enum logic [2:0] { BEAM_IDLE, BEAM_LOADING, BEAM_READY, BEAM_ARMED, BEAM_LINE } beam_state_t;

  // Plan of the next shot, built in a pipeline from a snapshot of the state
  typedef struct packed {
    logic [31:0] word;
    logic        first;
    logic        in_group;
    logic        last;
    logic        pair;
    logic [7:0]  count;
    logic        half;
    logic [4:0]  length;
    logic [3:0]  joining;
    logic [3:0]  mask;
  } plan_t;

  // The committed shot
  typedef struct packed {
    logic [31:0]             number;
    logic                    first;
    logic                    last;
    logic                    outside;
    logic [3:0]              mask;
    logic [3:0]              joining;
    logic [25:0]             laws;
    logic [4:0]              length;
    logic                    raw;
    logic [1:0][13:0]        start;
    logic [1:0][13:0]        tail_before;
    logic [13:0]             window_end;
    logic [13:0]             clear_time;
  } shot_t;

  function automatic logic [9:0] next_entry(input logic [9:0] entry, input logic last);
    return last ? 10'd0 : entry + 10'd1;
  endfunction

  // |difference| >= step for a 16-bit step, from the difference's high half class and its low half
  function automatic logic reaches(input logic far, input logic negative, input logic [15:0] low,
                                   input logic [15:0] step);
    logic [16:0] sum;
    sum = {1'b0, low} + {1'b0, step};
    if (far)
      return 1'b1;
    if (negative)
      return !sum[16] || sum[15:0] == 16'd0;
    return low >= step;
  endfunction

  // shot table
  // Port A serves the register block, port B the sequencer. Both outputs pass one more register,
  // because the block RAM's own output is slow. Writes are refused while the sequencer runs, so a read
  // never meets a write to its address and the collision behaviour is left open, which keeps the table
  // in two block RAMs.
  (* no_rw_check *) logic [31:0] table_memory [1024];
  logic [9:0]  read_address;
  logic [31:0] table_out;
  logic [31:0] read_out;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    if (table_we)
      table_memory[table_addr] <= table_wdata;
    else
      table_out <= table_memory[table_addr];
    table_rdata <= table_out;
  end

  always_ff @(posedge clk) begin
    read_out  <= table_memory[read_address];
    read_word <= read_out;
  end

  // lead table
  // Written in sd for the half being filled, which dp does not read until the half is handed over.
  logic [9:0] lead_memory [64];
  logic       lead_write;
  logic [5:0] lead_write_address;
  logic [9:0] lead_write_data;

  always_ff @(posedge sd_clk) begin
    lead_write         <= lead_we && !sd_rst;
    lead_write_address <= lead_addr;
    lead_write_data    <= lead_wdata;
    if (lead_write)
      lead_memory[lead_write_address] <= lead_write_data;
  end

  // run and stop
  logic run_seen;
  logic run_command;
  logic first_shot;

  assign run_command = run && !run_seen && !running;

  // state shared by the blocks below
  logic [9:0]       entry_pointer;
  logic [31:0]      next_word;
  logic             next_valid;
  logic             entry_wanted;
  logic             in_group;
  logic [7:0]       group_count;
  logic [4:0]       group_length;
  logic [25:0]      group_laws;
  logic [1:0]       group_clamped;
  logic [1:0]       full;
  logic             use_half;
  logic             use_valid;
  logic             next_group_half;
  logic             request_half;
  logic             waiting;
  logic [3:0]       drop_now;
  logic [3:0]       next_lost;
  logic [3:0]       cur_lost;
  logic [3:0]       lost_hold;
  beam_state_t      beam_state [2];
  shot_t            cur;
  logic             shot_out;
  logic             shot_fired;
  logic signed [13:0] shot_time;
  logic [23:0]      fire_gap;
  logic             commit;
  plan_t            plan_c;
  logic [10:0]      plan_advance;
  logic             host_pending;
  logic [3:0]       loss;

  // table reads: the next shot's entry first, then the law search
  logic        entry_out;
  logic        search_out;
  logic        entry_back;
  logic        search_back;
  logic        search_active;
  logic        search_take;
  logic [9:0]  search_pointer;
  logic [10:0] search_steps;
  logic        entry_issue;
  logic        search_issue;
  logic        request_valid;
  logic [9:0]  request_entry;
  logic [31:0] request_word;
  logic        fill_done;
  logic        port_busy;

  assign port_busy    = entry_out || search_out || entry_back || search_back;
  assign entry_issue  = entry_wanted && !port_busy;
  assign search_issue = search_active && !entry_wanted && !port_busy;
  assign read_address = entry_issue ? entry_pointer : search_pointer;

  always_ff @(posedge clk) begin
    entry_out   <= entry_issue && !run_command && !commit;
    search_out  <= search_issue && !run_command && !fill_done;
    entry_back  <= entry_out && !run_command && !commit;
    search_back <= search_out && !run_command && !fill_done;

    if (rst) begin
      entry_wanted  <= 1'b0;
      next_valid    <= 1'b0;
      search_active <= 1'b0;
      request_valid <= 1'b0;
      entry_out     <= 1'b0;
      search_out    <= 1'b0;
      entry_back    <= 1'b0;
      search_back   <= 1'b0;
    end else if (run_command) begin
      entry_pointer  <= start_entry;
      entry_wanted   <= 1'b1;
      next_valid     <= 1'b0;
      search_active  <= 1'b1;
      search_take    <= 1'b1;
      search_pointer <= start_entry;
      search_steps   <= '0;
      request_valid  <= 1'b0;
    end else begin
      if (commit) begin
        entry_pointer <= next_entry(entry_pointer, next_word[30]);
        entry_wanted  <= 1'b1;
        next_valid    <= 1'b0;
      end else if (entry_back) begin
        next_word    <= read_word;
        next_valid   <= 1'b1;
        entry_wanted <= 1'b0;
      end

      // The next group start is the next entry in firing order with the group start bit, found within
      // one pass over the table. A fill completes before its successor is searched for, so an sd reset
      // that cuts a fill leaves the same laws to be requested again.
      if (fill_done) begin
        search_active  <= 1'b1;
        search_take    <= 1'b0;
        search_pointer <= next_entry(request_entry, request_word[30]);
        search_steps   <= '0;
        request_valid  <= 1'b0;
      end else if (search_back) begin
        if (search_take || read_word[27]) begin
          request_valid <= 1'b1;
          request_entry <= search_pointer;
          request_word  <= read_word;
          search_active <= 1'b0;
        end else if (search_steps == 11'd1023) begin
          search_active <= 1'b0;
        end else begin
          search_pointer <= next_entry(search_pointer, read_word[30]);
          search_steps   <= search_steps + 11'd1;
        end
      end
    end
  end

  // law half handshake
  // An sd reset resets this end at once, through a synchronizer that asserts without waiting for dp,
  // so the filled toggle returning to zero is never taken for a finished fill.
  logic       handshake_rst;
  logic [1:0] filled_sync;
  logic       request_issue;

  sync_reset handshake_reset (.clk(clk), .rst_in(sd_rst), .rst_out(handshake_rst));

  sync_bit #(.WIDTH(2)) filled_synchronizer (.clk(clk), .rst(rst || handshake_rst), .d(filled), .q(filled_sync));

  assign fill_done     = waiting && !handshake_rst && filled_sync[request_half] == fill_request[request_half];
  assign request_issue = run && running && request_valid && !waiting && !handshake_rst && !full[request_half]
                         && !(use_valid && use_half == request_half);

  always_ff @(posedge clk) begin
    if (rst || handshake_rst) begin
      fill_request <= '0;
      waiting      <= 1'b0;
    end else if (fill_done) begin
      waiting <= 1'b0;
    end else if (request_issue) begin
      fill_request[request_half] <= !fill_request[request_half];
      fill_laws[request_half]    <= request_word[25:0];
      waiting                    <= 1'b1;
    end
  end

  // plan, stage 1: entry, group and chip mask
  plan_t       plan_a;
  plan_t       plan_next;
  logic [7:0]  seven_a;

  always_comb begin
    plan_next.word     = next_word;
    plan_next.first    = first_shot || next_word[27];
    plan_next.in_group = plan_next.first || in_group;
    plan_next.count    = plan_next.first ? 8'd1 : group_count + 8'd1;
    plan_next.last     = plan_next.in_group
                         && (next_word[28] || (!plan_next.first && group_count == GROUP_MAXIMUM - 8'd1));
    plan_next.pair     = plan_next.in_group && !next_word[26] && (plan_next.first || !group_count[0]);
    plan_next.half     = plan_next.first ? next_group_half : use_half;
    plan_next.length   = plan_next.first ? chip_length : group_length;
    plan_next.joining  = plan_next.pair ? chip_ready & ~chip_lost & chip_enable & (~present | drop_now) : 4'd0;
    plan_next.mask     = (present & ~drop_now & (plan_next.pair ? chip_enable : 4'hF)) | plan_next.joining;
  end

  assign seven_a = {plan_a.length, 3'b000} - {3'b000, plan_a.length};

  // stage 2: leads read, then each beam's start in periods from the fire
  plan_t            plan_l;
  logic [1:0][9:0]  lead_l;
  logic [13:0]      base_l;
  plan_t            plan_2;
  logic [1:0][9:0]  lead_b;
  logic [1:0][9:0]  lead_2;
  logic [1:0][13:0] start_2;
  logic [1:0][13:0] over_2;

  always_comb
    for (int b = 0; b < 2; b++)
      lead_b[b] = lead_memory[{b[0], plan_a.half, plan_a.mask}];

  // stage 3: how far ahead of the fire the shot is committed
  // A beam starts at least one period after the commit, so the commit never drives a descriptor itself.
  plan_t            plan_3;
  logic [1:0][9:0]  lead_3;
  logic [1:0][13:0] start_3;
  logic [10:0]      advance_2;
  logic [10:0]      advance_3;

  // The three comparisons run side by side
  logic first_over, second_over, first_larger;

  assign first_over   = $signed(over_2[0]) > $signed(14'(CODE_SETUP));
  assign second_over  = $signed(over_2[1]) > $signed(14'(CODE_SETUP));
  assign first_larger = $signed(over_2[0]) > $signed(over_2[1]);

  always_comb begin
    advance_2 = 11'(CODE_SETUP);
    if (first_over && (first_larger || !second_over))
      advance_2 = over_2[0][10:0];
    else if (second_over)
      advance_2 = over_2[1][10:0];
  end

  // stage 4: the gaps from the last fire that a commit needs
  plan_t            plan_4;
  logic [1:0][9:0]  lead_4;
  logic [1:0][13:0] start_4;
  logic [1:0][13:0] line_end_4;
  logic [10:0]      advance_4;
  logic [23:0]      period_effective;
  logic [23:0]      need_floor;
  logic [23:0]      need_timer;
  logic [23:0]      need_law;

  // stage 5: gap checks for a commit at the end of this period
  // The gap that the coming period will have is kept beside the gap itself, so the checks made on
  // phase 0 hold on phases 1 and 2.
  logic [1:0][9:0]  plan_lead;
  logic [23:0]      gap_coming;
  logic             floor_ok;
  logic             timer_ok;
  logic             law_gap_ok;
  logic [6:0]       plan_history;
  logic             plan_ok;

  assign plan_ok = &plan_history;

  // The pipeline advances on phase 0 only, so the plan holds still while a commit is decided.
  always_ff @(posedge clk) begin
    if (phase[0]) begin
      plan_a <= plan_next;

      plan_l <= plan_a;
      lead_l <= lead_b;
      base_l <= 14'(START_BASE) + {6'd0, seven_a};

      plan_2 <= plan_l;
      lead_2 <= lead_l;
      for (int b = 0; b < 2; b++) begin
        start_2[b] <= base_l - {4'd0, lead_l[b]};
        over_2[b]  <= {4'd0, lead_l[b]} + 14'd1 - base_l;
      end

      plan_3    <= plan_2;
      lead_3    <= lead_2;
      start_3   <= start_2;
      advance_3 <= advance_2;

      plan_4           <= plan_3;
      lead_4           <= lead_3;
      start_4          <= start_3;
      line_end_4[0]    <= start_3[0] + 14'd2049;
      line_end_4[1]    <= start_3[1] + 14'd2049;
      advance_4        <= advance_3;
      period_effective <= period > minimum_period ? period : minimum_period;
      need_floor       <= minimum_period - {13'd0, advance_3};
      need_timer       <= period_effective - {13'd0, advance_3};
      need_law         <= period_effective - 24'(CODE_SETUP);

      plan_c       <= plan_4;
      plan_lead    <= lead_4;
      plan_advance <= advance_4;
      floor_ok     <= gap_coming >= need_floor;
      timer_ok     <= gap_coming >= need_timer;
      law_gap_ok   <= gap_coming >= need_law;
    end

    if (rst || !next_valid || commit || run_command)
      plan_history <= '0;
    else if (phase[0])
      plan_history <= {plan_history[5:0], 1'b1};
  end

  // encoder trigger: the chosen count against its count at the last fire or run command
  logic [1:0][31:0] reference;
  logic [31:0]      encoder_now;
  logic [31:0]      encoder_difference;
  logic             encoder_far;
  logic             encoder_negative;
  logic [15:0]      encoder_low;
  logic             encoder_due;
  logic [31:0]      merge_mark;
  logic             merge_marked;
  logic [31:0]      merge_difference;
  logic             merge_far;
  logic             merge_step;
  logic [1:0]       merge_hold;
  logic             fire_seen;

  // A difference whose high half is neither all zeros nor all ones is at least 65,536 counts away,
  // beyond any step, so only its low half needs a magnitude.
  assign merge_far = merge_difference[31:16] != 16'h0000 && merge_difference[31:16] != 16'hFFFF;

  always_ff @(posedge clk) begin
    encoder_now        <= encoder_count[encoder_select];
    encoder_difference <= encoder_now - reference[encoder_select];
    encoder_far        <= encoder_difference[31:16] != 16'h0000 && encoder_difference[31:16] != 16'hFFFF;
    encoder_negative   <= encoder_difference[31];
    encoder_low        <= encoder_difference[15:0];
    encoder_due        <= reaches(encoder_far, encoder_negative, encoder_low, encoder_step);
    merge_difference   <= encoder_now - merge_mark;
    merge_step         <= reaches(merge_far, merge_difference[31], merge_difference[15:0], encoder_step);
    fire_seen          <= fire;

    if (run_command)
      reference <= encoder_count;
    else if (fire_seen)
      reference <= encoder_fire_count;
  end

  // commit decision, on the last cycle of a sample period
  logic               period_end;
  logic signed [13:0] time_next;
  logic [23:0]        gap_next;
  logic               countdown;
  logic               triggered;
  logic               beams_ready;
  logic               joins_ok;
  logic               timer_due;

  assign period_end  = phase[2];
  assign time_next   = shot_time == TIME_LIMIT ? shot_time : shot_time + 14'sd1;
  assign gap_next    = &fire_gap ? fire_gap : fire_gap + 24'd1;
  assign countdown   = shot_out && !shot_fired;
  assign timer_due   = first_shot || timer_ok;

  // A chip that is lost just as it rejoins is taken as lost in the shot it rejoins
  assign joins_ok = (plan_c.joining & ~(chip_ready & ~chip_lost & ~loss)) == 4'd0;

  always_ff @(posedge clk)
    beams_ready <= beam_state[0] == BEAM_READY && beam_state[1] == BEAM_READY;

  always_comb
    case (trigger_source)
      SOURCE_TIMER:   triggered = timer_due;
      SOURCE_ENCODER: triggered = encoder_due;
      SOURCE_HOST:    triggered = host_pending;
      default:        triggered = 1'b0;
    endcase

  // The previous shot's record and decoding are over, a cycle ahead. After a reset the decoders first
  // sweep all 2,048 record addresses with invalid words, one a period, so no shot is committed until
  // 2,112 periods have passed.
  logic        cleared;
  logic        commit_ready;
  logic [11:0] sweep_periods;
  logic        swept;

  always_ff @(posedge clk) begin
    if (period_end && !swept)
      sweep_periods <= sweep_periods + 12'd1;
    if (sweep_periods == 12'd2112)
      swept <= 1'b1;
    if (rst) begin
      sweep_periods <= '0;
      swept         <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    cleared <= swept && (!shot_out || shot_time >= $signed(cur.clear_time));

  // The conditions are taken on phase 1 and the commit made on phase 2; a change in between is taken
  // a period later.
  always_ff @(posedge clk)
    commit_ready <= phase[1] && run && running && plan_ok && beams_ready && joins_ok && triggered
                    && !countdown && cleared && floor_ok;

  assign commit = period_end && commit_ready;

  // the committed shot, taken from the plan in step with it
  shot_t       shot_next;
  logic [7:0]  seven_3;
  logic [13:0] window_3;
  logic [13:0] decode_3;
  logic [13:0] window_4;
  logic [13:0] clear_4;

  assign seven_3  = {plan_3.length, 3'b000} - {3'b000, plan_3.length};
  assign window_3 = 14'(INPUT_DELAY + 2050) + {6'd0, seven_3};
  assign decode_3 = 14'(INPUT_DELAY + 2047 + DECODE_DELAY) + {6'd0, seven_3};

  // The plan trails the chip state by up to seven periods, so a commit waits eight periods after the
  // last record write, and every loss in that record is already in the plan.
  always_ff @(posedge clk) if (phase[0]) begin
    window_4 <= window_3;
    clear_4  <= (window_3 > decode_3 ? window_3 : decode_3) + 14'd8;

    shot_next.number     <= shot_counter;
    shot_next.first      <= plan_4.first;
    shot_next.last       <= plan_4.last;
    shot_next.outside    <= !plan_4.in_group;
    shot_next.mask       <= plan_4.mask;
    shot_next.joining    <= plan_4.joining;
    shot_next.laws       <= plan_4.first ? plan_4.word[25:0] : group_laws;
    shot_next.length     <= plan_4.length;
    shot_next.raw        <= plan_4.word[29];
    shot_next.start      <= start_4;
    shot_next.window_end <= window_4;
    shot_next.clear_time <= clear_4;
    for (int b = 0; b < 2; b++) begin
      shot_next.tail_before[b]  <= $signed(line_end_4[b]) < $signed(window_4) ? window_4 : line_end_4[b];
    end
  end

  // events of the coming period
  logic             fire_coming;
  logic             shot_start_coming;
  logic [1:0]       beam_go;
  logic [1:0]       tail_coming;
  logic signed [13:0] minus_advance;

  // The times of the coming period are compared a cycle ahead, since they change only at a period's end,
  // and against the period before each event. A beam start is compared with the next time instead,
  // which is the same because a start lies far inside the time range and never meets the limit.
  logic       fire_time;
  logic       input_time;
  logic [1:0] start_time;
  logic [1:0] tail_time;

  always_ff @(posedge clk) begin
    fire_time  <= shot_time == -14'sd1;
    input_time <= shot_time == 14'(INPUT_DELAY - 1);
    for (int b = 0; b < 2; b++) begin
      start_time[b] <= time_next == $signed(cur.start[b]);
      tail_time[b]  <= shot_time == $signed(cur.tail_before[b]);
    end
  end

  assign minus_advance     = -$signed({3'b000, plan_advance});
  assign fire_coming       = period_end && countdown && fire_time;
  assign shot_start_coming = period_end && shot_out && shot_fired && input_time;

  // A stop drops a committed shot that has not fired. The cancel acts on the RUN that the register block
  // holds, one cycle after it falls and a cycle before the stop's response, so no fire follows the response.
  logic cancel;
  logic cancelled;

  assign cancel = !run && countdown && !fire_coming;

  always_comb
    for (int b = 0; b < 2; b++) begin
      beam_go[b]     = period_end && beam_state[b] == BEAM_ARMED && start_time[b];
      tail_coming[b] = period_end && beam_state[b] == BEAM_LINE && tail_time[b];
    end

  // chip losses: the shot whose record is being written, the committed shot, or else the next one
  // A loss is taken a cycle after its pulse, together with the window and lost address of the cycle
  // it came in. A commit needs the window closed eight periods before, so no commit falls in between.
  logic [3:0]  accept;
  logic        in_window;
  logic [13:0] loss_index;
  logic [11:0] lost_address;
  logic [7:0]  seven_cur;
  logic [3:0]  lost_to_current;
  logic [3:0]  lost_to_next;
  logic [3:0]  stopped_join;

  assign seven_cur  = {cur.length, 3'b000} - {3'b000, cur.length};
  assign loss_index = shot_time - 14'(INPUT_DELAY + 3) - {6'd0, seven_cur};

  always_ff @(posedge clk) begin
    loss         <= rst ? 4'd0 : chip_lost;
    in_window    <= shot_out && shot_fired && shot_time <= $signed(cur.window_end);
    lost_address <= $signed(loss_index) < 0 ? 12'd0 : loss_index[11:0];
  end

  assign accept = loss & present & ~drop_now & ~next_lost;

  assign lost_to_current = running && (countdown || in_window) ? accept : 4'd0;
  assign lost_to_next    = running && !(countdown || in_window) ? accept : 4'd0;
  assign stopped_join    = !running ? chip_ready & ~chip_lost & ~loss & chip_enable & ~present : 4'd0;

  // chip events, one slot per chip
  logic [3:0]             slot_valid;
  logic [3:0][1:0]        slot_type;
  logic [3:0][31:0]       slot_number;
  logic [3:0][11:0]       slot_address;
  logic [3:0]             slot_new;
  logic [3:0]             slot_clear;
  logic [1:0]             slot_pick;
  logic [3:0]             joins_now;
  logic [3:0]             joined;

  // Events are queued a cycle after the loss or rejoin, with the shot number and lost address of that
  // cycle. No fire falls in between: a rejoin is at a commit, and a loss given the next shot's number
  // has no committed shot that could fire.
  logic [3:0]  lost_event;
  logic [3:0]  current_event;
  logic [31:0] event_shot;
  logic [31:0] next_shot;
  logic [11:0] event_address;

  assign joins_now = commit ? plan_c.joining : stopped_join;
  assign slot_new  = lost_event | joined;

  always_ff @(posedge clk) begin
    joined        <= rst ? 4'd0 : joins_now;
    lost_event    <= rst ? 4'd0 : accept;
    current_event <= lost_to_current;
    event_shot    <= cur.number;
    next_shot     <= shot_counter;
    event_address <= in_window ? lost_address : 12'd0;
  end

  always_comb begin
    slot_pick  = slot_valid[0] ? 2'd0 : slot_valid[1] ? 2'd1 : slot_valid[2] ? 2'd2 : 2'd3;
    slot_clear = '0;
    if (|slot_valid)
      slot_clear[slot_pick] = 1'b1;
  end

  always_ff @(posedge clk) begin
    event_we            <= 1'b0;
    count_event_dropped <= 1'b0;
    if (rst) begin
      slot_valid <= '0;
    end else begin
      if (|slot_valid) begin
        event_we            <= !event_full;
        count_event_dropped <= event_full;
        event_data          <= {slot_address[slot_pick], slot_number[slot_pick], slot_type[slot_pick], slot_pick};
      end
      // A new event in a slot still waiting replaces it, and the older one is counted as dropped
      slot_valid <= (slot_valid & ~slot_clear) | slot_new;
      if ((slot_new & slot_valid & ~slot_clear) != 4'd0)
        count_event_dropped <= 1'b1;
    end
    for (int n = 0; n < 4; n++)
      if (slot_new[n]) begin
        slot_type[n]    <= lost_event[n] ? EVENT_LOST : EVENT_JOINED;
        slot_address[n] <= !lost_event[n] ? NO_ADDRESS : current_event[n] ? event_address : 12'd0;
        slot_number[n]  <= current_event[n] ? event_shot : next_shot;
      end
  end

  // beams
  logic [1:0] load_wait;
  logic       load_half;
  logic       next_first;

  assign next_first = first_shot || next_word[27];
  assign load_half  = next_first ? next_group_half : use_half;

  // A beam loads a cycle after its half is known; no commit comes in between, as a commit waits for
  // both beams to be loaded.
  logic load_allowed;
  logic load_from;

  always_ff @(posedge clk) begin
    load_allowed <= run && running && next_valid && full[load_half] && !run_command && !rst;
    load_from    <= load_half;
  end

  // A beam's load starts where it leaves IDLE; beam_load and its copies below both take this decision
  logic [1:0] load_go;

  always_comb
    for (int b = 0; b < 2; b++)
      load_go[b] = !rst && !run_command && beam_state[b] == BEAM_IDLE && load_allowed;

  always_ff @(posedge clk) begin
    beam_load <= load_go;
    load_wait <= '0;
    for (int b = 0; b < 2; b++) begin
      if (rst || run_command)
        beam_state[b] <= BEAM_IDLE;
      else
        case (beam_state[b])
          BEAM_IDLE:
            if (load_allowed) begin
              beam_state[b]     <= BEAM_LOADING;
              beam_read_half[b] <= load_from;
              load_wait[b]      <= 1'b1;
            end
          BEAM_LOADING:
            if (!load_wait[b] && beam_loaded[b])
              beam_state[b] <= BEAM_READY;
          BEAM_READY:
            if (commit)
              beam_state[b] <= BEAM_ARMED;
          BEAM_ARMED:
            if (beam_go[b])
              beam_state[b] <= BEAM_LINE;
            else if (cancel)
              beam_state[b] <= BEAM_READY;
          BEAM_LINE:
            if (tail_coming[b])
              beam_state[b] <= BEAM_IDLE;
          default:
            beam_state[b] <= BEAM_IDLE;
        endcase
    end
  end

  // Copies of beam_start: one for each focus group and one for the slices of each chip, so that no register
  // reaches the generators and slices of a whole beam across the die. The keep stops synthesis from merging them.
  for (genvar b = 0; b < 2; b++) begin : g_start_copy
    for (genvar k = 0; k < 8; k++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk)
        beam_start_copy[b][k] <= beam_go[b] && !rst;
    end
  end

  // Copies of beam_load for the focus groups
  for (genvar b = 0; b < 2; b++) begin : g_load_copy
    for (genvar k = 0; k < 4; k++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk)
        beam_load_copy[b][k] <= load_go[b];
    end
  end

  // descriptors and tail records
  // A beam that starts after the fire reports the encoder counts at the fire. The encoders latch their
  // fire counts from the count in the cycle that fire is high, so we take the counts there ourselves and
  // need no selection at the beam start. No other shot is committed between that fire and the beam's start.
  shot_t       shot_now;
  logic [3:0]  lost_now;
  logic [1:0]  start_late;
  logic        cancel_seen;
  logic [1:0]  tail_now;

  // A cancelled shot's tail goes out in the cycle after the cancel, for each beam already started, so that
  // the back-end has it before the line's last sample and drops the line. That beam's line still runs to its
  // end on the generators, and its tail time then passes without a second tail.
  always_ff @(posedge clk)
    cancel_seen <= cancel && !rst;

  always_comb
    for (int b = 0; b < 2; b++)
      tail_now[b] = cancelled ? cancel_seen && beam_state[b] == BEAM_LINE : tail_coming[b];

  assign shot_now = cur;
  assign lost_now = cur_lost;

  always_comb
    for (int b = 0; b < 2; b++)
      start_late[b] = $signed(shot_now.start[b]) > 0;

  always_ff @(posedge clk) begin
    desc_we <= '0;
    tail_we <= '0;
    for (int b = 0; b < 2; b++) begin
      if (beam_go[b]) begin
        desc_we[b]   <= !desc_full[b] && !rst;
        desc_data[b][63:0] <= {shot_now.number, 2'b00, shot_now.outside,
                               b == 0 ? shot_now.laws[12:0] : shot_now.laws[25:13],
                               shot_now.joining, lost_now, shot_now.mask, |(shot_now.joining | lost_now),
                               shot_now.first ? 1'b0 : group_clamped[b], shot_now.last, shot_now.first};
      end
      if (beam_go[b] ? !start_late[b] : fire && start_late[b])
        desc_data[b][127:64] <= {encoder_count[1], encoder_count[0]};
      if (tail_now[b]) begin
        tail_we[b]   <= !tail_full[b] && !rst;
        tail_data[b] <= {cancelled, encoder_fire_count[1], encoder_fire_count[0], shot_now.number[26:0],
                         beam_clamped[b], cur_lost};
      end
    end
  end

  // timer and encoder triggers that arrive while one waits
  logic [23:0] timer_wait;
  logic [24:0] timer_next;
  logic        timer_overdue;
  logic        waiting_trigger;

  assign waiting_trigger = run && running && !countdown;

  // The timer's next count is compared with the period itself, which is the same as comparing the
  // count with the period less one, because the register block never lets the period fall to zero.
  assign timer_next = {1'b0, timer_wait} + 25'd1;

  logic merge_allowed;

  always_ff @(posedge clk) begin
    merge_allowed <= waiting_trigger && trigger_source == SOURCE_ENCODER && encoder_due && !commit && !fire;
  end


  always_ff @(posedge clk) begin
    count_merged <= 1'b0;
    if (rst || run_command) begin
      timer_wait    <= '0;
      timer_overdue <= 1'b1;
      merge_marked  <= 1'b0;
      merge_hold    <= '0;
    end else begin
      if (period_end) begin
        if (fire_coming) begin
          timer_wait    <= '0;
          timer_overdue <= 1'b0;
        end else if (waiting_trigger && trigger_source == SOURCE_TIMER) begin
          timer_wait <= timer_next[23:0];
          if (timer_next >= {1'b0, period_effective}) begin
            timer_wait    <= '0;
            timer_overdue <= 1'b1;
            count_merged  <= timer_overdue;
          end
        end
      end

      // The distance to a new mark is ready three cycles after the mark is set
      if (merge_hold != 2'd0)
        merge_hold <= merge_hold - 2'd1;
      if (!merge_allowed || countdown) begin
        merge_marked <= 1'b0;
      end else if (!merge_marked) begin
        merge_marked <= 1'b1;
        merge_mark   <= encoder_now;
        merge_hold   <= 2'd3;
      end else if (merge_step && merge_hold == 2'd0) begin
        merge_mark   <= encoder_now;
        merge_hold   <= 2'd3;
        count_merged <= 1'b1;
      end
    end
  end

  // shot number
  // A run command and a fire never meet, because the sequencer fires only while it runs.
  always_ff @(posedge clk)
    if (rst || run_command)
      shot_counter <= '0;
    else if (fire_coming)
      shot_counter <= shot_counter + 32'd1;

  // shot state
  logic trigger_count_zero;
  logic [3:0] trigger_count;
  logic raw_take;
  logic law_waited;
  logic law_wait_shot;

  assign trigger_count_zero = trigger_count == 4'd0;
  assign law_wait = run && running && next_valid && next_first && !full[next_group_half];

  always_ff @(posedge clk) begin
    fire                <= 1'b0;
    beam_start          <= '0;
    shot_start          <= 1'b0;
    raw_freeze          <= 1'b0;
    count_law_wait      <= 1'b0;
    count_raw_requested <= 1'b0;
    count_raw_captured  <= 1'b0;
    count_raw_refused   <= 1'b0;
    run_seen            <= run;

    // pulser_trig stays high for 12 cycles, 100 ns
    pulser_trig         <= pulser_trig && !trigger_count_zero;
    if (!trigger_count_zero)
      trigger_count <= trigger_count - 4'd1;

    if (rst) begin
      running         <= 1'b0;
      run_seen        <= 1'b0;
      first_shot      <= 1'b0;
      shot_out        <= 1'b0;
      shot_fired      <= 1'b0;
      shot_time       <= TIME_LIMIT;
      fire_gap        <= '1;
      gap_coming      <= '1;
      pulser_trig     <= 1'b0;
      pulser_code     <= 1'b0;
      trigger_count   <= '0;
      shot_parity     <= 1'b0;
      shot_code       <= 1'b0;
      shot_chip_length <= 5'd8;
      shot_present    <= '0;
      present         <= '0;
      drop_now        <= '0;
      next_lost       <= '0;
      cur_lost        <= '0;
      lost_hold       <= '0;
      in_group        <= 1'b0;
      group_count     <= '0;
      group_clamped   <= '0;
      full            <= '0;
      use_valid       <= 1'b0;
      use_half        <= 1'b0;
      next_group_half <= 1'b0;
      request_half    <= 1'b0;
      host_pending    <= 1'b0;
      law_waited      <= 1'b0;
      law_wait_shot   <= 1'b0;
      cancelled       <= 1'b0;
      raw_take        <= 1'b0;
      beam_present    <= '0;
      beam_lead       <= '0;
    end else begin
      // run command
      if (run_command) begin
        running         <= 1'b1;
        first_shot      <= 1'b1;
        shot_out        <= 1'b0;
        shot_fired      <= 1'b0;
        full            <= '0;
        use_valid       <= 1'b0;
        next_group_half <= 1'b0;
        request_half    <= 1'b0;
        in_group        <= 1'b0;
        host_pending    <= 1'b0;
        law_waited      <= 1'b0;
      end

      // law fills
      if (fill_done) begin
        full[request_half] <= 1'b1;
        request_half       <= !request_half;
      end

      // host command and law waits
      if (shot_command && run && trigger_source == SOURCE_HOST)
        host_pending <= 1'b1;
      if (!run)
        host_pending <= 1'b0;
      // Judged on phase 1 like a commit, with no shot waiting for its fire and the minimum period over.
      // Between a commit and its fire, and for a few cycles after, the trigger terms still belong to the
      // shot before, and one-shot groups fetch their laws in just that window.
      if (phase[1] && law_wait && !countdown && floor_ok
          && (first_shot || (trigger_source == SOURCE_TIMER && law_gap_ok)
              || (trigger_source == SOURCE_ENCODER && encoder_due)
              || (trigger_source == SOURCE_HOST && host_pending)))
        law_waited <= 1'b1;

      // chips
      lost_hold <= (lost_hold | accept) & ~joins_now;
      if (shot_start)
        lost_hold <= (lost_hold | accept) & ~joins_now & shot_present;
      drop_now  <= drop_now | lost_to_current;
      next_lost <= next_lost | lost_to_next;
      cur_lost  <= cur_lost | lost_to_current;
      if (!running)
        present <= (present & chip_enable & ~accept) | stopped_join;

      // sample period boundary
      if (period_end) begin
        shot_time  <= time_next;
        fire_gap   <= gap_next;
        gap_coming <= &gap_coming ? gap_coming : gap_coming + 24'd1;

        if (commit) begin
          cur             <= shot_next;
          shot_time       <= minus_advance;
          shot_out        <= 1'b1;
          shot_fired      <= 1'b0;
          first_shot      <= 1'b0;
          present         <= plan_c.mask;
          drop_now        <= next_lost | lost_to_next;
          cur_lost        <= next_lost | lost_to_next;
          next_lost       <= '0;
          in_group        <= plan_c.in_group && !plan_c.last;
          group_count     <= plan_c.count;
          pulser_code     <= plan_c.word[26];
          shot_code       <= plan_c.word[26];
          shot_chip_length <= plan_c.length;
          shot_parity     <= !shot_parity;
          shot_present    <= plan_c.mask;
          beam_present    <= {plan_c.mask, plan_c.mask};
          beam_lead       <= plan_lead;
          law_waited      <= 1'b0;
          law_wait_shot   <= plan_c.first && law_waited;
          cancelled       <= 1'b0;
          if (plan_c.first) begin
            group_length    <= plan_c.length;
            group_laws      <= plan_c.word[25:0];
            group_clamped   <= '0;
            use_half        <= plan_c.half;
            use_valid       <= 1'b1;
            next_group_half <= !next_group_half;
            if (use_valid)
              full[use_half] <= 1'b0;
          end
        end

        if (fire_coming) begin
          shot_fired          <= 1'b1;
          fire                <= 1'b1;
          pulser_trig         <= 1'b1;
          trigger_count       <= TRIGGER_HOLD;
          fire_gap            <= '0;
          gap_coming          <= 24'd1;
          host_pending        <= 1'b0;
          count_law_wait      <= law_wait_shot;
          count_raw_requested <= cur.raw && raw_enable;
          count_raw_refused   <= cur.raw && raw_enable && raw_busy;
          count_raw_captured  <= cur.raw && raw_enable && !raw_busy;
          raw_take            <= cur.raw && raw_enable && !raw_busy;
          raw_shot            <= cur.number;
        end

        if (shot_start_coming) begin
          shot_start <= 1'b1;
          raw_freeze <= raw_take;
        end

        beam_start <= beam_go;
        for (int b = 0; b < 2; b++)
          if (tail_coming[b])
            group_clamped[b] <= group_clamped[b] | beam_clamped[b];
      end

      // cancel
      // The parity goes back to the last fired shot's, so the next shot's beams still take the records
      // left by that shot as stale.
      if (cancel) begin
        shot_out    <= 1'b0;
        cancelled   <= 1'b1;
        pulser_code <= 1'b0;
        shot_parity <= !shot_parity;
      end

      // stop: the last shot's beams are formed and no fill is under way
      if (!run && running && !countdown && !waiting
          && beam_state[0] != BEAM_LOADING && beam_state[0] != BEAM_ARMED && beam_state[0] != BEAM_LINE
          && beam_state[1] != BEAM_LOADING && beam_state[1] != BEAM_ARMED && beam_state[1] != BEAM_LINE) begin
        running   <= 1'b0;
        present   <= present & ~drop_now & ~next_lost;
        drop_now  <= '0;
        next_lost <= '0;
      end
    end
  end

  assign shot_pending = host_pending;
  assign shot_lost    = lost_hold | accept | (chip_lost & present);

  // lint: unused bits
  // The plan and shot records carry fields that not every use needs.
  logic unused;
  assign unused = &{1'b0, plan_c.pair, request_word[31], request_word[29:26], shot_now.length,
                    shot_now.raw, shot_now.tail_before, shot_now.window_end,
                    shot_now.clear_time};

endmodule
