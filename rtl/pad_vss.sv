// Pad of the core ground rail.
module pad_vss;

  (* keep *)
  sg13g2_IOPadVss u_io ();

endmodule
