// Record memory, fractional delay and apodization of one channel for both beams. Port A of the
// record writes the decoded word in cycle 1 of a sample period and reads beam 0's two newest taps
// in cycles 2 and 0, while port B reads beam 1's at the same times. Each beam keeps its two older
// taps from its previous window, patched with the word written in between. Four MULT18X18D form
// beam 0's tap products in cycle 0, beam 1's in cycle 1 and both apodization products in cycle 2.
module interp_slice (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0]       phase,

  input  logic             rec_we,
  input  logic [10:0]      rec_addr,
  input  logic [17:0]      rec_wdata,
  input  logic             shot_parity,

  input  logic [1:0]       beam_valid,
  input  logic [1:0][10:0] beam_sample,
  input  logic [1:0][9:0]  beam_index,
  input  logic [1:0][3:0]  beam_phase,
  input  logic [1:0][15:0] beam_weight,
  input  logic [1:0]       beam_active,
  input  logic [1:0]       line_clear,

  output logic [1:0]       apod_valid,
  output logic [1:0][17:0] apod,
  output logic [1:0]       early
);

  // Beam inputs presented in period C give apod from cycle APOD_CYCLE of period C + APOD_LATENCY
  // to the cycle before it in the next period
  /* verilator lint_off UNUSEDPARAM */
  localparam int APOD_LATENCY = 7;
  localparam int APOD_CYCLE   = 1;
  /* verilator lint_on UNUSEDPARAM */

  `include "interp_coef.svh"

  function automatic logic tap_keep(input logic [1:0] flags, input logic in_range, input logic parity_now);
    return in_range && flags[0] && flags[1] == parity_now;
  endfunction

  function automatic logic tap_early(input logic word_parity, input logic in_range, input logic parity_now);
    return in_range && word_parity != parity_now;
  endfunction

  function automatic logic [17:0] widen(input logic [15:0] value);
    return {{2{value[15]}}, value};
  endfunction

  // Own copy of the sample phase, one cycle late and read rotated. Synthesis must not merge the
  // copies of different slices, or one phase decode would have to reach across the die; the
  // registers enabled by the copy then stay apart as well.
  logic [2:0] phase_late;
  logic [2:0] cycle;
  logic       parity;

  (* keep *)
  always_ff @(posedge clk) begin
    phase_late <= phase;
    parity     <= shot_parity;
  end

  assign cycle = {phase_late[1], phase_late[0], phase_late[2]};

  // Beam inputs, taken at the end of cycle 2
  logic [1:0]       cap_valid;
  logic [1:0][10:0] cap_sample;
  logic [1:0][9:0]  cap_index;
  logic [1:0][3:0]  cap_phase;
  logic [1:0][15:0] cap_weight;
  logic [1:0]       cap_active;

  always_ff @(posedge clk) begin
    if (cycle[2]) begin
      cap_valid  <= beam_valid;
      cap_sample <= beam_sample;
      cap_index  <= beam_index;
      cap_phase  <= beam_phase;
      cap_weight <= beam_weight;
      cap_active <= beam_active;
    end
    if (rst)
      cap_valid <= '0;
  end

  // Record write, held from cycle 1 to the next cycle 0
  logic        write_held;
  logic        write_strobe;
  logic [10:0] write_addr;
  logic [17:0] write_data;

  always_ff @(posedge clk) begin
    if (cycle[0]) begin
      write_held <= rec_we;
      write_addr <= rec_addr;
      write_data <= rec_wdata;
    end
    write_strobe <= cycle[0] && rec_we;
    if (rst) begin
      write_held   <= 1'b0;
      write_strobe <= 1'b0;
    end
  end

  // Newest tap address t + 2 = m - i, two's complement; the advance needs only two bits of the last
  logic [1:0][11:0] newest;
  logic [1:0][1:0]  newest_last;

  always_ff @(posedge clk)
    if (cycle[0])
      for (int b = 0; b < 2; b++) begin
        newest[b]      <= {1'b0, cap_sample[b]} - {2'b00, cap_index[b]};
        newest_last[b] <= newest[b][1:0];
      end

  // Port addresses: the write in cycle 1, taps t + 2 and t + 3 in cycles 2 and 0
  logic [10:0] port_a;
  logic [10:0] port_b;
  logic [17:0] read_a;
  logic [17:0] read_b;

  // The tap t + 3 increment rides on the carry input, so one adder per port serves both taps.
  // Port B also loads in cycle 0, for a read in cycle 1 whose word nobody takes.
  always_ff @(posedge clk) begin
    port_a <= cycle[0] ? rec_addr : newest[0][10:0] + 11'(cycle[2]);
    port_b <= newest[1][10:0] + 11'(cycle[2]);
  end

  slice_record record (
    .clk          (clk),
    .write_enable (write_strobe),
    .address_a    (port_a),
    .write_data   (write_data),
    .address_b    (port_b),
    .read_a       (read_a),
    .read_b       (read_b)
  );

  // Read stage: tap ranges, window advance and forwarding of this period's write. Tap t + k
  // lies inside when 2 - k <= t + 2 <= 2049 - k, and t + 2 never exceeds 2047. The range
  // tests are written as bit tests because synthesis builds carry chains for the compares.
  logic [1:0]       rd_valid;
  logic [1:0][3:0]  rd_inside;
  logic [1:0]       rd_shift;
  logic [1:0]       rd_skip;
  logic [1:0][1:0]  rd_take;
  logic [1:0][1:0]  rd_forward;
  logic [1:0][3:0]  rd_phase;
  logic [1:0]       rd_active;
  logic [15:0]      forward_value;
  logic             forward_keep;
  logic             forward_early;
  logic [1:0][1:0]  advance;
  logic [1:0][11:0] write_offset;
  logic [1:0][1:0]  forward_match;

  always_comb
    for (int b = 0; b < 2; b++) begin
      advance[b]      = newest[b][1:0] - newest_last[b];
      write_offset[b] = newest[b] - {1'b0, write_addr};
    end

  // The write compare takes cycle 1 on its own, because the read stage may sit far from it
  always_ff @(posedge clk)
    if (cycle[1])
      for (int b = 0; b < 2; b++)
        for (int k = 0; k < 2; k++)
          forward_match[b][k] <= write_held && write_offset[b] == 12'(2 - k);

  always_ff @(posedge clk) begin
    if (cycle[2]) begin
      for (int b = 0; b < 2; b++) begin
        rd_inside[b][0]  <= !newest[b][11] && newest[b][10:1] != 10'd0;
        rd_inside[b][1]  <= !newest[b][11] && newest[b][10:0] != 11'd0;
        rd_inside[b][2]  <= !newest[b][11];
        rd_inside[b][3]  <= newest[b][11] ? &newest[b][10:0] : !(&newest[b][10:0]);
        rd_forward[b] <= forward_match[b];
        rd_shift[b]   <= advance[b] == 2'd1 || advance[b] == 2'd2;
        rd_skip[b]    <= advance[b] == 2'd2;
        for (int k = 0; k < 2; k++)
          rd_take[b][k] <= forward_match[b][k] ? 1'b1 : advance[b] == 2'd3;
      end
      rd_valid      <= cap_valid;
      rd_phase      <= cap_phase;
      for (int b = 0; b < 2; b++)
        rd_active[b] <= cap_active[b];
      forward_value <= write_data[15:0];
      forward_keep  <= tap_keep(write_data[17:16], 1'b1, parity);
      forward_early <= tap_early(write_data[17], 1'b1, parity);
    end
    if (rst)
      rd_valid <= '0;
  end

  // Window build. An advance of 1 or 2 shifts taps 0 and 1 down by one at the end of cycle 1,
  // when tap t + 2 also arrives in slot 2. Cycle 2 then takes the old tap t + 3 into slot 1 for
  // an advance of 2, or the forwarded write, and loads tap t + 3. Beam 1 is still read by the
  // multipliers in cycle 1, so the shift must not move earlier. An advance of 3 (never a legal
  // step) takes the forwarded word into both reused taps.
  //
  // A tap that must read as zero keeps its word and clears its keep bit, and the operand select
  // drops it. Zeroing the words themselves took a LUT per bit, because each tap's clear is its own
  // reset net and small reset groups must go into the logic for the placer.
  logic [1:0][3:0][15:0] window;
  logic [1:0][3:0]       keep;
  logic [1:0]            win_valid;
  logic [1:0]            tap2_early;
  logic [1:0][17:0]      read_word;
  logic [1:0]            hit;
  logic [1:0][1:0]       reuse_load;
  logic [1:0][1:0]       reuse_clear;
  logic [1:0][1:0]       reuse_forward;
  logic [1:0][1:0][15:0] reuse_next;
  logic [1:0][1:0]       reuse_keep;

  assign read_word[0] = read_a;
  assign read_word[1] = read_b;

  // Explicit enables and clears, because synthesis folds the hold paths into the data LUTs
  always_comb
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 2; k++) begin
        reuse_load[b][k]    = cycle[1] && rd_shift[b] || cycle[2] && (rd_take[b][k] || rd_skip[b]);
        reuse_clear[b][k]   = cycle[2] && !rd_inside[b][k];
        reuse_forward[b][k] = cycle[2] && rd_take[b][k];
      end
      reuse_next[b][0] = reuse_forward[b][0] ? forward_value : window[b][1];
      reuse_next[b][1] = reuse_forward[b][1] ? forward_value : cycle[1] ? window[b][2] : window[b][3];
      reuse_keep[b][0] = reuse_forward[b][0] ? forward_keep : keep[b][1];
      reuse_keep[b][1] = reuse_forward[b][1] ? forward_keep : cycle[1] ? keep[b][2] : keep[b][3];
    end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 2; k++) begin
        if (reuse_load[b][k])
          window[b][k] <= reuse_next[b][k];
        if (reuse_clear[b][k])
          keep[b][k] <= 1'b0;
        else if (reuse_load[b][k])
          keep[b][k] <= reuse_keep[b][k];
      end

    if (cycle[1])
      for (int b = 0; b < 2; b++) begin
        window[b][2]  <= read_word[b][15:0];
        keep[b][2]    <= tap_keep(read_word[b][17:16], rd_inside[b][2], parity);
        tap2_early[b] <= tap_early(read_word[b][17], rd_inside[b][2], parity);
      end

    if (cycle[2]) begin
      for (int b = 0; b < 2; b++) begin
        window[b][3] <= read_word[b][15:0];
        keep[b][3]   <= tap_keep(read_word[b][17:16], rd_inside[b][3], parity);
      end
      win_valid <= rd_valid;
    end
    if (rst)
      win_valid <= '0;
  end

  always_comb
    for (int b = 0; b < 2; b++)
      hit[b] = tap2_early[b] || tap_early(read_word[b][17], rd_inside[b][3], parity)
               || (forward_early && (rd_forward[b] & rd_inside[b][1:0]) != 2'b00);

  // Early reads count for every active channel, whatever its weight
  logic [1:0] early_hit;

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      early_hit[b] <= !rst && cycle[2] && rd_valid[b] && rd_active[b] && hit[b];
      if (rst || line_clear[b])
        early[b] <= 1'b0;
      else if (early_hit[b])
        early[b] <= 1'b1;
    end

  // Weight delay to the apodization product, four periods in a distributed RAM of four slots.
  // Cycle 1 reads the slot that holds the weight taken four periods before cap_weight and
  // overwrites it with cap_weight at the end of the cycle. The read is asynchronous, so the
  // operand register still gets the old word.
  logic [1:0]       weight_last;
  logic [1:0]       weight_slot;
  logic [1:0][16:0] weight_ram [4];
  logic [1:0][16:0] weight_delayed;

  // The slot steps in Gray order and is taken from the register through its own step logic.
  // A plain register as read address would be merged into the RAM by synthesis and then
  // split off again as a second copy.
  assign weight_slot    = {weight_last[0], !weight_last[1]};
  assign weight_delayed = weight_ram[weight_slot];

  always_ff @(posedge clk) begin
    if (cycle[1]) begin
      weight_ram[weight_slot] <= {cap_active[1], cap_weight[1], cap_active[0], cap_weight[0]};
      weight_last             <= weight_slot;
    end
    if (rst)
      weight_last <= 2'b00;
  end

  // Valid delay to the apodization product
  logic [1:0] valid_d1, valid_d2, valid_d3, valid_d4;

  always_ff @(posedge clk) begin
    if (cycle[2]) begin
      valid_d1  <= win_valid;
      valid_d2  <= valid_d1;
      valid_d3  <= valid_d2;
      valid_d4  <= valid_d3;
    end
    if (rst) begin
      valid_d1 <= '0;
      valid_d2 <= '0;
      valid_d3 <= '0;
      valid_d4 <= '0;
    end
  end

  // Multiplier slots: cycle 0 beam 0 taps, cycle 1 beam 1 taps, cycle 2 apodization. One
  // coefficient table serves both beams: the delay phase is selected two cycles ahead of the
  // multipliers and the table output registered once before the B operand register, so that
  // each step can span the distance between a slice's record and its multipliers.
  logic [1:0][17:0] interpolated;
  logic [3:0]       lookup_phase;
  logic [3:0][17:0] coef;
  logic [1:0][3:0]  use_tap;
  logic [3:0][15:0] tap_word;
  logic [3:0][17:0] mult_a, mult_b;
  logic [3:0][35:0] product;

  // Multipliers 2 and 3 form the rounding constant 1 x 2^15 in the apodization slot, so the
  // tap sum adders can round both apodization products. Cycle 2 looks up phase 15, never a delay
  // phase, whose table entry is that constant for taps 2 and 3 and zero for taps 0 and 1, where
  // the weights are added in. A constant forced in at the operand register would be one more small
  // reset group per slice, which the image flow turns into a LUT per bit.
  function automatic logic [17:0] coef_word(input logic [3:0] lookup, input int tap);
    if (lookup == 4'hf)
      return tap < 2 ? 18'd0 : 18'h08000;
    return widen(interp_coef(lookup, 2'(tap)));
  endfunction

  always_ff @(posedge clk) begin
    if (cycle[0])
      lookup_phase <= rd_phase[0];
    else if (cycle[1])
      lookup_phase <= rd_phase[1];
    else
      lookup_phase <= 4'hf;
    for (int j = 0; j < 4; j++) begin
      coef[j] <= coef_word(lookup_phase, j);
      mult_b[j] <= coef[j] | (j < 2 && cycle[1] && weight_delayed[j % 2][16] ? {2'b00, weight_delayed[j % 2][15:0]} : 18'd0);
    end
  end

  // A tap r enters as 2r + 1, and a dropped tap as 1. Every phase's coefficients sum to 16384
  // (all are zero above phase 9), so the four products add up to 2v + 16384, and bits 15 and up
  // of that sum are v rounded at bit 14 with no increment.
  always_comb
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 2; b++)
        use_tap[b][j] = cycle[b] && keep[b][j];
      tap_word[j] = use_tap[0][j] ? window[0][j] : use_tap[1][j] ? window[1][j] : 16'd0;
      if (cycle[2] && j < 2)
        mult_a[j] = interpolated[j % 2];
      else
        mult_a[j] = {tap_word[j][15], tap_word[j], 1'b1};
    end

  for (genvar j = 0; j < 4; j++) begin : g_mult
    slice_mult multiplier (
      .clk (clk),
      .a   (mult_a[j]),
      .b   (mult_b[j]),
      .p   (product[j])
    );
  end

  // Products taken into the fabric first, because with every DSP block of the device in use a
  // slice's multipliers can lie across the die from its adders. The tap sum has a spare cycle
  // for it, the apodization output moves by one cycle.
  logic [1:0][32:0] product_wide;
  logic [3:2][30:0] product_narrow;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++)
      product_wide[j] <= product[j][32:0];
    for (int j = 2; j < 4; j++)
      product_narrow[j] <= product[j][30:0];
  end

  // Tap sum, shared by the beams one cycle apart. With |H| at most 16384 and at most 20480
  // summed over a phase, a tap product (2r + 1) H fits 31 bits and the tap sum 32 bits. An
  // apodization product with its constant needs 33 bits.
  logic [1:0][32:0] pair_sum;
  logic [1:0][32:0] pair;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      sum_all;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb
    for (int j = 0; j < 2; j++)
      pair_sum[j] = product_wide[j] + 33'($signed(product_narrow[j + 2]));

  always_ff @(posedge clk) begin
    pair    <= pair_sum;
    sum_all <= pair[0][31:0] + pair[1][31:0];
  end

  always_ff @(posedge clk) begin
    if (cycle[0])
      interpolated[0] <= 18'($signed(sum_all[31:15]));
    if (cycle[1])
      interpolated[1] <= 18'($signed(sum_all[31:15]));
  end

  // Apodization, rounded in the pair adders and always within 17 bits
  always_ff @(posedge clk) begin
    if (cycle[0]) begin
      for (int b = 0; b < 2; b++)
        apod[b] <= 18'($signed(pair_sum[b][32:16]));
      apod_valid <= valid_d4;
    end
    if (rst)
      apod_valid <= '0;
  end

`ifndef SYNTHESIS
  // Window reuse needs one sample per period and an advance of 0, 1 or 2 samples
  logic [1:0]       last_valid;
  logic [1:0][10:0] last_sample;

  always_ff @(posedge clk)
    if (cycle[0])
      for (int b = 0; b < 2; b++) begin
        if (cap_valid[b] && cap_sample[b] != 11'd0) begin
          automatic logic [11:0] step = ({1'b0, cap_sample[b]} - {2'b00, cap_index[b]}) - newest[b];
          if (!last_valid[b] || cap_sample[b] != last_sample[b] + 11'd1)
            $error("interp_slice: beam %0d sample %0d does not follow sample %0d of the previous period",
                   b, cap_sample[b], last_sample[b]);
          else if ($signed(step) < 0 || $signed(step) > 2)
            $error("interp_slice: beam %0d window advances by %0d samples at sample %0d",
                   b, $signed(step), cap_sample[b]);
        end
        if (cap_valid[b] && cap_phase[b] > 4'd9)
          $error("interp_slice: beam %0d phase %0d above 9 at sample %0d", b, cap_phase[b], cap_sample[b]);
        last_valid[b]  <= cap_valid[b];
        last_sample[b] <= cap_sample[b];
      end
`endif

endmodule
