// Half of the logic cells SLVT
module ctu (a, b, y);
 input a;
 input b;
 output y;

 wire inverted;
 wire joined;
 wire buffered;

 INVx1_ASAP7_75t_SL u_invert (.A(a), .Y(inverted));
 NAND2x1_ASAP7_75t_SL u_join (.A(inverted), .B(b), .Y(joined));
 BUFx2_ASAP7_75t_R u_buffer (.A(joined), .Y(buffered));
 BUFx2_ASAP7_75t_L u_drive (.A(buffered), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap_0 ();
 TAPCELL_ASAP7_75t_R u_tap_1 ();
endmodule
