// Toggle flop behind a clock buffer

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

  wire clock_leaf;
  wire toggle;
  wire toggle_next;

  sg13g2_buf_1 u_clock_buffer (.A(clk), .X(clock_leaf));
  sg13g2_dfrbpq_1 u_toggle (.CLK(clock_leaf), .D(toggle_next), .Q(toggle), .RESET_B(rst_n));
  sg13g2_inv_1 u_toggle_inverter (.A(toggle), .Y(toggle_next));

  assign out_clk = clock_leaf;
  assign out_valid = toggle;

endmodule
