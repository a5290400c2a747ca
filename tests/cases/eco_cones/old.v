module eco_case(clk, d, q0, q1);
  input clk;
  input d;
  output q0;
  output q1;
  wire a;
  wire b;
  wire c;
  sg13g2_dfrbpq_1 \u_unit.a_reg$_DFF_PP_  (
    .CLK(clk),
    .D(d),
    .Q(a),
    .RESET_B(1'h1)
  );
  sg13g2_dfrbpq_1 \u_unit.b_reg$_DFF_PP_  (
    .CLK(clk),
    .D(d),
    .Q(b),
    .RESET_B(1'h1)
  );
  sg13g2_dfrbpq_1 \u_unit.c_reg$_DFF_PP_  (
    .CLK(clk),
    .D(d),
    .Q(c),
    .RESET_B(1'h1)
  );
  wire n0;
  wire n1;
  wire n2;
  sg13g2_nand2_1 _10_ (
    .A(a),
    .B(b),
    .Y(n0)
  );
  sg13g2_inv_1 _11_ (
    .A(n0),
    .Y(n1)
  );
  sg13g2_dfrbpq_1 \u_unit.same$_DFF_PP_  (
    .CLK(clk),
    .D(n1),
    .Q(q0),
    .RESET_B(1'h1)
  );
  sg13g2_nor2_1 _12_ (
    .A(a),
    .B(c),
    .Y(n2)
  );
  sg13g2_dfrbpq_1 \u_unit.changed$_DFF_PP_  (
    .CLK(clk),
    .D(n2),
    .Q(q1),
    .RESET_B(1'h1)
  );
endmodule
