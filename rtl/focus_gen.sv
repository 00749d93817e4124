// Focus delay generator for one channel of one beam. The delay is kept as a 16-bit fraction and a
// whole part held as samples (index) and tenths of a sample (phase), so no division by ten is ever
// needed. In phase 2 of each sample the slope is added to phase and fraction in one adder, and in the
// phase 0 that follows the raw phase is wrapped back to 0..9 and the wrap steps the index. A shadow copy
// of the next segment is swapped in at the end of the current one, and the beam's refill sweep replaces
// it long before the next end, because every segment lasts at least 32 samples.
module focus_gen (
  input  logic        clk,
  input  logic        clear,

  // sample enables and line settings, shared by the beam
  input  logic        capture_en,
  input  logic        advance_en,
  input  logic        phase_en,
  input  logic        index_en,
  input  logic        output_en,
  input  logic [10:0] join_index,
  input  logic        present,
  input  logic [10:0] lead_limit,
  input  logic        far_lead,

  // law words from the buffer
  input  logic        fill_select,
  input  logic        fill_start,
  input  logic        fill_aperture,
  input  logic        fill_first,
  input  logic        fill_segment,
  input  logic [2:0]  fill_tag,
  input  logic [29:0] fill_header,
  input  logic [31:0] fill_data,
  output logic        need,
  output logic [2:0]  want,

  output logic        timely,
  output logic        flagged,
  output logic [9:0]  out_index,
  output logic [3:0]  out_phase,
  output logic [15:0] out_weight,
  output logic        out_active
);

  // fills
  wire load_start    = fill_select && fill_start;
  wire load_aperture = fill_select && fill_aperture;
  wire load_first    = fill_select && fill_first;
  wire load_shadow   = fill_select && fill_segment && fill_tag == want;

  // segments
  // The first segment is written to the shadow like any other and swapped in on the next cycle. That
  // cycle is the only one with segment 7 and a full shadow, because the switch into segment 7 empties
  // the shadow and segment 7 never asks for a refill.
  logic [2:0]  segment;
  logic        last;
  logic [10:0] remaining;
  logic [20:0] slope;
  logic [20:0] shadow_slope;
  logic [10:0] shadow_remaining;
  logic        shadow_valid;
  logic        prime;
  logic        switching;

  assign prime     = segment == 3'd7 && shadow_valid;
  assign switching = (advance_en && last) || prime;

  always_ff @(posedge clk) begin
    if (switching) begin
      remaining <= shadow_remaining;
      segment   <= segment + 3'd1;
    end else if (advance_en) begin
      remaining <= remaining - 11'd1;
    end else if (load_first) begin
      segment   <= 3'd7;
    end

    if (load_shadow || load_first) begin
      shadow_slope     <= fill_data[31:11];
      shadow_remaining <= fill_data[10:0];
    end

    if (switching)
      shadow_valid <= 1'b0;
    else if (load_shadow || load_first)
      shadow_valid <= 1'b1;
  end

  // The slope is added in phase 2, a cycle after the count, so it is swapped a cycle after the switch.
  // A refill in between carries the same segment. Last is set in the phase 2 cycle after the count
  // reaches zero and cleared in the phase 2 cycle of the swap.
  always_ff @(posedge clk) begin
    if (load_first)
      last <= 1'b0;
    else if (phase_en)
      last <= !last && remaining == 11'd0 && segment != 3'd7;

    if (prime || (phase_en && last))
      slope <= shadow_slope;
  end

  assign want = segment + 3'd1;
  assign need = !shadow_valid && segment != 3'd7;

  // fraction and raw phase
  // The phase sits above the fraction in one adder, so the sum's top bits are the phase plus the whole
  // steps of this sample. Its five low bits are kept, which is enough because -10..-1 map to 22..31.
  logic        [15:0] fraction;
  logic        [4:0]  phase;
  logic        [20:0] delay_sum;
  logic        [3:0]  phase_next;

  assign delay_sum = {1'b0, phase[3:0], fraction} + slope;

  always_ff @(posedge clk) begin
    if (load_start) begin
      fraction <= fill_header[15:0];
      phase    <= {1'b0, fill_header[29:26]};
    end else if (phase_en) begin
      fraction <= delay_sum[15:0];
      phase    <= delay_sum[20:16];
    end else if (index_en) begin
      phase    <= {1'b0, phase_next};
    end
  end

  // phase wrap
  // The raw phase lies in -10..19, so it wraps at most once. The wrap and the wrapped value are plain
  // logic on six bits, to keep a second carry chain out of the index loop.
  logic signed [5:0] phase_sum;
  logic              wrap_up;
  logic              wrap_down;

  assign phase_sum = {phase[4] && (phase[3] || (phase[2] && phase[1])), phase};
  assign wrap_up   = !phase_sum[5] && (phase_sum[4] || (phase_sum[3] && (phase_sum[2] || phase_sum[1])));
  assign wrap_down = phase_sum[5];

  always_comb begin
    case (phase_sum)
      -6'sd10, 6'sd0, 6'sd10: phase_next = 4'd0;
      -6'sd9,  6'sd1, 6'sd11: phase_next = 4'd1;
      -6'sd8,  6'sd2, 6'sd12: phase_next = 4'd2;
      -6'sd7,  6'sd3, 6'sd13: phase_next = 4'd3;
      -6'sd6,  6'sd4, 6'sd14: phase_next = 4'd4;
      -6'sd5,  6'sd5, 6'sd15: phase_next = 4'd5;
      -6'sd4,  6'sd6, 6'sd16: phase_next = 4'd6;
      -6'sd3,  6'sd7, 6'sd17: phase_next = 4'd7;
      -6'sd2,  6'sd8, 6'sd18: phase_next = 4'd8;
      -6'sd1,  6'sd9, 6'sd19: phase_next = 4'd9;
      default:                phase_next = 4'd0;
    endcase
  end

  // index
  logic signed [12:0] index;

  always_ff @(posedge clk) begin
    if (load_start)
      index <= {3'b000, fill_header[25:16]};
    else if (index_en)
      index <= index + {{12{wrap_down}}, wrap_up || wrap_down};
  end

  // clamp
  // Index and phase hold still from phase 0 to the end of phase 2, so the late term (phase 1) and the
  // outputs (phase 2) use the same comparisons.
  logic above;
  logic over;
  logic clamp;
  logic below_limit;

  assign above       = !index[12] && index[11:0] > 12'd800;
  assign over        = above || (!index[12] && index[11:0] == 12'd800 && phase[3:0] != 4'd0);
  assign clamp       = index[12] || over;
  assign below_limit = index < $signed({2'b00, lead_limit});

  // aperture
  // Samples run from 0 upwards, so m >= join is a flag set once m has met the join. The beam presents
  // m (join_index) a cycle ahead, so that the equality can be registered.
  logic [11:0] join_sample;
  logic [15:0] weight;
  logic        join_match;
  logic        joined;
  logic        active;

  assign active = present && (joined || join_match);

  always_ff @(posedge clk) begin
    if (load_aperture) begin
      join_sample <= fill_header[11:0];
      weight      <= fill_header[27:12];
    end

    join_match <= {1'b0, join_index} == join_sample;

    if (clear)
      joined <= 1'b0;
    else if (output_en && join_match)
      joined <= 1'b1;
  end

  // late term and outputs
  // Above 800 samples the clamped index is 800, so there the late term compares 800 with the limit
  // (far_lead) instead of the raw index. The weight leaves unmasked beside its active flag, and the
  // slice applies the flag where its operand logic has a spare input. Zeroing the weight here took
  // a LUT per bit.
  always_ff @(posedge clk) begin
    if (capture_en)
      timely <= active && (above ? far_lead : below_limit);

    if (output_en) begin
      out_index  <= index[12] ? 10'd0 : over ? 10'd800 : index[9:0];
      out_phase  <= clamp ? 4'd0 : phase[3:0];
      out_weight <= weight;
      out_active <= active;
    end
  end

  // law flags
  always_ff @(posedge clk) begin
    if (clear)
      flagged <= 1'b0;
    else if ((output_en && clamp) || (advance_en && segment == 3'd7 && remaining == 11'd0))
      flagged <= 1'b1;
  end

endmodule
