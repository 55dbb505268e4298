// Inverse store check

module inv_store_check (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         eng_rd_en,
  input logic         eng_wr_en,
  input logic [3:0]   eng_bank,
  input logic [7:0]   eng_addr,
  input logic [127:0] eng_wdata,
  input logic         anchor_valid,
  input logic [3:0]   anchor_bank,
  input logic [7:0]   anchor_addr,
  input logic [127:0] anchor_data,
  input logic         bist_sel,
  input logic [1:0]   bist_group,
  input logic         bist_ce,
  input logic         bist_we,
  input logic [7:0]   bist_addr,
  input logic         bist_data,
  input logic         bist_check,
  input logic         bist_expect,
  input logic         bist_clear
);

  localparam int BANKS = 13;

  logic [127:0] eng_rdata;
  logic         anchor_ready;
  logic [12:0]  bist_fail;

  ctu_inv_store dut (.*);

  // pick the tracked bank and word, which every macro model reads
  logic [3:0] tracked_bank;
  logic [7:0] tracked_word;

  check_constant u_tracked (
    .value ({tracked_bank, tracked_word})
  );

  always_comb assume (tracked_bank < 4'(BANKS));

  // hold the collar select and the mode of the task
  always_comb assume (!bist_sel);

`ifdef BYPASS
  always_comb assume (test_mode);
`else
  always_comb assume (!test_mode);
`endif

  // check anchor_ready against the engine's use of the anchor's bank
  logic engine_on_anchor_bank;

  assign engine_on_anchor_bank = (eng_rd_en || eng_wr_en) && eng_bank == anchor_bank;

  always_comb begin
    if (engine_on_anchor_bank) assert (!anchor_ready);
    if (!engine_on_anchor_bank) assert (anchor_ready);
  end

  // find the accesses to the tracked word
  logic tracked_read;
  logic engine_hit;
  logic anchor_hit;

  assign tracked_read = eng_rd_en && !eng_wr_en && eng_bank == tracked_bank && eng_addr == tracked_word;
  assign engine_hit   = eng_wr_en && eng_bank == tracked_bank && eng_addr == tracked_word;
  assign anchor_hit   = anchor_valid && anchor_ready && anchor_bank == tracked_bank
                        && anchor_addr == tracked_word;

`ifndef BYPASS
  // Color the data of each write to the tracked word. A write taken in a
  // reset cycle is lost with the registered select, and the word is no
  // longer trusted after a reset, so the color is dropped there.
  logic         colored_valid = 1'b0;
  logic         colored_by_anchor;
  logic [127:0] colored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      colored_valid <= 1'b0;
    end else if (anchor_hit) begin
      colored_valid     <= 1'b1;
      colored_by_anchor <= 1'b1;
      colored           <= anchor_data;
    end else if (engine_hit) begin
      colored_valid     <= 1'b1;
      colored_by_anchor <= 1'b0;
      colored           <= eng_wdata;
    end
  end

  // check the read data a cycle after the macro access
  logic         read_stage1 = 1'b0;
  logic         read_stage2 = 1'b0;
  logic         anchor_stage1;
  logic         anchor_stage2;
  logic [127:0] expect_stage1;
  logic [127:0] expect_stage2;

  always_ff @(posedge clk) begin
    read_stage1   <= rst_n && tracked_read && colored_valid;
    read_stage2   <= rst_n && read_stage1;
    anchor_stage1 <= colored_by_anchor;
    anchor_stage2 <= anchor_stage1;
    expect_stage1 <= colored;
    expect_stage2 <= expect_stage1;
  end

  always_comb begin
    if (read_stage2) assert (eng_rdata == expect_stage2);
  end

  // note a write to another word of the bank since the colored one
  logic other_write_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (anchor_hit || engine_hit) begin
      other_write_seen <= 1'b0;
    end else if (eng_wr_en && eng_bank == tracked_bank) begin
      other_write_seen <= 1'b1;
    end
  end

  // reach checked reads of both kinds of write, and a held anchor
  always_comb begin
    cover (read_stage2 && anchor_stage2 && eng_rdata != '0);
    cover (read_stage2 && !anchor_stage2 && eng_rdata != '0);
    cover (rst_n && tracked_read && colored_valid && other_write_seen);
    cover (anchor_valid && !anchor_ready && anchor_bank == tracked_bank);
  end

  // check the word in the macro, which takes each write a cycle later
  logic         landed_valid = 1'b0;
  logic [127:0] landed;
  logic [127:0] stored [BANKS];

  always_ff @(posedge clk) begin
    landed_valid <= colored_valid;
    landed       <= colored;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_stored
    assign stored[b] = dut.g_bank[b].u_collar.g_wide.u_sram.u_macro.tracked_data;
  end

  always_comb begin
    if (landed_valid) assert (stored[tracked_bank] == landed);
  end

  // The bypass flops step in the model although their clock gate is shut,
  // so show that the read data never comes from them outside test mode.
  for (genvar b = 0; b < BANKS; b++) begin : g_no_bypass
    always_comb assert (dut.g_bank[b].u_collar.func_rdata == dut.g_bank[b].u_collar.macro_rdata);
  end
`else
  // In test mode a read returns the write data that the bank saw in the
  // access cycle, which is the engine's last write-back.
  logic         written = 1'b0;
  logic [127:0] last_wdata;

  always_ff @(posedge clk) begin
    if (eng_wr_en) begin
      written    <= 1'b1;
      last_wdata <= eng_wdata;
    end
  end

  always_comb begin
    if (written) assert (dut.engine_wdata == last_wdata);
  end

  // check the read data a cycle after the macro access
  logic         read_stage1 = 1'b0;
  logic         read_stage2 = 1'b0;
  logic [127:0] expect_stage1;
  logic [127:0] expect_stage2;

  always_ff @(posedge clk) begin
    read_stage1   <= rst_n && eng_rd_en && !eng_wr_en && eng_bank == tracked_bank && written;
    read_stage2   <= rst_n && read_stage1;
    expect_stage1 <= last_wdata;
    expect_stage2 <= expect_stage1;
  end

  always_comb begin
    if (read_stage2) assert (eng_rdata == expect_stage2);
    cover (read_stage2 && eng_rdata != '0);
  end
`endif

endmodule
