// Out-of-context harness: CHANNELS channel slices (16, the left half, or 32) and both beam sums.
// Every input passes one register, and the sample phase comes from one ring counter, so the
// fan-out from the shared sources to the slices is timed as in the full image.
module slice_array_ooc #(
  parameter int CHANNELS = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rec_we,
  input  logic [10:0]            rec_addr,
  input  logic [CHANNELS-1:0][17:0]      rec_wdata,
  input  logic                   shot_parity,
  input  logic [1:0]             beam_valid,
  input  logic [1:0][10:0]       beam_sample,
  input  logic [CHANNELS-1:0][1:0][9:0]  beam_index,
  input  logic [CHANNELS-1:0][1:0][3:0]  beam_phase,
  input  logic [CHANNELS-1:0][1:0][15:0] beam_weight,
  input  logic [CHANNELS-1:0][1:0]       beam_active,
  input  logic [1:0]             line_clear,
  output logic [1:0]             sum_valid,
  output logic [1:0][22:0]       sum,
  output logic [1:0]             early
);

  logic [2:0] phase;

  always_ff @(posedge clk)
    if (rst)
      phase <= 3'b001;
    else
      phase <= {phase[1:0], phase[2]};

  // Shared and per-channel sources
  logic                   q_rec_we;
  logic [10:0]            q_rec_addr;
  logic [CHANNELS-1:0][17:0]      q_rec_wdata;
  logic                   q_shot_parity;
  logic [1:0]             q_beam_valid;
  logic [1:0][10:0]       q_beam_sample;
  logic [CHANNELS-1:0][1:0][9:0]  q_beam_index;
  logic [CHANNELS-1:0][1:0][3:0]  q_beam_phase;
  logic [CHANNELS-1:0][1:0][15:0] q_beam_weight;
  logic [CHANNELS-1:0][1:0]       q_beam_active;
  logic [1:0]             q_line_clear;

  always_ff @(posedge clk) begin
    q_rec_we      <= rec_we;
    q_rec_addr    <= rec_addr;
    q_rec_wdata   <= rec_wdata;
    q_shot_parity <= shot_parity;
    q_beam_valid  <= beam_valid;
    q_beam_sample <= beam_sample;
    q_beam_index  <= beam_index;
    q_beam_phase  <= beam_phase;
    q_beam_weight <= beam_weight;
    q_beam_active <= beam_active;
    q_line_clear  <= line_clear;
  end

  // Every slice has the same valid timing, so only slice 0's is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHANNELS-1:0][1:0]       apod_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CHANNELS-1:0][1:0][17:0] apod;
  logic [CHANNELS-1:0][1:0]       slice_early;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    interp_slice slice (
      .clk         (clk),
      .rst         (rst),
      .phase       (phase),
      .rec_we      (q_rec_we),
      .rec_addr    (q_rec_addr),
      .rec_wdata   (q_rec_wdata[c]),
      .shot_parity (q_shot_parity),
      .beam_valid  (q_beam_valid),
      .beam_sample (q_beam_sample),
      .beam_index  (q_beam_index[c]),
      .beam_phase  (q_beam_phase[c]),
      .beam_weight (q_beam_weight[c]),
      .beam_active (q_beam_active[c]),
      .line_clear  (q_line_clear),
      .apod_valid  (apod_valid[c]),
      .apod        (apod[c]),
      .early       (slice_early[c])
    );
  end

  // Inputs beyond CHANNELS are zero, so synthesis keeps only the trees that are fed
  logic [1:0][31:0][17:0] sum_in;

  always_comb
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < 32; c++)
        sum_in[b][c] = c < CHANNELS ? apod[c % CHANNELS][b] : 18'd0;

  beam_sum sums (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (apod_valid[0]),
    .apod      (sum_in),
    .sum_valid (sum_valid),
    .sum       (sum)
  );

  logic [1:0][CHANNELS-1:0] early_by_beam;

  always_comb
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < CHANNELS; c++)
        early_by_beam[b][c] = slice_early[c][b];

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++)
      early[b] <= |early_by_beam[b];

endmodule
