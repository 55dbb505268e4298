// Free values for the formal checks

module check_constant (
  output [11:0] value
);

  (* anyconst *) wire [11:0] free;

  assign value = free;

endmodule

module check_sequence (
  output [127:0] value
);

  (* anyseq *) wire [127:0] free;

  assign value = free;

endmodule
