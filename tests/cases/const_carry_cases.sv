// Adders, subtractions and comparisons of odd and even widths, which alumacc turns into $alu cells
module const_carry_cases (
  input  logic [12:0]        a,
  input  logic [12:0]        b,
  input  logic signed [10:0] s,
  input  logic signed [10:0] t,
  input  logic               c,
  output logic [12:0]        sum_odd,
  output logic [11:0]        sum_even,
  output logic [12:0]        difference,
  output logic [10:0]        signed_difference,
  output logic [6:0]         increment,
  output logic [8:0]         with_carry,
  output logic [3:0]         compares
);
  assign sum_odd           = a + b;
  assign sum_even          = a[11:0] + b[11:0];
  assign difference        = a - b;
  assign signed_difference = s - t;
  assign increment         = a[6:0] + 7'd1;
  assign with_carry        = a[8:0] + b[8:0] + {8'd0, c};
  assign compares          = {a < b, s < t, a[5:0] >= b[5:0], $signed(a[6:0]) > $signed(b[6:0])};
endmodule
