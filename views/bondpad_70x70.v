// Bond pad: metal over a pad cell's pad pin, with no function of its own.
module bondpad_70x70 (
  input wire pad
);
endmodule
