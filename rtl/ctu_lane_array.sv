// MAC lanes and register files

module ctu_lane_array #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                op_valid,
  input  logic [1:0]          op_phase,
  input  logic [3:0]          op_step,
  input  logic [2:0]          op_round,
  input  logic [2:0]          op_row,
  input  logic [2:0]          op_col,
  input  logic                operand_load_a,
  input  logic                operand_load_b,
  input  logic [127:0]        rd_data,
  input  logic                u_wr_en,
  input  logic [2:0]          u_wr_word,
  input  logic [127:0]        u_wr_data,
  input  logic                w_wr_en,
  input  logic [31:0]         w_wr_data,
  output logic                s_ready,
  output logic signed [17:0]  s00,
  output logic signed [17:0]  s11,
  output logic signed [17:0]  s01_re,
  output logic signed [17:0]  s01_im,
  input  logic signed [15:0]  t00,
  input  logic signed [15:0]  t11,
  input  logic signed [15:0]  t01_re,
  input  logic signed [15:0]  t01_im,
  input  logic                wb_diag,
  output logic [127:0]        wb_data
);

  localparam logic [1:0] PHASE_A = 2'd0;
  localparam logic [1:0] PHASE_B = 2'd1;
  localparam logic [1:0] PHASE_D = 2'd2;
  localparam logic [1:0] PHASE_E = 2'd3;

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } cplx_t;

  function automatic cplx_t entry_of(input logic [127:0] word, input logic [1:0] index);
    entry_of = cplx_t'(word[32*index +: 32]);
  endfunction

  function automatic logic signed [15:0] round14(input logic signed [39:0] value);
    logic signed [25:0] shifted;
    shifted = 26'((value + 40'sd8192) >>> 14);
    if (shifted > 26'sd32767) begin
      round14 = 16'sh7fff;
    end else if (shifted < -26'sd32768) begin
      round14 = 16'sh8000;
    end else begin
      round14 = shifted[15:0];
    end
  endfunction

  function automatic logic signed [17:0] round16_sat18(input logic signed [39:0] value,
                                                      input logic signed [15:0] weight);
    logic signed [24:0] sum;
    sum = 25'((value + 40'sd32768) >>> 16) + 25'(weight) * 25'sd4;
    if (sum > 25'sd131071) begin
      round16_sat18 = 18'sh1ffff;
    end else if (sum < -25'sd131072) begin
      round16_sat18 = 18'sh20000;
    end else begin
      round16_sat18 = sum[17:0];
    end
  endfunction

  // capture the inverse read, nothing else in its path
  logic [127:0] operand_a;
  logic [127:0] operand_b;

  always_ff @(posedge clk) begin
    if (operand_load_a) begin
      operand_a <= rd_data;
    end
  end

  if (LANES > 4) begin : g_operand_b
    always_ff @(posedge clk) begin
      if (operand_load_b) begin
        operand_b <= rd_data;
      end
    end
  end else begin : g_no_operand_b
    // Four lanes never use the second operand flop.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_load_b;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_load_b = operand_load_b;
    assign operand_b     = '0;
  end

  // hold the tile for the preload of phase E
  logic [127:0] tile_hold;

  always_ff @(posedge clk) begin
    if (op_valid && op_phase == PHASE_E && op_step[0]) begin
      tile_hold <= operand_a;
    end
  end

  // U, V, Z and the weights
  logic [127:0] u_word [8];
  logic [31:0]  v_entry [32];
  logic [31:0]  z_entry [32];
  logic [31:0]  weights;
  logic [127:0] v_word [8];
  logic [127:0] z_word [8];

  for (genvar w = 0; w < 8; w++) begin : g_words
    assign v_word[w] = {v_entry[4*w+3], v_entry[4*w+2], v_entry[4*w+1], v_entry[4*w]};
    assign z_word[w] = {z_entry[4*w+3], z_entry[4*w+2], z_entry[4*w+1], z_entry[4*w]};
  end

  // load U a word at a time
  for (genvar w = 0; w < 8; w++) begin : g_u
    logic         u_clk;
    logic [127:0] word_q;

    ctu_clock_gate u_gate (
      .clk         (clk),
      .enable      (u_wr_en && u_wr_word == 3'(w)),
      .test_enable (test_mode),
      .gclk        (u_clk)
    );

    always_ff @(posedge u_clk) begin
      word_q <= u_wr_data;
    end

    assign u_word[w] = word_q;
  end

  always_ff @(posedge clk) begin
    if (w_wr_en) begin
      weights <= w_wr_data;
    end
  end

  // delay the op for the lanes on the second operand flop
  logic       prev_valid;
  logic [1:0] prev_phase;
  logic [3:0] prev_step;
  logic [2:0] prev_round;

  if (LANES > 4) begin : g_prev
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prev_valid <= 1'b0;
      end else begin
        prev_valid <= op_valid;
      end
    end

    always_ff @(posedge clk) begin
      prev_phase <= op_phase;
      prev_step  <= op_step;
      prev_round <= op_round;
    end
  end else begin : g_no_prev
    assign prev_valid = 1'b0;
    assign prev_phase = PHASE_A;
    assign prev_step  = '0;
    assign prev_round = '0;
  end

  // read a word of each register file for all lanes
  logic [127:0] u_now;
  logic [127:0] u_prev;
  logic [127:0] v_read;
  logic [127:0] z_read;

  assign u_now  = u_word[op_step[3:1]];
  assign u_prev = u_word[prev_step[3:1]];
  assign v_read = v_word[(op_phase == PHASE_E) ? op_col : op_step[3:1]];
  assign z_read = z_word[op_row];

  // T as a 2x2 matrix, T10 by conjugation in the lane
  cplx_t t_entry [4];

  assign t_entry[0] = '{re: t00, im: 16'sd0};
  assign t_entry[1] = '{re: t01_re, im: t01_im};
  assign t_entry[2] = '{re: t01_re, im: t01_im};
  assign t_entry[3] = '{re: t11, im: 16'sd0};

  // select the operands of each lane
  logic               lane_done [LANES];
  logic [6:0]         lane_tag [LANES];
  logic signed [39:0] lane_acc_re [LANES];
  logic signed [39:0] lane_acc_im [LANES];
  cplx_t              lane_round [LANES];
  cplx_t              init_entry [4];

  for (genvar e = 0; e < 4; e++) begin : g_init
    assign init_entry[e] = entry_of(tile_hold, 2'(e));
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       valid;
    logic       first;
    logic       last;
    logic       init;
    logic [6:0] tag;
    cplx_t      x;
    cplx_t      y;
    logic       conj_x;
    logic       conj_y;
    logic       negate;
    cplx_t      init_value;

    // deal the targets of phase A to the lanes in order
    logic [5:0] target_now;
    logic [5:0] target_prev;
    logic       first_pair_now;
    logic       second_pair_prev;

    assign target_now       = 6'(op_round) * 6'(LANES) + 6'(l);
    assign target_prev      = 6'(prev_round) * 6'(LANES) + 6'(l);
    assign first_pair_now   = target_now[5:2] == 4'((6'(op_round) * 6'(LANES)) >> 2);
    assign second_pair_prev = target_prev[5:2] != 4'((6'(prev_round) * 6'(LANES)) >> 2)
                              && target_prev < 6'd32;

    always_comb begin
      logic [3:0]   step;
      logic [4:0]   target;
      logic [2:0]   row_pair;
      logic [2:0]   column;
      logic [127:0] tile;
      logic [127:0] u_row;

      valid  = 1'b0;
      first  = 1'b0;
      last   = 1'b0;
      init   = 1'b0;
      tag    = '0;
      x      = '0;
      y      = '0;
      conj_x = 1'b0;
      conj_y = 1'b0;
      negate = 1'b0;

      // phase A, on either operand flop
      step   = op_step;
      target = target_now[4:0];
      tile   = operand_a;
      u_row  = u_now;
      if (LANES > 4 && prev_valid && prev_phase == PHASE_A && second_pair_prev) begin
        step   = prev_step;
        target = target_prev[4:0];
        tile   = operand_b;
        u_row  = u_prev;
        valid  = 1'b1;
      end else if (op_valid && op_phase == PHASE_A && target_now < 6'd32 && first_pair_now) begin
        valid = 1'b1;
      end
      row_pair = target[4:2];
      column   = step[3:1];

      if (valid) begin
        first = step == 4'd0;
        last  = step == 4'd15;
        tag   = {PHASE_A, target};
        y     = entry_of(u_row, {step[0], target[0]});
        if (column < row_pair) begin
          x      = entry_of(tile, {step[0], target[1]});
          conj_x = 1'b1;
        end else begin
          x = entry_of(tile, {target[1], step[0]});
        end
      end

      // phases B, D and E on the first four lanes
      if (l < 4 && op_valid) begin
        case (op_phase)
          PHASE_B: begin
            if (l < 3) begin
              valid  = 1'b1;
              first  = op_step == 4'd0;
              last   = op_step == 4'd15;
              tag    = {PHASE_B, 5'(l)};
              x      = entry_of(v_read, {op_step[0], l != 0});
              y      = entry_of(u_now, {op_step[0], l == 1});
              conj_y = 1'b1;
            end
          end
          PHASE_D: begin
            valid  = 1'b1;
            first  = !op_step[0];
            last   = op_step[0];
            tag    = {PHASE_D, op_step[3:1], 2'(l)};
            x      = entry_of(v_read, {1'(l >> 1), op_step[0]});
            y      = t_entry[{op_step[0], 1'(l)}];
            conj_y = op_step[0] && (l % 2 == 0);
          end
          PHASE_E: begin
            valid  = 1'b1;
            first  = !op_step[0];
            last   = op_step[0];
            init   = 1'b1;
            tag    = {PHASE_E, 5'(l)};
            x      = entry_of(v_read, {1'(l), op_step[0]});
            y      = entry_of(z_read, {1'(l >> 1), op_step[0]});
            conj_x = 1'b1;
            negate = 1'b1;
          end
          default: begin
          end
        endcase
      end
    end

    if (l < 4) begin : g_init_value
      assign init_value = init_entry[l];
    end else begin : g_no_init_value
      assign init_value = '0;
    end

    ctu_mac_lane #(
      .TAG_WIDTH (7)
    ) u_lane (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (valid),
      .in_first (first),
      .in_last  (last),
      .in_init  (init),
      .in_tag   (tag),
      .x_re     (x.re),
      .x_im     (x.im),
      .y_re     (y.re),
      .y_im     (y.im),
      .conj_x   (conj_x),
      .conj_y   (conj_y),
      .negate   (negate),
      .init_re  (init_value.re),
      .init_im  (init_value.im),
      .done     (lane_done[l]),
      .done_tag (lane_tag[l]),
      .acc_re   (lane_acc_re[l]),
      .acc_im   (lane_acc_im[l])
    );

    assign lane_round[l] = '{re: round14(lane_acc_re[l]), im: round14(lane_acc_im[l])};
  end

  // write V, each entry from the lane that its target is dealt to
  for (genvar t = 0; t < 32; t++) begin : g_v
    localparam int WRITER = t % LANES;
    logic        v_clk;
    logic [31:0] entry_q;

    ctu_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_done[WRITER] && lane_tag[WRITER] == {PHASE_A, 5'(t)}),
      .test_enable (test_mode),
      .gclk        (v_clk)
    );

    always_ff @(posedge v_clk) begin
      entry_q <= lane_round[WRITER];
    end

    assign v_entry[t] = entry_q;
  end

  // write Z, row pair by row pair
  for (genvar t = 0; t < 32; t++) begin : g_z
    localparam int WRITER = t % 4;
    logic        z_clk;
    logic [31:0] entry_q;

    ctu_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_done[WRITER] && lane_tag[WRITER] == {PHASE_D, 5'(t)}),
      .test_enable (test_mode),
      .gclk        (z_clk)
    );

    always_ff @(posedge z_clk) begin
      entry_q <= lane_round[WRITER];
    end

    assign z_entry[t] = entry_q;
  end

  // round S and add the weights
  logic s_write;

  assign s_write = lane_done[2] && lane_tag[2][6:5] == PHASE_B;

  always_ff @(posedge clk) begin
    if (s_write) begin
      s00    <= round16_sat18(lane_acc_re[0], weights[15:0]);
      s11    <= round16_sat18(lane_acc_re[1], weights[31:16]);
      s01_re <= round16_sat18(lane_acc_re[2], 16'sd0);
      s01_im <= round16_sat18(lane_acc_im[2], 16'sd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_ready <= 1'b0;
    end else begin
      s_ready <= s_write;
    end
  end

  // round the results of phase E
  cplx_t result [4];

  for (genvar l = 0; l < 4; l++) begin : g_result
    always_ff @(posedge clk) begin
      if (lane_done[l] && lane_tag[l][6:5] == PHASE_E) begin
        result[l] <= lane_round[l];
      end
    end
  end

  // Mirror the upper entry of a diagonal tile into its lower entry and
  // clear the imaginary parts on the diagonal. The negation wraps, so an
  // imaginary part of -32768 stays -32768.
  cplx_t tile_out [4];

  always_comb begin
    tile_out = result;
    if (wb_diag) begin
      tile_out[0].im = 16'sd0;
      tile_out[3].im = 16'sd0;
      tile_out[2].re = result[1].re;
      tile_out[2].im = -result[1].im;
    end
  end

  assign wb_data = {tile_out[3], tile_out[2], tile_out[1], tile_out[0]};

endmodule
