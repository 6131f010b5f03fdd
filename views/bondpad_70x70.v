// Bond pad: metal only, joined to its pad cell's pad pin
module bondpad_70x70 (
  input wire pad
);
endmodule
