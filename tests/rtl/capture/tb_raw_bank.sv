// Raw bank testbench: a raw shot freezes the bank, live shots leave it alone, the sd port drains it, thaw frees it
`timescale 1ps/1fs
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTH */
module tb_raw_bank;
  localparam int SAMPLES = 2048;

  logic clk = 1'b0;
  logic sd_clk = 1'b0;
  always #(25000.0 / 6.0) clk = !clk;
  initial begin
    #(1234.0);
    forever #(5000.0) sd_clk = !sd_clk;
  end

  logic       rst = 1'b1;
  logic [2:0] phase = 3'b001;

  always @(posedge clk) phase <= {phase[1:0], phase[2]};

  logic [11:0] x = '0;
  logic        shot_start = 1'b0;
  logic        raw_shot = 1'b0;
  logic        thaw = 1'b0;
  logic        frozen, raw_pending;
  logic [10:0] raw_raddr = '0;
  logic [11:0] raw_rdata;

  raw_bank bank (
    .clk(clk), .rst(rst), .phase(phase),
    .x(x), .shot_start(shot_start), .raw_shot(raw_shot), .thaw(thaw),
    .frozen(frozen), .raw_pending(raw_pending),
    .sd_clk(sd_clk), .raw_raddr(raw_raddr), .raw_rdata(raw_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 30) $display("MISMATCH %s", message);
  endtask

  function automatic logic [11:0] shot_sample(input int shot, input int k);
    return 12'((shot * 2654435761 + k * 40503) >> 7);
  endfunction

  task automatic next_input;
    @(posedge clk iff phase[2]);
    #(1000.0);
  endtask

  // One shot of 2048 + 40 inputs, with the samples of the shot number
  task automatic fire(input int shot, input logic raw);
    for (int k = 0; k < SAMPLES + 40; k++) begin
      next_input();
      x          = k < SAMPLES ? shot_sample(shot, k) : 12'($urandom);
      shot_start = k == 0;
      raw_shot   = k == 0 && raw;
    end
    next_input();
    shot_start = 1'b0;
    raw_shot   = 1'b0;
  endtask

  // Drain through port B: an address set between two sd edges gives its data from the output register
  // after the edge that follows them
  task automatic drain(input int shot);
    int misses;
    misses = 0;
    @(posedge sd_clk);
    #(1000.0);
    for (int a = 0; a < SAMPLES; a++) begin
      raw_raddr = 11'(a);
      repeat (2) @(posedge sd_clk);
      #(1000.0);
      if (raw_rdata != shot_sample(shot, a)) begin
        misses = misses + 1;
        fail($sformatf("raw address %0d: %03h, expected %03h of shot %0d", a, raw_rdata, shot_sample(shot, a), shot));
      end
    end
    $display("drained shot %0d with %0d mismatches", shot, misses);
  endtask

  task automatic send_thaw;
    @(posedge clk);
    #(1000.0);
    thaw = 1'b1;
    @(posedge clk);
    #(1000.0);
    thaw = 1'b0;
  endtask

  initial begin
    repeat (12) @(posedge clk);
    rst = 1'b0;

    fire(0, 1'b0);
    if (frozen) fail("frozen after a live shot");

    // Raw shot 1, then live shots 2 and 3 while the DMA drains it
    fire(1, 1'b1);
    if (!frozen) fail("not frozen after a raw shot");
    fork
      begin
        fire(2, 1'b0);
        fire(3, 1'b0);
      end
      drain(1);
    join
    if (!frozen) fail("thawed without thaw");
    send_thaw();
    if (frozen) fail("still frozen after thaw");

    // Raw shot 4, then a raw shot 5 refused while frozen
    fire(4, 1'b1);
    fire(5, 1'b1);
    drain(4);
    send_thaw();

    // A live shot writes again, and a raw shot is pending while it is written
    fire(6, 1'b0);
    drain(6);
    fork
      fire(7, 1'b1);
      begin
        repeat (100) next_input();
        if (!raw_pending) fail("raw shot not pending while it is written");
      end
    join
    drain(7);

    // A dp reset releases the bank
    rst = 1'b1;
    repeat (3) @(posedge clk);
    rst = 1'b0;
    if (frozen) fail("frozen after reset");
    fire(8, 1'b0);
    drain(8);

    $display("%0d mismatches", errors);
    if (errors != 0) $fatal(1, "raw bank testbench failed");
    $finish;
  end
endmodule
/* verilator lint_on WIDTH */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
