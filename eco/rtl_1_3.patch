--- a/rtl/rfp_registers.sv
+++ b/rtl/rfp_registers.sv
@@ -7,10 +7,8 @@
   input  logic        reset_n,
 
   input  logic        register_write,
-  // Reads have no side effect, so the read strobe is not needed here.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // A read of FRAME_ERRORS or LOST clears the counter; other reads have no side effect.
   input  logic        register_read,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [6:0]  register_address,
   input  logic [15:0] register_write_data,
   output logic [15:0] register_read_data,
@@ -77,6 +75,10 @@
     return register_write && register_address == address;
   endfunction
 
+  function automatic logic read_from(input logic [6:0] address);
+    return register_read && register_address == address;
+  endfunction
+
   // hold the soft resets
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -163,12 +165,13 @@
     .revision (revision)
   );
 
-  // count errors, clear on write
+  // Count errors and clear on read: the read takes the count in the cycle in which the SPI slave
+  // captures it, and an event in that cycle starts the next count at 1. Writes are ignored.
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       frame_errors <= '0;
-    end else if (write_to(ADDRESS_FRAME_ERRORS)) begin
-      frame_errors <= '0;
+    end else if (read_from(ADDRESS_FRAME_ERRORS)) begin
+      frame_errors <= {15'h0000, frame_error};
     end else if (frame_error && frame_errors != 16'hFFFF) begin
       frame_errors <= frame_errors + 1'b1;
     end
@@ -177,8 +180,8 @@
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       lost_samples <= '0;
-    end else if (write_to(ADDRESS_LOST)) begin
-      lost_samples <= '0;
+    end else if (read_from(ADDRESS_LOST)) begin
+      lost_samples <= {15'h0000, sample_lost};
     end else if (sample_lost && lost_samples != 16'hFFFF) begin
       lost_samples <= lost_samples + 1'b1;
     end
--- a/rtl/rfp_revision.sv
+++ b/rtl/rfp_revision.sv
@@ -1,7 +1,7 @@
 // Layout revision
 
 module rfp_revision #(
-  parameter logic [15:0] VALUE = 16'h0102
+  parameter logic [15:0] VALUE = 16'h0103
 ) (
   output logic [15:0] revision
 );
