diff -ruN a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -43,7 +43,7 @@
   localparam logic [3:0]  MBIST_CTRL   = 4'h8;
   localparam logic [3:0]  MBIST_STATUS = 4'h9;
   localparam logic [3:0]  CONFIG_READ  = 4'hA;
-  localparam logic [31:0] IDCODE_VALUE = 32'h20C2A001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h30C2A001;
 
   logic [3:0]  state_q;
   logic [3:0]  state_next;
diff -ruN a/tb/netlist/jtag_access.svh b/tb/netlist/jtag_access.svh
--- a/tb/netlist/jtag_access.svh
+++ b/tb/netlist/jtag_access.svh
@@ -48,6 +48,6 @@
   logic [31:0] value;
   tap_reset();
   tap_shift(1'b0, 32'h0, 32, value);
-  if (value !== 32'h20C2_A001) fail($sformatf("IDCODE reads %h, expected 20c2a001", value));
+  if (value !== 32'h30C2_A001) fail($sformatf("IDCODE reads %h, expected 30c2a001", value));
   else $display("jtag: IDCODE %h", value);
 endtask
diff -ruN a/tb/paut_tb.sv b/tb/paut_tb.sv
--- a/tb/paut_tb.sv
+++ b/tb/paut_tb.sv
@@ -57,7 +57,7 @@
   bit test_clocking = 1'b0;
 
   // Spec constants
-  localparam logic [31:0] IDCODE_VALUE = 32'h20C2A001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h30C2A001;
   localparam logic [3:0] IR_CAPTURE = 4'b0001;
   localparam logic [3:0] IR_IDCODE = 4'h1;
   localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
