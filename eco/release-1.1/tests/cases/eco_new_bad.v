module drd_top (clk, rst_n, count_out);
  input clk;
  input rst_n;
  output count_out;
  wire count_q;
  wire limit_q;
  wire next_count;
  sg13g2_nor2_1 _5_ (
    .A(count_q),
    .B(limit_q),
    .Y(next_count)
  );
  sg13g2_dfrbpq_1 \count_q$_DFF_PN0_  (
    .Q(count_q),
    .CLK(clk),
    .D(next_count),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \limit_q$_DFF_PN0_  (
    .Q(limit_q),
    .CLK(clk),
    .D(count_q),
    .RESET_B(rst_n)
  );
  assign count_out = count_q;
endmodule
