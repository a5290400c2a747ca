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

  typedef logic [RECIPROCAL_BITS-1:0] reciprocal_table_type [0:TABLE_SIZE-1];
  typedef logic [DENOMINATOR_BITS-1:0] denominator_table_type [0:TABLE_SIZE-1];
  typedef logic [CORRECTION_BITS-1:0] correction_table_type [0:TABLE_SIZE/2-1];
  typedef logic [POLYNOMIAL_BITS-1:0] polynomial_table_type [0:TABLE_SIZE/2-1];

  // R(N) = floor(65536/N + 1/2)
  function automatic reciprocal_table_type make_reciprocal_table();
    reciprocal_table_type table_value;
    for (int count = 0; count < TABLE_SIZE; count++) begin
      if (count < 2 || count > MAX_READS) begin
        table_value[count] = '0;
      end else begin
        table_value[count] = RECIPROCAL_BITS'((131072 + count) / (2 * count));
      end
    end
    return table_value;
  endfunction

  // D(m) = m(m^2 - 1)/6
  function automatic denominator_table_type make_denominator_table();
    denominator_table_type table_value;
    for (int count = 0; count < TABLE_SIZE; count++) begin
      if (count < 1 || count > MAX_READS) begin
        table_value[count] = '0;
      end else begin
        table_value[count] = DENOMINATOR_BITS'(count * (count * count - 1) / 6);
      end
    end
    return table_value;
  endfunction

  // C(n) = floor(256(n + 1)/(n - 1) + 1/2), and 0 below n = 2 to turn T2 off
  function automatic correction_table_type make_correction_table();
    correction_table_type table_value;
    for (int count = 0; count < TABLE_SIZE / 2; count++) begin
      if (count < 2 || count >= MAX_READS) begin
        table_value[count] = '0;
      end else begin
        table_value[count] = CORRECTION_BITS'((512 * (count + 1) + count - 1) / (2 * (count - 1)));
      end
    end
    return table_value;
  endfunction

  // P(n) = n^2 + n + 1
  function automatic polynomial_table_type make_polynomial_table();
    polynomial_table_type table_value;
    for (int count = 0; count < TABLE_SIZE / 2; count++) begin
      table_value[count] = POLYNOMIAL_BITS'(count * count + count + 1);
    end
    return table_value;
  endfunction

  localparam reciprocal_table_type RECIPROCAL_TABLE = make_reciprocal_table();
  localparam denominator_table_type DENOMINATOR_TABLE = make_denominator_table();
  localparam correction_table_type CORRECTION_TABLE = make_correction_table();
  localparam polynomial_table_type POLYNOMIAL_TABLE = make_polynomial_table();

endpackage
