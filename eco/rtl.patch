--- a/rtl/lane/ebe_lane.sv
+++ b/rtl/lane/ebe_lane.sv
@@ -73,6 +73,7 @@
   logic [1535:0] bias_table;
   logic [9:0]    min_space;
   logic [9:0]    min_width;
+  logic [9:0]    min_space_solder;
 
   // Register the reset
   always_ff @(posedge clk) begin
@@ -217,6 +218,7 @@
     .in_ready(sorted_ready),
     .min_space(min_space),
     .min_width(min_width),
+    .min_space_solder(min_space_solder),
     .span_valid(span_valid),
     .span_data(span_data),
     .span_ready(span_ready),
@@ -237,6 +239,7 @@
     .bias_table(bias_table),
     .min_space(min_space),
     .min_width(min_width),
+    .min_space_solder(min_space_solder),
     .aet_drop(aet_drop),
     .bin_drop(bin_drop),
     .extra_pass(extra_pass),
--- a/rtl/lane/lane_config.sv
+++ b/rtl/lane/lane_config.sv
@@ -12,6 +12,7 @@
   output logic [1535:0] bias_table,
   output logic [9:0]    min_space,
   output logic [9:0]    min_width,
+  output logic [9:0]    min_space_solder,
   input  logic          aet_drop,
   input  logic          bin_drop,
   input  logic          extra_pass,
@@ -21,6 +22,7 @@
 
   localparam logic [9:0] ADDRESS_MIN_SPACE = 10'h100;
   localparam logic [9:0] ADDRESS_MIN_WIDTH = 10'h101;
+  localparam logic [9:0] ADDRESS_MIN_SPACE_SOLDER = 10'h103;
   localparam logic [9:0] ADDRESS_STATUS = 10'h110;
   localparam logic [9:0] ADDRESS_AET_DROPS = 10'h111;
   localparam logic [9:0] ADDRESS_BIN_DROPS = 10'h112;
@@ -59,7 +61,8 @@
   assign read = cfg_req & ~cfg_write;
   assign table_hit = (cfg_addr[9:8] == 2'd0) & (cfg_addr[3:0] < 4'd12);
   assign table_write = write & table_hit;
-  assign rule_write = write & ((cfg_addr == ADDRESS_MIN_SPACE) | (cfg_addr == ADDRESS_MIN_WIDTH));
+  assign rule_write = write & ((cfg_addr == ADDRESS_MIN_SPACE) | (cfg_addr == ADDRESS_MIN_WIDTH)
+                               | (cfg_addr == ADDRESS_MIN_SPACE_SOLDER));
   assign status_write = write & (cfg_addr == ADDRESS_STATUS);
   assign aet_drops_write = write & (cfg_addr == ADDRESS_AET_DROPS);
   assign bin_drops_write = write & (cfg_addr == ADDRESS_BIN_DROPS);
@@ -90,6 +93,8 @@
   end
 
   // Rule registers
+  // The gate opens for three words, so each register loads on its full
+  // address. Bit 0 alone would send a write of 0x103 to MIN_WIDTH.
   clock_gate u_rule_gate (
     .clk(clk),
     .enable(rule_write | rst),
@@ -101,12 +106,18 @@
     if (rst) begin
       min_space <= '0;
       min_width <= '0;
-    end
-    else if (cfg_addr[0]) begin
-      min_width <= cfg_wdata[9:0];
+      min_space_solder <= '0;
     end
     else begin
-      min_space <= cfg_wdata[9:0];
+      if (cfg_addr == ADDRESS_MIN_SPACE) begin
+        min_space <= cfg_wdata[9:0];
+      end
+      if (cfg_addr == ADDRESS_MIN_WIDTH) begin
+        min_width <= cfg_wdata[9:0];
+      end
+      if (cfg_addr == ADDRESS_MIN_SPACE_SOLDER) begin
+        min_space_solder <= cfg_wdata[9:0];
+      end
     end
   end
 
@@ -194,6 +205,7 @@
       case (cfg_addr)
         ADDRESS_MIN_SPACE: read_value = {22'd0, min_space};
         ADDRESS_MIN_WIDTH: read_value = {22'd0, min_width};
+        ADDRESS_MIN_SPACE_SOLDER: read_value = {22'd0, min_space_solder};
         ADDRESS_STATUS: read_value = {30'd0, bin_overflow, aet_overflow};
         ADDRESS_AET_DROPS: read_value = {16'd0, aet_drops};
         ADDRESS_BIN_DROPS: read_value = {16'd0, bin_drops};
--- a/rtl/lane/span_merger.sv
+++ b/rtl/lane/span_merger.sv
@@ -7,6 +7,7 @@
   output logic        in_ready,
   input  logic [9:0]  min_space,
   input  logic [9:0]  min_width,
+  input  logic [9:0]  min_space_solder,
   output logic        span_valid,
   output logic [47:0] span_data,
   input  logic        span_ready,
@@ -44,6 +45,7 @@
   logic        held;
   logic [17:0] held_end;
   logic [18:0] space_limit;
+  logic [18:0] solder_limit;
   logic        width_ok;
   logic        newest_width_ok;
   logic        earlier_width_ok;
@@ -51,6 +53,8 @@
   // Loop decisions
   logic        opening;
   logic        closing;
+  logic        below_space;
+  logic        below_solder;
   logic        gap_closed;
   logic        opening_emit;
   logic        marker_emit;
@@ -94,8 +98,12 @@
   assign current_class = reopened ? earlier_class : newest_class;
   assign current_width_limit = reopened ? earlier_width_limit : newest_width_limit;
 
-  // Gap compare against the held span end, the only compare in the loop
-  assign gap_closed = held & ({1'b0, x} < space_limit);
+  // Gap compares against the held span end, one for each class
+  // The class bit selects a compare result rather than a limit, so it drives
+  // one gate in the loop and has most of the cycle to arrive.
+  assign below_space = ({1'b0, x} < space_limit);
+  assign below_solder = ({1'b0, x} < solder_limit);
+  assign gap_closed = held & (crossing_class[0] ? below_solder : below_space);
 
   // Width checks against both candidate starts, selected after the compare
   assign newest_width_ok = ({1'b0, x} >= newest_width_limit);
@@ -185,6 +193,7 @@
       held <= 1'b0;
       held_end <= 18'd0;
       space_limit <= 19'd0;
+      solder_limit <= 19'd0;
       width_ok <= 1'b0;
     end
     else if (take_marker | opening) begin
@@ -194,6 +203,7 @@
       held <= 1'b1;
       held_end <= x;
       space_limit <= {1'b0, x} + {9'd0, min_space};
+      solder_limit <= {1'b0, x} + {9'd0, min_space_solder};
       width_ok <= reopened ? earlier_width_ok : newest_width_ok;
     end
   end
