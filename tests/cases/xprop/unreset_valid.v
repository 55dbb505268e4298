// out_valid from a flop that no reset reaches
module ctu (clk, rst_n, in_valid, in_first, in_last, in_data, in_ready, out_valid, out_first, out_last,
    out_data, out_ready, sym_strobe, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input in_valid;
 input in_first;
 input in_last;
 input [127:0] in_data;
 output in_ready;
 output out_valid;
 output out_first;
 output out_last;
 output [127:0] out_data;
 input out_ready;
 input sym_strobe;
 input test_mode;
 input scan_en;
 input [31:0] scan_in;
 output [31:0] scan_out;

 wire valid_n;

 DFFHQNx1_ASAP7_75t_R \u_out.valid_reg  (.CLK(clk), .D(valid_n), .QN(valid_n));
 INVx1_ASAP7_75t_R u_valid (.A(valid_n), .Y(out_valid));
 TIELOx1_ASAP7_75t_R u_ready (.L(in_ready));
 TIELOx1_ASAP7_75t_R u_first (.L(out_first));
 TIELOx1_ASAP7_75t_R u_last (.L(out_last));
 assign scan_out = 32'b0;
endmodule
