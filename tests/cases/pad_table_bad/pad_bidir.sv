// Bidirectional pad of the ring, 16 mA driver.
module pad_bidir (
  inout wire pad
);

  sg13g2_IOPadInOut16mA u_io (
    .pad (pad)
  );

endmodule
