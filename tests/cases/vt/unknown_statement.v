// A behavioural register among the cells
module ctu (a, y);
 input a;
 output y;

 reg held;

 BUFx2_ASAP7_75t_R u_drive (.A(a), .Y(y));
endmodule
