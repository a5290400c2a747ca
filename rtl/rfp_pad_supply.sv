// Supply pad

module rfp_pad_supply #(
  parameter string KIND = "VDD"
) ();

  // The cells have no signal pins, so keep them from being swept as unused logic.
  if (KIND == "VDD") begin : g_vdd
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "VSS") begin : g_vss
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (KIND == "IOVDD") begin : g_iovdd
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else if (KIND == "IOVSS") begin : g_iovss
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end

endmodule
