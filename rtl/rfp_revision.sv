// Layout revision

module rfp_revision #(
  parameter logic [15:0] VALUE = 16'h0200
) (
  output logic [15:0] revision
);

  // Place a tie cell of the other value beside each bit's driver, so that a metal-only change can
  // move the bit. Both cells are kept, since the second one drives nothing.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_high
      (* keep *) sg13g2_tiehi u_drive (
        .L_HI (revision[bit_index])
      );
      (* keep *) sg13g2_tielo u_other (
        .L_LO ()
      );
    end else begin : g_low
      (* keep *) sg13g2_tielo u_drive (
        .L_LO (revision[bit_index])
      );
      (* keep *) sg13g2_tiehi u_other (
        .L_HI ()
      );
    end
  end

endmodule
