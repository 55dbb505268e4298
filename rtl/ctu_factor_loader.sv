// Factor loader

module ctu_factor_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [6:0]   subband,
  input  logic         half,
  output logic         done,
  output logic         delta_rd_en,
  output logic         delta_rd_half,
  output logic [9:0]   delta_rd_index,
  input  logic [127:0] delta_rd_data,
  output logic         weight_rd_en,
  output logic         weight_rd_half,
  output logic [6:0]   weight_rd_subband,
  input  logic [31:0]  weight_rd_data,
  output logic         u_wr_en,
  output logic [2:0]   u_wr_word,
  output logic [127:0] u_wr_data,
  output logic         w_wr_en,
  output logic [31:0]  w_wr_data
);

  // read the eight factor words, the weights beside the first
  logic [2:0] word;

  assign word              = delta_rd_index[2:0];
  assign weight_rd_half    = delta_rd_half;
  assign weight_rd_subband = delta_rd_index[9:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_rd_en  <= 1'b0;
      weight_rd_en <= 1'b0;
    end else begin
      delta_rd_en  <= start || (delta_rd_en && word != 3'd7);
      weight_rd_en <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      delta_rd_half  <= half;
      delta_rd_index <= {subband, 3'd0};
    end else if (delta_rd_en && word != 3'd7) begin
      delta_rd_index <= delta_rd_index + 10'd1;
    end
  end

  // write the data into the lanes a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_wr_en <= 1'b0;
      w_wr_en <= 1'b0;
      done    <= 1'b0;
    end else begin
      u_wr_en <= delta_rd_en;
      w_wr_en <= weight_rd_en;
      done    <= delta_rd_en && word == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (delta_rd_en) begin
      u_wr_word <= word;
    end
  end

  assign u_wr_data = delta_rd_data;
  assign w_wr_data = weight_rd_data;

endmodule
