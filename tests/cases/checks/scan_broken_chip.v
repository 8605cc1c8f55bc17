// Small chip with eight three-flop scan chains, one of them broken

module paut_chip (clk, rst_n, link_clk, link_data, link_ctl, trigger, tck, tms, tdi, trst_n, test_mode, scan_en,
    out_clk, out_data, out_valid, out_start, mux_sel, rx_active, tdo);
  input clk;
  input rst_n;
  input link_clk;
  input [39:0] link_data;
  input link_ctl;
  input trigger;
  input tck;
  input tms;
  input tdi;
  input trst_n;
  input test_mode;
  input scan_en;
  output out_clk;
  output [7:0] out_data;
  output out_valid;
  output out_start;
  output [5:0] mux_sel;
  output rx_active;
  output tdo;
  wire low;

  wire \u_core.chain0_q[0] ;
  wire \u_core.chain0_q[1] ;
  wire \u_core.chain0_q[2] ;
  wire \u_core.chain1_q[0] ;
  wire \u_core.chain1_q[1] ;
  wire \u_core.chain1_q[2] ;
  wire \u_core.chain2_q[0] ;
  wire \u_core.chain2_q[1] ;
  wire \u_core.chain2_q[2] ;
  wire \u_core.chain3_q[0] ;
  wire \u_core.chain3_q[1] ;
  wire \u_core.chain3_q[2] ;
  wire \u_core.chain4_q[0] ;
  wire \u_core.chain4_q[1] ;
  wire \u_core.chain4_q[2] ;
  wire \u_core.chain5_q[0] ;
  wire \u_core.chain5_q[1] ;
  wire \u_core.chain5_q[2] ;
  wire \u_core.chain6_q[0] ;
  wire \u_core.chain6_q[1] ;
  wire \u_core.chain6_q[2] ;
  wire \u_core.chain7_q[0] ;
  wire \u_core.chain7_q[1] ;
  wire \u_core.chain7_q[2] ;

  sg13g2_tielo u_tie (.L_LO(low));

  sg13g2_sdfrbpq_1 \u_core.chain0_q[0]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(link_data[0]), .SCE(scan_en), .Q(\u_core.chain0_q[0] ));
  sg13g2_sdfrbpq_1 \u_core.chain0_q[1]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain0_q[0] ), .SCE(scan_en), .Q(\u_core.chain0_q[1] ));
  sg13g2_sdfrbpq_1 \u_core.chain0_q[2]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain0_q[1] ), .SCE(scan_en), .Q(\u_core.chain0_q[2] ));
  sg13g2_mux2_2 \u_core.u_scan_out_mux.g_bit[0].u_cell  (.A0(low), .A1(\u_core.chain0_q[2] ), .S(test_mode), .X(out_data[0]));

  sg13g2_sdfrbpq_1 \u_core.chain1_q[0]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(link_data[1]), .SCE(scan_en), .Q(\u_core.chain1_q[0] ));
  sg13g2_sdfrbpq_1 \u_core.chain1_q[1]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain1_q[0] ), .SCE(scan_en), .Q(\u_core.chain1_q[1] ));
  sg13g2_sdfrbpq_1 \u_core.chain1_q[2]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain1_q[1] ), .SCE(scan_en), .Q(\u_core.chain1_q[2] ));
  sg13g2_mux2_2 \u_core.u_scan_out_mux.g_bit[1].u_cell  (.A0(low), .A1(\u_core.chain1_q[2] ), .S(test_mode), .X(out_data[1]));

  sg13g2_sdfrbpq_1 \u_core.chain2_q[0]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(link_data[2]), .SCE(scan_en), .Q(\u_core.chain2_q[0] ));
  sg13g2_sdfrbpq_1 \u_core.chain2_q[1]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain2_q[0] ), .SCE(scan_en), .Q(\u_core.chain2_q[1] ));
  sg13g2_sdfrbpq_1 \u_core.chain2_q[2]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain2_q[1] ), .SCE(scan_en), .Q(\u_core.chain2_q[2] ));
  sg13g2_mux2_2 \u_core.u_scan_out_mux.g_bit[2].u_cell  (.A0(low), .A1(\u_core.chain2_q[2] ), .S(test_mode), .X(out_data[2]));

  sg13g2_sdfrbpq_1 \u_core.chain3_q[0]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(link_data[3]), .SCE(scan_en), .Q(\u_core.chain3_q[0] ));
  sg13g2_sdfrbpq_1 \u_core.chain3_q[1]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain3_q[0] ), .SCE(scan_en), .Q(\u_core.chain3_q[1] ));
  sg13g2_sdfrbpq_1 \u_core.chain3_q[2]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain3_q[1] ), .SCE(scan_en), .Q(\u_core.chain3_q[2] ));
  sg13g2_mux2_2 \u_core.u_scan_out_mux.g_bit[3].u_cell  (.A0(low), .A1(\u_core.chain3_q[2] ), .S(test_mode), .X(out_data[3]));

  sg13g2_sdfrbpq_1 \u_core.chain4_q[0]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(link_data[4]), .SCE(scan_en), .Q(\u_core.chain4_q[0] ));
  sg13g2_sdfrbpq_1 \u_core.chain4_q[1]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain4_q[0] ), .SCE(scan_en), .Q(\u_core.chain4_q[1] ));
  sg13g2_sdfrbpq_1 \u_core.chain4_q[2]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain4_q[1] ), .SCE(scan_en), .Q(\u_core.chain4_q[2] ));
  sg13g2_mux2_2 \u_core.u_scan_out_mux.g_bit[4].u_cell  (.A0(low), .A1(\u_core.chain4_q[2] ), .S(test_mode), .X(out_data[4]));

  sg13g2_sdfrbpq_1 \u_core.chain5_q[0]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(link_data[5]), .SCE(scan_en), .Q(\u_core.chain5_q[0] ));
  sg13g2_sdfrbpq_1 \u_core.chain5_q[1]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain5_q[0] ), .SCE(low), .Q(\u_core.chain5_q[1] ));
  sg13g2_sdfrbpq_1 \u_core.chain5_q[2]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain5_q[1] ), .SCE(scan_en), .Q(\u_core.chain5_q[2] ));
  sg13g2_mux2_2 \u_core.u_scan_out_mux.g_bit[5].u_cell  (.A0(low), .A1(\u_core.chain5_q[2] ), .S(test_mode), .X(out_data[5]));

  sg13g2_sdfrbpq_1 \u_core.chain6_q[0]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(link_data[6]), .SCE(scan_en), .Q(\u_core.chain6_q[0] ));
  sg13g2_sdfrbpq_1 \u_core.chain6_q[1]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain6_q[0] ), .SCE(scan_en), .Q(\u_core.chain6_q[1] ));
  sg13g2_sdfrbpq_1 \u_core.chain6_q[2]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain6_q[1] ), .SCE(scan_en), .Q(\u_core.chain6_q[2] ));
  sg13g2_mux2_2 \u_core.u_scan_out_mux.g_bit[6].u_cell  (.A0(low), .A1(\u_core.chain6_q[2] ), .S(test_mode), .X(out_data[6]));

  sg13g2_sdfrbpq_1 \u_core.chain7_q[0]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(link_data[7]), .SCE(scan_en), .Q(\u_core.chain7_q[0] ));
  sg13g2_sdfrbpq_1 \u_core.chain7_q[1]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain7_q[0] ), .SCE(scan_en), .Q(\u_core.chain7_q[1] ));
  sg13g2_sdfrbpq_1 \u_core.chain7_q[2]$_DFF_PP0_  (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(\u_core.chain7_q[1] ), .SCE(scan_en), .Q(\u_core.chain7_q[2] ));
  sg13g2_mux2_2 \u_core.u_scan_out_mux.g_bit[7].u_cell  (.A0(low), .A1(\u_core.chain7_q[2] ), .S(test_mode), .X(out_data[7]));

  assign out_clk = low;
  assign out_valid = low;
  assign out_start = low;
  assign mux_sel = {6{low}};
  assign rx_active = low;
  assign tdo = low;

endmodule
