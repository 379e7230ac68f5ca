// Input pad of the ring.
module pad_in (
  input  logic pad,
  output logic core
);

  sg13g2_IOPadIn u_io (
    .pad (pad),
    .p2c (core)
  );

endmodule
