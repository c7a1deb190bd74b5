// Yosys gate cells onto the kinds of the bank's spare gates.
module \$_NOT_ (input A, output Y);
  INVx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .Y(Y));
endmodule

module \$_AND_ (input A, input B, output Y);
  AND2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_OR_ (input A, input B, output Y);
  OR2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_NAND_ (input A, input B, output Y);
  NAND2x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_NOR_ (input A, input B, output Y);
  NOR2x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_XOR_ (input A, input B, output Y);
  XOR2x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_XNOR_ (input A, input B, output Y);
  XNOR2x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_AOI3_ (input A, input B, input C, output Y);
  AOI21x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A1(A), .A2(B), .B(C), .Y(Y));
endmodule

module \$_OAI3_ (input A, input B, input C, output Y);
  OAI21x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A1(A), .A2(B), .B(C), .Y(Y));
endmodule

module \$_AOI4_ (input A, input B, input C, input D, output Y);
  AOI22x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A1(A), .A2(B), .B1(C), .B2(D), .Y(Y));
endmodule

module \$_OAI4_ (input A, input B, input C, input D, output Y);
  OAI22x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A1(A), .A2(B), .B1(C), .B2(D), .Y(Y));
endmodule
