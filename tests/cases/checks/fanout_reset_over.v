// A lerp fraction bit with a synchronous reset feeds the partial products of two 13-bit
// lerps, 26 gate inputs, so the fanout check must judge it and fail
module fanout_reset_over (clk, rst, fraction, a, b, product_a, product_b);
  input clk;
  input rst;
  input fraction;
  input [12:0] a;
  input [12:0] b;
  output [12:0] product_a;
  output [12:0] product_b;
  wire fraction_next;
  wire fraction_qn;
  wire fraction_q;

  NOR2xp33_ASAP7_75t_L u_reset (.A(rst), .B(fraction), .Y(fraction_next));
  DFFHQNx1_ASAP7_75t_L \u_lerp.fraction_r[0]$_SDFFE_PP0P_  (.CLK(clk), .D(fraction_next), .QN(fraction_qn));
  INVx2_ASAP7_75t_L u_fraction (.A(fraction_qn), .Y(fraction_q));

  AND2x2_ASAP7_75t_L u_row_a0 (.A(fraction_q), .B(a[0]), .Y(product_a[0]));
  AND2x2_ASAP7_75t_L u_row_a1 (.A(fraction_q), .B(a[1]), .Y(product_a[1]));
  AND2x2_ASAP7_75t_L u_row_a2 (.A(fraction_q), .B(a[2]), .Y(product_a[2]));
  AND2x2_ASAP7_75t_L u_row_a3 (.A(fraction_q), .B(a[3]), .Y(product_a[3]));
  AND2x2_ASAP7_75t_L u_row_a4 (.A(fraction_q), .B(a[4]), .Y(product_a[4]));
  AND2x2_ASAP7_75t_L u_row_a5 (.A(fraction_q), .B(a[5]), .Y(product_a[5]));
  AND2x2_ASAP7_75t_L u_row_a6 (.A(fraction_q), .B(a[6]), .Y(product_a[6]));
  AND2x2_ASAP7_75t_L u_row_a7 (.A(fraction_q), .B(a[7]), .Y(product_a[7]));
  AND2x2_ASAP7_75t_L u_row_a8 (.A(fraction_q), .B(a[8]), .Y(product_a[8]));
  AND2x2_ASAP7_75t_L u_row_a9 (.A(fraction_q), .B(a[9]), .Y(product_a[9]));
  AND2x2_ASAP7_75t_L u_row_a10 (.A(fraction_q), .B(a[10]), .Y(product_a[10]));
  AND2x2_ASAP7_75t_L u_row_a11 (.A(fraction_q), .B(a[11]), .Y(product_a[11]));
  AND2x2_ASAP7_75t_L u_row_a12 (.A(fraction_q), .B(a[12]), .Y(product_a[12]));
  AND2x2_ASAP7_75t_L u_row_b0 (.A(fraction_q), .B(b[0]), .Y(product_b[0]));
  AND2x2_ASAP7_75t_L u_row_b1 (.A(fraction_q), .B(b[1]), .Y(product_b[1]));
  AND2x2_ASAP7_75t_L u_row_b2 (.A(fraction_q), .B(b[2]), .Y(product_b[2]));
  AND2x2_ASAP7_75t_L u_row_b3 (.A(fraction_q), .B(b[3]), .Y(product_b[3]));
  AND2x2_ASAP7_75t_L u_row_b4 (.A(fraction_q), .B(b[4]), .Y(product_b[4]));
  AND2x2_ASAP7_75t_L u_row_b5 (.A(fraction_q), .B(b[5]), .Y(product_b[5]));
  AND2x2_ASAP7_75t_L u_row_b6 (.A(fraction_q), .B(b[6]), .Y(product_b[6]));
  AND2x2_ASAP7_75t_L u_row_b7 (.A(fraction_q), .B(b[7]), .Y(product_b[7]));
  AND2x2_ASAP7_75t_L u_row_b8 (.A(fraction_q), .B(b[8]), .Y(product_b[8]));
  AND2x2_ASAP7_75t_L u_row_b9 (.A(fraction_q), .B(b[9]), .Y(product_b[9]));
  AND2x2_ASAP7_75t_L u_row_b10 (.A(fraction_q), .B(b[10]), .Y(product_b[10]));
  AND2x2_ASAP7_75t_L u_row_b11 (.A(fraction_q), .B(b[11]), .Y(product_b[11]));
  AND2x2_ASAP7_75t_L u_row_b12 (.A(fraction_q), .B(b[12]), .Y(product_b[12]));
endmodule
