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
+  logic        read_enable;
+  logic        read_clk;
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
+  assign read_enable = (state_q == TEST_LOGIC_RESET) || read_update;
+
+  clock_gate u_read_gate (
+    .clk        (tck),
+    .enable     (read_enable),
+    .test_enable(scan_en),
+    .gated_clk  (read_clk)
+  );
+
+  // The request is a toggle, which the core answers by copying it into its acknowledge.
+  always_ff @(posedge read_clk or negedge trst_n) begin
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
