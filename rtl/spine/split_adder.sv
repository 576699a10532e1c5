// Adder in two halves, the upper half summed for both carries and chosen by the lower carry.
module split_adder #(
  parameter int WIDTH = 14,
  parameter int LOW = 7
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // The halves are kept as nets of their own, so that synthesis cannot ripple the carry
  // through the whole width.
  (* keep *) logic [LOW:0]         low_sum;
  (* keep *) logic [WIDTH-LOW-1:0] high_sum;
  (* keep *) logic [WIDTH-LOW-1:0] high_sum_carry;

  assign low_sum = (LOW + 1)'(a[LOW-1:0]) + (LOW + 1)'(b[LOW-1:0]) + (LOW + 1)'(carry_in);
  assign high_sum = a[WIDTH-1:LOW] + b[WIDTH-1:LOW];
  assign high_sum_carry = a[WIDTH-1:LOW] + b[WIDTH-1:LOW] + (WIDTH - LOW)'(1);
  assign sum = {low_sum[LOW] ? high_sum_carry : high_sum, low_sum[LOW-1:0]};

endmodule
