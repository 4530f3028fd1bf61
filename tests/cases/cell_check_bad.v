// Off-list cell and SLVT over its share, for scripts/check_cells.py
module cell_check_bad (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire y
);

  wire n1;
  wire n2;
  wire n3;
  wire q;

  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv_0 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u_inv_1 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(q));
  BUFx2_ASAP7_75t_SL u_out (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_R u_fill ();

endmodule
