// Formal model of the clock gate cell

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // Keep the gate open, because the formal flow takes one clock only. This
  // is exact in test mode, where the test enable is high. Outside test mode
  // the check proves that nothing behind the gate reaches the read data.
  logic unused_enables;

  assign unused_enables = ENA | SE;
  assign GCLK           = CLK;

endmodule
