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
  wire m0;
  wire m1;
  wire m2;
  sg13g2_and2_1 _20_ (
    .A(b),
    .B(a),
    .X(m0)
  );
  sg13g2_dfrbpq_1 \u_unit.same$_DFF_PP_  (
    .CLK(clk),
    .D(m0),
    .Q(q0),
    .RESET_B(1'h1)
  );
  sg13g2_or2_1 _21_ (
    .A(a),
    .B(c),
    .X(m1)
  );
  sg13g2_buf_1 _22_ (
    .A(m1),
    .X(m2)
  );
  sg13g2_dfrbpq_1 \u_unit.changed$_DFF_PP_  (
    .CLK(clk),
    .D(m2),
    .Q(q1),
    .RESET_B(1'h1)
  );
endmodule
