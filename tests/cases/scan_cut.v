// Three-flop scan chain cut at the middle flop, whose scan enable is tied low
module scan_cut (clk_core,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire first_qn;
 wire first_buffered;
 wire middle_qn;
 wire middle_inverted;
 wire last_qn;
 wire low;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 SDFHx1_ASAP7_75t_R first (.CLK(clk_core),
    .QN(first_qn),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_L hold_buffer (.A(first_qn),
    .Y(first_buffered));
 SDFHx1_ASAP7_75t_SL middle (.CLK(clk_core),
    .QN(middle_qn),
    .D(low),
    .SE(low),
    .SI(first_buffered));
 INVx1_ASAP7_75t_R inverter (.A(middle_qn),
    .Y(middle_inverted));
 SDFHx2_ASAP7_75t_R last (.CLK(clk_core),
    .QN(last_qn),
    .D(low),
    .SE(scan_en),
    .SI(middle_inverted));
 assign scan_out[0] = last_qn;
endmodule
