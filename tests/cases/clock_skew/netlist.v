module clock_skew_case(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire clk;
  wire [1:0] d;
  wire [1:0] q;
  wire near_clk;
  wire delay_0;
  wire delay_1;
  wire delay_2;
  wire far_clk;
  sg13g2_buf_8 near_buffer (
    .A(clk),
    .X(near_clk)
  );
  sg13g2_dlygate4sd3_1 delay_gate_0 (
    .A(clk),
    .X(delay_0)
  );
  sg13g2_dlygate4sd3_1 delay_gate_1 (
    .A(delay_0),
    .X(delay_1)
  );
  sg13g2_dlygate4sd3_1 delay_gate_2 (
    .A(delay_1),
    .X(delay_2)
  );
  sg13g2_dlygate4sd3_1 delay_gate_3 (
    .A(delay_2),
    .X(far_clk)
  );
  sg13g2_dfrbpq_1 near_flop (
    .CLK(near_clk),
    .D(d[0]),
    .Q(q[0]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 far_flop (
    .CLK(far_clk),
    .D(d[1]),
    .Q(q[1]),
    .RESET_B(1'b1)
  );
endmodule

module clock_balanced_case(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire clk;
  wire [1:0] d;
  wire [1:0] q;
  wire near_clk;
  sg13g2_buf_8 near_buffer (
    .A(clk),
    .X(near_clk)
  );
  sg13g2_dfrbpq_1 first_flop (
    .CLK(near_clk),
    .D(d[0]),
    .Q(q[0]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 second_flop (
    .CLK(near_clk),
    .D(d[1]),
    .Q(q[1]),
    .RESET_B(1'b1)
  );
endmodule
