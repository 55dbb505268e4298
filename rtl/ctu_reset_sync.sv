// Reset synchronizer

module ctu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic core_rst_n
);

  logic sync_meta;
  logic sync_port;
  logic sync_core;

  // Sample both edges of the pin, then delay the core copy
  always_ff @(posedge clk) begin
    sync_meta <= rst_n;
    sync_port <= sync_meta;
    sync_core <= sync_port;
  end

  // Hand both resets to scan in test mode
  assign port_rst_n = test_mode ? rst_n : sync_port;
  assign core_rst_n = test_mode ? rst_n : sync_core;

endmodule
