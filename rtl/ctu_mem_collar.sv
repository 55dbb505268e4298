// Memory BIST collar

module ctu_mem_collar #(
  parameter int WIDTH = 128,
  parameter int GROUP = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,
  output logic [WIDTH-1:0] func_rdata,

  input  logic             bist_sel,
  input  logic [1:0]       bist_group,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic             test_ce;
  logic             test_we;
  logic [7:0]       test_addr;
  logic             test_data;
  logic             test_check;
  logic             test_expect;

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_rdata;

  logic             bypass_clk;
  logic [WIDTH-1:0] bypass_data;
  logic             mismatch;

  // Register the broadcast near the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_ce    <= 1'b0;
      test_we    <= 1'b0;
      test_check <= 1'b0;
    end else begin
      test_ce    <= bist_ce & bist_group[GROUP];
      test_we    <= bist_we;
      test_check <= bist_check & test_ce;
    end
  end

  always_ff @(posedge clk) begin
    test_addr   <= bist_addr;
    test_data   <= bist_data;
    test_expect <= bist_expect;
  end

  // Select the macro inputs
  assign macro_ce    = bist_sel ? test_ce : func_ce;
  assign macro_we    = bist_sel ? test_we : func_we;
  assign macro_addr  = bist_sel ? test_addr : func_addr;
  assign macro_wdata = bist_sel ? {WIDTH{test_data}} : func_wdata;

  if (WIDTH == 32) begin : g_narrow
    ctu_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );
  end else begin : g_wide
    ctu_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );
  end

  // Compare the read data and keep a sticky fail bit
  assign mismatch = macro_rdata != {WIDTH{test_expect}};

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (test_check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // Capture the write data for the read bypass
  // The bypass register only clocks in test mode, where it stands in for the
  // macro so that scan can reach the logic on both sides of it.
  ctu_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (1'b0),
    .test_enable (test_mode),
    .gclk        (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= macro_wdata;
  end

  assign func_rdata = test_mode ? bypass_data : macro_rdata;

endmodule
