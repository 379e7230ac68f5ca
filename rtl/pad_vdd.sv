// Pad of the core supply rail.
module pad_vdd;

  (* keep *)
  sg13g2_IOPadVdd u_io ();

endmodule
