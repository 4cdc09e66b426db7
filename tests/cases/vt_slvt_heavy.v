// Netlist fragment with four SLVT cells of ten.
module vt_slvt_heavy (a, b, c, y);
 input a;
 input b;
 input c;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
 BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_SL u4 (.A(n3), .B(c), .Y(n4));
 INVx1_ASAP7_75t_L u5 (.A(n4), .Y(n5));
 OR2x2_ASAP7_75t_L u6 (.A(n5), .B(a), .Y(n6));
 BUFx2_ASAP7_75t_R u7 (.A(n6), .Y(n7));
 INVx1_ASAP7_75t_R u8 (.A(n7), .Y(n8));
 XOR2xp5_ASAP7_75t_R u9 (.A(n8), .B(b), .Y(n9));
 BUFx2_ASAP7_75t_R u10 (.A(n9), .Y(y));
 TAPCELL_ASAP7_75t_R tap1 ();
 TAPCELL_ASAP7_75t_R tap2 ();
endmodule
