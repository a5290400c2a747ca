module gating_spare_case(clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire clk;
  wire enable;
  wire scan_en;
  wire [3:0] d;
  wire [3:0] q;
  wire gated_clk;
  wire gated_buffered;
  wire root_buffered;
  wire root_inverted;
  wire root_restored;
  sg13g2_slgcp_1 \u_gate.u_cell  (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gated_clk),
    .SCE(scan_en)
  );
  sg13g2_buf_4 clock_buffer_0 (
    .A(gated_clk),
    .X(gated_buffered)
  );
  sg13g2_buf_4 clock_buffer_1 (
    .A(clk),
    .X(root_buffered)
  );
  sg13g2_inv_2 clock_inverter_0 (
    .A(root_buffered),
    .Y(root_inverted)
  );
  sg13g2_inv_2 clock_inverter_1 (
    .A(root_inverted),
    .Y(root_restored)
  );
  sg13g2_dfrbpq_1 \u_unit.gated_0  (
    .CLK(gated_buffered),
    .D(d[0]),
    .Q(q[0]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_unit.gated_1  (
    .CLK(gated_clk),
    .D(d[1]),
    .Q(q[1]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_unit.free_0  (
    .CLK(root_restored),
    .D(d[2]),
    .Q(q[2]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbp_1 spare_0_dfrbp_1  (
    .CLK(1'b0),
    .D(1'b0),
    .Q(),
    .Q_N(),
    .RESET_B(1'b0)
  );
  sg13g2_dfrbpq_1 \u_other.free_1  (
    .CLK(clk),
    .D(d[3]),
    .Q(q[3]),
    .RESET_B(1'b1)
  );
endmodule
