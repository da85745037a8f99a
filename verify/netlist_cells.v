// synth_ecp5 leaves the tristate of the usb data pins as a generic yosys cell,
// which the ecp5 cell models do not cover
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule

module bidirectional_pad (inout B, input I, input T, output O);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
