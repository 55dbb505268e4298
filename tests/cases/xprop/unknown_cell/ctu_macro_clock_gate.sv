// Macro clock gate on a kit cell name that has no model

module ctu_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  ICGx9DC_ASAP7_75t_SL u_icg (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

endmodule
