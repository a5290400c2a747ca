// Spare cells beside two clocked flops

module clock_spares_open(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire clk;
  wire [1:0] d;
  wire [1:0] q;
  wire near_clk;
  wire tie_low;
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
  sg13g2_tielo eco_spare_tie_0 (
    .L_LO(tie_low)
  );
  sg13g2_nand2_1 spare_nand2_0 (
    .A(tie_low),
    .B(tie_low)
  );
  sg13g2_dfrbp_1 spare_flop_0 (
    .CLK(tie_low),
    .D(tie_low),
    .RESET_B(tie_low)
  );
endmodule

module clock_spare_driving(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire clk;
  wire [1:0] d;
  wire [1:0] q;
  wire near_clk;
  wire tie_low;
  wire spare_out;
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
    .D(spare_out),
    .Q(q[1]),
    .RESET_B(1'b1)
  );
  sg13g2_tielo eco_spare_tie_0 (
    .L_LO(tie_low)
  );
  sg13g2_nand2_1 spare_nand2_0 (
    .A(tie_low),
    .B(d[1]),
    .Y(spare_out)
  );
  sg13g2_dfrbp_1 spare_flop_0 (
    .CLK(tie_low),
    .D(tie_low),
    .RESET_B(tie_low)
  );
endmodule
