// Netlist with three SLVT cells in eight

module vt_over (clk, a, b, y, scan_out);
  input clk;
  input a;
  input b;
  output y;
  output scan_out;
  wire n1;
  wire n2;
  wire n3;
  wire q;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(q));
  BUFx2_ASAP7_75t_L u_buffer (.A(q), .Y(y));
  INVx1_ASAP7_75t_L u_inv_out (.A(q), .Y(scan_out));
  TIELOx1_ASAP7_75t_L u_tie ();
  BUFx2_ASAP7_75t_R u_port (.A(b), .Y());
  TAPCELL_ASAP7_75t_L u_tap_0 ();
  TAPCELL_ASAP7_75t_L u_tap_1 ();
  fakeram_256x128 \u_store.u_macro  (.clk(clk));
endmodule
