// Small netlist with most flops clocked straight from the port

module ungated_flops (clk, enable, d, q);
  input clk;
  input enable;
  input [9:0] d;
  output [9:0] q;
  wire gated_clk;
  wire clk_buffered;
  wire tie;

  sg13g2_tiehi u_tie (.L_HI(tie));
  sg13g2_slgcp_1 \u_core.u_unit.u_gate.u_cell  (.CLK(clk), .GATE(enable), .SCE(tie), .GCLK(gated_clk));
  sg13g2_buf_2 u_clock_buffer (.A(clk), .X(clk_buffered));
  sg13g2_dfrbpq_1 \u_core.u_unit.data_q[0]$_DFF_PP0_  (.CLK(gated_clk), .D(d[0]), .RESET_B(tie), .Q(q[0]));
  sg13g2_dfrbpq_1 \u_core.u_unit.data_q[1]$_DFF_PP0_  (.CLK(gated_clk), .D(d[1]), .RESET_B(tie), .Q(q[1]));
  sg13g2_dfrbpq_1 \u_core.u_unit.data_q[2]$_DFF_PP0_  (.CLK(clk_buffered), .D(d[2]), .RESET_B(tie), .Q(q[2]));
  sg13g2_dfrbpq_1 \u_core.u_unit.data_q[3]$_DFF_PP0_  (.CLK(clk_buffered), .D(d[3]), .RESET_B(tie), .Q(q[3]));
  sg13g2_dfrbpq_1 \u_core.u_unit.data_q[4]$_DFF_PP0_  (.CLK(clk_buffered), .D(d[4]), .RESET_B(tie), .Q(q[4]));
  sg13g2_dfrbpq_1 \u_core.u_unit.data_q[5]$_DFF_PP0_  (.CLK(clk_buffered), .D(d[5]), .RESET_B(tie), .Q(q[5]));
  sg13g2_dfrbpq_1 \u_core.u_unit.data_q[6]$_DFF_PP0_  (.CLK(clk_buffered), .D(d[6]), .RESET_B(tie), .Q(q[6]));
  sg13g2_dfrbpq_1 \u_core.u_unit.data_q[7]$_DFF_PP0_  (.CLK(clk_buffered), .D(d[7]), .RESET_B(tie), .Q(q[7]));
  sg13g2_dfrbpq_1 \u_core.u_unit.data_q[8]$_DFF_PP0_  (.CLK(clk_buffered), .D(d[8]), .RESET_B(tie), .Q(q[8]));
  sg13g2_dfrbpq_1 \u_core.u_unit.data_q[9]$_DFF_PP0_  (.CLK(clk_buffered), .D(d[9]), .RESET_B(tie), .Q(q[9]));

endmodule
