// Output pad, 30 mA

module rfp_pad_output (
  input  logic from_core,
  output wire  pad
);

  sg13g2_IOPadOut30mA u_cell (
    .pad (pad),
    .c2p (from_core)
  );

endmodule
