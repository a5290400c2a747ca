// Newburgh-RFP sizes

package rfp_pkg;

  // longest ramp that the pixel state holds
  localparam int MAX_READS = 64;

  localparam int READ_BITS = $clog2(MAX_READS) + 1;
  localparam int PIXEL_BITS = 12;
  localparam int SAMPLE_BITS = 16;

  // pixel addressing
  localparam int BANK_BITS = 2;
  localparam int ADDRESS_BITS = PIXEL_BITS - BANK_BITS;
  localparam int WORD_BITS = 64;
  localparam int STATE_BITS = 3 * WORD_BITS;

  // state fields
  // Field widths are those of the longest ramp of 64 reads, so the state
  // layout stays fixed for any MAX_READS from 32 to 64.
  localparam int DIFFERENCE_BITS = SAMPLE_BITS + 1;
  localparam int COUNT_BITS = 6;
  localparam int SUM_BITS = 23;
  localparam int CROSS_BITS = 28;
  localparam int SQUARE_BITS = 36;
  localparam int POOL_BITS = 25;
  localparam int DENOMINATOR_BITS = 16;
  localparam int JUMP_BITS = 5;
  localparam int RECORD_BITS = 48;

  // jump test
  localparam int DEVIATION_BITS = DIFFERENCE_BITS + COUNT_BITS;
  localparam int SPREAD_BITS = SQUARE_BITS + COUNT_BITS;
  localparam int WEIGHT_BITS = 26;
  localparam int POLYNOMIAL_BITS = 12;
  localparam int CORRECTION_BITS = 10;
  localparam int RECIPROCAL_BITS = 16;

  // state word 0
  localparam int LAST_LSB = 0;
  localparam int FIRST_LSB = 16;
  localparam int SUM_LSB = 32;
  localparam int COUNT_LSB = 55;
  localparam int SATURATED_BIT = 61;
  localparam int SATURATED_FIRST_BIT = 62;

  // state word 1
  localparam int CROSS_LSB = 64;
  localparam int SQUARE_LSB = CROSS_LSB + CROSS_BITS;

  // state word 2
  localparam int POOL_LSB = 128;
  localparam int DENOMINATOR_LSB = POOL_LSB + POOL_BITS;
  localparam int JUMP_LSB = DENOMINATOR_LSB + DENOMINATOR_BITS;

  // tables cover every index of their operand, beyond MAX_READS too
  localparam int TABLE_SIZE = 2 ** (COUNT_BITS + 1);

  // Each table is one flat packed constant with entry i at bits [i*WIDTH +: WIDTH], read through
  // its entry function, so that Icarus can take it. The entries are listed from the highest index
  // down to 0, and tests/test_package_tables.py checks them against the formulas for MAX_READS.
  typedef logic [TABLE_SIZE*RECIPROCAL_BITS-1:0] reciprocal_table_type;
  typedef logic [TABLE_SIZE*DENOMINATOR_BITS-1:0] denominator_table_type;
  typedef logic [TABLE_SIZE/2*CORRECTION_BITS-1:0] correction_table_type;
  typedef logic [TABLE_SIZE/2*POLYNOMIAL_BITS-1:0] polynomial_table_type;

  // R(N) = floor(65536/N + 1/2) for N = 2 to MAX_READS, else 0
  localparam reciprocal_table_type RECIPROCAL_TABLE = {
    {63{16'd0}},
    16'd1024,
    16'd1040, 16'd1057, 16'd1074, 16'd1092, 16'd1111, 16'd1130, 16'd1150, 16'd1170,
    16'd1192, 16'd1214, 16'd1237, 16'd1260, 16'd1285, 16'd1311, 16'd1337, 16'd1365,
    16'd1394, 16'd1425, 16'd1456, 16'd1489, 16'd1524, 16'd1560, 16'd1598, 16'd1638,
    16'd1680, 16'd1725, 16'd1771, 16'd1820, 16'd1872, 16'd1928, 16'd1986, 16'd2048,
    16'd2114, 16'd2185, 16'd2260, 16'd2341, 16'd2427, 16'd2521, 16'd2621, 16'd2731,
    16'd2849, 16'd2979, 16'd3121, 16'd3277, 16'd3449, 16'd3641, 16'd3855, 16'd4096,
    16'd4369, 16'd4681, 16'd5041, 16'd5461, 16'd5958, 16'd6554, 16'd7282, 16'd8192,
    16'd9362, 16'd10923, 16'd13107, 16'd16384, 16'd21845, 16'd32768, 16'd0, 16'd0
  };

  // D(m) = m(m^2 - 1)/6 for m = 1 to MAX_READS, else 0
  localparam denominator_table_type DENOMINATOR_TABLE = {
    {63{16'd0}},
    16'd43680,
    16'd41664, 16'd39711, 16'd37820, 16'd35990, 16'd34220, 16'd32509, 16'd30856, 16'd29260,
    16'd27720, 16'd26235, 16'd24804, 16'd23426, 16'd22100, 16'd20825, 16'd19600, 16'd18424,
    16'd17296, 16'd16215, 16'd15180, 16'd14190, 16'd13244, 16'd12341, 16'd11480, 16'd10660,
    16'd9880, 16'd9139, 16'd8436, 16'd7770, 16'd7140, 16'd6545, 16'd5984, 16'd5456,
    16'd4960, 16'd4495, 16'd4060, 16'd3654, 16'd3276, 16'd2925, 16'd2600, 16'd2300,
    16'd2024, 16'd1771, 16'd1540, 16'd1330, 16'd1140, 16'd969, 16'd816, 16'd680,
    16'd560, 16'd455, 16'd364, 16'd286, 16'd220, 16'd165, 16'd120, 16'd84,
    16'd56, 16'd35, 16'd20, 16'd10, 16'd4, 16'd1, 16'd0, 16'd0
  };

  // C(n) = floor(256(n + 1)/(n - 1) + 1/2) for n = 2 to MAX_READS - 1, else 0 to turn T2 off
  localparam correction_table_type CORRECTION_TABLE = {
    10'd264, 10'd264, 10'd265, 10'd265, 10'd265, 10'd265, 10'd265, 10'd265,
    10'd265, 10'd266, 10'd266, 10'd266, 10'd266, 10'd266, 10'd267, 10'd267,
    10'd267, 10'd267, 10'd268, 10'd268, 10'd268, 10'd268, 10'd269, 10'd269,
    10'd269, 10'd270, 10'd270, 10'd271, 10'd271, 10'd272, 10'd272, 10'd273,
    10'd273, 10'd274, 10'd274, 10'd275, 10'd276, 10'd276, 10'd277, 10'd278,
    10'd279, 10'd280, 10'd282, 10'd283, 10'd284, 10'd286, 10'd288, 10'd290,
    10'd293, 10'd295, 10'd299, 10'd303, 10'd307, 10'd313, 10'd320, 10'd329,
    10'd341, 10'd358, 10'd384, 10'd427, 10'd512, 10'd768, 10'd0, 10'd0
  };

  // P(n) = n^2 + n + 1
  localparam polynomial_table_type POLYNOMIAL_TABLE = {
    12'd4033, 12'd3907, 12'd3783, 12'd3661, 12'd3541, 12'd3423, 12'd3307, 12'd3193,
    12'd3081, 12'd2971, 12'd2863, 12'd2757, 12'd2653, 12'd2551, 12'd2451, 12'd2353,
    12'd2257, 12'd2163, 12'd2071, 12'd1981, 12'd1893, 12'd1807, 12'd1723, 12'd1641,
    12'd1561, 12'd1483, 12'd1407, 12'd1333, 12'd1261, 12'd1191, 12'd1123, 12'd1057,
    12'd993, 12'd931, 12'd871, 12'd813, 12'd757, 12'd703, 12'd651, 12'd601,
    12'd553, 12'd507, 12'd463, 12'd421, 12'd381, 12'd343, 12'd307, 12'd273,
    12'd241, 12'd211, 12'd183, 12'd157, 12'd133, 12'd111, 12'd91, 12'd73,
    12'd57, 12'd43, 12'd31, 12'd21, 12'd13, 12'd7, 12'd3, 12'd1
  };

  // table entries
  function automatic logic [RECIPROCAL_BITS-1:0] reciprocal_entry(input logic [COUNT_BITS:0] count);
    return RECIPROCAL_TABLE[count*RECIPROCAL_BITS +: RECIPROCAL_BITS];
  endfunction

  function automatic logic [DENOMINATOR_BITS-1:0] denominator_entry(input logic [COUNT_BITS:0] count);
    return DENOMINATOR_TABLE[count*DENOMINATOR_BITS +: DENOMINATOR_BITS];
  endfunction

  function automatic logic [CORRECTION_BITS-1:0] correction_entry(input logic [COUNT_BITS-1:0] count);
    return CORRECTION_TABLE[count*CORRECTION_BITS +: CORRECTION_BITS];
  endfunction

  function automatic logic [POLYNOMIAL_BITS-1:0] polynomial_entry(input logic [COUNT_BITS-1:0] count);
    return POLYNOMIAL_TABLE[count*POLYNOMIAL_BITS +: POLYNOMIAL_BITS];
  endfunction

endpackage
