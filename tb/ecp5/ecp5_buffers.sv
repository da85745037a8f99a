`timescale 1ps / 1fs

module IB (input logic I, output logic O);
  assign O = I;
endmodule

module IBPU (input logic I, output logic O);
  assign O = I;
endmodule

module IBPD (input logic I, output logic O);
  assign O = I;
endmodule

module OB (input logic I, output logic O);
  assign O = I;
endmodule

module OBZ (input logic I, input logic T, output tri O);
  assign O = T ? 1'bz : I;
endmodule

module BB (input logic I, input logic T, output logic O, inout tri B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module BBPU (input logic I, input logic T, output logic O, inout tri B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module ILVDS (input logic A, input logic AN, output logic Z);
  assign Z = A;
endmodule

module OLVDS (input logic A, output logic Z, output logic ZN);
  assign Z = A;
  assign ZN = ~A;
endmodule
