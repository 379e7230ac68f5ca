// Output pad of the ring, 16 mA driver.
module pad_out (
  input  logic core,
  output logic pad
);

  sg13g2_IOPadOut16mA u_io (
    .c2p (core),
    .pad (pad)
  );

endmodule
