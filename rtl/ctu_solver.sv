// 2x2 Hermitian solver

module ctu_solver (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic signed [17:0]  s00,
  input  logic signed [17:0]  s11,
  input  logic signed [17:0]  s01_re,
  input  logic signed [17:0]  s01_im,
  output logic                done,
  output logic signed [15:0]  t00,
  output logic signed [15:0]  t11,
  output logic signed [15:0]  t01_re,
  output logic signed [15:0]  t01_im
);

  localparam int STEPS = 2;
  localparam int DIGIT = 2 * STEPS;

  // Partial products of a signed 18x18 product in modified Baugh-Wooley
  // form, reduced by 3:2 compressors to a sum and a carry. The carry
  // vector of this tree is zero in its seven low columns.
  function automatic logic [64:0] carry_save(input logic [17:0] left, input logic [17:0] right);
    logic [35:0] vec [19];
    logic [35:0] sum;
    logic [34:0] carry;
    int          count;
    int          groups;
    for (int j = 0; j < 18; j++) begin
      vec[j] = '0;
      for (int i = 0; i < 18; i++) begin
        vec[j][i+j] = (left[i] & right[j]) ^ ((i == 17) != (j == 17));
      end
    end
    vec[18] = 36'h8_0004_0000;
    count = 19;
    for (int level = 0; level < 6; level++) begin
      groups = count / 3;
      for (int g = 0; g < 6; g++) begin
        if (g < groups) begin
          sum   = vec[3*g] ^ vec[3*g+1] ^ vec[3*g+2];
          carry = (vec[3*g][34:0] & vec[3*g+1][34:0])
                | (vec[3*g][34:0] & vec[3*g+2][34:0])
                | (vec[3*g+1][34:0] & vec[3*g+2][34:0]);
          vec[2*g]   = sum;
          vec[2*g+1] = {carry, 1'b0};
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < count % 3) begin
          vec[2*groups+r] = vec[3*groups+r];
        end
      end
      count = 2 * groups + count % 3;
    end
    carry_save = {vec[1][35:7], vec[0]};
  endfunction

  // leading zeros of a word, as a tree of pairs, and whether it is all zero
  function automatic logic [6:0] leading_zeros(input logic [63:0] value);
    logic [31:0] found;
    logic [5:0]  zeros [32];
    for (int g = 0; g < 32; g++) begin
      found[g] = value[2*g+1] | value[2*g];
      zeros[g] = {5'd0, !value[2*g+1]};
    end
    for (int level = 1; level < 6; level++) begin
      for (int g = 0; g < 16; g++) begin
        if (g < (32 >> level)) begin
          zeros[g] = found[2*g+1] ? zeros[2*g+1] : zeros[2*g] + 6'(1 << level);
          found[g] = found[2*g+1] | found[2*g];
        end
      end
    end
    leading_zeros = {!found[0], zeros[0]};
  endfunction

  // stage valids, a register named with n loaded by stage n - 1
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;
  logic digit_valid;
  logic recip_done;
  logic valid6;
  logic valid7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
    end else begin
      valid1 <= start;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= recip_done;
      valid7 <= valid6;
    end
  end

  // multiply for det S, in carry-save form
  logic [17:0] left0 [3];
  logic [17:0] right0 [3];
  logic [35:0] sum1 [3];
  logic [35:7] carry1 [3];

  assign left0[0]  = s00;
  assign right0[0] = s11;
  assign left0[1]  = s01_re;
  assign right0[1] = s01_re;
  assign left0[2]  = s01_im;
  assign right0[2] = s01_im;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int p = 0; p < 3; p++) begin
        {carry1[p], sum1[p]} <= carry_save(left0[p], right0[p]);
      end
    end
  end

  // add up the products
  logic signed [35:0] product2 [3];

  always_ff @(posedge clk) begin
    if (valid1) begin
      for (int p = 0; p < 3; p++) begin
        product2[p] <= sum1[p] + {carry1[p], 7'd0};
      end
    end
  end

  // take the magnitude and sign of det S
  logic signed [36:0] det_pos;
  logic [35:0]        det_neg;
  logic               negative3;
  logic [35:0]        magnitude3;

  assign det_pos = 37'(product2[0]) - 37'(product2[1]) - 37'(product2[2]);
  assign det_neg = 36'(product2[1] + product2[2] - product2[0]);

  always_ff @(posedge clk) begin
    if (valid2) begin
      negative3  <= det_pos < 0;
      magnitude3 <= (det_pos < 0) ? det_neg : det_pos[35:0];
    end
  end

  // find the leading one, det S of zero counting as 1
  logic [6:0]  count3;
  logic        negative4;
  logic        zero4;
  logic [5:0]  zeros4;

  assign count3 = leading_zeros({magnitude3, 28'd0});

  always_ff @(posedge clk) begin
    if (valid3) begin
      negative4 <= negative3;
      zero4     <= count3[6];
      zeros4    <= count3[5:0];
    end
  end

  // normalize, and sign the numerators of T
  logic [15:0]        normal4;
  logic               flip4 [4];
  logic signed [17:0] numerator4 [4];
  logic [15:0]        mantissa5;
  logic [17:1]        triple_m5;
  logic [5:0]         lead5;
  logic signed [18:0] single5 [4];
  logic signed [19:0] triple5 [4];

  assign normal4       = 16'((magnitude3 << zeros4) >> 20);
  assign numerator4[0] = s11;
  assign numerator4[1] = s00;
  assign numerator4[2] = s01_re;
  assign numerator4[3] = s01_im;
  assign flip4[0]      = negative4;
  assign flip4[1]      = negative4;
  assign flip4[2]      = !negative4;
  assign flip4[3]      = !negative4;

  always_ff @(posedge clk) begin
    if (valid4) begin
      mantissa5 <= zero4 ? 16'h8000 : normal4;
      triple_m5 <= zero4 ? 17'hc000 : 17'(({2'b00, normal4} + {1'b0, normal4, 1'b0}) >> 1);
      lead5     <= zero4 ? 6'd0 : 6'd35 - zeros4;
      for (int p = 0; p < 4; p++) begin
        single5[p] <= flip4[p] ? -19'(numerator4[p]) : 19'(numerator4[p]);
        triple5[p] <= flip4[p] ? -20'(numerator4[p]) * 20'sd3 : 20'(numerator4[p]) * 20'sd3;
      end
    end
  end

  // divide, digit by digit
  logic [15:0] q;

  ctu_reciprocal #(
    .STEPS_PER_CYCLE (STEPS)
  ) u_reciprocal (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (valid5),
    .m           (mantissa5),
    .m3          ({triple_m5, mantissa5[0]}),
    .digit_valid (digit_valid),
    .done        (recip_done),
    .q           (q)
  );

  // Multiply each numerator by q as its digits arrive, so that the
  // products are ready one cycle after the last digit.
  logic               fresh;
  logic signed [34:0] scaled6 [4];

  function automatic logic signed [19:0] times_digit(input logic [1:0] digit,
                                                    input logic signed [18:0] single,
                                                    input logic signed [19:0] triple);
    case (digit)
      2'd0:    times_digit = '0;
      2'd1:    times_digit = 20'(single);
      2'd2:    times_digit = 20'(single) <<< 1;
      default: times_digit = triple;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (valid5) begin
      fresh <= 1'b1;
    end else if (digit_valid) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (digit_valid) begin
      for (int p = 0; p < 4; p++) begin
        logic signed [34:0] next;
        next = fresh ? 35'sd0 : scaled6[p] <<< DIGIT;
        for (int s = 0; s < STEPS; s++) begin
          logic signed [19:0] part;
          part = times_digit(q[2*(STEPS-1-s) +: 2], single5[p], triple5[p]);
          next = next + (35'(part) <<< (2 * (STEPS - 1 - s)));
        end
        scaled6[p] <= next;
      end
    end
  end

  // Shift by n - 10 with round half up. The product is taken 11 bits up and
  // shifted down by n, so that a left shift and a rounded right shift are
  // one arithmetic shift followed by a halving increment. The range checks
  // of the saturation are made on the shifted value, before the increment.
  logic [16:0] low7 [4];
  logic        high7 [4];
  logic        below7 [4];

  always_ff @(posedge clk) begin
    if (valid6) begin
      for (int p = 0; p < 4; p++) begin
        logic signed [45:0] wide;
        wide      = $signed({scaled6[p], 11'd0}) >>> lead5;
        low7[p]   <= wide[16:0];
        high7[p]  <= wide >= 46'sd65535;
        below7[p] <= wide < -46'sd65537;
      end
    end
  end

  function automatic logic signed [15:0] half_sat16(input logic [16:0] low,
                                                    input logic high,
                                                    input logic below);
    if (high) begin
      half_sat16 = 16'sh7fff;
    end else if (below) begin
      half_sat16 = 16'sh8000;
    end else begin
      half_sat16 = 16'((low + 17'd1) >> 1);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (valid7) begin
      t00    <= half_sat16(low7[0], high7[0], below7[0]);
      t11    <= half_sat16(low7[1], high7[1], below7[1]);
      t01_re <= half_sat16(low7[2], high7[2], below7[2]);
      t01_im <= half_sat16(low7[3], high7[3], below7[3]);
    end
  end

  // Flag T in the cycle that loads it, so that the first op of phase D,
  // registered at the same edge, finds it.
  assign done = valid7;

endmodule
