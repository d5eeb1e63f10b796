diff --git a/rtl/output_timer.sv b/rtl/output_timer.sv
index 19e1a1c..0f5aa19 100644
--- a/rtl/output_timer.sv
+++ b/rtl/output_timer.sv
@@ -18,6 +18,7 @@ module output_timer (
   output logic [9:0]  cycles_to_start,
   output logic [4:0]  reference_lane,
   output logic        reference_present,
+  output logic [23:0] lane_aligned,
 
   // Slot read schedule, to the map ports
   output logic        slot_read,
@@ -62,7 +63,6 @@ module output_timer (
   // registered here and everything that follows them runs one cycle behind
   // the lanes. The decision position is one cycle later to match, which
   // leaves every frame start and idle decision where it was.
-  logic [23:0] lane_aligned;
   logic [23:0] lane_header_start;
   logic [4:0]  preferred_lane;
 
diff --git a/rtl/phenakite_core.sv b/rtl/phenakite_core.sv
index 22caf74..30363ac 100644
--- a/rtl/phenakite_core.sv
+++ b/rtl/phenakite_core.sv
@@ -129,6 +129,7 @@ module phenakite_core #(
   logic        tx_type;
 
   logic [23:0] aligned;
+  logic [23:0] lane_aligned;
   logic [23:0] header_start;
   logic [4:0]  ref_lane;
 
@@ -144,6 +145,7 @@ module phenakite_core #(
     .cycles_to_start   (cycles_to_start),
     .reference_lane    (reference_lane),
     .reference_present (reference_present),
+    .lane_aligned      (lane_aligned),
     .slot_read         (slot_read),
     .slot_number       (slot_number),
     .tx_load           (tx_load),
@@ -314,6 +316,8 @@ module phenakite_core #(
     .tx_slot            (tx_slot),
     .status_page        (status_page),
     .aligned            (aligned),
+    .lane_aligned       (lane_aligned),
+    .count_clear        (count_clear),
     .slip_count         (slip_count),
     .header_error_count (header_error_count),
     .packets_accepted   (packets_accepted),
diff --git a/rtl/status_unit.sv b/rtl/status_unit.sv
index 6a114bd..34df39a 100644
--- a/rtl/status_unit.sv
+++ b/rtl/status_unit.sv
@@ -14,6 +14,8 @@ module status_unit (
   // Page contents
   input  logic [1:0]      status_page,
   input  logic [23:0]     aligned,
+  input  logic [23:0]     lane_aligned,
+  input  logic            count_clear,
   input  logic [23:0][7:0] slip_count,
   input  logic [23:0][7:0] header_error_count,
   input  logic [7:0]      packets_accepted,
@@ -27,6 +29,29 @@ module status_unit (
   output logic            status_bit
 );
 
+  // ------------------------------------------------------------------
+  // Lost-alignment flags
+  // ------------------------------------------------------------------
+
+  // The output timer's registered copy of the aligned flags is one cycle
+  // old, so a loss shows in the cycle in which aligned falls, and a loss
+  // in the cycle of a clear wins over the clear.
+  logic [23:0] alignment_lost;
+  logic [23:0] lost_flag;
+  logic [23:0] lost_shown;
+
+  assign alignment_lost = lane_aligned & ~aligned;
+  assign lost_shown     = lost_flag | alignment_lost;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      lost_flag <= '0;
+    else if (count_clear)
+      lost_flag <= alignment_lost;
+    else
+      lost_flag <= lost_shown;
+  end
+
   // ------------------------------------------------------------------
   // Pages
   // ------------------------------------------------------------------
@@ -48,6 +73,8 @@ module status_unit (
     chip_page[95:88]  = packets_accepted;
     chip_page[87:80]  = packets_crc_error;
     chip_page[79:72]  = packets_rejected;
+    for (int lane = 0; lane < 24; lane++)
+      chip_page[71 - lane] = lost_shown[lane];
   end
 
   always_comb begin
