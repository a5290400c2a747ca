// Output pad, 16 mA

module rfp_pad_output (
  input  logic from_core,
  output wire  pad
);

  // The 30 mA cell lifts a quiet low line past the receiver's 0.8 V input low level when the
  // outputs switch together, so every output takes the 16 mA cell.
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (from_core)
  );

endmodule
