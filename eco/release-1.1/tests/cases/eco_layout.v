module drd_top (clk, rst_n, count_out);
 input clk;
 input rst_n;
 output count_out;
 wire count_q;
 wire next_count;
 sg13g2_inv_1 _1_ (.A(count_q), .Y(next_count));
 sg13g2_sdfrbpq_1 \count_q$_DFF_PN0_  (.Q(count_q), .CLK(clk), .RESET_B(rst_n), .D(next_count), .SCD(count_q), .SCE(1'b0));
 sg13g2_buf_1 output1 (.A(count_q), .X(count_out));
endmodule
