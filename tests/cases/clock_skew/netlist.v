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
