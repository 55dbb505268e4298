// Inverse store

module ctu_inv_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         eng_rd_en,
  input  logic         eng_wr_en,
  input  logic [3:0]   eng_bank,
  input  logic [7:0]   eng_addr,
  input  logic [127:0] eng_wdata,
  output logic [127:0] eng_rdata,
  input  logic         anchor_valid,
  input  logic [3:0]   anchor_bank,
  input  logic [7:0]   anchor_addr,
  input  logic [127:0] anchor_data,
  output logic         anchor_ready,
  input  logic         bist_sel,
  input  logic [1:0]   bist_group,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [12:0]  bist_fail
);

  localparam int BANKS = 13;

  // MBIST group of each bank, 0 for A and 1 for B
  localparam logic [BANKS-1:0] GROUP_B = 13'b0_1010_1101_0101;

  // An anchor is taken only in a cycle where the engine does not access
  // its bank, so both accesses can be registered together.
  logic anchor_take;

  assign anchor_ready = !((eng_rd_en || eng_wr_en) && eng_bank == anchor_bank);
  assign anchor_take  = anchor_valid && anchor_ready;

  // register both accesses near the banks
  logic [BANKS-1:0] engine_select;
  logic [BANKS-1:0] anchor_select;
  logic             engine_write;
  logic [7:0]       engine_addr;
  logic [127:0]     engine_wdata;
  logic [7:0]       anchor_addr_q;
  logic [127:0]     anchor_data_q;
  logic [BANKS-1:0] read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_select <= '0;
      anchor_select <= '0;
      read_select   <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        engine_select[b] <= (eng_rd_en || eng_wr_en) && eng_bank == 4'(b);
        anchor_select[b] <= anchor_take && anchor_bank == 4'(b);
      end
      read_select <= engine_select & {BANKS{!engine_write}};
    end
  end

  always_ff @(posedge clk) begin
    if (eng_rd_en || eng_wr_en) begin
      engine_write <= eng_wr_en;
      engine_addr  <= eng_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_wr_en) begin
      engine_wdata <= eng_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (anchor_take) begin
      anchor_addr_q <= anchor_addr;
      anchor_data_q <= anchor_data;
    end
  end

  // steer each bank to its access
  logic [127:0] bank_rdata [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         func_ce;
    logic         func_we;
    logic [7:0]   func_addr;
    logic [127:0] func_wdata;

    assign func_ce    = engine_select[b] || anchor_select[b];
    assign func_we    = anchor_select[b] || engine_write;
    assign func_addr  = anchor_select[b] ? anchor_addr_q : engine_addr;
    assign func_wdata = anchor_select[b] ? anchor_data_q : engine_wdata;

    ctu_mem_collar #(
      .WIDTH (128),
      .GROUP (int'(GROUP_B[b]))
    ) u_collar (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .func_ce     (func_ce),
      .func_we     (func_we),
      .func_addr   (func_addr),
      .func_wdata  (func_wdata),
      .func_rdata  (bank_rdata[b]),
      .bist_sel    (bist_sel),
      .bist_group  (bist_group),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[b])
    );
  end

  // select the bank that was read a cycle ago
  always_comb begin
    eng_rdata = '0;
    for (int b = 0; b < BANKS; b++) begin
      eng_rdata = eng_rdata | (bank_rdata[b] & {128{read_select[b]}});
    end
  end

endmodule
