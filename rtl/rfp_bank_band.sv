// Bank band: two banks of three macros

module rfp_bank_band
  import rfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    pipeline_clk,
  input  logic                    even_clk,
  input  logic                    odd_clk,
  input  logic                    reset_n,
  input  logic                    clk_reset_n,
  input  logic                    test_mode,

  input  logic [1:0]              read_request,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [STATE_BITS-1:0]   read_data,

  input  logic                    write_valid,
  input  logic                    write_bank,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [STATE_BITS-1:0]   write_data,
  output logic [1:0]              write_active,

  input  logic                    bist_enable,
  input  logic                    bist_memory_enable,
  input  logic                    bist_write_enable,
  input  logic                    bist_read_enable,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic                    bist_pattern,
  input  logic                    compare_enable,
  input  logic                    compare_pattern,
  input  logic                    bist_clear,
  output logic [5:0]              bist_fail
);

  logic [1:0]                    capture_enable;
  logic                          read_select;
  logic [STATE_BITS-1:0]         macro_data [2];
  logic [STATE_BITS-1:0]         capture [2];
  logic [ADDRESS_BITS-1:0]       write_address_hold;
  logic [STATE_BITS-1:0]         write_data_hold;
  logic [1:0]                    memory_enable;
  logic [ADDRESS_BITS-1:0]       macro_address [2];
  logic [WORD_BITS-1:0]          pattern_word;
  logic                          bist_capture;
  logic                          capture_pattern;
  logic                          bist_check;
  logic                          check_pattern;
  logic [5:0]                    mismatch;

  // t1: the bank was read
  always_ff @(posedge pipeline_clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_enable <= '0;
      read_select <= 1'b0;
    end else begin
      capture_enable <= read_request;
      read_select <= capture_enable[1];
    end
  end

  // Reset the BIST stages with the controller, not with the pipeline, because a BIST run goes on
  // while PIPELINE_RESET is held.
  always_ff @(posedge pipeline_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      bist_capture <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_capture <= compare_enable;
      bist_check <= bist_capture;
    end
  end

  // t2: capture beside the macro pins
  always_ff @(posedge pipeline_clk) begin
    if (capture_enable[0] || bist_capture) capture[0] <= macro_data[0];
  end

  always_ff @(posedge pipeline_clk) begin
    if (capture_enable[1] || bist_capture) capture[1] <= macro_data[1];
  end

  // select one bank onto the read bus
  assign read_data = read_select ? capture[1] : capture[0];

  // t7: write registers shared by both banks
  always_ff @(posedge pipeline_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_active <= '0;
    end else begin
      write_active[0] <= write_valid && !write_bank;
      write_active[1] <= write_valid && write_bank;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (write_valid) begin
      write_address_hold <= write_address;
      write_data_hold <= write_data;
    end
  end

  // macro controls
  assign memory_enable = read_request | write_active;
  assign macro_address[0] = write_active[0] ? write_address_hold : read_address;
  assign macro_address[1] = write_active[1] ? write_address_hold : read_address;
  assign pattern_word = {WORD_BITS{bist_pattern}};

  rfp_sram u_even_column0 (
    .clk                (even_clk),
    .test_mode          (test_mode),
    .memory_enable      (memory_enable[0]),
    .write_enable       (write_active[0]),
    .read_enable        (read_request[0]),
    .address            (macro_address[0]),
    .write_data         (write_data_hold[0 +: WORD_BITS]),
    .read_data          (macro_data[0][0 +: WORD_BITS]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (pattern_word)
  );

  rfp_sram u_even_column1 (
    .clk                (even_clk),
    .test_mode          (test_mode),
    .memory_enable      (memory_enable[0]),
    .write_enable       (write_active[0]),
    .read_enable        (read_request[0]),
    .address            (macro_address[0]),
    .write_data         (write_data_hold[WORD_BITS +: WORD_BITS]),
    .read_data          (macro_data[0][WORD_BITS +: WORD_BITS]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (pattern_word)
  );

  rfp_sram u_even_column2 (
    .clk                (even_clk),
    .test_mode          (test_mode),
    .memory_enable      (memory_enable[0]),
    .write_enable       (write_active[0]),
    .read_enable        (read_request[0]),
    .address            (macro_address[0]),
    .write_data         (write_data_hold[2*WORD_BITS +: WORD_BITS]),
    .read_data          (macro_data[0][2*WORD_BITS +: WORD_BITS]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (pattern_word)
  );

  rfp_sram u_odd_column0 (
    .clk                (odd_clk),
    .test_mode          (test_mode),
    .memory_enable      (memory_enable[1]),
    .write_enable       (write_active[1]),
    .read_enable        (read_request[1]),
    .address            (macro_address[1]),
    .write_data         (write_data_hold[0 +: WORD_BITS]),
    .read_data          (macro_data[1][0 +: WORD_BITS]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (pattern_word)
  );

  rfp_sram u_odd_column1 (
    .clk                (odd_clk),
    .test_mode          (test_mode),
    .memory_enable      (memory_enable[1]),
    .write_enable       (write_active[1]),
    .read_enable        (read_request[1]),
    .address            (macro_address[1]),
    .write_data         (write_data_hold[WORD_BITS +: WORD_BITS]),
    .read_data          (macro_data[1][WORD_BITS +: WORD_BITS]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (pattern_word)
  );

  rfp_sram u_odd_column2 (
    .clk                (odd_clk),
    .test_mode          (test_mode),
    .memory_enable      (memory_enable[1]),
    .write_enable       (write_active[1]),
    .read_enable        (read_request[1]),
    .address            (macro_address[1]),
    .write_data         (write_data_hold[2*WORD_BITS +: WORD_BITS]),
    .read_data          (macro_data[1][2*WORD_BITS +: WORD_BITS]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (pattern_word)
  );

  // BIST compare one cycle behind the capture
  always_ff @(posedge pipeline_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      capture_pattern <= 1'b0;
      check_pattern <= 1'b0;
    end else begin
      capture_pattern <= compare_pattern;
      check_pattern <= capture_pattern;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int column = 0; column < 3; column++) begin
        mismatch[3*bank+column] = capture[bank][column*WORD_BITS +: WORD_BITS] != {WORD_BITS{check_pattern}};
      end
    end
  end

  // sticky fail per macro
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      bist_fail <= '0;
    end else if (bist_clear) begin
      bist_fail <= '0;
    end else if (bist_check) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

  // Keep both macro enables low in the clk cycles on each side of an A_BIST_EN change. An rst_n
  // clears A_BIST_EN at once in whatever cycle it comes, so the check stops while it is asserted.
  assert property (@(posedge clk) disable iff (!clk_reset_n)
                   bist_enable == $past(bist_enable) || test_mode
                   || (!(|memory_enable) && !bist_memory_enable && !$past(|memory_enable) && !$past(bist_memory_enable)))
    else $error("rfp_bank_band: A_BIST_EN changed in a clk cycle next to a macro operation");

  // never a read and a write on one macro edge
  assert property (@(posedge pipeline_clk)
                   !(read_request[0] && write_active[0]) && !(read_request[1] && write_active[1]))
    else $error("rfp_bank_band: read and write on one macro edge");

endmodule
