// Pixel state update pipeline

module rfp_update
  import rfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  input  logic                    issue_valid,
  input  logic [BANK_BITS-1:0]    issue_bank,
  input  logic [ADDRESS_BITS-1:0] issue_address,
  input  logic [SAMPLE_BITS-1:0]  issue_sample,
  input  logic                    issue_saturates,
  input  logic                    issue_first,
  input  logic                    issue_last,

  input  logic [6:0]              working_reads,
  input  logic [15:0]             working_rn,
  input  logic [15:0]             working_sn,
  input  logic [15:0]             working_vg,
  input  logic                    working_jump_off,

  input  logic [STATE_BITS-1:0]   read_data_north,
  input  logic [STATE_BITS-1:0]   read_data_south,

  output logic                    write_valid_north,
  output logic                    write_valid_south,
  output logic                    write_bank,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [STATE_BITS-1:0]   write_data,

  output logic                    record_valid,
  output logic [RECORD_BITS-1:0]  record
);

  localparam int CHUNK_BITS = 11;
  localparam int CHUNKS = 4;
  localparam int SQUARE_SPLIT = 9;
  localparam int DEVIATION_SPLIT = 11;
  localparam int SHOT_SPLIT = 8;
  localparam logic [SQUARE_BITS-1:0] SQUARE_LIMIT = '1;

  // stage valid flags
  logic [6:1] valid;

  // sample tags, t1 to t6
  logic [BANK_BITS-1:0]    bank [1:6];
  logic [ADDRESS_BITS-1:0] address [1:6];
  logic [SAMPLE_BITS-1:0]  sample [1:6];
  logic                    saturates [1:6];
  logic                    first [1:6];
  logic                    last [1:6];

  // t2 read data
  logic [STATE_BITS-1:0]   state_read;

  // t3
  logic [SAMPLE_BITS-1:0]      last_read3;
  logic [SAMPLE_BITS-1:0]      first_read3;
  logic [SUM_BITS-1:0]         sum3;
  logic [COUNT_BITS-1:0]       count3;
  logic                        saturated3;
  logic                        saturated_first3;
  logic [CROSS_BITS-1:0]       cross3;
  logic [SQUARE_BITS-1:0]      square3;
  logic [POOL_BITS-1:0]        pool3;
  logic [DENOMINATOR_BITS-1:0] denominator3;
  logic [JUMP_BITS-1:0]        jumps3;
  logic [DIFFERENCE_BITS-1:0]  difference3;
  logic [DIFFERENCE_BITS-1:0]  offset3;
  logic [DIFFERENCE_BITS-1:0]  spread3;
  logic [SAMPLE_BITS-1:0]      spread_positive3;
  logic [SAMPLE_BITS-1:0]      spread_magnitude3;
  logic [COUNT_BITS:0]         count_increment3;
  logic [POLYNOMIAL_BITS-1:0]  polynomial3;
  logic [CORRECTION_BITS-1:0]  correction3;
  logic [DENOMINATOR_BITS-1:0] stored_denominator3;
  logic [DENOMINATOR_BITS-1:0] open_denominator3;
  logic                        test3;
  logic [15:0]                 rn3;
  logic [15:0]                 sn3;
  logic [15:0]                 vg3;
  logic                        jump_off3;

  logic [DIFFERENCE_BITS-1:0]  difference_next;
  logic [DIFFERENCE_BITS-1:0]  offset_next;
  logic [DIFFERENCE_BITS-1:0]  spread_next;
  logic [SAMPLE_BITS-1:0]      spread_reverse;
  logic [DENOMINATOR_BITS-1:0] stored_denominator_next;
  logic [DENOMINATOR_BITS-1:0] open_denominator_next;

  // t4
  logic [SAMPLE_BITS-1:0]      last_read4;
  logic [SAMPLE_BITS-1:0]      first_read4;
  logic                        saturated4;
  logic                        saturated_first4;
  logic [COUNT_BITS-1:0]       count4;
  logic                        test4;
  logic [POOL_BITS-1:0]        pool4;
  logic [DENOMINATOR_BITS-1:0] denominator4;
  logic [DENOMINATOR_BITS-1:0] fold_denominator4;
  logic [DENOMINATOR_BITS-1:0] open_denominator4;
  logic [JUMP_BITS-1:0]        jumps4;
  logic [SQUARE_BITS-1:0]      square4;
  logic [SUM_BITS-1:0]         sum_next4;
  logic [CROSS_BITS-1:0]       cross_next4;
  logic [DEVIATION_BITS-1:0]   deviation4;
  logic [15:0]                 difference_square_high4;
  logic [17:0]                 difference_square_cross4;
  logic [17:0]                 difference_square_low4;
  logic [27:0]                 noise4;
  logic [22:0]                 shot_scale4;
  logic [SAMPLE_BITS-1:0]      spread_positive4;
  logic [SPREAD_BITS-1:0]      variance4;
  logic                        variance_negative4;
  logic [WEIGHT_BITS-1:0]      weight4;

  logic [2*SAMPLE_BITS-1:0]    spread_wide;
  logic [2*SAMPLE_BITS-1:0]    spread_diagonal;
  logic [2*SAMPLE_BITS-1:0]    spread_square;
  logic [SPREAD_BITS:0]        variance_signed;

  // t5
  logic [SAMPLE_BITS-1:0]      last_read5;
  logic [SAMPLE_BITS-1:0]      first_read5;
  logic                        saturated5;
  logic                        saturated_first5;
  logic [COUNT_BITS-1:0]       count5;
  logic                        test5;
  logic [POOL_BITS-1:0]        pool5;
  logic [DENOMINATOR_BITS-1:0] denominator5;
  logic [DENOMINATOR_BITS-1:0] fold_denominator5;
  logic [DENOMINATOR_BITS-1:0] open_denominator5;
  logic [JUMP_BITS-1:0]        jumps5;
  logic [SUM_BITS-1:0]         sum_next5;
  logic [CROSS_BITS-1:0]       cross_next5;
  logic [SQUARE_BITS-1:0]      square_next5;
  logic [23:0]                 deviation_square_high5;
  logic [23:0]                 deviation_square_cross5;
  logic [21:0]                 deviation_square_low5;
  logic [31:0]                 noise_high5;
  logic [30:0]                 noise_low5;
  logic [WEIGHT_BITS+CHUNK_BITS-1:0] variance_part5 [CHUNKS];
  logic                        variance_negative5;

  logic [SQUARE_BITS:0]        square_sum;

  // t6 decision, of whose margins only the sign is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [46:0]          noise_margin;
  logic signed [69:0]          variance_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        jump;
  logic                        fold_stored;
  logic                        extend;
  logic [POOL_BITS-1:0]        pool_fold;
  logic [JUMP_BITS-1:0]        jumps_increment;
  logic [POOL_BITS-1:0]        jump_pool;
  logic [DENOMINATOR_BITS-1:0] jump_denominator;

  logic [SAMPLE_BITS-1:0]      last_read_next;
  logic [SAMPLE_BITS-1:0]      first_read_next;
  logic [SUM_BITS-1:0]         sum_next;
  logic [COUNT_BITS-1:0]       count_next;
  logic                        saturated_next;
  logic                        saturated_first_next;
  logic [CROSS_BITS-1:0]       cross_next;
  logic [SQUARE_BITS-1:0]      square_next;
  logic [POOL_BITS-1:0]        pool_next;
  logic [DENOMINATOR_BITS-1:0] denominator_next;
  logic [JUMP_BITS-1:0]        jumps_next;

  logic                        jump6;
  logic [POOL_BITS-1:0]        jump_pool6;
  logic [DENOMINATOR_BITS-1:0] jump_denominator6;
  logic [JUMP_BITS-1:0]        jump_jumps6;
  logic [STATE_BITS-1:0]       keep_data;

  logic                        record_open6;
  logic [POOL_BITS-1:0]        record_pool6;
  logic [DENOMINATOR_BITS-1:0] record_denominator6;
  logic [JUMP_BITS-1:0]        record_jumps6;
  logic                        record_saturated6;
  logic                        record_saturated_first6;

  // fold multiplier
  logic                        stored_valid;
  logic                        open_valid;
  logic [POOL_BITS-1:0]        fold;

  // valid chain
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], issue_valid};
    end
  end

  // tags
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      bank[1] <= issue_bank;
      address[1] <= issue_address;
      sample[1] <= issue_sample;
      saturates[1] <= issue_saturates;
      first[1] <= issue_first;
      last[1] <= issue_last;
    end
  end

  for (genvar stage = 2; stage <= 6; stage++) begin : g_tag
    always_ff @(posedge clk) begin
      if (valid[stage-1]) begin
        bank[stage] <= bank[stage-1];
        address[stage] <= address[stage-1];
        sample[stage] <= sample[stage-1];
        saturates[stage] <= saturates[stage-1];
        first[stage] <= first[stage-1];
        last[stage] <= last[stage-1];
      end
    end
  end

  // t3: select the band, differences, tables
  assign state_read = bank[2][1] ? read_data_south : read_data_north;

  assign difference_next = {1'b0, sample[2]} - {1'b0, state_read[LAST_LSB +: SAMPLE_BITS]};
  assign offset_next = {1'b0, sample[2]} - {1'b0, state_read[FIRST_LSB +: SAMPLE_BITS]};
  assign spread_next = {1'b0, state_read[LAST_LSB +: SAMPLE_BITS]} - {1'b0, state_read[FIRST_LSB +: SAMPLE_BITS]};
  assign spread_reverse = state_read[FIRST_LSB +: SAMPLE_BITS] - state_read[LAST_LSB +: SAMPLE_BITS];

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      last_read3 <= state_read[LAST_LSB +: SAMPLE_BITS];
      first_read3 <= state_read[FIRST_LSB +: SAMPLE_BITS];
      sum3 <= state_read[SUM_LSB +: SUM_BITS];
      count3 <= state_read[COUNT_LSB +: COUNT_BITS];
      saturated3 <= state_read[SATURATED_BIT];
      saturated_first3 <= state_read[SATURATED_FIRST_BIT];
      cross3 <= state_read[CROSS_LSB +: CROSS_BITS];
      square3 <= state_read[SQUARE_LSB +: SQUARE_BITS];
      pool3 <= state_read[POOL_LSB +: POOL_BITS];
      denominator3 <= state_read[DENOMINATOR_LSB +: DENOMINATOR_BITS];
      jumps3 <= state_read[JUMP_LSB +: JUMP_BITS];
      difference3 <= difference_next;
      offset3 <= offset_next;
      spread3 <= spread_next;
      spread_positive3 <= spread_next[DIFFERENCE_BITS-1] ? '0 : spread_next[SAMPLE_BITS-1:0];
      spread_magnitude3 <= spread_next[DIFFERENCE_BITS-1] ? spread_reverse : spread_next[SAMPLE_BITS-1:0];
      count_increment3 <= {1'b0, state_read[COUNT_LSB +: COUNT_BITS]} + 7'd1;
      polynomial3 <= polynomial_entry(state_read[COUNT_LSB +: COUNT_BITS]);
      correction3 <= correction_entry(state_read[COUNT_LSB +: COUNT_BITS]);
      stored_denominator3 <= stored_denominator_next;
      open_denominator3 <= open_denominator_next;
      test3 <= !first[2] && !state_read[SATURATED_BIT] && !saturates[2]
               && state_read[COUNT_LSB +: COUNT_BITS] != '0;
    end
  end

  // Copy the working set when a read-0 sample enters t3. Samples ahead of it
  // keep the settings of their own ramp, and read 0 uses none of them.
  always_ff @(posedge clk) begin
    if (valid[2] && first[2]) begin
      rn3 <= working_rn;
      sn3 <= working_sn;
      vg3 <= working_vg;
      jump_off3 <= working_jump_off;
    end
  end

  // t4: products of the stored state

  // Square |S1| from its diagonal and doubled cross terms, which halves the
  // rows that the n SQ - S1^2 sum must reduce.
  always_comb begin
    spread_diagonal = '0;
    for (int bit_index = 0; bit_index < SAMPLE_BITS; bit_index++) begin
      spread_diagonal[2*bit_index] = spread_magnitude3[bit_index];
    end
  end

  assign spread_wide = (2 * SAMPLE_BITS)'(spread_magnitude3);

  always_comb begin
    spread_square = spread_diagonal;
    for (int bit_index = 0; bit_index < SAMPLE_BITS - 1; bit_index++) begin
      spread_square = spread_square
                      + (({2*SAMPLE_BITS{spread_magnitude3[bit_index]}} & (spread_wide >> (bit_index + 1)))
                         << (2 * bit_index + 2));
    end
  end

  assign variance_signed = (SPREAD_BITS + 1)'({1'b0, count3} * {1'b0, square3}) - (SPREAD_BITS + 1)'(spread_square);

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      last_read4 <= last_read3;
      first_read4 <= first_read3;
      saturated4 <= saturated3;
      saturated_first4 <= saturated_first3;
      count4 <= count3;
      test4 <= test3 && !jump_off3;
      pool4 <= pool3;
      denominator4 <= denominator3;
      fold_denominator4 <= denominator3 + stored_denominator3;
      open_denominator4 <= denominator3 + open_denominator3;
      jumps4 <= jumps3;
      square4 <= square3;
      sum_next4 <= sum3 + SUM_BITS'($signed(offset3));
      cross_next4 <= CROSS_BITS'($signed(cross3) + $signed({1'b0, count_increment3}) * $signed(offset3) - $signed(sum3));
      deviation4 <= DEVIATION_BITS'($signed({1'b0, count3}) * $signed(difference3) - $signed(spread3));
      difference_square_high4 <= 16'($signed(difference3[16:SQUARE_SPLIT]) * $signed(difference3[16:SQUARE_SPLIT]));
      difference_square_cross4 <= 18'($signed(difference3[16:SQUARE_SPLIT]) * $signed({1'b0, difference3[SQUARE_SPLIT-1:0]}));
      difference_square_low4 <= difference3[SQUARE_SPLIT-1:0] * difference3[SQUARE_SPLIT-1:0];
      noise4 <= rn3 * polynomial3;
      shot_scale4 <= sn3 * count_increment3;
      spread_positive4 <= spread_positive3;
      variance4 <= variance_signed[SPREAD_BITS-1:0];
      variance_negative4 <= variance_signed[SPREAD_BITS];
      weight4 <= vg3 * correction3;
    end
  end

  // t5: partial squares and threshold products
  assign square_sum = {1'b0, square4}
                      + (37'(difference_square_high4) << (2 * SQUARE_SPLIT))
                      + 37'($signed(difference_square_cross4) <<< (SQUARE_SPLIT + 1))
                      + 37'(difference_square_low4);

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      last_read5 <= last_read4;
      first_read5 <= first_read4;
      saturated5 <= saturated4;
      saturated_first5 <= saturated_first4;
      count5 <= count4;
      test5 <= test4;
      pool5 <= pool4;
      denominator5 <= denominator4;
      fold_denominator5 <= fold_denominator4;
      open_denominator5 <= open_denominator4;
      jumps5 <= jumps4;
      sum_next5 <= sum_next4;
      cross_next5 <= cross_next4;
      square_next5 <= square_sum[SQUARE_BITS] ? SQUARE_LIMIT : square_sum[SQUARE_BITS-1:0];
      deviation_square_high5 <= 24'($signed(deviation4[22:DEVIATION_SPLIT]) * $signed(deviation4[22:DEVIATION_SPLIT]));
      deviation_square_cross5 <= 24'($signed(deviation4[22:DEVIATION_SPLIT]) * $signed({1'b0, deviation4[DEVIATION_SPLIT-1:0]}));
      deviation_square_low5 <= deviation4[DEVIATION_SPLIT-1:0] * deviation4[DEVIATION_SPLIT-1:0];
      noise_high5 <= 32'(noise4) + 32'(shot_scale4 * spread_positive4[SAMPLE_BITS-1:SHOT_SPLIT]);
      noise_low5 <= 31'(shot_scale4 * spread_positive4[SHOT_SPLIT-1:0]);
      variance_negative5 <= variance_negative4;
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        variance_part5[chunk] <= weight4 * CHUNK_BITS'(variance4 >> (chunk * CHUNK_BITS));
      end
    end
  end

  // t6: jump decision, E > T1 and E > T2 as signs of two margins
  assign noise_margin = (47'(deviation_square_high5) <<< (2 * DEVIATION_SPLIT))
                        + (47'($signed(deviation_square_cross5)) <<< (DEVIATION_SPLIT + 1))
                        + 47'(deviation_square_low5)
                        - 47'(noise_high5)
                        - 47'(noise_low5 >> 8)
                        - 47'sd1;

  // A negative n SQ - S1^2 clamps T2 to 0, so its product is ignored.
  always_comb begin
    variance_margin = (70'(deviation_square_high5) <<< (2 * DEVIATION_SPLIT + 16))
                      + (70'($signed(deviation_square_cross5)) <<< (DEVIATION_SPLIT + 17))
                      + (70'(deviation_square_low5) <<< 16)
                      - 70'sd1;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      variance_margin = variance_margin - (70'(variance_part5[chunk]) <<< (chunk * CHUNK_BITS));
    end
  end

  assign jump = test5 && !noise_margin[46] && (variance_negative5 || !variance_margin[69]);

  // next state without a jump
  assign extend = !first[5] && !saturated5 && !saturates[5];
  assign fold_stored = !first[5] && !saturated5 && saturates[5] && count5 != '0;
  assign pool_fold = pool5 + fold;
  assign jumps_increment = jumps5 == '1 ? jumps5 : jumps5 + 1'b1;

  assign last_read_next = first[5] || extend ? sample[5] : last_read5;
  assign first_read_next = first[5] ? sample[5] : first_read5;
  assign sum_next = extend ? sum_next5 : '0;
  assign count_next = extend ? count5 + 1'b1 : '0;
  assign cross_next = extend ? cross_next5 : '0;
  assign square_next = extend ? square_next5 : '0;
  assign saturated_next = first[5] ? saturates[5] : saturated5 || saturates[5];
  assign saturated_first_next = first[5] ? saturates[5] : saturated_first5;

  always_comb begin
    if (first[5]) begin
      pool_next = '0;
      denominator_next = '0;
      jumps_next = '0;
    end else begin
      pool_next = fold_stored ? pool_fold : pool5;
      denominator_next = fold_stored ? fold_denominator5 : denominator5;
      jumps_next = jumps5;
    end
  end

  // pool after a jump, which discards a two-read segment
  assign jump_pool = count5 > 6'd1 ? pool_fold : pool5;
  assign jump_denominator = count5 > 6'd1 ? fold_denominator5 : denominator5;

  // t6: the jump is registered beside the state it would replace
  always_ff @(posedge clk) begin
    if (valid[5]) begin
      write_bank <= bank[5][0];
      write_address <= address[5];
      jump6 <= jump;
      jump_pool6 <= jump_pool;
      jump_denominator6 <= jump_denominator;
      jump_jumps6 <= jumps_increment;
      keep_data <= '0;
      keep_data[LAST_LSB +: SAMPLE_BITS] <= last_read_next;
      keep_data[FIRST_LSB +: SAMPLE_BITS] <= first_read_next;
      keep_data[SUM_LSB +: SUM_BITS] <= sum_next;
      keep_data[COUNT_LSB +: COUNT_BITS] <= count_next;
      keep_data[SATURATED_BIT] <= saturated_next;
      keep_data[SATURATED_FIRST_BIT] <= saturated_first_next;
      keep_data[CROSS_LSB +: CROSS_BITS] <= cross_next;
      keep_data[SQUARE_LSB +: SQUARE_BITS] <= square_next;
      keep_data[POOL_LSB +: POOL_BITS] <= pool_next;
      keep_data[DENOMINATOR_LSB +: DENOMINATOR_BITS] <= denominator_next;
      keep_data[JUMP_LSB +: JUMP_BITS] <= jumps_next;
    end
  end

  // Apply the jump on the way to the bands, so that t6 holds only the
  // margin signs and not their fanout into 192 state bits.
  always_comb begin
    write_data = keep_data;
    if (jump6) begin
      write_data[LAST_LSB +: SAMPLE_BITS] = sample[6];
      write_data[FIRST_LSB +: SAMPLE_BITS] = sample[6];
      write_data[SUM_LSB +: SUM_BITS] = '0;
      write_data[COUNT_LSB +: COUNT_BITS] = '0;
      write_data[CROSS_LSB +: CROSS_BITS] = '0;
      write_data[SQUARE_LSB +: SQUARE_BITS] = '0;
      write_data[POOL_LSB +: POOL_BITS] = jump_pool6;
      write_data[DENOMINATOR_LSB +: DENOMINATOR_BITS] = jump_denominator6;
      write_data[JUMP_LSB +: JUMP_BITS] = jump_jumps6;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid_north <= 1'b0;
      write_valid_south <= 1'b0;
    end else begin
      write_valid_north <= valid[5] && !bank[5][1];
      write_valid_south <= valid[5] && bank[5][1];
    end
  end

  // record of a last read, with the open segment folded at t7
  always_ff @(posedge clk) begin
    if (valid[5] && last[5]) begin
      record_open6 <= extend;
      record_pool6 <= pool_next;
      record_denominator6 <= extend ? open_denominator5 : denominator_next;
      record_jumps6 <= jumps_next;
      record_saturated6 <= saturated_next;
      record_saturated_first6 <= saturated_first_next;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= valid[6] && last[6];
    end
  end

  // After a jump the open segment holds one read and adds nothing.
  always_ff @(posedge clk) begin
    if (valid[6] && last[6]) begin
      if (jump6) begin
        record <= {jump_pool6, jump_denominator6, jump_jumps6, record_saturated6, record_saturated_first6};
      end else begin
        record <= {record_open6 ? record_pool6 + fold : record_pool6,
                   record_denominator6,
                   record_jumps6,
                   record_saturated6,
                   record_saturated_first6};
      end
    end
  end

  // Fold the stored segment at t5 and the open segment at t6. The stored
  // select has its own register, because valid[3] enables the whole t4 stage
  // and would load the multiplier input mux.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= valid[2] && !first[2] && !state_read[SATURATED_BIT];
    end
  end
  assign open_valid = valid[4] && last[4];

  rfp_segment_close u_segment_close (
    .clk                (clk),
    .reset_n            (reset_n),
    .load_reciprocal    (valid[2] && first[2]),
    .working_reads      (working_reads),
    .count              (state_read[COUNT_LSB +: COUNT_BITS]),
    .stored_denominator (stored_denominator_next),
    .open_denominator   (open_denominator_next),
    .stored_valid       (stored_valid),
    .stored_cross       (cross3),
    .open_valid         (open_valid),
    .open_cross         (cross_next4),
    .fold               (fold)
  );

endmodule
