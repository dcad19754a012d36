// three SLVT cells in nine standard cells (33%); the macros and taps must not dilute the share
module slvt_pair (a, y);
  input a;
  output y;
  INVx2_ASAP7_75t_SL u_inverter (.A(a), .Y(y));
endmodule

module slvt_heavy (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire [3:0] n;
  wire [31:0] rdata;
  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n[0]));
  BUFx2_ASAP7_75t_L u_buffer (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_R u_inverter_0 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R u_inverter_1 (.A(n[2]), .Y(n[3]));
  DFFHQNx1_ASAP7_75t_R \state_reg[0] (.CLK(clk), .D(n[3]), .QN(y));
  DFFHQNx1_ASAP7_75t_R \state_reg[1] (.CLK(clk), .D(rdata[0]), .QN(z));
  AND2x2_ASAP7_75t_SL u_and (.A(a), .B(b), .Y());
  slvt_pair u_pair_0 (.a(a), .y());
  slvt_pair u_pair_1 (.a(b), .y());
  fakeram7_256x32 u_memory_0 (.clk(clk), .ce_in(a), .we_in(b), .addr_in(8'd0), .wd_in(32'd0), .rd_out(rdata));
  fakeram7_256x32 u_memory_1 (.clk(clk), .ce_in(a), .we_in(b), .addr_in(8'd0), .wd_in(32'd0), .rd_out());
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
endmodule
