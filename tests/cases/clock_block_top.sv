// The image's clock block and capture chains under bf_top's instance and net names, one register per domain to the pins
module clock_block_top (
  input  logic        ref_clk_a,
  input  logic        ref_clk_b,
  input  logic        usb_clk,
  input  logic [3:0]  fe_bclk_p,
  input  logic [31:0] fe_data_p,
  input  logic        enc0_a,
  input  logic        enc0_b,
  input  logic        enc0_z,
  input  logic        enc1_a,
  output logic [3:0]  alarm,
  output logic [3:0]  led,
  output logic        pulser_trig,
  output logic        sdram_cke,
  output logic        usb_rd_n,
  output logic        usb_reset_n
);
  logic clk_dp, clk_dp90, clk_be, clk_sd, clk_sdram, clk_usb;
  logic dp_rst, be_rst, sd_rst, usb_rst;
  logic [2:0] dp_phase;
  logic [1:0] be_phase;
  logic dp_phase_error, be_phase_error, lock_a, lock_b, lock_c;
  logic [10:0] reset_status;
  logic [3:0] cap_clk, cap_hold, cap_rst;

  clocks clock_block (
    .ref_clk_a(ref_clk_a), .ref_clk_b(ref_clk_b), .usb_clk(usb_clk),
    .soft_reset_dp(enc0_a), .soft_reset_be(enc0_b), .soft_reset_sd(enc0_z), .soft_reset_usb(enc1_a),
    .cap_clk(cap_clk), .cap_hold(cap_hold),
    .clk_dp(clk_dp), .clk_dp90(clk_dp90), .clk_be(clk_be), .clk_sd(clk_sd), .clk_sdram(clk_sdram),
    .clk_usb(clk_usb),
    .dp_rst(dp_rst), .be_rst(be_rst), .sd_rst(sd_rst), .usb_rst(usb_rst), .cap_rst(cap_rst),
    .dp_phase(dp_phase), .be_phase(be_phase), .dp_phase_error(dp_phase_error), .be_phase_error(be_phase_error),
    .lock_a(lock_a), .lock_b(lock_b), .lock_c(lock_c), .usb_reset_n(usb_reset_n), .reset_status(reset_status)
  );

  // Capture controls from a dp counter
  logic [7:0] dp_count;

  always_ff @(posedge clk_dp)
    if (dp_rst) dp_count <= '0;
    else        dp_count <= dp_count + 8'd1;

  logic [3:0] word_parity, chip_seen;

  for (genvar n = 0; n < 4; n++) begin : g_chip
    logic [95:0] word;
    logic        word_toggle, clock_ok, bit_toggle, align_done, align_ok;
    logic [3:0]  align_offset;

    cap_chip #(.CLOCKING(n == 3 ? "PLL" : n == 1 ? "BRIDGE" : "DIVIDER")) capture (
      .bclk_p(fe_bclk_p[n]), .data_p(fe_data_p[8*n +: 8]),
      .eclk_stop(dp_count[7]), .divider_reset(dp_count[6]), .cap_rst(cap_rst[n]), .cap_clk(cap_clk[n]),
      .clock_ok(clock_ok), .bit_toggle(bit_toggle),
      .word(word), .word_toggle(word_toggle),
      .align_request(dp_count[5]), .align_done(align_done), .align_ok(align_ok), .align_offset(align_offset)
    );

    always_ff @(posedge cap_clk[n])
      word_parity[n] <= ^{word, align_done, align_ok, align_offset};

    always_ff @(posedge clk_dp)
      chip_seen[n] <= word_toggle ^ bit_toggle ^ clock_ok;

    assign cap_hold[n] = dp_count[4];
  end

  // One register per domain
  always_ff @(posedge clk_dp)
    pulser_trig <= ^{chip_seen, dp_phase, dp_phase_error};

  always_ff @(posedge clk_be)
    alarm <= word_parity ^ {be_phase_error, be_rst, be_phase};

  // Enough sd loads for nextpnr to promote clk_sd, as it does in the image
  logic [7:0] sd_count;

  always_ff @(posedge clk_sd) begin
    if (sd_rst) sd_count <= '0;
    else        sd_count <= sd_count + 8'd1;
    sdram_cke <= ^sd_count;
  end

  always_ff @(posedge clk_usb)
    usb_rd_n <= ^{usb_rst, reset_status};

  assign led = {lock_a, lock_b, lock_c, 1'b0};
endmodule
