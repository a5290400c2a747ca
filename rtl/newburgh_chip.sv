// Newburgh-RFP chip top

module newburgh_chip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        in_clk,
  input  wire  [7:0] in_data,
  input  wire        in_valid,
  input  wire        in_frame,
  input  wire        in_ramp,
  output wire        out_clk,
  output wire [23:0] out_data,
  output wire        out_valid,
  output wire        out_first,
  input  wire        spi_sck,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso
);

  logic        core_clk;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_in_clk;
  logic  [7:0] core_in_data;
  logic        core_in_valid;
  logic        core_in_frame;
  logic        core_in_ramp;
  logic        core_out_clk;
  logic [23:0] core_out_data;
  logic        core_out_valid;
  logic        core_out_first;
  logic        core_spi_sck;
  logic        core_spi_csn;
  logic        core_spi_mosi;
  logic        core_spi_miso;

  // The flow joins the test enable of every synthesized clock gate to this net, so it keeps its name.
  (* keep *) logic core_scan_en;

  // north
  rfp_pad_input u_pad_clk (.pad(clk), .to_core(core_clk));
  (* keep *) rfp_pad_supply #(.KIND("VDD")) u_pad_vdd_north_0 ();
  (* keep *) rfp_pad_supply #(.KIND("VSS")) u_pad_vss_north ();
  (* keep *) rfp_pad_supply #(.KIND("VDD")) u_pad_vdd_north_1 ();
  (* keep *) rfp_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_north ();
  (* keep *) rfp_pad_supply #(.KIND("IOVSS")) u_pad_iovss_north ();

  // east
  rfp_pad_output u_pad_out_clk (.from_core(core_out_clk), .pad(out_clk));
  rfp_pad_output u_pad_out_data_0 (.from_core(core_out_data[0]), .pad(out_data[0]));
  rfp_pad_output u_pad_out_data_1 (.from_core(core_out_data[1]), .pad(out_data[1]));
  rfp_pad_output u_pad_out_data_2 (.from_core(core_out_data[2]), .pad(out_data[2]));
  rfp_pad_output u_pad_out_data_3 (.from_core(core_out_data[3]), .pad(out_data[3]));
  rfp_pad_output u_pad_out_data_4 (.from_core(core_out_data[4]), .pad(out_data[4]));
  rfp_pad_output u_pad_out_data_5 (.from_core(core_out_data[5]), .pad(out_data[5]));
  rfp_pad_output u_pad_out_data_6 (.from_core(core_out_data[6]), .pad(out_data[6]));
  rfp_pad_output u_pad_out_data_7 (.from_core(core_out_data[7]), .pad(out_data[7]));
  rfp_pad_output u_pad_out_data_8 (.from_core(core_out_data[8]), .pad(out_data[8]));
  rfp_pad_output u_pad_out_data_9 (.from_core(core_out_data[9]), .pad(out_data[9]));
  rfp_pad_output u_pad_out_data_10 (.from_core(core_out_data[10]), .pad(out_data[10]));
  rfp_pad_output u_pad_out_data_11 (.from_core(core_out_data[11]), .pad(out_data[11]));
  rfp_pad_output u_pad_out_data_12 (.from_core(core_out_data[12]), .pad(out_data[12]));
  rfp_pad_output u_pad_out_data_13 (.from_core(core_out_data[13]), .pad(out_data[13]));
  rfp_pad_output u_pad_out_data_14 (.from_core(core_out_data[14]), .pad(out_data[14]));
  rfp_pad_output u_pad_out_data_15 (.from_core(core_out_data[15]), .pad(out_data[15]));
  rfp_pad_output u_pad_out_data_16 (.from_core(core_out_data[16]), .pad(out_data[16]));
  rfp_pad_output u_pad_out_data_17 (.from_core(core_out_data[17]), .pad(out_data[17]));
  rfp_pad_output u_pad_out_data_18 (.from_core(core_out_data[18]), .pad(out_data[18]));
  rfp_pad_output u_pad_out_data_19 (.from_core(core_out_data[19]), .pad(out_data[19]));
  rfp_pad_output u_pad_out_data_20 (.from_core(core_out_data[20]), .pad(out_data[20]));
  rfp_pad_output u_pad_out_data_21 (.from_core(core_out_data[21]), .pad(out_data[21]));
  rfp_pad_output u_pad_out_data_22 (.from_core(core_out_data[22]), .pad(out_data[22]));
  rfp_pad_output u_pad_out_data_23 (.from_core(core_out_data[23]), .pad(out_data[23]));
  rfp_pad_output u_pad_out_valid (.from_core(core_out_valid), .pad(out_valid));
  rfp_pad_output u_pad_out_first (.from_core(core_out_first), .pad(out_first));
  (* keep *) rfp_pad_supply #(.KIND("VSS")) u_pad_vss_east_0 ();
  (* keep *) rfp_pad_supply #(.KIND("VDD")) u_pad_vdd_east ();
  (* keep *) rfp_pad_supply #(.KIND("VSS")) u_pad_vss_east_1 ();
  (* keep *) rfp_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_east ();
  (* keep *) rfp_pad_supply #(.KIND("IOVSS")) u_pad_iovss_east ();

  // south
  rfp_pad_input u_pad_spi_sck (.pad(spi_sck), .to_core(core_spi_sck));
  rfp_pad_input u_pad_spi_csn (.pad(spi_csn), .to_core(core_spi_csn));
  rfp_pad_input u_pad_spi_mosi (.pad(spi_mosi), .to_core(core_spi_mosi));
  rfp_pad_output u_pad_spi_miso (.from_core(core_spi_miso), .pad(spi_miso));
  rfp_pad_input u_pad_rst_n (.pad(rst_n), .to_core(core_rst_n));
  rfp_pad_input u_pad_test_mode (.pad(test_mode), .to_core(core_test_mode));
  rfp_pad_input u_pad_scan_en (.pad(scan_en), .to_core(core_scan_en));
  (* keep *) rfp_pad_supply #(.KIND("VDD")) u_pad_vdd_south_0 ();
  (* keep *) rfp_pad_supply #(.KIND("VSS")) u_pad_vss_south ();
  (* keep *) rfp_pad_supply #(.KIND("VDD")) u_pad_vdd_south_1 ();

  // west
  rfp_pad_input u_pad_in_clk (.pad(in_clk), .to_core(core_in_clk));
  rfp_pad_input u_pad_in_data_0 (.pad(in_data[0]), .to_core(core_in_data[0]));
  rfp_pad_input u_pad_in_data_1 (.pad(in_data[1]), .to_core(core_in_data[1]));
  rfp_pad_input u_pad_in_data_2 (.pad(in_data[2]), .to_core(core_in_data[2]));
  rfp_pad_input u_pad_in_data_3 (.pad(in_data[3]), .to_core(core_in_data[3]));
  rfp_pad_input u_pad_in_data_4 (.pad(in_data[4]), .to_core(core_in_data[4]));
  rfp_pad_input u_pad_in_data_5 (.pad(in_data[5]), .to_core(core_in_data[5]));
  rfp_pad_input u_pad_in_data_6 (.pad(in_data[6]), .to_core(core_in_data[6]));
  rfp_pad_input u_pad_in_data_7 (.pad(in_data[7]), .to_core(core_in_data[7]));
  rfp_pad_input u_pad_in_valid (.pad(in_valid), .to_core(core_in_valid));
  rfp_pad_input u_pad_in_frame (.pad(in_frame), .to_core(core_in_frame));
  rfp_pad_input u_pad_in_ramp (.pad(in_ramp), .to_core(core_in_ramp));
  (* keep *) rfp_pad_supply #(.KIND("VSS")) u_pad_vss_west_0 ();
  (* keep *) rfp_pad_supply #(.KIND("VDD")) u_pad_vdd_west ();
  (* keep *) rfp_pad_supply #(.KIND("VSS")) u_pad_vss_west_1 ();
  (* keep *) rfp_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_west ();
  (* keep *) rfp_pad_supply #(.KIND("IOVSS")) u_pad_iovss_west ();

  newburgh_core u_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .in_clk    (core_in_clk),
    .in_data   (core_in_data),
    .in_valid  (core_in_valid),
    .in_frame  (core_in_frame),
    .in_ramp   (core_in_ramp),
    .out_clk   (core_out_clk),
    .out_data  (core_out_data),
    .out_valid (core_out_valid),
    .out_first (core_out_first),
    .spi_sck   (core_spi_sck),
    .spi_csn   (core_spi_csn),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso)
  );

endmodule
