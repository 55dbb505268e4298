// Complex MAC lane

module ctu_mac_lane #(
  parameter int TAG_WIDTH = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic                  in_init,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic signed [15:0]    x_re,
  input  logic signed [15:0]    x_im,
  input  logic signed [15:0]    y_re,
  input  logic signed [15:0]    y_im,
  input  logic                  conj_x,
  input  logic                  conj_y,
  input  logic                  negate,
  input  logic signed [15:0]    init_re,
  input  logic signed [15:0]    init_im,
  output logic                  done,
  output logic [TAG_WIDTH-1:0]  done_tag,
  output logic signed [39:0]    acc_re,
  output logic signed [39:0]    acc_im
);

  // radix-4 Booth digits, {double, single} and a sign each
  function automatic logic [15:0] booth_magnitude(input logic [15:0] value);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      booth_magnitude[2*k]   = bits[2*k+1] ^ bits[2*k];
      booth_magnitude[2*k+1] = (bits[2*k+2] & !bits[2*k+1] & !bits[2*k])
                             | (!bits[2*k+2] & bits[2*k+1] & bits[2*k]);
    end
  endfunction

  function automatic logic [7:0] booth_sign(input logic [15:0] value);
    for (int k = 0; k < 8; k++) begin
      booth_sign[k] = value[2*k+1];
    end
  endfunction

  // Booth rows of a signed 16x16 product, with the sign extension folded
  // into one constant row, reduced by 3:2 compressors to a sum and a carry.
  // The six low columns settle early and are added here, which also keeps
  // the constant low carry bits out of the registers.
  function automatic logic [58:0] carry_save(input logic [15:0] left,
                                             input logic [15:0] magnitude,
                                             input logic [7:0]  negative);
    logic [31:0] vec [9];
    logic [16:0] chosen;
    logic [31:0] sum;
    logic [30:0] carry;
    int          count;
    int          groups;
    vec[8] = 32'haaab_0000;
    for (int k = 0; k < 8; k++) begin
      if (magnitude[2*k]) begin
        chosen = {left[15], left};
      end else if (magnitude[2*k+1]) begin
        chosen = {left, 1'b0};
      end else begin
        chosen = '0;
      end
      chosen      = chosen ^ {17{negative[k]}};
      vec[k]      = 32'({!chosen[16], chosen[15:0]}) << (2 * k);
      vec[8][2*k] = negative[k];
    end
    count = 9;
    for (int level = 0; level < 4; level++) begin
      groups = count / 3;
      for (int g = 0; g < 3; g++) begin
        if (g < groups) begin
          sum   = vec[3*g] ^ vec[3*g+1] ^ vec[3*g+2];
          carry = (vec[3*g][30:0] & vec[3*g+1][30:0])
                | (vec[3*g][30:0] & vec[3*g+2][30:0])
                | (vec[3*g+1][30:0] & vec[3*g+2][30:0]);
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
    carry_save = {vec[1][31:6], 7'(vec[0][5:0] + vec[1][5:0]), vec[0][31:6]};
  endfunction

  // Fold conjugation and negation into the Booth signs of each product,
  // because negating an operand of -32768 would not fit in 16 bits.
  // Negating every digit negates the product exactly.
  logic [3:0] flip;
  logic [7:0] negative0 [4];

  assign flip[0]      = negate;
  assign flip[1]      = ~(conj_x ^ conj_y) ^ negate;
  assign flip[2]      = conj_y ^ negate;
  assign flip[3]      = conj_x ^ negate;
  assign negative0[0] = booth_sign(y_re) ^ {8{flip[0]}};
  assign negative0[1] = booth_sign(y_im) ^ {8{flip[1]}};
  assign negative0[2] = booth_sign(y_im) ^ {8{flip[2]}};
  assign negative0[3] = booth_sign(y_re) ^ {8{flip[3]}};

  // register the operands
  logic                  valid1;
  logic                  first1;
  logic                  last1;
  logic                  init1;
  logic [TAG_WIDTH-1:0]  tag1;
  logic signed [15:0]    x_re1;
  logic signed [15:0]    x_im1;
  logic [15:0]           magnitude_re1;
  logic [15:0]           magnitude_im1;
  logic [7:0]            negative1 [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      first1        <= in_first;
      last1         <= in_last;
      init1         <= in_init;
      tag1          <= in_tag;
      x_re1         <= x_re;
      x_im1         <= x_im;
      magnitude_re1 <= booth_magnitude(y_re);
      magnitude_im1 <= booth_magnitude(y_im);
      negative1     <= negative0;
    end
  end

  // reduce the four products to carry-save form
  logic signed [15:0]    left1 [4];
  logic [15:0]           magnitude1 [4];
  logic                  valid2;
  logic                  first2;
  logic                  last2;
  logic                  init2;
  logic [TAG_WIDTH-1:0]  tag2;
  logic [31:6]           sum2 [4];
  logic [31:6]           carry2 [4];
  logic [6:0]            low2 [4];

  assign left1[0]      = x_re1;
  assign left1[1]      = x_im1;
  assign left1[2]      = x_re1;
  assign left1[3]      = x_im1;
  assign magnitude1[0] = magnitude_re1;
  assign magnitude1[1] = magnitude_im1;
  assign magnitude1[2] = magnitude_im1;
  assign magnitude1[3] = magnitude_re1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      first2 <= first1;
      last2  <= last1;
      init2  <= init1;
      tag2   <= tag1;
      for (int p = 0; p < 4; p++) begin
        {carry2[p], low2[p], sum2[p]} <= carry_save(left1[p], magnitude1[p], negative1[p]);
      end
    end
  end

  // add up the whole products
  logic signed [31:0]    whole2 [4];
  logic                  valid3;
  logic                  first3;
  logic                  last3;
  logic                  init3;
  logic [TAG_WIDTH-1:0]  tag3;
  logic signed [31:0]    product3 [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      whole2[p] = {sum2[p] + carry2[p] + 26'(low2[p][6]), low2[p][5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      first3   <= first2;
      last3    <= last2;
      init3    <= init2;
      tag3     <= tag2;
      product3 <= whole2;
    end
  end

  // accumulate, from zero or the preload on a first MAC
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;

  always_comb begin
    if (!first3) begin
      base_re = acc_re;
      base_im = acc_im;
    end else if (init3) begin
      base_re = {{10{init_re[15]}}, init_re, 14'd0};
      base_im = {{10{init_im[15]}}, init_im, 14'd0};
    end else begin
      base_re = '0;
      base_im = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      acc_re <= base_re + 40'(product3[0]) + 40'(product3[1]);
      acc_im <= base_im + 40'(product3[2]) + 40'(product3[3]);
    end
  end

  // flag the finished target for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= valid3 && last3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      done_tag <= tag3;
    end
  end

endmodule
