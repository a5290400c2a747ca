// Spare inverter driving a scan flop

module newburgh_chip (clk, rst_n, test_mode, scan_en, in_clk, in_data, in_valid, in_frame, in_ramp,
  out_clk, out_data, out_valid, out_first, spi_sck, spi_csn, spi_mosi, spi_miso);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input in_clk;
  input [7:0] in_data;
  input in_valid;
  input in_frame;
  input in_ramp;
  output out_clk;
  output [23:0] out_data;
  output out_valid;
  output out_first;
  input spi_sck;
  input spi_csn;
  input spi_mosi;
  output spi_miso;

  wire [11:0] stage;
  wire spare_tie;
  wire spare_out;

  sg13g2_tielo eco_spare_tie_0 (.L_LO(spare_tie));
  sg13g2_nand2_1 spare_nand2_0 (.A(spare_tie), .B(spare_tie));
  sg13g2_inv_1 spare_inv_0 (.A(spare_tie), .Y(spare_out));
  sg13g2_dfrbp_1 spare_flop_0 (.CLK(spare_tie), .D(spare_tie), .RESET_B(spare_tie));

  sg13g2_sdfrbpq_1 \u_chain0.stage0  (.CLK(clk), .D(1'b0), .Q(stage[0]), .RESET_B(rst_n), .SCD(in_data[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_chain0.stage1  (.CLK(clk), .D(1'b0), .Q(stage[1]), .RESET_B(rst_n), .SCD(stage[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_chain0.stage2  (.CLK(clk), .D(1'b0), .Q(stage[2]), .RESET_B(rst_n), .SCD(stage[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_chain1.stage0  (.CLK(clk), .D(1'b0), .Q(stage[3]), .RESET_B(rst_n), .SCD(in_data[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_chain1.stage1  (.CLK(clk), .D(1'b0), .Q(stage[4]), .RESET_B(rst_n), .SCD(stage[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_chain1.stage2  (.CLK(clk), .D(1'b0), .Q(stage[5]), .RESET_B(rst_n), .SCD(stage[4]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_chain2.stage0  (.CLK(clk), .D(1'b0), .Q(stage[6]), .RESET_B(rst_n), .SCD(in_data[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_chain2.stage1  (.CLK(clk), .D(spare_out), .Q(stage[7]), .RESET_B(rst_n), .SCD(stage[6]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_chain2.stage2  (.CLK(clk), .D(1'b0), .Q(stage[8]), .RESET_B(rst_n), .SCD(stage[7]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_chain3.stage0  (.CLK(clk), .D(1'b0), .Q(stage[9]), .RESET_B(rst_n), .SCD(in_data[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_chain3.stage1  (.CLK(clk), .D(1'b0), .Q(stage[10]), .RESET_B(rst_n), .SCD(stage[9]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_chain3.stage2  (.CLK(clk), .D(1'b0), .Q(stage[11]), .RESET_B(rst_n), .SCD(stage[10]), .SCE(scan_en));

  assign out_clk = clk;
  assign out_data[0] = stage[2];
  assign out_data[1] = stage[5];
  assign out_data[2] = stage[8];
  assign out_data[3] = stage[11];
  assign out_data[23:4] = 20'h00000;
  assign out_valid = 1'b0;
  assign out_first = 1'b0;
  assign spi_miso = 1'b0;

endmodule
