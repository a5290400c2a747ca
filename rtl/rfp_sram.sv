// State SRAM wrapper

module rfp_sram (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        memory_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [9:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  logic macro_enable;
  logic macro_bist_enable;

  // hold the macro idle during scan
  assign macro_enable = memory_enable && !test_mode;
  assign macro_bist_enable = bist_memory_enable && !test_mode;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (macro_bist_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // enables only with an operation
  assert property (@(posedge clk) !macro_enable || read_enable || write_enable)
    else $error("rfp_sram: A_MEN without a read or a write");

  assert property (@(posedge clk) !macro_bist_enable || (bist_enable && (bist_read_enable || bist_write_enable)))
    else $error("rfp_sram: A_BIST_MEN without A_BIST_EN and a BIST read or write");

endmodule
