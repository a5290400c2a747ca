// Segment close: fold multiplier and tables

module rfp_segment_close
  import rfp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        load_reciprocal,
  input  logic [6:0]                  working_reads,

  input  logic [COUNT_BITS-1:0]       count,
  output logic [DENOMINATOR_BITS-1:0] stored_denominator,
  output logic [DENOMINATOR_BITS-1:0] open_denominator,

  input  logic                        stored_valid,
  input  logic [CROSS_BITS-1:0]       stored_cross,
  input  logic                        open_valid,
  input  logic [CROSS_BITS-1:0]       open_cross,
  output logic [POOL_BITS-1:0]        fold
);

  // Only the low POOL_BITS of Q R(N) / 8192 are formed, because the pooled
  // numerator is a POOL_BITS sum that never overflows.
  localparam int PRODUCT_BITS = POOL_BITS + 13;
  localparam int SLICE_BITS = 4;
  localparam int SLICES = RECIPROCAL_BITS / SLICE_BITS;

  logic [RECIPROCAL_BITS-1:0]    reciprocal;
  logic                          product_valid;
  logic [CROSS_BITS-1:0]         multiplicand;
  logic signed [PRODUCT_BITS-1:0] partial [SLICES];
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT_BITS-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  // R(N) of the ramp in progress
  always_ff @(posedge clk) begin
    if (load_reciprocal) reciprocal <= reciprocal_entry(working_reads);
  end

  // D(m) of the stored segment and of the segment with this read
  assign stored_denominator = denominator_entry({1'b0, count} + 7'd1);
  assign open_denominator = denominator_entry({1'b0, count} + 7'd2);

  // The stored segment arrives one cycle ahead of the open segment of the
  // same sample, and samples are two cycles apart, so one multiplier serves
  // both.
  assign multiplicand = stored_valid ? stored_cross : open_cross;

  // stage A: one partial product per slice of R(N)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= stored_valid || open_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stored_valid || open_valid) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        partial[slice] <= PRODUCT_BITS'($signed(multiplicand) * $signed({1'b0, reciprocal[slice*SLICE_BITS +: SLICE_BITS]}));
      end
    end
  end

  // stage B: sum and scale
  always_comb begin
    product = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      product = product + (partial[slice] <<< (slice * SLICE_BITS));
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) fold <= product[PRODUCT_BITS-1:13];
  end

endmodule
