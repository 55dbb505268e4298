// Coastline-CTU top

module ctu #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [127:0] out_data,
  input  logic         out_ready,
  input  logic         sym_strobe,
  input  logic         test_mode,
  // The scan ports wait for the chains, which are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  assign scan_out = '0;

  // synchronize the resets
  logic port_rst_n;
  logic core_rst_n;

  ctu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_rst_n (port_rst_n),
    .core_rst_n (core_rst_n)
  );

  // work queue
  logic         work_push;
  logic [6:0]   work_subband;
  logic         work_half;
  logic         work_window;
  logic [1:0]   queue_valid;
  logic [6:0]   queue_subband0;
  logic [6:0]   queue_subband1;
  logic         slot_release;
  logic         slot_release_half;
  logic [6:0]   slot_release_subband;
  logic         engine_idle;
  logic         engine_busy;

  // anchor writes
  logic         anchor_valid;
  logic [3:0]   anchor_bank;
  logic [7:0]   anchor_addr;
  logic [127:0] anchor_data;
  logic         anchor_ready;

  // factor and weight writes and reads
  logic         delta_wr_valid;
  logic         delta_wr_half;
  logic [9:0]   delta_wr_index;
  logic [127:0] delta_wr_data;
  logic         delta_wr_ready;
  logic         weight_wr_valid;
  logic         weight_wr_half;
  logic [6:0]   weight_wr_subband;
  logic [31:0]  weight_wr_data;
  logic         weight_wr_ready;
  logic         delta_rd_en;
  logic         delta_rd_half;
  logic [9:0]   delta_rd_index;
  logic [127:0] delta_rd_data;
  logic         weight_rd_en;
  logic         weight_rd_half;
  logic [6:0]   weight_rd_subband;
  logic [31:0]  weight_rd_data;

  // configuration and status
  logic         cfg_wr_valid;
  logic         cfg_rd_valid;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wr_data;
  logic [7:0]   cfg_tag;
  logic         cfg_ready;
  logic         resp_valid;
  logic [127:0] resp_data;
  logic         resp_ready;
  logic         bad_packet;
  logic         dropped_delta;
  logic         overrun_set;
  logic         strobe_seen;
  logic         ingress_half;
  logic         mbist_request;
  logic         mbist_start;
  logic         mbist_busy;
  logic         mbist_done;
  logic [19:0]  mbist_fail;
  logic [15:0]  mbist_cycles;

  // MBIST broadcast
  logic         bist_sel;
  logic [1:0]   bist_group;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic         bist_expect;
  logic         bist_clear;
  logic [12:0]  inv_fail;
  logic [6:0]   delta_fail;

  // engine
  logic         load_start;
  logic [6:0]   load_subband;
  logic         load_half;
  logic         load_done;
  logic         u_wr_en;
  logic [2:0]   u_wr_word;
  logic [127:0] u_wr_data;
  logic         w_wr_en;
  logic [31:0]  w_wr_data;
  logic         inv_rd_en;
  logic         inv_wr_en;
  logic [3:0]   inv_bank;
  logic [7:0]   inv_addr;
  logic [127:0] inv_rdata;
  logic         op_valid;
  logic [1:0]   op_phase;
  logic [3:0]   op_step;
  logic [2:0]   op_round;
  logic [2:0]   op_row;
  logic [2:0]   op_col;
  logic         operand_load_a;
  logic         operand_load_b;
  logic         s_ready;
  logic [17:0]  s00;
  logic [17:0]  s11;
  logic [17:0]  s01_re;
  logic [17:0]  s01_im;
  logic         solve_done;
  logic [15:0]  t00;
  logic [15:0]  t11;
  logic [15:0]  t01_re;
  logic [15:0]  t01_im;
  logic         wb_diag;
  logic [127:0] wb_data;

  // output
  logic         upd_valid;
  logic         upd_first;
  logic         upd_last;
  logic [127:0] upd_data;
  logic         upd_credit;

  ctu_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .port_rst_n           (port_rst_n),
    .in_valid             (in_valid),
    .in_first             (in_first),
    .in_last              (in_last),
    .in_data              (in_data),
    .in_ready             (in_ready),
    .sym_strobe           (sym_strobe),
    .work_push            (work_push),
    .work_subband         (work_subband),
    .work_half            (work_half),
    .work_window          (work_window),
    .queue_valid          (queue_valid),
    .queue_subband0       (queue_subband0),
    .queue_subband1       (queue_subband1),
    .slot_release         (slot_release),
    .slot_release_half    (slot_release_half),
    .slot_release_subband (slot_release_subband),
    .engine_idle          (engine_idle),
    .anchor_valid         (anchor_valid),
    .anchor_bank          (anchor_bank),
    .anchor_addr          (anchor_addr),
    .anchor_data          (anchor_data),
    .anchor_ready         (anchor_ready),
    .delta_wr_valid       (delta_wr_valid),
    .delta_wr_half        (delta_wr_half),
    .delta_wr_index       (delta_wr_index),
    .delta_wr_data        (delta_wr_data),
    .delta_wr_ready       (delta_wr_ready),
    .weight_wr_valid      (weight_wr_valid),
    .weight_wr_half       (weight_wr_half),
    .weight_wr_subband    (weight_wr_subband),
    .weight_wr_data       (weight_wr_data),
    .weight_wr_ready      (weight_wr_ready),
    .cfg_wr_valid         (cfg_wr_valid),
    .cfg_rd_valid         (cfg_rd_valid),
    .cfg_addr             (cfg_addr),
    .cfg_wr_data          (cfg_wr_data),
    .cfg_tag              (cfg_tag),
    .cfg_ready            (cfg_ready),
    .bad_packet           (bad_packet),
    .dropped_delta        (dropped_delta),
    .overrun_set          (overrun_set),
    .strobe_seen          (strobe_seen),
    .ingress_half         (ingress_half),
    .mbist_request        (mbist_request),
    .mbist_start          (mbist_start),
    .mbist_busy           (mbist_busy)
  );

  ctu_config u_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_wr_valid  (cfg_wr_valid),
    .cfg_rd_valid  (cfg_rd_valid),
    .cfg_addr      (cfg_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_tag       (cfg_tag),
    .cfg_ready     (cfg_ready),
    .resp_valid    (resp_valid),
    .resp_data     (resp_data),
    .resp_ready    (resp_ready),
    .bad_packet    (bad_packet),
    .dropped_delta (dropped_delta),
    .overrun_set   (overrun_set),
    .strobe_seen   (strobe_seen),
    .ingress_half  (ingress_half),
    .engine_busy   (engine_busy),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_cycles  (mbist_cycles),
    .mbist_request (mbist_request)
  );

  ctu_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .mbist_start  (mbist_start),
    .bist_sel     (bist_sel),
    .bist_group   (bist_group),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    ({delta_fail, inv_fail}),
    .mbist_busy   (mbist_busy),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_cycles (mbist_cycles)
  );

  ctu_delta_store u_delta_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .delta_wr_valid    (delta_wr_valid),
    .delta_wr_half     (delta_wr_half),
    .delta_wr_index    (delta_wr_index),
    .delta_wr_data     (delta_wr_data),
    .delta_wr_ready    (delta_wr_ready),
    .weight_wr_valid   (weight_wr_valid),
    .weight_wr_half    (weight_wr_half),
    .weight_wr_subband (weight_wr_subband),
    .weight_wr_data    (weight_wr_data),
    .weight_wr_ready   (weight_wr_ready),
    .delta_rd_en       (delta_rd_en),
    .delta_rd_half     (delta_rd_half),
    .delta_rd_index    (delta_rd_index),
    .delta_rd_data     (delta_rd_data),
    .weight_rd_en      (weight_rd_en),
    .weight_rd_half    (weight_rd_half),
    .weight_rd_subband (weight_rd_subband),
    .weight_rd_data    (weight_rd_data),
    .bist_sel          (bist_sel),
    .bist_group        (bist_group),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (delta_fail)
  );

  ctu_inv_store u_inv_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .eng_rd_en    (inv_rd_en),
    .eng_wr_en    (inv_wr_en),
    .eng_bank     (inv_bank),
    .eng_addr     (inv_addr),
    .eng_wdata    (wb_data),
    .eng_rdata    (inv_rdata),
    .anchor_valid (anchor_valid),
    .anchor_bank  (anchor_bank),
    .anchor_addr  (anchor_addr),
    .anchor_data  (anchor_data),
    .anchor_ready (anchor_ready),
    .bist_sel     (bist_sel),
    .bist_group   (bist_group),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (inv_fail)
  );

  ctu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .work_push            (work_push),
    .work_subband         (work_subband),
    .work_half            (work_half),
    .work_window          (work_window),
    .queue_valid          (queue_valid),
    .queue_subband0       (queue_subband0),
    .queue_subband1       (queue_subband1),
    .slot_release         (slot_release),
    .slot_release_half    (slot_release_half),
    .slot_release_subband (slot_release_subband),
    .engine_idle          (engine_idle),
    .engine_busy          (engine_busy),
    .load_start           (load_start),
    .load_subband         (load_subband),
    .load_half            (load_half),
    .load_done            (load_done),
    .loaded_half          (weight_rd_half),
    .loaded_subband       (weight_rd_subband),
    .inv_rd_en            (inv_rd_en),
    .inv_wr_en            (inv_wr_en),
    .inv_bank             (inv_bank),
    .inv_addr             (inv_addr),
    .op_valid             (op_valid),
    .op_phase             (op_phase),
    .op_step              (op_step),
    .op_round             (op_round),
    .op_row               (op_row),
    .op_col               (op_col),
    .operand_load_a       (operand_load_a),
    .operand_load_b       (operand_load_b),
    .s_ready              (s_ready),
    .solve_done           (solve_done),
    .wb_diag              (wb_diag),
    .wb_data              (wb_data),
    .upd_valid            (upd_valid),
    .upd_first            (upd_first),
    .upd_last             (upd_last),
    .upd_data             (upd_data),
    .upd_credit           (upd_credit)
  );

  ctu_factor_loader u_factor_loader (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start             (load_start),
    .subband           (load_subband),
    .half              (load_half),
    .done              (load_done),
    .delta_rd_en       (delta_rd_en),
    .delta_rd_half     (delta_rd_half),
    .delta_rd_index    (delta_rd_index),
    .delta_rd_data     (delta_rd_data),
    .weight_rd_en      (weight_rd_en),
    .weight_rd_half    (weight_rd_half),
    .weight_rd_subband (weight_rd_subband),
    .weight_rd_data    (weight_rd_data),
    .u_wr_en           (u_wr_en),
    .u_wr_word         (u_wr_word),
    .u_wr_data         (u_wr_data),
    .w_wr_en           (w_wr_en),
    .w_wr_data         (w_wr_data)
  );

  ctu_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .op_valid       (op_valid),
    .op_phase       (op_phase),
    .op_step        (op_step),
    .op_round       (op_round),
    .op_row         (op_row),
    .op_col         (op_col),
    .operand_load_a (operand_load_a),
    .operand_load_b (operand_load_b),
    .rd_data        (inv_rdata),
    .u_wr_en        (u_wr_en),
    .u_wr_word      (u_wr_word),
    .u_wr_data      (u_wr_data),
    .w_wr_en        (w_wr_en),
    .w_wr_data      (w_wr_data),
    .s_ready        (s_ready),
    .s00            (s00),
    .s11            (s11),
    .s01_re         (s01_re),
    .s01_im         (s01_im),
    .t00            (t00),
    .t11            (t11),
    .t01_re         (t01_re),
    .t01_im         (t01_im),
    .wb_diag        (wb_diag),
    .wb_data        (wb_data)
  );

  ctu_solver u_solver (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .start  (s_ready),
    .s00    (s00),
    .s11    (s11),
    .s01_re (s01_re),
    .s01_im (s01_im),
    .done   (solve_done),
    .t00    (t00),
    .t11    (t11),
    .t01_re (t01_re),
    .t01_im (t01_im)
  );

  ctu_out_stream u_out_stream (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .upd_valid  (upd_valid),
    .upd_first  (upd_first),
    .upd_last   (upd_last),
    .upd_data   (upd_data),
    .upd_credit (upd_credit),
    .resp_valid (resp_valid),
    .resp_data  (resp_data),
    .resp_ready (resp_ready),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

endmodule
