// Pad of the I/O ground rail.
module pad_iovss;

  (* keep *)
  sg13g2_IOPadIOVss u_io ();

endmodule
