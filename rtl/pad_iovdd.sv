// Pad of the I/O supply rail.
module pad_iovdd;

  (* keep *)
  sg13g2_IOPadIOVdd u_io ();

endmodule
