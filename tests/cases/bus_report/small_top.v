module chemung_rex (clk,
    rst_n,
    scan_en);
 input clk;
 input rst_n;
 input scan_en;

 wire tag_q;
 wire tag_buffered;
 wire tag_inverted;
 wire credit;
 wire credit_gated;
 wire credit_q;

 SDFHx1_ASAP7_75t_R \u_ingress.spine_valid$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(tag_q),
    .SE(scan_en),
    .SI(credit_q));
 BUFx4_ASAP7_75t_R place1 (.A(tag_q),
    .Y(tag_buffered));
 INVx3_ASAP7_75t_R place2 (.A(tag_buffered),
    .Y(tag_inverted));
 rex_slice u_slice0 (.clk(clk),
    .credit_row(credit),
    .rst_n(rst_n),
    .spine_valid(tag_inverted));
 AND2x2_ASAP7_75t_R _101_ (.A(credit),
    .B(rst_n),
    .Y(credit_gated));
 DFFHQNx1_ASAP7_75t_R \u_ingress.row_return[0]$_DFF_P_  (.CLK(clk),
    .D(credit_gated),
    .QN(credit_q));
endmodule
