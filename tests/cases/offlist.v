// Netlist with cells off the approved list
module offlist (clk, enable, a, b, c, d, select, q);
  input clk;
  input enable;
  input a;
  input b;
  input c;
  input d;
  input [1:0] select;
  output [3:0] q;
  wire clk_weak;
  wire clk_gated;
  wire held;
  wire late;
  wire picked;
  wire merged;
  wire tie_low;

  // clock through a logic gate and a drive-1 buffer
  sg13g2_and2_1 clock_and (.A(clk), .B(enable), .X(clk_gated));
  sg13g2_buf_1 clock_buffer (.A(clk), .X(clk_weak));

  // removed cells
  sg13g2_a21oi_1 compound (.A1(a), .A2(b), .B1(c), .Y(merged));
  sg13g2_mux4_1 wide_mux (.A0(a), .A1(b), .A2(c), .A3(d), .S0(select[0]), .S1(select[1]), .X(picked));
  sg13g2_dlhq_1 plain_latch (.D(merged), .GATE(enable), .Q(held));
  sg13g2_dlygate4sd1_1 hold_delay (.A(picked), .X(late));
  sg13g2_tielo tie (.L_LO(tie_low));

  // flops on the bad clocks
  sg13g2_dfrbpq_1 flop0 (.CLK(clk_gated), .D(held), .RESET_B(enable), .Q(q[0]));
  sg13g2_dfrbpq_1 flop1 (.CLK(clk_gated), .D(late), .RESET_B(enable), .Q(q[1]));
  sg13g2_sdfbbp_1 flop2 (.CLK(clk_weak), .D(a), .SCD(tie_low), .SCE(tie_low), .RESET_B(enable), .SET_B(enable), .Q(q[2]));
  sg13g2_ebufn_2 driver (.A(b), .TE_B(enable), .Z(q[3]));
endmodule
