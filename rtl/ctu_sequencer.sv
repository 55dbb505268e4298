// Update sequencer

module ctu_sequencer #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         work_push,
  input  logic [6:0]   work_subband,
  input  logic         work_half,
  output logic         work_window,
  output logic [1:0]   queue_valid,
  output logic [6:0]   queue_subband0,
  output logic [6:0]   queue_subband1,
  output logic         slot_release,
  output logic         slot_release_half,
  output logic [6:0]   slot_release_subband,
  output logic         engine_idle,
  output logic         engine_busy,
  output logic         load_start,
  output logic [6:0]   load_subband,
  output logic         load_half,
  input  logic         load_done,
  input  logic         loaded_half,
  input  logic [6:0]   loaded_subband,
  output logic         inv_rd_en,
  output logic         inv_wr_en,
  output logic [3:0]   inv_bank,
  output logic [7:0]   inv_addr,
  output logic         op_valid,
  output logic [1:0]   op_phase,
  output logic [3:0]   op_step,
  output logic [2:0]   op_round,
  output logic [2:0]   op_row,
  output logic [2:0]   op_col,
  output logic         operand_load_a,
  output logic         operand_load_b,
  input  logic         s_ready,
  input  logic         solve_done,
  output logic         wb_diag,
  input  logic [127:0] wb_data,
  output logic         upd_valid,
  output logic         upd_first,
  output logic         upd_last,
  output logic [127:0] upd_data,
  input  logic         upd_credit
);

  localparam logic [1:0] PHASE_A = 2'd0;
  localparam logic [1:0] PHASE_B = 2'd1;
  localparam logic [1:0] PHASE_D = 2'd2;
  localparam logic [1:0] PHASE_E = 2'd3;

  // cycles of a round of phase A, with a spare cycle when two row pairs share it
  localparam int ROUND_CYCLES = (LANES > 4) ? 17 : 16;

  // The window opens when this many tile reads of phase E are left, so
  // that a delta pushed then starts within 60 cycles even behind the
  // write-back of its own bank.
  localparam int WINDOW_TILES = 20;

  localparam int OUT_DEPTH = 8;

  typedef enum logic [1:0] {
    ENTRY_WAIT,
    ENTRY_RUN,
    ENTRY_DRAIN
  } entry_t;

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_A,
    FRONT_GAP,
    FRONT_B,
    FRONT_SOLVE,
    FRONT_D,
    FRONT_E
  } front_t;

  // first tile of each block row
  function automatic logic [5:0] row_start(input logic [2:0] row);
    case (row)
      3'd0:    row_start = 6'd0;
      3'd1:    row_start = 6'd8;
      3'd2:    row_start = 6'd15;
      3'd3:    row_start = 6'd21;
      3'd4:    row_start = 6'd26;
      3'd5:    row_start = 6'd30;
      3'd6:    row_start = 6'd33;
      default: row_start = 6'd35;
    endcase
  endfunction

  // stored tile that holds block (row, column) of the full matrix
  function automatic logic [5:0] tile_of(input logic [2:0] row, input logic [2:0] column);
    if (column >= row) begin
      tile_of = row_start(row) + 6'(column) - 6'(row);
    end else begin
      tile_of = row_start(column) + 6'(row) - 6'(column);
    end
  endfunction

  // sub-band to bank and word base, the base counted in fours
  function automatic logic [9:0] place(input logic [6:0] subband);
    logic [6:0] rest;
    logic [2:0] block;
    rest  = subband;
    block = '0;
    for (int k = 0; k < 6; k++) begin
      if (rest >= 7'd13) begin
        rest  = rest - 7'd13;
        block = block + 3'd1;
      end
    end
    place = {rest[3:0], 6'(block) * 6'd9};
  endfunction

  // work queue, entry 0 the oldest
  logic [1:0] entry_valid;
  entry_t     entry_stage [2];
  logic [1:0] entry_loaded;
  logic [6:0] entry_subband [2];
  logic       entry_half [2];
  logic [3:0] entry_bank [2];
  logic [5:0] entry_base [2];

  // the update in phases A to E
  front_t     front;
  logic [3:0] front_bank;
  logic [5:0] front_base;
  logic [6:0] front_subband;
  logic       front_past_b;

  // write-back of phase E
  logic [8:0] wb_pipe;
  logic [3:0] wb_bank;
  logic [5:0] wb_base;
  logic [5:0] wb_tile;
  logic [2:0] wb_row;
  logic [2:0] wb_col;
  logic       wb_write;
  logic       wb_final;

  // Alternate the slots of the inverse port. Reads of phase E take the even
  // slots and their write-backs, nine cycles later, the odd ones. Phase A
  // with four lanes reads on even slots too, so it can start while the
  // write-back of another bank drains.
  logic       slot_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_odd <= 1'b0;
    end else begin
      slot_odd <= !slot_odd;
    end
  end

  // report the queue
  assign queue_valid    = entry_valid;
  assign queue_subband0 = entry_subband[0];
  assign queue_subband1 = entry_subband[1];
  assign engine_idle    = !entry_valid[0];
  assign engine_busy    = entry_valid[0];

  // pick the next update and check the interlocks
  logic       next_valid;
  logic       next_index;
  logic       drain_active;
  logic       pop;
  logic       same_bank;
  logic       may_start;
  logic       start;

  assign drain_active = entry_valid[0] && entry_stage[0] == ENTRY_DRAIN;
  assign next_index   = entry_valid[0] && entry_stage[0] != ENTRY_WAIT;
  assign next_valid   = entry_valid[next_index] && entry_stage[next_index] == ENTRY_WAIT;
  assign same_bank    = entry_bank[next_index] == wb_bank;

  always_comb begin
    may_start = next_valid && entry_loaded[next_index] && front == FRONT_IDLE;
    if (drain_active) begin
      if (LANES > 4 || same_bank) begin
        may_start = 1'b0;
      end
    end
    if (LANES == 4 && slot_odd) begin
      may_start = 1'b0;
    end
  end

  assign start = may_start;

  // load U and the weights once the update in flight no longer needs them
  logic       loading;
  logic       load_index;
  logic       load_candidate;
  logic       u_free;

  assign u_free         = front == FRONT_IDLE || front_past_b;
  assign load_candidate = next_valid && !entry_loaded[next_index];
  assign load_start     = !loading && load_candidate && u_free;
  assign load_subband   = entry_subband[next_index];
  assign load_half      = entry_half[next_index];

  // walk the rounds of phase A
  function automatic logic [2:0] pair_low_of(input logic [2:0] count);
    pair_low_of = 3'((5'(count) * 5'(LANES)) >> 2);
  endfunction

  function automatic logic [2:0] pair_high_of(input logic [2:0] count);
    logic [5:0] top;
    top          = 6'(count) * 6'(LANES) + 6'(LANES - 1);
    pair_high_of = (top > 6'd31) ? 3'd7 : top[4:2];
  endfunction

  logic [2:0] round;
  logic [4:0] cycle;
  logic [2:0] pair_low;
  logic [2:0] pair_high;
  logic       round_last;
  logic       cursor_last;
  logic [2:0] round_next;
  logic [3:0] cycle_next;
  logic [5:0] a_tile;

  assign pair_low    = pair_low_of(round);
  assign pair_high   = pair_high_of(round);
  assign round_last  = 6'(round) * 6'(LANES) + 6'(LANES) >= 6'd32;
  assign cursor_last = round_last && cycle == 5'(ROUND_CYCLES - 1);

  // Find the tile of the next read of phase A a cycle ahead, to keep the
  // tile arithmetic out of the address path.
  always_comb begin
    round_next = round;
    cycle_next = '0;
    if (front == FRONT_A) begin
      if (cycle == 5'(ROUND_CYCLES - 1)) begin
        round_next = round + 3'd1;
      end else begin
        cycle_next = 4'(cycle + 5'd1);
      end
    end else if (start) begin
      cycle_next = 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle_next[0]) begin
      a_tile <= tile_of(pair_high_of(round_next), cycle_next[3:1]);
    end else begin
      a_tile <= tile_of(pair_low_of(round_next), cycle_next[3:1]);
    end
  end

  // walk the tiles of phase E, one read a credit
  logic [5:0] e_tile;
  logic [2:0] e_row;
  logic [2:0] e_col;
  logic       header_pending;
  logic [3:0] credits;
  logic [4:0] step_count;
  logic       e_read;
  logic       header_push;
  logic       e_allowed;

  assign e_allowed   = (front == FRONT_D && step_count >= 5'd14) || front == FRONT_E;
  assign header_push = header_pending && credits != 4'd0;
  assign e_read      = e_allowed && !header_pending && !slot_odd && credits != 4'd0;

  // pick the read of this cycle
  logic       read_valid;
  logic       read_slot_b;
  logic       read_op;
  logic [1:0] read_phase;
  logic [3:0] read_step;
  logic [2:0] read_row;
  logic [2:0] read_col;
  logic [5:0] read_tile;

  always_comb begin
    read_valid  = 1'b0;
    read_slot_b = 1'b0;
    read_op     = 1'b0;
    read_phase  = PHASE_A;
    read_step   = cycle[3:0];
    read_row    = pair_low;
    read_col    = cycle[3:1];
    read_tile   = e_tile;
    if ((front == FRONT_A || start) && !cycle[4]) begin
      if (!cycle[0]) begin
        read_valid = 1'b1;
        read_op    = 1'b1;
        read_tile  = a_tile;
      end else if (LANES > 4 && pair_high != pair_low) begin
        read_valid  = 1'b1;
        read_slot_b = 1'b1;
        read_row    = pair_high;
        read_tile   = a_tile;
      end
    end
    if (e_read) begin
      read_valid = 1'b1;
      read_op    = 1'b1;
      read_phase = PHASE_E;
      read_step  = '0;
      read_row   = e_row;
      read_col   = e_col;
      read_tile  = e_tile;
    end
  end

  // drive the inverse store port
  logic [3:0] read_bank;
  logic [7:0] read_addr;

  assign wb_write  = wb_pipe[8];
  assign wb_final  = wb_write && wb_tile == 6'd35;
  assign inv_rd_en = read_valid;
  assign inv_wr_en = wb_write;
  // The first read of an update is tile 0, so a start selects the bare base
  // of the new update after the adder.
  assign read_bank = start ? entry_bank[next_index] : front_bank;
  assign read_addr = start ? {entry_base[next_index], 2'b00} : {front_base, 2'b00} + 8'(read_tile);
  assign inv_bank  = wb_write ? wb_bank : read_bank;
  assign inv_addr  = wb_write ? {wb_base, 2'b00} + 8'(wb_tile) : read_addr;
  assign wb_diag   = wb_row == wb_col;

  // push the header and the tiles
  assign upd_valid = header_push || wb_write;
  assign upd_first = header_push;
  assign upd_last  = wb_final;
  assign upd_data  = header_push ? {112'd0, 1'b0, front_subband, 8'h82} : wb_data;

  // step through the phases of the update in front
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front          <= FRONT_IDLE;
      front_past_b   <= 1'b0;
      header_pending <= 1'b0;
      round          <= '0;
      cycle          <= '0;
      step_count     <= '0;
      e_tile         <= '0;
      e_row          <= '0;
      e_col          <= '0;
    end else begin
      if (s_ready) begin
        front_past_b <= 1'b1;
      end
      case (front)
        FRONT_IDLE: begin
          if (start) begin
            front        <= FRONT_A;
            front_past_b <= 1'b0;
            cycle        <= 5'd1;
          end
        end
        FRONT_A: begin
          if (cursor_last) begin
            front      <= FRONT_GAP;
            step_count <= '0;
            round      <= '0;
            cycle      <= '0;
          end else if (cycle == 5'(ROUND_CYCLES - 1)) begin
            round      <= round + 3'd1;
            cycle      <= '0;
          end else begin
            cycle <= cycle + 5'd1;
          end
        end
        FRONT_GAP: begin
          step_count <= step_count + 5'd1;
          if (step_count == 5'd1) begin
            front      <= FRONT_B;
            step_count <= '0;
          end
        end
        FRONT_B: begin
          step_count <= step_count + 5'd1;
          if (step_count == 5'd15) begin
            front <= FRONT_SOLVE;
          end
        end
        FRONT_SOLVE: begin
          step_count <= '0;
          if (solve_done) begin
            front          <= FRONT_D;
            step_count     <= 5'd1;
            header_pending <= 1'b1;
            e_tile         <= '0;
            e_row          <= '0;
            e_col          <= '0;
          end
        end
        FRONT_D: begin
          step_count <= step_count + 5'd1;
          if (step_count == 5'd15) begin
            front <= FRONT_E;
          end
        end
        default: begin
        end
      endcase
      if (header_push) begin
        header_pending <= 1'b0;
      end
      if (e_read) begin
        e_tile <= e_tile + 6'd1;
        if (e_col == 3'd7) begin
          e_row <= e_row + 3'd1;
          e_col <= e_row + 3'd1;
        end else begin
          e_col <= e_col + 3'd1;
        end
        if (e_tile == 6'd35) begin
          front <= FRONT_IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      front_bank    <= entry_bank[next_index];
      front_base    <= entry_base[next_index];
      front_subband <= entry_subband[next_index];
    end
  end

  // issue the ops of phases B and D
  logic       direct_valid;
  logic [1:0] direct_phase;
  logic [3:0] direct_step;

  always_comb begin
    direct_valid = 1'b0;
    direct_phase = PHASE_B;
    direct_step  = step_count[3:0];
    if (front == FRONT_B) begin
      direct_valid = 1'b1;
    end
    if (front == FRONT_SOLVE && solve_done) begin
      direct_valid = 1'b1;
      direct_phase = PHASE_D;
      direct_step  = '0;
    end
    if (front == FRONT_D) begin
      direct_valid = 1'b1;
      direct_phase = PHASE_D;
    end
  end

  // pass each read on to the operand flop, two cycles later, and to the
  // lanes, three cycles later, where it feeds two ops
  logic       second_op;
  logic       pipe1_valid;
  logic       pipe1_slot_b;
  logic       pipe1_op;
  logic       pipe2_valid;
  logic [1:0] pipe1_phase;
  logic [3:0] pipe1_step;
  logic [2:0] pipe1_round;
  logic [2:0] pipe1_row;
  logic [2:0] pipe1_col;
  logic [1:0] pipe2_phase;
  logic [3:0] pipe2_step;
  logic [2:0] pipe2_round;
  logic [2:0] pipe2_row;
  logic [2:0] pipe2_col;

  assign second_op = op_valid && (op_phase == PHASE_A || op_phase == PHASE_E) && !op_step[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe1_valid    <= 1'b0;
      pipe1_op       <= 1'b0;
      pipe2_valid    <= 1'b0;
      operand_load_a <= 1'b0;
      op_valid       <= 1'b0;
    end else begin
      pipe1_valid    <= read_valid;
      pipe1_op       <= read_valid && read_op;
      pipe2_valid    <= pipe1_op;
      operand_load_a <= pipe1_valid && !pipe1_slot_b;
      op_valid       <= pipe2_valid || second_op || direct_valid;
    end
  end

  // load the second operand flop, only with more than four lanes
  if (LANES > 4) begin : g_slot_b
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pipe1_slot_b   <= 1'b0;
        operand_load_b <= 1'b0;
      end else begin
        pipe1_slot_b   <= read_slot_b;
        operand_load_b <= pipe1_valid && pipe1_slot_b;
      end
    end
  end else begin : g_no_slot_b
    // Four lanes never read for the second operand flop.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_slot_b;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_slot_b  = read_slot_b;
    assign pipe1_slot_b   = 1'b0;
    assign operand_load_b = 1'b0;
  end

  always_ff @(posedge clk) begin
    pipe1_phase <= read_phase;
    pipe1_step  <= read_step;
    pipe1_round <= round;
    pipe1_row   <= read_row;
    pipe1_col   <= read_col;
    pipe2_phase <= pipe1_phase;
    pipe2_step  <= pipe1_step;
    pipe2_round <= pipe1_round;
    pipe2_row   <= pipe1_row;
    pipe2_col   <= pipe1_col;
  end

  // load the op, the second op of a read taking the next step
  always_ff @(posedge clk) begin
    if (pipe2_valid) begin
      op_phase <= pipe2_phase;
      op_step  <= pipe2_step;
      op_round <= pipe2_round;
      op_row   <= pipe2_row;
      op_col   <= pipe2_col;
    end else if (second_op) begin
      op_step <= op_step + 4'd1;
    end else if (direct_valid) begin
      op_phase <= direct_phase;
      op_step  <= direct_step;
    end
  end

  // write each tile back nine cycles after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_pipe <= '0;
      wb_tile <= '0;
      wb_row  <= '0;
      wb_col  <= '0;
    end else begin
      wb_pipe <= {wb_pipe[7:0], e_read};
      if (wb_write) begin
        wb_tile <= wb_final ? 6'd0 : wb_tile + 6'd1;
        if (wb_final) begin
          wb_row <= '0;
          wb_col <= '0;
        end else if (wb_col == 3'd7) begin
          wb_row <= wb_row + 3'd1;
          wb_col <= wb_row + 3'd1;
        end else begin
          wb_col <= wb_col + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e_read && e_tile == 6'd0) begin
      wb_bank <= front_bank;
      wb_base <= front_base;
    end
  end

  // count the output credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(OUT_DEPTH);
    end else begin
      credits <= credits - 4'(header_push) - 4'(e_read) + 4'(upd_credit);
    end
  end

  // track the loader, which holds the slot that it read until its next start
  assign slot_release         = load_done;
  assign slot_release_half    = loaded_half;
  assign slot_release_subband = loaded_subband;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else if (load_start) begin
      loading <= 1'b1;
    end else if (load_done) begin
      loading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_index <= next_index && !pop;
    end else if (pop) begin
      load_index <= 1'b0;
    end
  end

  // update the queue, popping entry 0 at its last write-back
  logic       push_index;
  logic [1:0] valid_next;
  entry_t     stage_next [2];
  logic [1:0] loaded_next;
  logic [1:0] valid_kept;
  entry_t     stage_kept [2];
  logic [1:0] loaded_kept;

  assign pop = drain_active && wb_final;

  always_comb begin
    valid_kept  = entry_valid;
    stage_kept  = entry_stage;
    loaded_kept = entry_loaded;
    if (start) begin
      stage_kept[next_index] = ENTRY_RUN;
    end
    if (e_read && e_tile == 6'd35) begin
      stage_kept[0] = ENTRY_DRAIN;
    end
    if (load_done) begin
      loaded_kept[load_index] = 1'b1;
    end
    valid_next  = valid_kept;
    stage_next  = stage_kept;
    loaded_next = loaded_kept;
    if (pop) begin
      valid_next    = {1'b0, valid_kept[1]};
      stage_next[0] = stage_kept[1];
      stage_next[1] = ENTRY_WAIT;
      loaded_next   = {1'b0, loaded_kept[1]};
    end
    push_index = valid_next[0];
    if (work_push) begin
      valid_next[push_index]  = 1'b1;
      stage_next[push_index]  = ENTRY_WAIT;
      loaded_next[push_index] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_stage[0] <= ENTRY_WAIT;
      entry_stage[1] <= ENTRY_WAIT;
      entry_loaded   <= '0;
    end else begin
      entry_valid  <= valid_next;
      entry_stage  <= stage_next;
      entry_loaded <= loaded_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_subband[0] <= entry_subband[1];
      entry_half[0]    <= entry_half[1];
      entry_bank[0]    <= entry_bank[1];
      entry_base[0]    <= entry_base[1];
    end
    if (work_push) begin
      entry_subband[push_index] <= work_subband;
      entry_half[push_index]    <= work_half;
      {entry_bank[push_index], entry_base[push_index]} <= place(work_subband);
    end
  end

  // open the window for the last word of a delta
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_window <= 1'b0;
    end else begin
      work_window <= !valid_next[0]
                     || (!valid_next[1] && stage_next[0] == ENTRY_DRAIN)
                     || (!valid_next[1] && stage_next[0] == ENTRY_RUN && front == FRONT_E
                         && e_tile >= 6'(36 - WINDOW_TILES));
    end
  end

endmodule
