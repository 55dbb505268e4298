// Factor and weight store

module ctu_delta_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Writes from the ingress
  input  logic         delta_wr_valid,
  input  logic         delta_wr_half,
  input  logic [9:0]   delta_wr_index,
  input  logic [127:0] delta_wr_data,
  output logic         delta_wr_ready,
  input  logic         weight_wr_valid,
  input  logic         weight_wr_half,
  input  logic [6:0]   weight_wr_subband,
  input  logic [31:0]  weight_wr_data,
  output logic         weight_wr_ready,

  // Reads from the factor loader
  input  logic         delta_rd_en,
  input  logic         delta_rd_half,
  input  logic [9:0]   delta_rd_index,
  output logic [127:0] delta_rd_data,
  input  logic         weight_rd_en,
  input  logic         weight_rd_half,
  input  logic [6:0]   weight_rd_subband,
  output logic [31:0]  weight_rd_data,

  // Memory BIST
  input  logic         bist_sel,
  input  logic [1:0]   bist_group,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [6:0]   bist_fail
);

  localparam int BANKS = 6;

  // MBIST group of D0 to D5
  localparam logic [BANKS-1:0] BANK_GROUP = 6'b101010;

  logic [BANKS-1:0]   read_hit;
  logic [BANKS-1:0]   write_hit;
  logic [BANKS-1:0]   read_select;
  logic [127:0]       bank_rdata [BANKS];
  logic               weight_ce;
  logic               weight_we;
  logic [7:0]         weight_addr;

  // Decode the bank of each access
  // Word g of half h lies in bank 3h + g div 256, at g mod 256.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_hit[bank]  = delta_rd_en && delta_rd_half == (bank >= 3)
                        && delta_rd_index[9:8] == 2'(bank % 3);
      write_hit[bank] = delta_wr_valid && delta_wr_half == (bank >= 3)
                        && delta_wr_index[9:8] == 2'(bank % 3);
    end
  end

  // Let the loader win a conflict
  assign delta_wr_ready = (read_hit & write_hit) == '0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ctu_mem_collar #(
      .WIDTH (128),
      .GROUP (int'(BANK_GROUP[bank]))
    ) u_collar (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .func_ce     (read_hit[bank] | write_hit[bank]),
      .func_we     (!read_hit[bank]),
      .func_addr   (read_hit[bank] ? delta_rd_index[7:0] : delta_wr_index[7:0]),
      .func_wdata  (delta_wr_data),
      .func_rdata  (bank_rdata[bank]),
      .bist_sel    (bist_sel),
      .bist_group  (bist_group),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[bank])
    );
  end

  // Select the bank that was read one cycle ago
  always_ff @(posedge clk) begin
    read_select <= read_hit;
  end

  always_comb begin
    delta_rd_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      delta_rd_data |= read_select[bank] ? bank_rdata[bank] : 128'd0;
    end
  end

  // Share the weights macro, with the loader first
  // Word 128h + s holds the weights of sub-band s in half h.
  assign weight_wr_ready = !weight_rd_en;
  assign weight_ce       = weight_rd_en | weight_wr_valid;
  assign weight_we       = !weight_rd_en;
  assign weight_addr     = weight_rd_en ? {weight_rd_half, weight_rd_subband}
                                        : {weight_wr_half, weight_wr_subband};

  ctu_mem_collar #(
    .WIDTH (32),
    .GROUP (0)
  ) u_weight_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .func_ce     (weight_ce),
    .func_we     (weight_we),
    .func_addr   (weight_addr),
    .func_wdata  (weight_wr_data),
    .func_rdata  (weight_rd_data),
    .bist_sel    (bist_sel),
    .bist_group  (bist_group),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

endmodule
