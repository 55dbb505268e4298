// Two short scan chains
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

 wire gated_clk;
 wire first_q;
 wire second_q;
 wire third_q;
 wire link;

 ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk), .ENA(1'b0), .SE(test_mode), .CLK(clk));
 SDFHx1_ASAP7_75t_R \u_first.q_reg  (.CLK(gated_clk), .D(first_q), .QN(first_q), .SE(scan_en), .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R u_out0 (.A(first_q), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_second.q_reg[0]  (.CLK(clk), .D(1'b0), .QN(second_q), .SE(scan_en), .SI(scan_in[1]));
 INVx1_ASAP7_75t_SL u_link (.A(second_q), .Y(link));
 SDFHx1_ASAP7_75t_R \u_second.q_reg[1]  (.CLK(clk), .D(second_q), .QN(third_q), .SE(scan_en), .SI(link));
 BUFx2_ASAP7_75t_R u_out1 (.A(third_q), .Y(scan_out[1]));
endmodule
