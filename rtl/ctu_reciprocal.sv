// Mantissa reciprocal

module ctu_reciprocal #(
  parameter int STEPS_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] m,
  input  logic [17:0] m3,
  output logic        digit_valid,
  output logic        done,
  output logic [15:0] q
);

  localparam int CYCLES = 8 / STEPS_PER_CYCLE;

  // divide by one radix-4 step, bringing down two more ones of 2^31 - 1
  function automatic logic [17:0] step(input logic [15:0] partial,
                                       input logic [15:0] divisor,
                                       input logic [17:0] triple);
    // A remainder stays below the divisor, so only the low 16 bits and the
    // borrow of each difference are kept.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0] less1;
    logic [18:0] less2;
    logic [18:0] less3;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [17:0] shifted;
    shifted = {partial, 2'b11};
    less1   = {1'b0, shifted} - {3'b000, divisor};
    less2   = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    less3   = {1'b0, shifted} - {1'b0, triple};
    if (!less3[18]) begin
      step = {2'd3, less3[15:0]};
    end else if (!less2[18]) begin
      step = {2'd2, less2[15:0]};
    end else if (!less1[18]) begin
      step = {2'd1, less1[15:0]};
    end else begin
      step = {2'd0, shifted[15:0]};
    end
  endfunction

  // The source holds m and 3m until done. The first steps run in the start
  // cycle, from the top 15 bits of 2^31 - 1, which the remainder holds
  // while the divider is idle.
  logic        busy;
  logic [2:0]  count;
  logic [15:0] remainder;
  logic [15:0] remainder_next;
  logic [15:0] q_next;

  always_comb begin
    logic [17:0] result;
    remainder_next = remainder;
    q_next         = q;
    for (int s = 0; s < STEPS_PER_CYCLE; s++) begin
      result         = step(remainder_next, m, m3);
      remainder_next = result[15:0];
      q_next         = {q_next[13:0], result[17:16]};
    end
  end

  // count the cycles, and shift the digits into q
  logic step_now;
  logic step_last;

  assign step_now  = start || busy;
  assign step_last = start ? CYCLES == 1 : count == 3'(CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      count       <= '0;
      digit_valid <= 1'b0;
      done        <= 1'b0;
    end else begin
      digit_valid <= step_now;
      done        <= step_now && step_last;
      busy        <= step_now && !step_last;
      count       <= start ? 3'd1 : count + 3'(busy);
    end
  end

  always_ff @(posedge clk) begin
    if (!step_now || step_last) begin
      remainder <= 16'h7fff;
    end else begin
      remainder <= remainder_next;
    end
  end

  always_ff @(posedge clk) begin
    if (step_now) begin
      q <= q_next;
    end
  end

endmodule
