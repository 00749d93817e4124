// Techmap for synthesis: adders with a constant carry input start their CCU2C chain with a carry
// generator in the first half cell and put bit 0 in the second half. nextpnr-ecp5 feeds a constant
// carry input through a cell of its own, so an adder of odd width saves one CCU2C this way and one
// of even width costs the same. Narrow adders and adders with a variable carry input are left to
// the standard mapping.
(* techmap_celltype = "$alu" *)
module _70_ccu2c_const_carry (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  parameter _TECHMAP_CONSTMSK_CI_ = 0;
  parameter _TECHMAP_CONSTVAL_CI_ = 0;

  (* force_downto *)
  input [A_WIDTH-1:0] A;
  (* force_downto *)
  input [B_WIDTH-1:0] B;
  input CI, BI;
  (* force_downto *)
  output [Y_WIDTH-1:0] X, Y, CO;

  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4 || !_TECHMAP_CONSTMSK_CI_;

  // Bit i sits in half (i + 1) % 2 of cell (i + 1) / 2
  localparam CELLS = Y_WIDTH / 2 + 1;

  (* force_downto *)
  wire [Y_WIDTH-1:0] a_wide, b_wide;
  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_conv (.A(A), .Y(a_wide));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_conv (.A(B), .Y(b_wide));

  (* force_downto *)
  wire [2*CELLS-1:0] a_slot = {1'b0, a_wide, 1'b1};
  (* force_downto *)
  wire [2*CELLS-1:0] b_slot = {1'b0, b_wide, 1'b1};
  (* force_downto *)
  wire [2*CELLS-1:0] sum;
  (* force_downto *)
  wire [CELLS-1:0] carry;

  // Generator half: its LUT4 is 0 with C0 and D0 high, so its carry out is its LUT2, the constant
  // carry input, whatever reaches CIN. CIN is therefore left open.
  CCU2C #(
    .INIT0(_TECHMAP_CONSTVAL_CI_ ? 16'h000f : 16'h0000),
    .INIT1(16'b1001011010101010),
    .INJECT1_0("NO"),
    .INJECT1_1("NO")
  ) first (
    .CIN(1'bx),
    .A0(1'b1), .B0(1'b1), .C0(1'b1), .D0(1'b1),
    .A1(a_slot[1]), .B1(b_slot[1]), .C1(BI), .D1(1'b1),
    .S0(sum[0]), .S1(sum[1]),
    .COUT(carry[0])
  );

  genvar cell;
  generate for (cell = 1; cell < CELLS; cell = cell + 1) begin : chain
    CCU2C #(
      .INIT0(16'b1001011010101010),
      .INIT1(16'b1001011010101010),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) link (
      .CIN(carry[cell-1]),
      .A0(a_slot[2*cell]), .B0(b_slot[2*cell]), .C0(BI), .D0(1'b1),
      .A1(a_slot[2*cell+1]), .B1(b_slot[2*cell+1]), .C1(BI), .D1(1'b1),
      .S0(sum[2*cell]), .S1(sum[2*cell+1]),
      .COUT(carry[cell])
    );
  end endgenerate

  // Carries out of the second halves come from the chain, those out of the first halves from LUTs
  (* force_downto *)
  wire [Y_WIDTH-1:0] b_applied = BI ? ~b_wide : b_wide;

  genvar bit_index;
  generate for (bit_index = 0; bit_index < Y_WIDTH; bit_index = bit_index + 1) begin : bits
    assign Y[bit_index] = sum[bit_index + 1];
    if (bit_index % 2 == 0)
      assign CO[bit_index] = carry[bit_index / 2];
    else
      assign CO[bit_index] = (a_wide[bit_index] && b_applied[bit_index])
                             || (CO[bit_index - 1] && (a_wide[bit_index] || b_applied[bit_index]));
  end endgenerate

  assign X = a_wide ^ b_applied;
endmodule
