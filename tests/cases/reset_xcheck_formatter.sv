// Result formatter without a reset or idle value on out_valid

module rfp_formatter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        record_valid,
  input  logic [47:0] record,
  output logic [23:0] out_data,
  output logic        out_valid,
  output logic        out_first
);

  logic [23:0] second_word;

  // hold word 1
  always_ff @(posedge clk) begin
    if (record_valid) second_word <= record[23:0];
  end

  // The idle value of out_data is specified as 0, so the port register has a
  // reset although it carries data.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
      out_first <= 1'b0;
    end else if (record_valid) begin
      out_data <= record[47:24];
      out_valid <= 1'b1;
      out_first <= 1'b1;
    end else if (out_first) begin
      out_data <= second_word;
      out_valid <= 1'b1;
      out_first <= 1'b0;
    end else begin
      out_data <= '0;
      out_first <= 1'b0;
    end
  end

endmodule
