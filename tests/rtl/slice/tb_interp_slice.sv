// 32 channel slices driven period by period from slice_case.py, every apod output and the
// line early flags compared with the bit-exact model
module tb_interp_slice;

  localparam int CHANNELS      = 32;
  localparam int MAX_PERIODS   = 32768;
  localparam int FIELD_WE      = 0;
  localparam int FIELD_ADDR    = 1;
  localparam int FIELD_PARITY  = 12;
  localparam int FIELD_CLEAR   = 13;
  localparam int FIELD_CHECK   = 15;
  localparam int FIELD_EARLY   = 17;
  localparam int FIELD_VALID   = 19;
  localparam int FIELD_SAMPLE  = 21;
  localparam int FIELD_CHANNEL = 43;
  localparam int CHANNEL_BITS  = 31;
  localparam int FIELD_WORD    = FIELD_CHANNEL + 2 * CHANNELS * CHANNEL_BITS;
  localparam int STIM_BITS     = FIELD_WORD + CHANNELS * 18;
  localparam int EXPECT_BITS   = 2 + 2 * CHANNELS * 18;
  localparam int REPORT_LIMIT  = 1000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [2:0] phase = 3'b001;

  always #4 clk = ~clk;

  logic [STIM_BITS-1:0]   stim   [MAX_PERIODS];
  logic [EXPECT_BITS-1:0] wanted [MAX_PERIODS];
  int periods;
  int skew;
  int late;

  // DUT inputs
  logic             rec_we;
  logic [10:0]      rec_addr;
  logic [CHANNELS-1:0][17:0] rec_wdata;
  logic             shot_parity;
  logic [1:0]       beam_valid;
  logic [1:0][10:0] beam_sample;
  logic [CHANNELS-1:0][1:0][9:0]  beam_index;
  logic [CHANNELS-1:0][1:0][3:0]  beam_phase;
  logic [CHANNELS-1:0][1:0][15:0] beam_weight;
  logic [CHANNELS-1:0][1:0]       beam_active;
  logic [1:0]       line_clear;

  logic [CHANNELS-1:0][1:0]       apod_valid;
  logic [CHANNELS-1:0][1:0][17:0] apod;
  logic [CHANNELS-1:0][1:0]       early;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    interp_slice dut (
      .clk         (clk),
      .rst         (rst),
      .phase       (phase),
      .rec_we      (rec_we),
      .rec_addr    (rec_addr),
      .rec_wdata   (rec_wdata[c]),
      .shot_parity (shot_parity),
      .beam_valid  (beam_valid),
      .beam_sample (beam_sample),
      .beam_index  (beam_index[c]),
      .beam_phase  (beam_phase[c]),
      .beam_weight (beam_weight[c]),
      .beam_active (beam_active[c]),
      .line_clear  (line_clear),
      .apod_valid  (apod_valid[c]),
      .apod        (apod[c]),
      .early       (early[c])
    );
  end

  int latency;
  int apod_cycle;

  int cycle = 0;
  int errors = 0;
  int checked = 0;

  function automatic int period_of(int n);
    return n / 3;
  endfunction

  // Inputs for cycle n, applied at its falling edge
  task automatic drive(int n);
    int p, k, beam_period;
    logic [STIM_BITS-1:0] record, beam_record;
    p = period_of(n);
    k = n % 3;
    record = p < periods ? stim[p] : '0;
    beam_period = (n - skew) / 3 - late;
    beam_record = (n >= skew && beam_period >= 0 && beam_period < periods) ? stim[beam_period] : '0;

    phase       = 3'b001 << k;
    rec_we      = k == 0 && record[FIELD_WE];
    rec_addr    = k == 0 ? record[FIELD_ADDR +: 11] : 11'h5a5;
    shot_parity = record[FIELD_PARITY];
    line_clear  = k == 0 ? record[FIELD_CLEAR +: 2] : 2'b00;
    for (int c = 0; c < CHANNELS; c++)
      rec_wdata[c] = k == 0 ? record[FIELD_WORD + 18 * c +: 18] : 18'h2aaaa;

    beam_valid = beam_record[FIELD_VALID +: 2];
    for (int b = 0; b < 2; b++) begin
      beam_sample[b] = beam_record[FIELD_SAMPLE + 11 * b +: 11];
      for (int c = 0; c < CHANNELS; c++) begin
        logic [30:0] field;
        field = beam_record[FIELD_CHANNEL + CHANNEL_BITS * (CHANNELS * b + c) +: CHANNEL_BITS];
        beam_index[c][b]  = field[9:0];
        beam_phase[c][b]  = field[13:10];
        // An inactive channel gets a nonzero stand-in weight with its flag clear, which the
        // slice must drop
        beam_active[c][b] = field[30];
        beam_weight[c][b] = beam_active[c][b] ? field[29:14] : {field[9:0], 6'h2b};
      end
    end
  endtask

  // Outputs of cycle n, taken at its falling edge, against the inputs of the period that ended
  // latency periods and apod_cycle cycles earlier
  task automatic check(int n);
    int p, source;
    logic [EXPECT_BITS-1:0] want;
    logic [STIM_BITS-1:0] record;
    p = period_of(n);
    source = n >= apod_cycle ? period_of(n - apod_cycle) - latency - late : -1;
    want = (source >= 0 && source < periods) ? wanted[source] : '0;
    for (int c = 0; c < CHANNELS; c++)
      for (int b = 0; b < 2; b++) begin
        logic [17:0] value;
        value = want[2 + 18 * (CHANNELS * b + c) +: 18];
        if (apod_valid[c][b] !== want[b]) begin
          errors++;
          if (errors <= REPORT_LIMIT)
            $display("MISMATCH period %0d phase %0d channel %0d beam %0d: apod_valid %0b, expected %0b",
                     p, n % 3, c, b, apod_valid[c][b], want[b]);
        end else if (want[b]) begin
          checked++;
          if (apod[c][b] !== value) begin
            errors++;
            if (errors <= REPORT_LIMIT)
              $display("MISMATCH period %0d phase %0d channel %0d beam %0d: apod %0d, expected %0d",
                       p, n % 3, c, b, $signed(apod[c][b]), $signed(value));
          end
        end
      end

    // Early flags of the finished line, just before they are cleared
    record = p < periods ? stim[p] : '0;
    if (n % 3 == 0)
      for (int b = 0; b < 2; b++)
        if (record[FIELD_CHECK + b]) begin
          logic flag;
          flag = 1'b0;
          for (int c = 0; c < CHANNELS; c++)
            flag |= early[c][b];
          if (flag !== record[FIELD_EARLY + b]) begin
            errors++;
            $display("MISMATCH period %0d beam %0d: early %0b, expected %0b", p, b, flag, record[FIELD_EARLY + b]);
          end else
            $display("period %0d beam %0d: early %0b as expected", p, b, flag);
        end
  endtask

  initial begin
    int file;
    if (!$value$plusargs("skew=%d", skew))
      skew = 0;

    // A late start of the beams lets their reads see one record word more than the rule allows
    if (!$value$plusargs("late=%d", late))
      late = 0;
    file = $fopen("slice_periods.txt", "r");
    if (file == 0)
      $fatal(1, "cannot open slice_periods.txt");
    if ($fscanf(file, "%d", periods) != 1 || periods > MAX_PERIODS)
      $fatal(1, "bad period count");
    $fclose(file);
    $readmemh("slice_stim.hex", stim, 0, periods - 1);
    $readmemh("slice_expect.hex", wanted, 0, periods - 1);
    latency = g_channel[0].dut.APOD_LATENCY;
    apod_cycle = g_channel[0].dut.APOD_CYCLE;
    $display("%0d sample periods, beam inputs %0d cycle(s) after the period start, latency %0d periods from cycle %0d",
             periods, skew, latency, apod_cycle);

    drive(0);
    repeat (6) @(negedge clk);

    // Cycle 0 is the first after reset and starts period 0
    for (cycle = 0; cycle < 3 * (periods + latency + 2) + apod_cycle; cycle++) begin
      @(negedge clk);
      rst = 1'b0;
      check(cycle);
      drive(cycle);
    end

    if (errors > REPORT_LIMIT)
      $display("%0d mismatches beyond the first %0d were counted but not printed", errors - REPORT_LIMIT, REPORT_LIMIT);
    $display("%0d apod outputs compared, %0d mismatches", checked, errors);
    if (errors != 0)
      $fatal(1, "interp_slice testbench failed");
    $finish;
  end

endmodule
