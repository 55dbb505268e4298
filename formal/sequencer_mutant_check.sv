// Sequencer reset mutant check

module sequencer_mutant_check (
  input logic           clk,
  input logic           rst_n,
  input logic           work_push,
  input logic [6:0]     work_subband,
  input logic           work_half,
  input logic           load_done,
  input logic           loaded_half,
  input logic [6:0]     loaded_subband,
  input logic           s_ready,
  input logic           solve_done,
  input logic [127:0]   wb_data,
  input logic           upd_credit
);

  // the sequencer's code for an idle front
  localparam logic [2:0] FRONT_IDLE = 3'd0;

  logic           gold_work_window;
  logic [1:0]     gold_queue_valid;
  logic [6:0]     gold_queue_subband0;
  logic [6:0]     gold_queue_subband1;
  logic           gold_slot_release;
  logic           gold_slot_release_half;
  logic [6:0]     gold_slot_release_subband;
  logic           gold_engine_idle;
  logic           gold_engine_busy;
  logic           gold_load_start;
  logic [6:0]     gold_load_subband;
  logic           gold_load_half;
  logic           gold_inv_rd_en;
  logic           gold_inv_wr_en;
  logic [3:0]     gold_inv_bank;
  logic [7:0]     gold_inv_addr;
  logic           gold_op_valid;
  logic [1:0]     gold_op_phase;
  logic [3:0]     gold_op_step;
  logic [2:0]     gold_op_round;
  logic [2:0]     gold_op_row;
  logic [2:0]     gold_op_col;
  logic           gold_operand_load_a;
  logic           gold_operand_load_b;
  logic           gold_wb_diag;
  logic           gold_upd_valid;
  logic           gold_upd_first;
  logic           gold_upd_last;
  logic [127:0]   gold_upd_data;

  logic           mutant_work_window;
  logic [1:0]     mutant_queue_valid;
  logic [6:0]     mutant_queue_subband0;
  logic [6:0]     mutant_queue_subband1;
  logic           mutant_slot_release;
  logic           mutant_slot_release_half;
  logic [6:0]     mutant_slot_release_subband;
  logic           mutant_engine_idle;
  logic           mutant_engine_busy;
  logic           mutant_load_start;
  logic [6:0]     mutant_load_subband;
  logic           mutant_load_half;
  logic           mutant_inv_rd_en;
  logic           mutant_inv_wr_en;
  logic [3:0]     mutant_inv_bank;
  logic [7:0]     mutant_inv_addr;
  logic           mutant_op_valid;
  logic [1:0]     mutant_op_phase;
  logic [3:0]     mutant_op_step;
  logic [2:0]     mutant_op_round;
  logic [2:0]     mutant_op_row;
  logic [2:0]     mutant_op_col;
  logic           mutant_operand_load_a;
  logic           mutant_operand_load_b;
  logic           mutant_wb_diag;
  logic           mutant_upd_valid;
  logic           mutant_upd_first;
  logic           mutant_upd_last;
  logic [127:0]   mutant_upd_data;

  // the RTL and the mutant on the same inputs
  ctu_sequencer u_gold (
    .clk                  (clk),
    .rst_n                (rst_n),
    .work_push            (work_push),
    .work_subband         (work_subband),
    .work_half            (work_half),
    .work_window          (gold_work_window),
    .queue_valid          (gold_queue_valid),
    .queue_subband0       (gold_queue_subband0),
    .queue_subband1       (gold_queue_subband1),
    .slot_release         (gold_slot_release),
    .slot_release_half    (gold_slot_release_half),
    .slot_release_subband (gold_slot_release_subband),
    .engine_idle          (gold_engine_idle),
    .engine_busy          (gold_engine_busy),
    .load_start           (gold_load_start),
    .load_subband         (gold_load_subband),
    .load_half            (gold_load_half),
    .load_done            (load_done),
    .loaded_half          (loaded_half),
    .loaded_subband       (loaded_subband),
    .inv_rd_en            (gold_inv_rd_en),
    .inv_wr_en            (gold_inv_wr_en),
    .inv_bank             (gold_inv_bank),
    .inv_addr             (gold_inv_addr),
    .op_valid             (gold_op_valid),
    .op_phase             (gold_op_phase),
    .op_step              (gold_op_step),
    .op_round             (gold_op_round),
    .op_row               (gold_op_row),
    .op_col               (gold_op_col),
    .operand_load_a       (gold_operand_load_a),
    .operand_load_b       (gold_operand_load_b),
    .s_ready              (s_ready),
    .solve_done           (solve_done),
    .wb_diag              (gold_wb_diag),
    .wb_data              (wb_data),
    .upd_valid            (gold_upd_valid),
    .upd_first            (gold_upd_first),
    .upd_last             (gold_upd_last),
    .upd_data             (gold_upd_data),
    .upd_credit           (upd_credit)
  );

  ctu_sequencer_mutant u_mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .work_push            (work_push),
    .work_subband         (work_subband),
    .work_half            (work_half),
    .work_window          (mutant_work_window),
    .queue_valid          (mutant_queue_valid),
    .queue_subband0       (mutant_queue_subband0),
    .queue_subband1       (mutant_queue_subband1),
    .slot_release         (mutant_slot_release),
    .slot_release_half    (mutant_slot_release_half),
    .slot_release_subband (mutant_slot_release_subband),
    .engine_idle          (mutant_engine_idle),
    .engine_busy          (mutant_engine_busy),
    .load_start           (mutant_load_start),
    .load_subband         (mutant_load_subband),
    .load_half            (mutant_load_half),
    .load_done            (load_done),
    .loaded_half          (loaded_half),
    .loaded_subband       (loaded_subband),
    .inv_rd_en            (mutant_inv_rd_en),
    .inv_wr_en            (mutant_inv_wr_en),
    .inv_bank             (mutant_inv_bank),
    .inv_addr             (mutant_inv_addr),
    .op_valid             (mutant_op_valid),
    .op_phase             (mutant_op_phase),
    .op_step              (mutant_op_step),
    .op_round             (mutant_op_round),
    .op_row               (mutant_op_row),
    .op_col               (mutant_op_col),
    .operand_load_a       (mutant_operand_load_a),
    .operand_load_b       (mutant_operand_load_b),
    .s_ready              (s_ready),
    .solve_done           (solve_done),
    .wb_diag              (mutant_wb_diag),
    .wb_data              (wb_data),
    .upd_valid            (mutant_upd_valid),
    .upd_first            (mutant_upd_first),
    .upd_last             (mutant_upd_last),
    .upd_data             (mutant_upd_data),
    .upd_credit           (upd_credit)
  );

  // The copies hold the same state, but for front_past_b while the front
  // is idle, where it is not read. Assume so at the start and prove it for
  // every later cycle, which is the induction's invariant.
  logic first = 1'b1;
  logic state_match;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign state_match =
    {u_gold.slot_odd, u_gold.a_tile, u_gold.front, u_gold.header_pending, u_gold.round,
      u_gold.cycle, u_gold.step_count, u_gold.e_tile, u_gold.e_row, u_gold.e_col,
      u_gold.front_bank, u_gold.front_base, u_gold.front_subband, u_gold.pipe1_valid,
      u_gold.pipe1_op, u_gold.pipe2_valid, u_gold.operand_load_a, u_gold.op_valid,
      u_gold.pipe1_phase, u_gold.pipe1_step, u_gold.pipe1_round, u_gold.pipe1_row,
      u_gold.pipe1_col, u_gold.pipe2_phase, u_gold.pipe2_step, u_gold.pipe2_round,
      u_gold.pipe2_row, u_gold.pipe2_col, u_gold.op_phase, u_gold.op_step, u_gold.op_round,
      u_gold.op_row, u_gold.op_col, u_gold.wb_pipe, u_gold.wb_tile, u_gold.wb_row,
      u_gold.wb_col, u_gold.wb_bank, u_gold.wb_base, u_gold.credits, u_gold.loading,
      u_gold.load_index, u_gold.entry_valid, u_gold.entry_stage[0], u_gold.entry_stage[1],
      u_gold.entry_loaded, u_gold.entry_subband[0], u_gold.entry_subband[1],
      u_gold.entry_half[0], u_gold.entry_half[1], u_gold.entry_bank[0],
      u_gold.entry_bank[1], u_gold.entry_base[0], u_gold.entry_base[1], u_gold.work_window} ==
    {u_mutant.slot_odd, u_mutant.a_tile, u_mutant.front, u_mutant.header_pending,
      u_mutant.round, u_mutant.cycle, u_mutant.step_count, u_mutant.e_tile, u_mutant.e_row,
      u_mutant.e_col, u_mutant.front_bank, u_mutant.front_base, u_mutant.front_subband,
      u_mutant.pipe1_valid, u_mutant.pipe1_op, u_mutant.pipe2_valid,
      u_mutant.operand_load_a, u_mutant.op_valid, u_mutant.pipe1_phase,
      u_mutant.pipe1_step, u_mutant.pipe1_round, u_mutant.pipe1_row, u_mutant.pipe1_col,
      u_mutant.pipe2_phase, u_mutant.pipe2_step, u_mutant.pipe2_round, u_mutant.pipe2_row,
      u_mutant.pipe2_col, u_mutant.op_phase, u_mutant.op_step, u_mutant.op_round,
      u_mutant.op_row, u_mutant.op_col, u_mutant.wb_pipe, u_mutant.wb_tile,
      u_mutant.wb_row, u_mutant.wb_col, u_mutant.wb_bank, u_mutant.wb_base,
      u_mutant.credits, u_mutant.loading, u_mutant.load_index, u_mutant.entry_valid,
      u_mutant.entry_stage[0], u_mutant.entry_stage[1], u_mutant.entry_loaded,
      u_mutant.entry_subband[0], u_mutant.entry_subband[1], u_mutant.entry_half[0],
      u_mutant.entry_half[1], u_mutant.entry_bank[0], u_mutant.entry_bank[1],
      u_mutant.entry_base[0], u_mutant.entry_base[1], u_mutant.work_window}
    && (u_gold.front == FRONT_IDLE || u_gold.front_past_b == u_mutant.front_past_b);

  always_comb begin
    if (first) assume (state_match);
    assert (state_match);
  end

  // compare every output in every cycle, valid or not
  always_comb begin
    assert ({gold_work_window, gold_queue_valid, gold_queue_subband0, gold_queue_subband1,
             gold_slot_release, gold_slot_release_half, gold_slot_release_subband,
             gold_engine_idle, gold_engine_busy, gold_load_start, gold_load_subband,
             gold_load_half, gold_inv_rd_en, gold_inv_wr_en, gold_inv_bank, gold_inv_addr,
             gold_op_valid, gold_op_phase, gold_op_step, gold_op_round, gold_op_row,
             gold_op_col, gold_operand_load_a, gold_operand_load_b, gold_wb_diag,
             gold_upd_valid, gold_upd_first, gold_upd_last, gold_upd_data}
            ==
            {mutant_work_window, mutant_queue_valid, mutant_queue_subband0,
             mutant_queue_subband1, mutant_slot_release, mutant_slot_release_half,
             mutant_slot_release_subband, mutant_engine_idle, mutant_engine_busy,
             mutant_load_start, mutant_load_subband, mutant_load_half, mutant_inv_rd_en,
             mutant_inv_wr_en, mutant_inv_bank, mutant_inv_addr, mutant_op_valid,
             mutant_op_phase, mutant_op_step, mutant_op_round, mutant_op_row, mutant_op_col,
             mutant_operand_load_a, mutant_operand_load_b, mutant_wb_diag, mutant_upd_valid,
             mutant_upd_first, mutant_upd_last, mutant_upd_data});
  end

endmodule
