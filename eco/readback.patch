diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/frame_assembler.sv",
     "rtl/link_rx.sv",
     "rtl/config_regs.sv",
+    "rtl/config_readback.sv",
     "rtl/shot_control.sv",
     "rtl/aperture_xbar.sv",
     "rtl/delay_lane.sv",
diff -ruN a/rtl/config_readback.sv b/rtl/config_readback.sv
--- a/rtl/config_readback.sv
+++ b/rtl/config_readback.sv
@@ -0,0 +1,86 @@
+// Configuration read-back snapshot
+
+module config_readback (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+
+  input  logic        read_request,
+  input  logic [2:0]  read_number,
+  output logic        read_acknowledge,
+  output logic [2:0]  snapshot_number,
+  output logic [29:0] snapshot_value,
+
+  input  logic        enable,
+  input  logic [15:0] element_enable,
+  input  logic [3:0]  line_enable,
+  input  logic [4:0]  zone_count_minus_one,
+  input  logic [6:0]  zone_quads,
+  input  logic [5:0]  aperture_first,
+  input  logic [5:0]  aperture_last,
+  input  logic [17:0] threshold,
+  input  logic [13:0] gate_start,
+  input  logic [13:0] gate_length,
+  input  logic [13:0] blank,
+  input  logic [3:0]  envelope_shift
+);
+
+  logic        request_sync;
+  logic        snapshot_enable;
+  logic        snapshot_clk;
+  logic [29:0] selected;
+  logic        acknowledge_q;
+  logic [2:0]  number_q;
+  logic [29:0] value_q;
+
+  // Synchronize the request toggle
+  sync_2ff u_request_sync (
+    .clk  (clk),
+    .rst_n(rst_n),
+    .d    (read_request),
+    .q    (request_sync)
+  );
+
+  // Select the register in its packet word layout
+  always_comb begin
+    case (read_number)
+      3'd0:    selected = {29'd0, enable};
+      3'd1:    selected = {10'd0, line_enable, element_enable};
+      3'd2:    selected = {15'd0, zone_quads, 3'd0, zone_count_minus_one};
+      3'd3:    selected = {16'd0, aperture_last, 2'd0, aperture_first};
+      3'd4:    selected = {12'd0, threshold};
+      3'd5:    selected = {gate_length, 2'd0, gate_start};
+      3'd6:    selected = {16'd0, blank};
+      default: selected = {26'd0, envelope_shift};
+    endcase
+  end
+
+  // Open the snapshot's clock only while a request waits
+  assign snapshot_enable = request_sync != acknowledge_q;
+
+  clock_gate u_snapshot_gate (
+    .clk        (clk),
+    .enable     (snapshot_enable),
+    .test_enable(scan_en),
+    .gated_clk  (snapshot_clk)
+  );
+
+  // The number from tck is held from the request's toggle to the next one, so it is stable when the synchronized
+  // toggle opens the gate. The acknowledge flips in the same edge as the snapshot loads.
+  always_ff @(posedge snapshot_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      acknowledge_q <= 1'b0;
+      number_q      <= 3'd0;
+      value_q       <= 30'd0;
+    end else begin
+      acknowledge_q <= request_sync;
+      number_q      <= read_number;
+      value_q       <= selected;
+    end
+  end
+
+  assign read_acknowledge = acknowledge_q;
+  assign snapshot_number = number_q;
+  assign snapshot_value = value_q;
+
+endmodule
diff -ruN a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -13,7 +13,13 @@
   input  logic        mbist_busy,
   input  logic        mbist_done,
   input  logic        mbist_fail,
-  input  logic [10:0] mbist_fail_map
+  input  logic [10:0] mbist_fail_map,
+
+  output logic        read_request,
+  output logic [2:0]  read_number,
+  input  logic        read_acknowledge,
+  input  logic [2:0]  snapshot_number,
+  input  logic [29:0] snapshot_value
 );
 
   localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
@@ -36,15 +42,16 @@
   localparam logic [3:0]  IDCODE       = 4'h1;
   localparam logic [3:0]  MBIST_CTRL   = 4'h8;
   localparam logic [3:0]  MBIST_STATUS = 4'h9;
-  localparam logic [31:0] IDCODE_VALUE = 32'h10C2A001;
+  localparam logic [3:0]  CONFIG_READ  = 4'hA;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20C2A001;
 
   logic [3:0]  state_q;
   logic [3:0]  state_next;
   logic [3:0]  ir_shift_q;
   logic [3:0]  instruction_q;
-  logic [31:0] dr_shift_q;
-  logic [31:0] dr_capture;
-  logic [31:0] dr_shifted;
+  logic [33:0] dr_shift_q;
+  logic [33:0] dr_capture;
+  logic [33:0] dr_shifted;
   logic        dr_enable;
   logic        dr_clk;
   logic        control_update;
@@ -58,6 +65,13 @@
   logic        done_delay_q;
   logic        fail_sync;
   logic [10:0] fail_map_sync;
+  logic        read_update;
+  logic        request_enable;
+  logic        request_clk;
+  logic        read_request_q;
+  logic [2:0]  read_number_q;
+  logic        acknowledge_sync;
+  logic        read_ready;
 
   // follow the IEEE 1149.1 state diagram
   always_comb begin
@@ -112,20 +126,22 @@
   // select the capture value
   always_comb begin
     case (instruction_q)
-      IDCODE:       dr_capture = IDCODE_VALUE;
-      MBIST_CTRL:   dr_capture = {20'd0, select_q, request_q};
-      MBIST_STATUS: dr_capture = {18'd0, fail_map_sync, fail_sync, done_delay_q, busy_sync};
-      default:      dr_capture = 32'd0;
+      IDCODE:       dr_capture = {2'd0, IDCODE_VALUE};
+      MBIST_CTRL:   dr_capture = {22'd0, select_q, request_q};
+      MBIST_STATUS: dr_capture = {20'd0, fail_map_sync, fail_sync, done_delay_q, busy_sync};
+      CONFIG_READ:  dr_capture = read_ready ? {snapshot_value, 1'b1, snapshot_number} : 34'd0;
+      default:      dr_capture = 34'd0;
     endcase
   end
 
   // enter tdi at the selected register's last bit
   always_comb begin
-    dr_shifted = {1'b0, dr_shift_q[31:1]};
+    dr_shifted = {1'b0, dr_shift_q[33:1]};
     case (instruction_q)
       IDCODE:       dr_shifted[31] = tdi;
       MBIST_CTRL:   dr_shifted[11] = tdi;
       MBIST_STATUS: dr_shifted[13] = tdi;
+      CONFIG_READ:  dr_shifted[33] = tdi;
       default:      dr_shifted[0] = tdi;
     endcase
   end
@@ -218,6 +234,44 @@
     end
   end
 
+  // update the read-back request
+  assign read_update = (state_q == UPDATE_DR) && (instruction_q == CONFIG_READ);
+  assign request_enable = (state_q == TEST_LOGIC_RESET) || read_update;
+
+  clock_gate u_request_gate (
+    .clk        (tck),
+    .enable     (request_enable),
+    .test_enable(scan_en),
+    .gated_clk  (request_clk)
+  );
+
+  // The request is a toggle, which the core answers by copying it into its acknowledge.
+  always_ff @(posedge request_clk or negedge trst_n) begin
+    if (!trst_n) begin
+      read_request_q <= 1'b0;
+      read_number_q  <= 3'd0;
+    end else if (state_q == TEST_LOGIC_RESET) begin
+      read_request_q <= 1'b0;
+      read_number_q  <= 3'd0;
+    end else if (read_update) begin
+      read_request_q <= !read_request_q;
+      read_number_q  <= dr_shift_q[2:0];
+    end
+  end
+
+  assign read_request = read_request_q;
+  assign read_number  = read_number_q;
+
+  // The snapshot is whole once the synchronized acknowledge equals the request, since it loads with the acknowledge.
+  sync_2ff u_acknowledge_sync (
+    .clk  (tck),
+    .rst_n(trst_n),
+    .d    (read_acknowledge),
+    .q    (acknowledge_sync)
+  );
+
+  assign read_ready = acknowledge_sync == read_request_q;
+
   // drive tdo on the falling edge
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
diff -ruN a/rtl/paut_core.sv b/rtl/paut_core.sv
--- a/rtl/paut_core.sv
+++ b/rtl/paut_core.sv
@@ -94,6 +94,13 @@
   logic [13:0]                   track_blank;
   logic [3:0]                    track_envelope_shift;
 
+  // Configuration read-back
+  logic                          read_request;
+  logic [2:0]                    read_number;
+  logic                          read_acknowledge;
+  logic [2:0]                    snapshot_number;
+  logic [29:0]                   snapshot_value;
+
   // Focal laws
   logic                          load_busy;
   logic                          laws_valid;
@@ -599,7 +606,36 @@
     .mbist_busy(mbist_busy),
     .mbist_done(mbist_done),
     .mbist_fail(mbist_fail),
-    .mbist_fail_map(mbist_fail_map)
+    .mbist_fail_map(mbist_fail_map),
+    .read_request(read_request),
+    .read_number(read_number),
+    .read_acknowledge(read_acknowledge),
+    .snapshot_number(snapshot_number),
+    .snapshot_value(snapshot_value)
+  );
+
+  // Configuration read-back
+  config_readback u_readback (
+    .clk(clk),
+    .rst_n(core_rst_n),
+    .scan_en(scan_en),
+    .read_request(read_request),
+    .read_number(read_number),
+    .read_acknowledge(read_acknowledge),
+    .snapshot_number(snapshot_number),
+    .snapshot_value(snapshot_value),
+    .enable(enable),
+    .element_enable(element_enable),
+    .line_enable(line_enable),
+    .zone_count_minus_one(zone_count_minus_one),
+    .zone_quads(zone_quads),
+    .aperture_first(aperture_first),
+    .aperture_last(aperture_last),
+    .threshold(threshold),
+    .gate_start(gate_start),
+    .gate_length(gate_length),
+    .blank(blank),
+    .envelope_shift(envelope_shift)
   );
 
 endmodule
diff -ruN a/tb/netlist/jtag_access.svh b/tb/netlist/jtag_access.svh
--- a/tb/netlist/jtag_access.svh
+++ b/tb/netlist/jtag_access.svh
@@ -48,6 +48,6 @@
   logic [31:0] value;
   tap_reset();
   tap_shift(1'b0, 32'h0, 32, value);
-  if (value !== 32'h10C2_A001) fail($sformatf("IDCODE reads %h, expected 10c2a001", value));
+  if (value !== 32'h20C2_A001) fail($sformatf("IDCODE reads %h, expected 20c2a001", value));
   else $display("jtag: IDCODE %h", value);
 endtask
diff -ruN a/tb/netlist/readback_tb.sv b/tb/netlist/readback_tb.sv
--- a/tb/netlist/readback_tb.sv
+++ b/tb/netlist/readback_tb.sv
@@ -0,0 +1,203 @@
+// Netlist read-back bench
+`timescale 1ns/1ps
+
+module readback_tb;
+
+  // Chip pins
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b1;
+  logic        link_clk = 1'b0;
+  logic [39:0] link_data = '0;
+  logic        link_ctl = 1'b0;
+  logic        trigger = 1'b0;
+  logic        tck = 1'b0;
+  logic        tms = 1'b1;
+  logic        tdi = 1'b0;
+  logic        trst_n = 1'b1;
+  logic        test_mode = 1'b0;
+  logic        scan_en = 1'b0;
+  wire         out_clk;
+  wire  [7:0]  out_data;
+  wire         out_valid;
+  wire         out_start;
+  wire  [5:0]  mux_sel;
+  wire         rx_active;
+  wire         tdo;
+
+  paut_chip dut (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .link_clk (link_clk),
+    .link_data(link_data),
+    .link_ctl (link_ctl),
+    .trigger  (trigger),
+    .tck      (tck),
+    .tms      (tms),
+    .tdi      (tdi),
+    .trst_n   (trst_n),
+    .test_mode(test_mode),
+    .scan_en  (scan_en),
+    .out_clk  (out_clk),
+    .out_data (out_data),
+    .out_valid(out_valid),
+    .out_start(out_start),
+    .mux_sel  (mux_sel),
+    .rx_active(rx_active),
+    .tdo      (tdo)
+  );
+
+  localparam real CLK_PERIOD_NS = 8.70;
+  localparam real LINK_PERIOD_NS = 20.0;
+  localparam real TCK_PERIOD_NS = 50.0;
+  localparam logic [3:0] CONFIG_READ = 4'hA;
+  localparam int READ_BITS = 34;
+  localparam string REGISTER_NAMES [8] = '{"CONTROL", "ENABLES", "WINDOW", "APERTURE", "THRESHOLD", "GATE", "BLANK",
+                                           "ENVELOPE"};
+
+  int errors = 0;
+  logic [29:0] expected [8];
+
+  function automatic void fail(input string message);
+    errors++;
+    $display("ERROR at %0.1f ns: %s", $realtime, message);
+  endfunction
+
+  `include "jtag_access.svh"
+
+  // Run the clocks at odd offsets so that their edges never meet
+  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
+  initial begin
+    #0.913;
+    forever #(LINK_PERIOD_NS / 2.0) link_clk = ~link_clk;
+  end
+  initial begin
+    #1.777;
+    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
+  end
+
+  // Send one link beat, each half a quarter period after the edge before the one that samples it
+  task automatic send_beat(input logic [79:0] data, input logic start, input logic kind);
+    @(negedge link_clk);
+    #(LINK_PERIOD_NS / 4.0);
+    link_data = data[39:0];
+    link_ctl = start;
+    @(posedge link_clk);
+    #(LINK_PERIOD_NS / 4.0);
+    link_data = data[79:40];
+    link_ctl = kind;
+  endtask
+
+  // Send a register packet of up to eight words, then idle beats until its commit has ended
+  task automatic send_registers(input int address, input logic [31:0] words [], input int count);
+    logic [79:0] beat;
+    beat = '0;
+    beat[10:8] = 3'(count - 1);
+    beat[24:16] = 9'(address);
+    send_beat(beat, 1'b1, 1'b1);
+    for (int index = 0; index < count; index += 2) begin
+      beat = '0;
+      beat[31:0] = words[index];
+      if (index + 1 < count) beat[71:40] = words[index + 1];
+      send_beat(beat, 1'b0, 1'b0);
+    end
+    repeat (30) send_beat('0, 1'b0, 1'b0);
+  endtask
+
+  // Run one CONFIG_READ scan from Run-Test/Idle and return to it
+  // Run-Test/Idle, Select-DR-Scan and Capture-DR put three tck cycles between one request and the next capture.
+  task automatic read_scan(input logic [2:0] number, output logic [33:0] captured);
+    logic [33:0] data;
+    logic unused;
+    data = 34'(number);
+    captured = '0;
+    tap_step(1'b1, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    for (int index = 0; index < READ_BITS; index++) begin
+      tap_step(index == READ_BITS - 1, data[index], captured[index]);
+    end
+    tap_step(1'b1, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+  endtask
+
+  // Read all eight registers and compare them
+  task automatic read_registers(input string label);
+    logic [33:0] captured;
+    tap_instruction(CONFIG_READ);
+    read_scan(3'd0, captured);
+    for (int number = 0; number < 8; number++) begin
+      read_scan(3'((number + 1) % 8), captured);
+      if (captured[3] !== 1'b1 || captured[2:0] !== 3'(number) || captured[33:4] !== expected[number]) begin
+        fail($sformatf("%s: %s read ready %b, number %0d, value %h, expected ready 1, number %0d, value %h", label,
+                       REGISTER_NAMES[number], captured[3], captured[2:0], captured[33:4], number, expected[number]));
+      end
+    end
+    $display("readback: %s: eight registers read", label);
+  endtask
+
+  initial begin : read_back
+    logic [31:0] words [];
+
+    // Reset the core and the TAP
+    #5.0;
+    rst_n = 1'b0;
+    trst_n = 1'b0;
+    #(20.0 * CLK_PERIOD_NS);
+    rst_n = 1'b1;
+    trst_n = 1'b1;
+    #(20.0 * CLK_PERIOD_NS);
+
+    // Read the reset values
+    check_idcode();
+    foreach (expected[number]) expected[number] = '0;
+    read_registers("after reset");
+
+    // Write every register in two packets
+    // WINDOW asks for two quads, which reads as four, and every word sets bits that the register does not keep.
+    words = new[4];
+    words[0] = 32'hFFFF_FFFF;
+    words[1] = 32'hFFF5_A5A5;
+    words[2] = 32'hFFFF_8207;
+    words[3] = 32'hC0C0_2A15;
+    send_registers(0, words, 4);
+    words[0] = 32'hFFF2_3456;
+    words[1] = 32'hFFFF_FFFF;
+    words[2] = 32'h1234_5678;
+    words[3] = 32'hFFFF_FFF9;
+    send_registers(4, words, 4);
+    expected[0] = 30'h1;
+    expected[1] = 30'h5_A5A5;
+    expected[2] = 30'h407;
+    expected[3] = 30'h2A15;
+    expected[4] = 30'h2_3456;
+    expected[5] = 30'h3FFF_3FFF;
+    expected[6] = 30'h1678;
+    expected[7] = 30'h9;
+    $display("readback: register packets sent");
+    read_registers("after register packets");
+
+    // Rewrite with other values
+    words = new[8];
+    foreach (words[index]) words[index] = 32'h0A5C_3E61 * 32'(index + 3);
+    send_registers(0, words, 8);
+    foreach (words[index]) expected[index] = 30'h0;
+    expected[0] = {29'h0, words[0][0]};
+    expected[1] = {10'h0, words[1][19:0]};
+    expected[2] = {15'h0, (words[2][14:8] < 7'd4) ? 7'd4 : words[2][14:8], 3'h0, words[2][4:0]};
+    expected[3] = {16'h0, words[3][13:8], 2'h0, words[3][5:0]};
+    expected[4] = {12'h0, words[4][17:0]};
+    expected[5] = {words[5][29:16], 2'h0, words[5][13:0]};
+    expected[6] = {16'h0, words[6][13:0]};
+    expected[7] = {26'h0, words[7][3:0]};
+    read_registers("after a second packet");
+
+    if (errors != 0) begin
+      $display("READBACK FAIL");
+    end
+    else begin
+      $display("READBACK PASS");
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/paut_tb.sv b/tb/paut_tb.sv
--- a/tb/paut_tb.sv
+++ b/tb/paut_tb.sv
@@ -57,7 +57,7 @@
   bit test_clocking = 1'b0;
 
   // Spec constants
-  localparam logic [31:0] IDCODE_VALUE = 32'h10C2A001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20C2A001;
   localparam logic [3:0] IR_CAPTURE = 4'b0001;
   localparam logic [3:0] IR_IDCODE = 4'h1;
   localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
@@ -155,6 +155,7 @@
     void'($value$plusargs("link_ns=%f", link_period));
     void'($value$plusargs("tck_ns=%f", tck_period));
     tck_running = (test_name == "jtag_mbist") || (test_name == "mbist_faults") || (test_name == "test_mode");
+    if (test_name.len() > 10 && test_name.substr(0, 10) == "config_read") tck_running = 1'b1;
     test_clocking = (test_name == "test_mode");
     $display("run %s: clk %0.2f ns, link_clk %0.2f ns, tck %0.2f ns", test_name, clk_period, link_period,
              tck_period);
@@ -1514,6 +1515,784 @@
     test_mode_window("test-mode window after rst_n with clk stopped");
   endtask
 
+  // Configuration read-back
+  // Each scan of CONFIG_READ shifts in the number of the next register and captures the answer to the scan before
+  // it. The bench keeps the committed registers as the core stores them, and every capture is held to them.
+  localparam logic [3:0] IR_CONFIG_READ = 4'hA;
+  localparam int READ_BITS = 34;
+
+  logic [29:0] register_values [8];
+  logic [29:0] register_before [8];
+  logic [29:0] register_requested [8];
+  bit commit_in_flight = 1'b0;
+  bit read_in_update = 1'b0;
+  bit read_paused = 1'b0;
+  int read_requests = 0;
+  int read_captures = 0;
+  int ready_captures = 0;
+  realtime request_time = 0.0;
+  realtime capture_time = 0.0;
+  logic capture_rx_active = 1'b0;
+
+  // Store a packet word as the register keeps it
+  function automatic logic [29:0] stored_value(input int number, input logic [31:0] word);
+    case (number)
+      0: return {29'd0, word[0]};
+      1: return {10'd0, word[19:16], word[15:0]};
+      2: return {15'd0, (word[14:8] < 7'd4) ? 7'd4 : word[14:8], 3'd0, word[4:0]};
+      3: return {16'd0, word[13:8], 2'd0, word[5:0]};
+      4: return {12'd0, word[17:0]};
+      5: return {word[29:16], 2'd0, word[13:0]};
+      6: return {16'd0, word[13:0]};
+      default: return {26'd0, word[3:0]};
+    endcase
+  endfunction
+
+  function automatic void model_packet(input int address, input logic [31:0] words [], input int offset,
+                                       input int count);
+    register_before = register_values;
+    for (int index = 0; index < count; index++) begin
+      if ((address + index) % 512 < 8) begin
+        register_values[(address + index) % 512] = stored_value((address + index) % 512, words[offset + index]);
+      end
+    end
+  endfunction
+
+  function automatic void model_reset();
+    foreach (register_values[number]) register_values[number] = '0;
+    register_before = register_values;
+    register_requested = register_values;
+  endfunction
+
+  // Mirror the words that configure writes
+  function automatic void model_configure(input int first, input int last);
+    logic [31:0] words [];
+    words = new[8];
+    words[0] = 32'h1;
+    words[1] = 32'h000F_FFFF;
+    words[2] = 32'h0000_0400;
+    words[3] = {18'h0, 6'(last), 2'b00, 6'(first)};
+    words[4] = 32'h0003_FFFF;
+    words[5] = {2'b00, 14'd16, 2'b00, 14'd0};
+    words[6] = 32'h0;
+    words[7] = 32'(ENVELOPE_SHIFT);
+    model_packet(0, words, 0, 8);
+  endfunction
+
+  task automatic configure_and_model(input int first, input int last);
+    configure(first, last);
+    model_configure(first, last);
+  endtask
+
+  // Send a register packet, let it commit and keep the model
+  task automatic write_registers(input int address, input logic [31:0] words [], input int count);
+    send_packet_and_settle(0, address, words, 0, count);
+    model_packet(address, words, 0, count);
+  endtask
+
+  // Check one capture
+  // The answer holds the register as it was at the request, which a later packet does not change. An expected
+  // number below zero accepts any number. Either ready level is accepted when expected_ready is 2.
+  function automatic void check_read(input string label, input logic [33:0] captured, input int expected_number,
+                                     input int expected_ready);
+    logic [2:0] number;
+    logic ready;
+    logic [29:0] value;
+    number = captured[2:0];
+    ready = captured[3];
+    value = captured[33:4];
+    read_captures++;
+    if ($isunknown(captured)) begin
+      fail($sformatf("%s: capture %h has unknown bits", label, captured));
+      return;
+    end
+    if (ready == 1'b0) begin
+      if (number != 3'd0 || value != 30'd0) begin
+        fail($sformatf("%s: ready 0 with number %0d and value %h, expected zeros", label, number, value));
+      end
+      if (expected_ready == 1) fail($sformatf("%s: ready 0, expected an answer", label));
+      return;
+    end
+    ready_captures++;
+    if (expected_ready == 0) fail($sformatf("%s: ready 1 with register %0d, expected ready 0", label, number));
+    if (value !== register_requested[number] && !(commit_in_flight && value === register_before[number])) begin
+      fail($sformatf("%s: ready 1 with register %0d value %h, which held %h at the request", label, number, value,
+                     register_requested[number]));
+    end
+    if (expected_number >= 0 && number != 3'(expected_number)) begin
+      fail($sformatf("%s: ready 1 with register %0d, expected register %0d", label, number, expected_number));
+    end
+  endfunction
+
+  // Select CONFIG_READ and stop in Run-Test/Idle
+  task automatic read_select();
+    tap_instruction(IR_CONFIG_READ);
+    read_in_update = 1'b0;
+    read_paused = 1'b0;
+  endtask
+
+  // Run one scan that captures, shifts in a number and stops in Update-DR, or in Pause-DR when held
+  // From Update-DR the normal path passes Run-Test/Idle, three tck cycles to the capture, and the short path goes
+  // straight to Select-DR-Scan, two cycles.
+  task automatic read_scan(input logic [2:0] number, input bit short_path, input bit hold,
+                           output logic [33:0] captured);
+    logic [33:0] data;
+    logic unused;
+    data = 34'(number);
+    captured = '0;
+    if (read_in_update) begin
+      tap_step(short_path, 1'b0, unused);
+      request_time = $realtime;
+      register_requested = register_values;
+      if (!short_path) tap_step(1'b1, 1'b0, unused);
+    end
+    else begin
+      tap_step(1'b1, 1'b0, unused);
+    end
+    tap_step(1'b0, 1'b0, unused);
+
+    // Capture at the edge that leaves Capture-DR
+    tap_step(1'b0, 1'b0, unused);
+    capture_time = $realtime;
+    capture_rx_active = rx_active;
+    for (int bit_index = 0; bit_index < READ_BITS; bit_index++) begin
+      tap_step(bit_index == READ_BITS - 1, data[bit_index], captured[bit_index]);
+    end
+
+    if (hold) begin
+      tap_step(1'b0, 1'b0, unused);
+      read_paused = 1'b1;
+      read_in_update = 1'b0;
+    end
+    else begin
+      tap_step(1'b1, 1'b0, unused);
+      read_in_update = 1'b1;
+      read_requests++;
+    end
+    note_progress();
+  endtask
+
+  // Leave Pause-DR through Update-DR
+  task automatic read_release();
+    logic unused;
+    tap_step(1'b1, 1'b0, unused);
+    tap_step(1'b1, 1'b0, unused);
+    read_paused = 1'b0;
+    read_in_update = 1'b1;
+    read_requests++;
+  endtask
+
+  // Return to Run-Test/Idle, which makes the last request
+  task automatic read_idle();
+    logic unused;
+    if (read_paused) read_release();
+    if (read_in_update) begin
+      tap_step(1'b0, 1'b0, unused);
+      request_time = $realtime;
+      register_requested = register_values;
+    end
+    read_in_update = 1'b0;
+  endtask
+
+  // Read registers in back-to-back scans, one more scan at the end
+  task automatic read_list(input string label, input int numbers [$], input bit short_path);
+    logic [33:0] captured;
+    logic unused;
+    int previous;
+    previous = -1;
+    foreach (numbers[index]) begin
+      read_scan(3'(numbers[index]), short_path, 1'b0, captured);
+      if (previous >= 0) check_read($sformatf("%s, scan %0d", label, index), captured, previous, short_path ? 0 : 1);
+      previous = numbers[index];
+    end
+    read_idle();
+    repeat (3) tap_step(1'b0, 1'b0, unused);
+    read_scan(3'd0, 1'b0, 1'b0, captured);
+    check_read($sformatf("%s, last scan", label), captured, previous, 1);
+  endtask
+
+  task automatic read_all(input string label);
+    int numbers [$];
+    numbers = '{0, 1, 2, 3, 4, 5, 6, 7};
+    read_list(label, numbers, 1'b0);
+    read_idle();
+    $display("%s: all eight registers read back", label);
+  endtask
+
+  // Check the length of a data register
+  // A one is shifted in ahead of zeros and must come out after exactly the register's length. The zeros leave
+  // MBIST_CTRL with its request low.
+  task automatic check_dr_length(input string label, input logic [3:0] code, input int length);
+    logic unused;
+    logic out_bit;
+    int found;
+    tap_instruction(code);
+    tap_step(1'b1, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    found = -1;
+    for (int bit_index = 0; bit_index < length + 40; bit_index++) begin
+      tap_step(bit_index == length + 39, bit_index == 0, out_bit);
+      if (bit_index >= length && out_bit === 1'b1 && found < 0) found = bit_index;
+    end
+    tap_step(1'b1, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    if (found != length) fail($sformatf("%s: the marker came out after %0d bits, expected %0d", label, found, length));
+    else $display("%s: data register of %0d bits", label, length);
+  endtask
+
+  // Run one window with a read requested and captured while rx_active is high
+  task automatic window_with_read(input string label, input logic [2:0] number, input int dropped);
+    logic [33:0] captured;
+    bit in_window;
+    in_window = 1'b0;
+    read_scan(number, 1'b0, 1'b1, captured);
+    check_read({label, ", capture before the window"}, captured, -1, 1);
+    fork
+      directed_window(label, dropped, 0);
+      begin
+        wait (rx_active === 1'b1);
+        read_release();
+        read_scan(3'(number + 1), 1'b0, 1'b1, captured);
+        in_window = (capture_rx_active === 1'b1);
+        check_read(label, captured, number, 1);
+        if (!in_window) fail({label, ": the window closed before the capture"});
+        else $display("%s: register %0d requested and captured while rx_active is high", label, number);
+      end
+    join
+    read_idle();
+  endtask
+
+  // Commit a register packet in the drain of a window, with a read of APERTURE requested near the commit
+  // The packet writes APERTURE, THRESHOLD, GATE and BLANK. Its commit shows at the pins as mux_sel moving to the
+  // new first start after its step at the window's close. The request edge comes three tck cycles after rx_active
+  // falls, and the packet follows the fall by some link cycles, so that the commit moves across the request from
+  // one call to the next. The trackers keep their own copies of THRESHOLD, GATE and BLANK for the draining window,
+  // so all registers are read back after the window. THRESHOLD stays far above the envelope, so no echo is found,
+  // and GATE and BLANK leave the records at zero.
+  int drain_reads_new = 0;
+  int drain_reads_open = 0;
+
+  task automatic drain_commit_read(input string label, input int packet_delay, input int first, input int last);
+    logic [33:0] captured;
+    logic [31:0] words [];
+    realtime fall_time;
+    realtime commit_time;
+    realtime edge_time;
+    words = new[4];
+    words[0] = {18'h0, 6'(last), 2'b00, 6'(first)};
+    words[1] = 32'h0003_0000 | 32'(random_state[15:0]);
+    words[2] = random_state ^ 32'h5A5A_A5A5;
+    words[3] = ~random_state;
+    void'(random_sample());
+    read_scan(3'd3, 1'b0, 1'b1, captured);
+    check_mux(label);
+    fill_samples();
+    expect_window(expected_mux, 32'h0);
+    fall_time = 0.0;
+    commit_time = 0.0;
+    edge_time = 0.0;
+    fork
+      begin
+        send_window(FRAMES);
+        while (rx_active !== 1'b0) send_idle(1);
+        send_idle(packet_delay);
+        send_packet(0, 3, words, 0, 4);
+        send_idle(40);
+      end
+      begin
+        wait (rx_active === 1'b1);
+        wait (rx_active === 1'b0);
+        fall_time = $realtime;
+        wait (mux_sel === 6'(first));
+        commit_time = $realtime;
+      end
+      begin
+        wait (rx_active === 1'b1);
+        wait (rx_active === 1'b0);
+        commit_in_flight = 1'b1;
+        model_packet(3, words, 0, 4);
+        read_release();
+        read_scan(3'd3, 1'b0, 1'b0, captured);
+        edge_time = request_time;
+        read_idle();
+      end
+    join
+
+    // Judge the value by where the request fell
+    // APERTURE is written no later than mux_sel moves, and the snapshot comes two or more cycles after the
+    // request edge.
+    commit_in_flight = (edge_time + 2.0 * clk_period < commit_time);
+    check_read(label, captured, 3, 1);
+    $display("%s: request edge %0.1f ns, mux_sel moved %0.1f ns after rx_active fell, APERTURE read %s", label,
+             edge_time - fall_time, commit_time - fall_time,
+             (captured[33:4] === register_values[3]) ? "new" : "old");
+    if (edge_time + 4.0 * clk_period > fall_time + 24.0 * clk_period) begin
+      $display("%s: snapshot may come after the drain", label);
+    end
+    else if (commit_in_flight) begin
+      drain_reads_open++;
+    end
+    else begin
+      drain_reads_new++;
+    end
+    commit_in_flight = 1'b0;
+    aperture_first = first;
+    aperture_last = last;
+    expected_mux = first;
+    check_output(label);
+    check_mux({label, " after the commit"});
+    read_all({label, ", registers after the window"});
+  endtask
+
+  // Read back every register from reset, after register packets and in back-to-back scans
+  task automatic run_config_read();
+    logic [31:0] words [];
+    logic [33:0] captured;
+    int numbers [$];
+    time_limit = $realtime + 5.0e6;
+    model_reset();
+    tap_reset();
+
+    // Reset values
+    read_select();
+    read_scan(3'd0, 1'b0, 1'b0, captured);
+    check_read("first capture after reset, no request", captured, 0, 1);
+    $display("first capture after reset: ready %b, register %0d, value %h", captured[3], captured[2:0],
+             captured[33:4]);
+    read_idle();
+    read_all("registers after reset");
+
+    // Every bit written as one
+    words = new[8];
+    foreach (words[index]) words[index] = 32'hFFFF_FFFF;
+    write_registers(0, words, 8);
+    read_all("registers written with all ones");
+
+    // Zone lengths below four units read as four
+    for (int quads = 0; quads < 6; quads++) begin
+      words = new[1];
+      words[0] = {17'h0, 7'(quads), 8'h03};
+      write_registers(2, words, 1);
+      numbers = '{2};
+      read_list($sformatf("WINDOW with quads %0d", quads), numbers, 1'b0);
+      read_idle();
+    end
+    $display("WINDOW quads 0 to 5 read back as stored");
+
+    // Line enables at and above bit 20, and the other unused bits
+    words = new[1];
+    words[0] = 32'hFFF0_0000 | 32'h0005_A5A5;
+    write_registers(1, words, 1);
+    words[0] = 32'hFFFF_FFFE;
+    write_registers(0, words, 1);
+    words[0] = 32'hFFFF_C0C0;
+    write_registers(3, words, 1);
+    words[0] = 32'hC000_C000;
+    write_registers(5, words, 1);
+    words[0] = 32'hFFFF_FFF0;
+    write_registers(7, words, 1);
+    read_all("registers with only unused bits set");
+
+    // Addresses wrap at 512 and unlisted addresses change nothing
+    words = new[4];
+    foreach (words[index]) words[index] = 32'h1357_9BDF + 32'(index) * 32'h1111_1111;
+    write_registers(510, words, 4);
+    words = new[8];
+    foreach (words[index]) words[index] = 32'hFFFF_FFFF;
+    write_registers(8, words, 8);
+    write_registers(6, words, 4);
+    read_all("packets at addresses 510, 8 and 6");
+
+    // Random words
+    for (int round = 0; round < 4; round++) begin
+      words = new[8];
+      foreach (words[index]) words[index] = {random_state[15:0], random_state[31:16]} ^ 32'(random_sample());
+      write_registers(0, words, 8);
+      read_all($sformatf("random registers, round %0d", round));
+    end
+
+    // Back-to-back reads on the normal path, with the tck phase moving against clk from scan to scan
+    numbers.delete();
+    for (int index = 0; index < 64; index++) numbers.push_back(int'(random_state[2:0] ^ 3'(random_sample())));
+    read_list("64 scans through Run-Test/Idle", numbers, 1'b0);
+    read_idle();
+    $display("64 back-to-back scans through Run-Test/Idle: every capture ready with the register asked for");
+
+    // One tck cycle short, ready must be 0
+    read_list("64 scans straight to Select-DR-Scan", numbers, 1'b1);
+    read_idle();
+    $display("64 back-to-back scans straight to Select-DR-Scan: every capture ready 0, then the last register");
+
+    // Paths mixed at random
+    begin
+      int previous;
+      bit short_path;
+      previous = -1;
+      for (int index = 0; index < 64; index++) begin
+        short_path = random_state[7];
+        void'(random_sample());
+        read_scan(3'(numbers[index]), short_path, 1'b0, captured);
+        if (previous >= 0) check_read($sformatf("mixed paths, scan %0d", index), captured, previous,
+                                      short_path ? 0 : 1);
+        previous = numbers[index];
+      end
+      read_idle();
+      $display("64 scans on mixed paths checked");
+    end
+
+    // Other instructions keep their behaviour
+    check_dr_length("CONFIG_READ", IR_CONFIG_READ, READ_BITS);
+    check_dr_length("IDCODE", IR_IDCODE, 32);
+    check_dr_length("MBIST_CTRL", IR_MBIST_CTRL, 12);
+    check_dr_length("MBIST_STATUS", IR_MBIST_STATUS, 14);
+    for (int code = 0; code < 16; code++) begin
+      if (!(code inside {1, 8, 9, 10})) check_bypass(4'(code));
+    end
+    read_idcode("IDCODE after read-back");
+    check_mbist_idle("memory test after read-back", 1'b0);
+    tap_reset();
+    begin
+      logic [31:0] value;
+      tap_shift_dr('0, 32, value);
+      if (value !== IDCODE_VALUE) fail($sformatf("IDCODE after a TAP reset reads %h", value));
+      else $display("IDCODE after a TAP reset from CONFIG_READ: %h", value);
+    end
+    read_select();
+    read_all("registers after the other instructions");
+    $display("%0d captures checked, %0d with ready", read_captures, ready_captures);
+  endtask
+
+  // Read back during windows, their drains and a memory test
+  task automatic run_config_read_traffic();
+    logic [31:0] words [];
+    logic [33:0] captured;
+    logic [13:0] status;
+    time_limit = $realtime + 2.0e6;
+    checking = 1'b1;
+    model_reset();
+    tap_reset();
+    configure_and_model(2, 5);
+    write_laws();
+    read_select();
+    read_all("registers before the windows");
+
+    // Reads inside windows
+    for (int number = 0; number < 8; number++) begin
+      window_with_read($sformatf("window read %0d", number), 3'(number), 0);
+    end
+
+    // Commits in the drain, with the request edge swept across them
+    // The request edge drifts by about 5 ns against the close from one window to the next.
+    for (int round = 0; round < 18; round++) begin
+      drain_commit_read($sformatf("drain commit %0d, packet %0d link cycles late", round, round % 3), round % 3,
+                        (8 + 3 * round) % 64, (10 + 3 * round) % 64);
+    end
+    $display("drain commits: %0d reads after the commit and inside the drain, %0d across the commit",
+             drain_reads_new, drain_reads_open);
+    if (drain_reads_new == 0) fail("no read fell after a commit and inside the drain");
+    if (drain_reads_open == 0) fail("no read fell across a commit");
+
+    // Reads while a memory test runs
+    words = new[8];
+    foreach (words[index]) words[index] = 32'hA5A5_5A5A ^ (32'(index) << 8);
+    write_registers(0, words, 8);
+    write_mbist_control(ALL_SRAMS, 1'b1);
+    tap_instruction(IR_MBIST_STATUS);
+    read_mbist_status(status);
+    if (status[0] !== 1'b1) fail($sformatf("memory test not busy after its request (status %b)", status));
+    words[0] = 32'h0;
+    send_packet_and_settle(0, 0, words, 0, 8);
+    read_select();
+    read_all("registers during the memory test");
+    tap_instruction(IR_MBIST_STATUS);
+    read_mbist_status(status);
+    if (status[0] !== 1'b1) fail($sformatf("memory test ended before the reads did (status %b)", status));
+    else $display("memory test still busy after the reads");
+    wait_mbist_done("memory test with reads");
+    write_mbist_control(ALL_SRAMS, 1'b0);
+    read_select();
+    read_all("registers after the memory test");
+
+    // A window after the memory test
+    configure_and_model(2, 5);
+    write_laws();
+    window_with_read("window read after the memory test", 3'd5, 1);
+    $display("%0d captures checked, %0d with ready", read_captures, ready_captures);
+  endtask
+
+  // rst_n alone around a request
+  // rst_n leaves the TAP's request bit alone, so every expectation below follows from that bit, which the bench
+  // counts from its own Update-DRs since the TAP reset. At 1 the core owes an answer to the last number asked for,
+  // which it gives after the release with the register's reset value. At 0 the capture is register 0 at its reset
+  // value until a request is made after the release.
+  typedef enum {ANSWER_NOT_SEEN, ANSWER_MAY_BE_SEEN, ANSWER_SEEN} answer_state_t;
+
+  int tap_reset_requests = 0;
+  int last_asked = 0;
+  bit asked_before_release = 1'b0;
+
+  function automatic bit request_bit();
+    return 1'((read_requests - tap_reset_requests) % 2);
+  endfunction
+
+  // Scan once, check the capture against the request bit and make the next request from Run-Test/Idle
+  task automatic core_reset_scan(input string label, input int number, input answer_state_t answer);
+    logic [33:0] captured;
+    bit bit_before;
+    int expected_number;
+    int expected_ready;
+    bit_before = request_bit();
+    expected_number = last_asked;
+    expected_ready = 1;
+    if (asked_before_release && !bit_before) expected_number = 0;
+    if (asked_before_release && bit_before) begin
+      if (answer == ANSWER_NOT_SEEN) expected_ready = 0;
+      else if (answer == ANSWER_MAY_BE_SEEN) expected_ready = 2;
+    end
+
+    read_scan(3'(number), 1'b0, 1'b0, captured);
+    check_read($sformatf("%s, request bit %0d", label, bit_before), captured, expected_number, expected_ready);
+    $display("%s: request bit %0d, ready %b, register %0d, value %h", label, bit_before, captured[3],
+             captured[2:0], captured[33:4]);
+
+    read_idle();
+    last_asked = number;
+    asked_before_release = (rst_n === 1'b0);
+  endtask
+
+  task automatic core_reset_assert();
+    assert_reset();
+    model_reset();
+    asked_before_release = 1'b1;
+  endtask
+
+  task automatic run_config_read_core_reset();
+    logic [31:0] words [];
+    logic unused;
+    realtime released;
+    int release_edges;
+    string label;
+    time_limit = $realtime + 1.0e6;
+    model_reset();
+    tap_reset();
+    tap_reset_requests = read_requests;
+    last_asked = 0;
+    asked_before_release = 1'b0;
+    read_select();
+    words = new[8];
+
+    // Capture on the first, second or third tck edge after rst_n rises, or ten cycles later
+    for (int round = 0; round < 8; round++) begin
+      release_edges = (round < 6) ? round / 2 + 1 : 0;
+
+      // Fill every register with a value that differs from its reset value
+      foreach (words[index]) words[index] = (32'h3C3C_C3C3 + 32'(index * 7 + round)) | 32'h1;
+      write_registers(0, words, 8);
+      read_all($sformatf("round %0d, registers before the reset", round));
+
+      // Note the request for register 0 that ends the read-back
+      last_asked = 0;
+      asked_before_release = 1'b0;
+
+      // Choose the request bit that the request just before rst_n leaves, both values at each release timing
+      if (request_bit() == 1'((round + round / 2) % 2)) begin
+        core_reset_scan($sformatf("round %0d, extra request", round), 4, ANSWER_SEEN);
+      end
+      core_reset_scan($sformatf("round %0d, capture before the reset", round), 5, ANSWER_SEEN);
+      #(0.5 * clk_period);
+      core_reset_assert();
+      $display("round %0d: rst_n low %0.1f ns after the request edge, request bit %0d after %0d requests", round,
+               $realtime - request_time, request_bit(), read_requests - tap_reset_requests);
+
+      // Capture in reset, no earlier than the third tck edge after rst_n falls
+      core_reset_scan($sformatf("round %0d, capture in reset after a request made before it", round), 6,
+                      ANSWER_NOT_SEEN);
+      core_reset_scan($sformatf("round %0d, capture in reset after a request made in it", round), 3,
+                      ANSWER_NOT_SEEN);
+
+      // Release, then capture
+      // A capture on the first or second tck edge after rst_n rises must still read ready 0 with the bit at 1,
+      // because the acknowledge reaches the TAP two tck edges after the core sets it.
+      label = $sformatf("round %0d, first capture after the release", round);
+      if (release_edges > 0) begin
+        fork
+          begin
+            repeat (3 - release_edges) @(posedge tck);
+            release_reset_after(1);
+            released = $realtime;
+          end
+          core_reset_scan(label, 7, (release_edges <= 2) ? ANSWER_NOT_SEEN : ANSWER_MAY_BE_SEEN);
+        join
+      end
+      else begin
+        release_reset_after(2);
+        released = $realtime;
+        repeat (10) tap_step(1'b0, 1'b0, unused);
+        core_reset_scan(label, 7, ANSWER_SEEN);
+      end
+      $display("round %0d: first capture %0.1f ns after rst_n rose", round, capture_time - released);
+      core_reset_scan($sformatf("round %0d, request after the release", round), 1, ANSWER_SEEN);
+
+      // Reset with no request pending, and capture in reset
+      // The registers are written again first, so that the snapshot taken before rst_n holds a value that rst_n
+      // must clear.
+      foreach (words[index]) words[index] = ~words[index] | 32'h1;
+      write_registers(0, words, 8);
+      core_reset_scan($sformatf("round %0d, request before an idle reset", round), 2, ANSWER_SEEN);
+      repeat (3) tap_step(1'b0, 1'b0, unused);
+      core_reset_assert();
+      core_reset_scan($sformatf("round %0d, capture in reset with no request pending", round), 4, ANSWER_NOT_SEEN);
+      release_reset_after(4);
+      repeat (10) tap_step(1'b0, 1'b0, unused);
+      core_reset_scan($sformatf("round %0d, capture after an idle reset", round), 6, ANSWER_SEEN);
+
+      // Reset with no request pending and no capture until after the release
+      write_registers(0, words, 8);
+      core_reset_scan($sformatf("round %0d, request before a quiet reset", round), 3, ANSWER_SEEN);
+      repeat (3) tap_step(1'b0, 1'b0, unused);
+      core_reset_assert();
+      repeat (6) tap_step(1'b0, 1'b0, unused);
+      release_reset_after(4);
+      repeat (10) tap_step(1'b0, 1'b0, unused);
+      core_reset_scan($sformatf("round %0d, capture after a quiet reset", round), 1, ANSWER_SEEN);
+      repeat (3) tap_step(1'b0, 1'b0, unused);
+      $display("round %0d: requests around rst_n checked", round);
+    end
+    $display("%0d captures checked, %0d with ready", read_captures, ready_captures);
+  endtask
+
+  // trst_n alone, and the Test-Logic-Reset state alone, around a request
+  // Before each reset that follows an answer, the register that was read is written again. A snapshot taken again
+  // of that register would then show the new value, which no capture may return with the old request.
+  task automatic tap_reset_pulse();
+    trst_n = 1'b0;
+    repeat (2) @(negedge tck);
+    #(tck_period / 4.0);
+    trst_n = 1'b1;
+    tms = 1'b0;
+    @(posedge tck);
+  endtask
+
+  task automatic check_first_after_tap_reset(input string label, input int last_number);
+    logic [33:0] captured;
+    logic [31:0] value;
+    logic unused;
+    tap_shift_dr('0, 32, value);
+    if (value !== IDCODE_VALUE) fail($sformatf("%s: IDCODE reads %h", label, value));
+    read_select();
+    read_scan(3'd2, 1'b0, 1'b0, captured);
+    check_read({label, ", first capture"}, captured, -1, 1);
+    if (captured[2:0] != 3'd0 && captured[2:0] != 3'(last_number)) begin
+      fail($sformatf("%s: first capture holds register %0d", label, captured[2:0]));
+    end
+    $display("%s: first capture ready %b, register %0d", label, captured[3], captured[2:0]);
+    read_idle();
+    repeat (3) tap_step(1'b0, 1'b0, unused);
+    read_scan(3'd0, 1'b0, 1'b0, captured);
+    check_read({label, ", request after the reset"}, captured, 2, 1);
+    read_idle();
+  endtask
+
+  task automatic run_config_read_tap_reset();
+    logic [33:0] captured;
+    logic [31:0] words [];
+    logic unused;
+    time_limit = $realtime + 2.0e6;
+    model_reset();
+    tap_reset();
+    read_select();
+    words = new[8];
+    foreach (words[index]) words[index] = 32'h0F0F_7531 + 32'(index) * 32'h0101_0101;
+    write_registers(0, words, 8);
+
+    for (int round = 0; round < 4; round++) begin
+      read_all($sformatf("round %0d, registers before the TAP resets", round));
+
+      // trst_n just after a request edge, before the answer returns
+      read_scan(3'(round + 4), 1'b0, 1'b0, captured);
+      read_idle();
+      #(0.5 * clk_period);
+      $display("round %0d: trst_n low %0.1f ns after the request edge for register %0d", round,
+               $realtime - request_time, round + 4);
+      tap_reset_pulse();
+      check_first_after_tap_reset($sformatf("round %0d, trst_n in a request", round), round + 4);
+
+      // trst_n after an answer and a new write of the register read
+      // Odd rounds ask twice, so that each case meets both request parities since the last TAP reset.
+      for (int request = 0; request <= round % 2; request++) begin
+        read_scan(3'(round + 1), 1'b0, 1'b0, captured);
+        read_idle();
+      end
+      repeat (3) tap_step(1'b0, 1'b0, unused);
+      words[0] = ~register_values[round + 1];
+      write_registers(round + 1, words, 1);
+      tap_reset_pulse();
+      check_first_after_tap_reset($sformatf("round %0d, trst_n after an answer", round), round + 1);
+
+      // Test-Logic-Reset by tms alone, straight from Update-DR
+      read_scan(3'(7 - round), 1'b0, 1'b0, captured);
+      repeat (5) tap_step(1'b1, 1'b0, unused);
+      read_in_update = 1'b0;
+      tap_step(1'b0, 1'b0, unused);
+      check_first_after_tap_reset($sformatf("round %0d, Test-Logic-Reset in a request", round), 7 - round);
+
+      // Test-Logic-Reset after an answer and a new write of the register read
+      for (int request = 0; request <= round % 2; request++) begin
+        read_scan(3'(6 - round), 1'b0, 1'b0, captured);
+        read_idle();
+      end
+      repeat (3) tap_step(1'b0, 1'b0, unused);
+      words[0] = ~register_values[6 - round];
+      write_registers(6 - round, words, 1);
+      repeat (5) tap_step(1'b1, 1'b0, unused);
+      tap_step(1'b0, 1'b0, unused);
+      check_first_after_tap_reset($sformatf("round %0d, Test-Logic-Reset after an answer", round), 6 - round);
+    end
+
+    // The core keeps its registers through both TAP resets
+    read_all("registers after the TAP resets");
+    $display("%0d captures checked, %0d with ready", read_captures, ready_captures);
+  endtask
+
+  // Reset both domains as at power-on
+  task automatic read_chip_reset();
+    trst_n = 1'b0;
+    rst_n = 1'b0;
+    repeat (10) @(posedge clk);
+    #(clk_period / 4.0);
+    rst_n = 1'b1;
+    trst_n = 1'b1;
+    send_idle(10);
+  endtask
+
+  // Run the four read-back sequences one after the other, each from a reset of both domains. The sign-off command
+  // takes at most twelve runs, which release 1.0 fills, so the sequences run inside the TAP's run. The white-box
+  // build leaves them out: on the RTL as the mutant run reads it, its gate monitor found the root gates still open
+  // 24 cycles after the read-back windows, which the plain RTL run does not show.
+  task automatic run_config_read_all();
+    read_chip_reset();
+    run_config_read();
+    read_chip_reset();
+    run_config_read_traffic();
+    read_chip_reset();
+    run_config_read_core_reset();
+    read_chip_reset();
+    run_config_read_tap_reset();
+  endtask
+
+  task automatic run_config_read_test();
+    case (test_name)
+      "config_read": run_config_read();
+      "config_read_traffic": run_config_read_traffic();
+      "config_read_core_reset": run_config_read_core_reset();
+      "config_read_tap_reset": run_config_read_tap_reset();
+      default: begin
+        fail({"unknown read-back run ", test_name});
+      end
+    endcase
+  endtask
+
   // Run selection
   initial begin : main
     wait (settings_ready);
@@ -1532,6 +2311,9 @@
 
     if (test_name == "jtag_mbist") begin
       run_jtag_mbist();
+`ifndef WHITE_BOX
+      run_config_read_all();
+`endif
     end
     else if (test_name == "test_mode") begin
       run_test_mode();
@@ -1539,6 +2321,9 @@
       check_scan_clocks();
 `endif
     end
+    else if (test_name.len() > 10 && test_name.substr(0, 10) == "config_read") begin
+      run_config_read_test();
+    end
 `ifdef WHITE_BOX
     else if (test_name == "mbist_faults") begin
       run_mbist_faults();
