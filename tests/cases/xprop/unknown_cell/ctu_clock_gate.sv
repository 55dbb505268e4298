// Clock gate on a kit cell name that has no model

module ctu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx9DC_ASAP7_75t_SL u_icg (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
