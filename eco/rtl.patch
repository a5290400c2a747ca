--- a/design.json
+++ b/design.json
@@ -11,6 +11,7 @@
     "rtl/rfp_async_fifo.sv",
     "rtl/rfp_input_unit.sv",
     "rtl/rfp_spi_slave.sv",
+    "rtl/rfp_revision.sv",
     "rtl/rfp_registers.sv",
     "rtl/rfp_bist_controller.sv",
     "rtl/rfp_formatter.sv",
--- a/rtl/newburgh_core.sv
+++ b/rtl/newburgh_core.sv
@@ -48,6 +48,7 @@
   logic [15:0] setting_rn;
   logic [15:0] setting_sn;
   logic [15:0] setting_vg;
+  logic        setting_jump_off;
   logic        commit_waiting;
   logic        commit_taken;
   logic        input_reset;
@@ -97,6 +98,7 @@
   logic [15:0]             working_rn;
   logic [15:0]             working_sn;
   logic [15:0]             working_vg;
+  logic                    working_jump_off;
 
   // update and bands
   logic [STATE_BITS-1:0]   read_data_north;
@@ -232,6 +234,7 @@
     .setting_rn          (setting_rn),
     .setting_sn          (setting_sn),
     .setting_vg          (setting_vg),
+    .setting_jump_off    (setting_jump_off),
     .commit_waiting      (commit_waiting),
     .commit_taken        (commit_taken),
     .input_reset         (input_reset),
@@ -286,6 +289,7 @@
     .setting_rn         (setting_rn),
     .setting_sn         (setting_sn),
     .setting_vg         (setting_vg),
+    .setting_jump_off   (setting_jump_off),
     .commit_waiting     (commit_waiting),
     .commit_taken       (commit_taken),
     .frame_error        (frame_error),
@@ -304,7 +308,8 @@
     .working_reads      (working_reads),
     .working_rn         (working_rn),
     .working_sn         (working_sn),
-    .working_vg         (working_vg)
+    .working_vg         (working_vg),
+    .working_jump_off   (working_jump_off)
   );
 
   // update pipeline in the centre band
@@ -322,6 +327,7 @@
     .working_rn        (working_rn),
     .working_sn        (working_sn),
     .working_vg        (working_vg),
+    .working_jump_off  (working_jump_off),
     .read_data_north   (read_data_north),
     .read_data_south   (read_data_south),
     .write_valid_north (write_valid_north),
--- a/rtl/rfp_issue.sv
+++ b/rtl/rfp_issue.sv
@@ -19,6 +19,7 @@
   input  logic [15:0]             setting_rn,
   input  logic [15:0]             setting_sn,
   input  logic [15:0]             setting_vg,
+  input  logic                    setting_jump_off,
   input  logic                    commit_waiting,
   output logic                    commit_taken,
 
@@ -40,7 +41,8 @@
   output logic [6:0]              working_reads,
   output logic [15:0]             working_rn,
   output logic [15:0]             working_sn,
-  output logic [15:0]             working_vg
+  output logic [15:0]             working_vg,
+  output logic                    working_jump_off
 );
 
   localparam int ACTIVITY_CYCLES = 10;
@@ -210,6 +212,7 @@
       working_rn <= 16'hFFFF;
       working_sn <= 16'h0000;
       working_vg <= 16'h0000;
+      working_jump_off <= 1'b0;
     end else if (commit_now) begin
       working_reads <= setting_reads;
       working_pixels <= setting_pixels;
@@ -217,6 +220,7 @@
       working_rn <= setting_rn;
       working_sn <= setting_sn;
       working_vg <= setting_vg;
+      working_jump_off <= setting_jump_off;
     end
   end
 
--- a/rtl/rfp_registers.sv
+++ b/rtl/rfp_registers.sv
@@ -21,6 +21,7 @@
   output logic [15:0] setting_rn,
   output logic [15:0] setting_sn,
   output logic [15:0] setting_vg,
+  output logic        setting_jump_off,
   output logic        commit_waiting,
   input  logic        commit_taken,
 
@@ -51,6 +52,8 @@
   localparam logic [6:0] ADDRESS_LOST         = 7'h0B;
   localparam logic [6:0] ADDRESS_BIST         = 7'h0C;
   localparam logic [6:0] ADDRESS_BIST_FAIL    = 7'h0D;
