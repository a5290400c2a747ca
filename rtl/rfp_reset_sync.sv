// Reset synchronizer

module rfp_reset_sync (
  input  logic clk,
  input  logic reset_request_n,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // In test_mode take the pad reset, also for the two flops here, so that
  // a soft reset bit shifting through the chains never clears them.
  assign clear_n = test_mode ? rst_n : reset_request_n;

  // release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_n = test_mode ? rst_n : stage2;

endmodule
