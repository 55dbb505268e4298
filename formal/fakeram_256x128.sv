// Formal model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // The model keeps only the check's tracked word, at the same address in
  // every instance. Every other read, a read of the tracked word during a
  // write and the output while the macro is idle give free data, which
  // covers all that a full array could return.
  logic [127:0] tracked_data;
  logic [127:0] free_data;
  logic         hit;

  check_sequence u_free (
    .value (free_data)
  );

  assign hit = ce_in && addr_in == inv_store_check.tracked_word;

  always_ff @(posedge clk) begin
    if (hit && we_in) begin
      tracked_data <= wd_in;
    end
    rd_out <= (hit && !we_in) ? tracked_data : free_data;
  end

endmodule