+  localparam logic [6:0] ADDRESS_OPTIONS      = 7'h0E;
+  localparam logic [6:0] ADDRESS_REVISION     = 7'h0F;
 
   localparam logic [15:0] DESIGN_ID = 16'h4E52;
   localparam logic [6:0]  READS_MAXIMUM = 7'(MAX_READS);
@@ -65,6 +68,8 @@
   logic [15:0] rn_value;
   logic [15:0] sn_value;
   logic [15:0] vg_value;
+  logic        jump_off_value;
+  logic [15:0] revision;
   logic [15:0] frame_errors;
   logic [15:0] lost_samples;
 
@@ -111,6 +116,7 @@
       rn_value <= 16'hFFFF;
       sn_value <= 16'h0000;
       vg_value <= 16'h0000;
+      jump_off_value <= 1'b0;
     end else begin
       if (write_to(ADDRESS_READS)) reads_value <= register_write_data[6:0];
       if (write_to(ADDRESS_PIXELS)) pixels_value <= register_write_data[12:2];
@@ -118,6 +124,7 @@
       if (write_to(ADDRESS_RN)) rn_value <= register_write_data;
       if (write_to(ADDRESS_SN)) sn_value <= register_write_data;
       if (write_to(ADDRESS_VG)) vg_value <= register_write_data;
+      if (write_to(ADDRESS_OPTIONS)) jump_off_value <= register_write_data[0];
     end
   end
 
@@ -150,6 +157,11 @@
   assign setting_rn = rn_value;
   assign setting_sn = sn_value;
   assign setting_vg = vg_value;
+  assign setting_jump_off = jump_off_value;
+
+  rfp_revision u_revision (
+    .revision (revision)
+  );
 
   // count errors, clear on write
   always_ff @(posedge clk or negedge reset_n) begin
@@ -188,6 +200,8 @@
       ADDRESS_FRAME_ERRORS: register_read_data = frame_errors;
       ADDRESS_LOST:         register_read_data = lost_samples;
       ADDRESS_BIST_FAIL:    register_read_data = {4'h0, bist_fail};
+      ADDRESS_OPTIONS:      register_read_data = {15'h0000, jump_off_value};
+      ADDRESS_REVISION:     register_read_data = revision;
       default:              register_read_data = 16'h0000;
     endcase
   end
--- a/rtl/rfp_revision.sv
+++ b/rtl/rfp_revision.sv
@@ -0,0 +1,29 @@
+// Layout revision
+
+module rfp_revision #(
+  parameter logic [15:0] VALUE = 16'h0102
+) (
+  output logic [15:0] revision
+);
+
+  // Place a tie cell of the other value beside each bit's driver, so that a metal-only change can
+  // move the bit. Both cells are kept, since the second one drives nothing.
+  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
+    if (VALUE[bit_index]) begin : g_high
+      (* keep *) sg13g2_tiehi u_drive (
+        .L_HI (revision[bit_index])
+      );
+      (* keep *) sg13g2_tielo u_other (
+        .L_LO ()
+      );
+    end else begin : g_low
+      (* keep *) sg13g2_tielo u_drive (
+        .L_LO (revision[bit_index])
+      );
+      (* keep *) sg13g2_tiehi u_other (
+        .L_HI ()
+      );
+    end
+  end
+
+endmodule
--- a/rtl/rfp_update.sv
+++ b/rtl/rfp_update.sv
@@ -18,6 +18,7 @@
   input  logic [15:0]             working_rn,
   input  logic [15:0]             working_sn,
   input  logic [15:0]             working_vg,
+  input  logic                    working_jump_off,
 
   input  logic [STATE_BITS-1:0]   read_data_north,
   input  logic [STATE_BITS-1:0]   read_data_south,
@@ -79,6 +80,7 @@
   logic [15:0]                 rn3;
   logic [15:0]                 sn3;
   logic [15:0]                 vg3;
+  logic                        jump_off3;
 
   logic [DIFFERENCE_BITS-1:0]  difference_next;
   logic [DIFFERENCE_BITS-1:0]  offset_next;
@@ -263,6 +265,7 @@
       rn3 <= working_rn;
       sn3 <= working_sn;
       vg3 <= working_vg;
+      jump_off3 <= working_jump_off;
     end
   end
 
@@ -297,7 +300,7 @@
       saturated4 <= saturated3;
       saturated_first4 <= saturated_first3;
       count4 <= count3;
-      test4 <= test3;
+      test4 <= test3 && !jump_off3;
       pool4 <= pool3;
       denominator4 <= denominator3;
       fold_denominator4 <= denominator3 + stored_denominator3;
