// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;
  import scan_chains::*;

  // every flop unloads at least one bit that it was loaded with
  localparam int CYCLES = 2 * LONGEST + 8;

  logic clk = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  wire in_ready;
  wire out_valid;
  wire out_first;
  wire out_last;
  wire [127:0] out_data;

  logic [31:0] sent [CYCLES];
  logic [31:0] seen [CYCLES];
  logic [31:0] state;
  int failed;

  ctu dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_first(1'b0),
    .in_last(1'b0),
    .in_data(128'b0),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(1'b0),
    .sym_strobe(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock of scan_shift, 100 MHz
  always #5 clk = ~clk;

  initial begin
    state = 32'h2545_f491;

    // drive a new word at each falling edge and keep what came out
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state;
      sent[cycle] = state;
    end

    // compare each chain's output with its input, one chain length later
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int wrong;
      int unknown;
      compared = 0;
      wrong = 0;
      unknown = 0;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain];
        compared++;
        if ($isunknown(seen[cycle][chain])) unknown++;
        else if (seen[cycle][chain] !== expected) wrong++;
      end
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown", chain, LENGTH[chain],
               INVERT[chain] ? "inverting" : "not inverting", compared, wrong, unknown);
      if (wrong != 0 || unknown != 0 || compared < LENGTH[chain]) failed++;
    end
    $display("shift %s: %0d of %0d chains failed, %0d cycles", failed == 0 ? "passed" : "failed", failed,
             CHAINS, CYCLES);
    $finish;
  end

endmodule
