// Reset and unknown-value testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 300;
  localparam int REPORT_LIMIT = 10;
  localparam logic [7:0] TYPE_READ = 8'h04;
  localparam logic [7:0] TYPE_RESPONSE = 8'h84;
  localparam logic [31:0] ID_VALUE = 32'h4354_0001;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic out_ready = 1'b1;
  logic sym_strobe = 1'b0;
  wire in_ready;
  wire out_valid;
  wire out_first;
  wire out_last;
  wire [127:0] out_data;
  wire [31:0] scan_out;

  bit checking = 1'b0;
  int cycle = 0;
  int checked = 0;
  int unknown_cycles = 0;
  int responses = 0;
  int id_seen = 0;
  int unknown_count [5] = '{default: 0};
  logic [31:0] unknown_bits = '0;
  string names [5] = '{"in_ready", "out_valid", "out_first", "out_last", "scan_out"};

  ctu dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(out_ready),
    .sym_strobe(sym_strobe),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'b0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // Check the control outputs at every falling edge after the reset
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      // Count scan_out apart: outside scan shift it shows the last flop of
      // each chain, which need not be reset, so it is reported and not judged.
      unknown_count[4] += $isunknown(scan_out);
      for (int bit_index = 0; bit_index < 32; bit_index++)
        if ($isunknown(scan_out[bit_index])) unknown_bits[bit_index] = 1'b1;
      if ($isunknown({in_ready, out_valid, out_first, out_last})) begin
        unknown_cycles++;
        unknown_count[0] += $isunknown(in_ready);
        unknown_count[1] += $isunknown(out_valid);
        unknown_count[2] += $isunknown(out_first);
        unknown_count[3] += $isunknown(out_last);
        if (unknown_cycles <= REPORT_LIMIT)
          $display("unknown at cycle %0d: in_ready=%b out_valid=%b out_first=%b out_last=%b scan_out=%b", cycle,
                   in_ready, out_valid, out_first, out_last, scan_out);
      end
      if (out_valid === 1'b1 && out_ready) begin
        responses++;
        $display("response at cycle %0d: first=%b last=%b type=%h address=%h tag=%h value=%h", cycle, out_first,
                 out_last, out_data[7:0], out_data[23:16], out_data[31:24], out_data[63:32]);
        if (out_data[7:0] === TYPE_RESPONSE && out_data[23:16] === 8'h00 && out_data[63:32] === ID_VALUE)
          id_seen++;
      end
    end
  end

  // Offer one word at the falling edges until the block takes it
  task automatic send(input logic [127:0] word);
    int waited;
    in_valid = 1'b1;
    in_first = 1'b1;
    in_last = 1'b1;
    in_data = word;
    waited = 0;
    while (in_ready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_data = '0;
  endtask

  initial begin
    // hold the reset for RESET_CYCLES rising edges
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // read ID and STATUS, then a symbol strobe
    repeat (6) @(negedge clk);
    send({96'b0, 8'h5a, 8'h00, 8'h00, TYPE_READ});
    send({96'b0, 8'h5b, 8'h02, 8'h00, TYPE_READ});
    repeat (20) @(negedge clk);
    sym_strobe = 1'b1;
    @(negedge clk);
    sym_strobe = 1'b0;

    while (cycle < RESET_CYCLES + RUN_CYCLES) @(negedge clk);
    for (int index = 0; index < 5; index++)
      $display("output %s unknown in %0d cycles", names[index], unknown_count[index]);
    $display("output scan_out has %0d of 32 bits unknown in some cycle", $countones(unknown_bits));
    $display("run %s: %0d cycles checked, %0d with an unknown control output, %0d responses, %0d of them ID",
             unknown_cycles == 0 && id_seen == 1 ? "passed" : "failed", checked, unknown_cycles, responses,
             id_seen);
    $finish;
  end

endmodule
