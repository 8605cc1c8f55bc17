// Mridangam-PAUT chip and pad ring

module paut_chip #(
  parameter int NUM_LINES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         link_clk,
  input  wire  [39:0] link_data,
  input  wire         link_ctl,
  input  wire         trigger,
  input  wire         tck,
  input  wire         tms,
  input  wire         tdi,
  input  wire         trst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  output wire         out_clk,
  output wire  [7:0]  out_data,
  output wire         out_valid,
  output wire         out_start,
  output wire  [5:0]  mux_sel,
  output wire         rx_active,
  output wire         tdo
);

  logic        clk_core;
  logic        rst_n_core;
  logic        link_clk_core;
  logic [39:0] link_data_core;
  logic        link_ctl_core;
  logic        trigger_core;
  logic        tck_core;
  logic        tms_core;
  logic        tdi_core;
  logic        trst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        out_clk_core;
  logic [7:0]  out_data_core;
  logic        out_valid_core;
  logic        out_start_core;
  logic [5:0]  mux_sel_core;
  logic        rx_active_core;
  logic        tdo_core;

  // Core clock, reset and trigger pads
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_trigger (.pad(trigger), .p2c(trigger_core));

  // Link input pads
  sg13g2_IOPadIn u_pad_link_clk (.pad(link_clk), .p2c(link_clk_core));
  sg13g2_IOPadIn u_pad_link_ctl (.pad(link_ctl), .p2c(link_ctl_core));
  sg13g2_IOPadIn u_pad_link_data_0 (.pad(link_data[0]), .p2c(link_data_core[0]));
  sg13g2_IOPadIn u_pad_link_data_1 (.pad(link_data[1]), .p2c(link_data_core[1]));
  sg13g2_IOPadIn u_pad_link_data_2 (.pad(link_data[2]), .p2c(link_data_core[2]));
  sg13g2_IOPadIn u_pad_link_data_3 (.pad(link_data[3]), .p2c(link_data_core[3]));
  sg13g2_IOPadIn u_pad_link_data_4 (.pad(link_data[4]), .p2c(link_data_core[4]));
  sg13g2_IOPadIn u_pad_link_data_5 (.pad(link_data[5]), .p2c(link_data_core[5]));
  sg13g2_IOPadIn u_pad_link_data_6 (.pad(link_data[6]), .p2c(link_data_core[6]));
  sg13g2_IOPadIn u_pad_link_data_7 (.pad(link_data[7]), .p2c(link_data_core[7]));
  sg13g2_IOPadIn u_pad_link_data_8 (.pad(link_data[8]), .p2c(link_data_core[8]));
  sg13g2_IOPadIn u_pad_link_data_9 (.pad(link_data[9]), .p2c(link_data_core[9]));
  sg13g2_IOPadIn u_pad_link_data_10 (.pad(link_data[10]), .p2c(link_data_core[10]));
  sg13g2_IOPadIn u_pad_link_data_11 (.pad(link_data[11]), .p2c(link_data_core[11]));
  sg13g2_IOPadIn u_pad_link_data_12 (.pad(link_data[12]), .p2c(link_data_core[12]));
  sg13g2_IOPadIn u_pad_link_data_13 (.pad(link_data[13]), .p2c(link_data_core[13]));
  sg13g2_IOPadIn u_pad_link_data_14 (.pad(link_data[14]), .p2c(link_data_core[14]));
  sg13g2_IOPadIn u_pad_link_data_15 (.pad(link_data[15]), .p2c(link_data_core[15]));
  sg13g2_IOPadIn u_pad_link_data_16 (.pad(link_data[16]), .p2c(link_data_core[16]));
  sg13g2_IOPadIn u_pad_link_data_17 (.pad(link_data[17]), .p2c(link_data_core[17]));
  sg13g2_IOPadIn u_pad_link_data_18 (.pad(link_data[18]), .p2c(link_data_core[18]));
  sg13g2_IOPadIn u_pad_link_data_19 (.pad(link_data[19]), .p2c(link_data_core[19]));
  sg13g2_IOPadIn u_pad_link_data_20 (.pad(link_data[20]), .p2c(link_data_core[20]));
  sg13g2_IOPadIn u_pad_link_data_21 (.pad(link_data[21]), .p2c(link_data_core[21]));
  sg13g2_IOPadIn u_pad_link_data_22 (.pad(link_data[22]), .p2c(link_data_core[22]));
  sg13g2_IOPadIn u_pad_link_data_23 (.pad(link_data[23]), .p2c(link_data_core[23]));
  sg13g2_IOPadIn u_pad_link_data_24 (.pad(link_data[24]), .p2c(link_data_core[24]));
  sg13g2_IOPadIn u_pad_link_data_25 (.pad(link_data[25]), .p2c(link_data_core[25]));
  sg13g2_IOPadIn u_pad_link_data_26 (.pad(link_data[26]), .p2c(link_data_core[26]));
  sg13g2_IOPadIn u_pad_link_data_27 (.pad(link_data[27]), .p2c(link_data_core[27]));
  sg13g2_IOPadIn u_pad_link_data_28 (.pad(link_data[28]), .p2c(link_data_core[28]));
  sg13g2_IOPadIn u_pad_link_data_29 (.pad(link_data[29]), .p2c(link_data_core[29]));
  sg13g2_IOPadIn u_pad_link_data_30 (.pad(link_data[30]), .p2c(link_data_core[30]));
  sg13g2_IOPadIn u_pad_link_data_31 (.pad(link_data[31]), .p2c(link_data_core[31]));
  sg13g2_IOPadIn u_pad_link_data_32 (.pad(link_data[32]), .p2c(link_data_core[32]));
  sg13g2_IOPadIn u_pad_link_data_33 (.pad(link_data[33]), .p2c(link_data_core[33]));
  sg13g2_IOPadIn u_pad_link_data_34 (.pad(link_data[34]), .p2c(link_data_core[34]));
  sg13g2_IOPadIn u_pad_link_data_35 (.pad(link_data[35]), .p2c(link_data_core[35]));
  sg13g2_IOPadIn u_pad_link_data_36 (.pad(link_data[36]), .p2c(link_data_core[36]));
  sg13g2_IOPadIn u_pad_link_data_37 (.pad(link_data[37]), .p2c(link_data_core[37]));
  sg13g2_IOPadIn u_pad_link_data_38 (.pad(link_data[38]), .p2c(link_data_core[38]));
  sg13g2_IOPadIn u_pad_link_data_39 (.pad(link_data[39]), .p2c(link_data_core[39]));

  // Output link pads
  sg13g2_IOPadOut30mA u_pad_out_clk (.c2p(out_clk_core), .pad(out_clk));
  sg13g2_IOPadOut30mA u_pad_out_data_0 (.c2p(out_data_core[0]), .pad(out_data[0]));
  sg13g2_IOPadOut30mA u_pad_out_data_1 (.c2p(out_data_core[1]), .pad(out_data[1]));
  sg13g2_IOPadOut30mA u_pad_out_data_2 (.c2p(out_data_core[2]), .pad(out_data[2]));
  sg13g2_IOPadOut30mA u_pad_out_data_3 (.c2p(out_data_core[3]), .pad(out_data[3]));
  sg13g2_IOPadOut30mA u_pad_out_data_4 (.c2p(out_data_core[4]), .pad(out_data[4]));
  sg13g2_IOPadOut30mA u_pad_out_data_5 (.c2p(out_data_core[5]), .pad(out_data[5]));
  sg13g2_IOPadOut30mA u_pad_out_data_6 (.c2p(out_data_core[6]), .pad(out_data[6]));
  sg13g2_IOPadOut30mA u_pad_out_data_7 (.c2p(out_data_core[7]), .pad(out_data[7]));
  sg13g2_IOPadOut30mA u_pad_out_valid (.c2p(out_valid_core), .pad(out_valid));
  sg13g2_IOPadOut30mA u_pad_out_start (.c2p(out_start_core), .pad(out_start));

  // Shot control pads
  sg13g2_IOPadOut30mA u_pad_rx_active (.c2p(rx_active_core), .pad(rx_active));
  sg13g2_IOPadOut16mA u_pad_mux_sel_0 (.c2p(mux_sel_core[0]), .pad(mux_sel[0]));
  sg13g2_IOPadOut16mA u_pad_mux_sel_1 (.c2p(mux_sel_core[1]), .pad(mux_sel[1]));
  sg13g2_IOPadOut16mA u_pad_mux_sel_2 (.c2p(mux_sel_core[2]), .pad(mux_sel[2]));
  sg13g2_IOPadOut16mA u_pad_mux_sel_3 (.c2p(mux_sel_core[3]), .pad(mux_sel[3]));
  sg13g2_IOPadOut16mA u_pad_mux_sel_4 (.c2p(mux_sel_core[4]), .pad(mux_sel[4]));
  sg13g2_IOPadOut16mA u_pad_mux_sel_5 (.c2p(mux_sel_core[5]), .pad(mux_sel[5]));

  // JTAG pads
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_core));
  sg13g2_IOPadOut16mA u_pad_tdo (.c2p(tdo_core), .pad(tdo));

  // Test control pads
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));

  // Core supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();

  // I/O supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_5 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_6 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_7 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_5 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_6 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_7 ();

  // Core
  paut_core #(
    .NUM_LINES(NUM_LINES)
  ) u_core (
    .clk(clk_core),
    .rst_n(rst_n_core),
    .link_clk(link_clk_core),
    .link_data(link_data_core),
    .link_ctl(link_ctl_core),
    .trigger(trigger_core),
    .tck(tck_core),
    .tms(tms_core),
    .tdi(tdi_core),
    .trst_n(trst_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .out_clk(out_clk_core),
    .out_data(out_data_core),
    .out_valid(out_valid_core),
    .out_start(out_start_core),
    .mux_sel(mux_sel_core),
    .rx_active(rx_active_core),
    .tdo(tdo_core)
  );

endmodule
