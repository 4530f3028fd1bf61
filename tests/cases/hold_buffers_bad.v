// Two scan flops with hold buffers on the hop between them, and hold3 without a driver
module hold_cut (clk,
    d,
    scan_en,
    scan_in,
    q);
 input clk;
 input d;
 input scan_en;
 input scan_in;
 output q;

 wire first_qn;
 wire hop_1;
 wire hop_2;
 wire loose;
 wire loose_delayed;

 SDFHx1_ASAP7_75t_R first (.CLK(clk),
    .QN(first_qn),
    .D(d),
    .SE(scan_en),
    .SI(scan_in));
 BUFx2_ASAP7_75t_R hold1 (.A(first_qn),
    .Y(hop_1));
 BUFx2_ASAP7_75t_R hold2 (.A(hop_1),
    .Y(hop_2));
 BUFx2_ASAP7_75t_R hold3 (.A(loose),
    .Y(loose_delayed));
 SDFHx1_ASAP7_75t_R second (.CLK(clk),
    .QN(q),
    .D(loose_delayed),
    .SE(scan_en),
    .SI(hop_2));
endmodule
