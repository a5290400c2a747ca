--- a/design.json
+++ b/design.json
@@ -61,10 +61,10 @@
       "+test=full_load",
       "+test=idle",
       "+test=quarter_rate",
-      "+test=jumps",
+      "+test=jumps,calibration",
       "+test=noise",
       "+test=frames",
-      "+test=resets",
+      "+test=resets,calibration_resets",
       "+test=bist",
       "+test=registers",
       "+test=random +seed=1",
--- a/tb/newburgh_tb.sv
+++ b/tb/newburgh_tb.sv
@@ -18,6 +18,10 @@
   localparam int ADDRESS_LOST = 7'h0B;
   localparam int ADDRESS_BIST = 7'h0C;
   localparam int ADDRESS_BIST_FAIL = 7'h0D;
+  localparam int ADDRESS_OPTIONS = 7'h0E;
+  localparam int ADDRESS_REVISION = 7'h0F;
+
+  localparam int REVISION = 16'h0102;
 
   localparam int STATUS_COMMIT = 1;
   localparam int STATUS_ACCEPTED = 2;
@@ -73,6 +77,7 @@
 
   // run options
   string test_name;
+  string test_list [$];
   int seed;
   real period;
   real in_period;
@@ -1835,7 +1840,9 @@
     check_register(ADDRESS_LOST, 0, "LOST");
     check_register(ADDRESS_BIST, 0, "BIST");
     check_register(ADDRESS_BIST_FAIL, 0, "BIST_FAIL");
-    check_register(7'h0E, 0, "unused");
+    check_register(ADDRESS_OPTIONS, 0, "OPTIONS");
+    check_register(ADDRESS_REVISION, REVISION, "REVISION");
+    check_register(7'h10, 0, "unused");
     check_register(7'h40, 0, "unused");
     check_register(7'h7F, 0, "unused");
     note("reset values");
@@ -1846,6 +1853,10 @@
         spi_write(address, patterns[i]);
         check_register(address, patterns[i] & masks[address - ADDRESS_READS], "setting");
       end
+    foreach (patterns[i]) begin
+      spi_write(ADDRESS_OPTIONS, patterns[i]);
+      check_register(ADDRESS_OPTIONS, patterns[i] & OPTIONS_JUMP_OFF, "OPTIONS");
+    end
 
     // reserved and read-only bits
     spi_write(ADDRESS_CONTROL, 16'hFFFC);
@@ -1855,11 +1866,22 @@
     spi_write(ADDRESS_ID, 0);
     spi_write(ADDRESS_STATUS, 16'hFFFF);
     spi_write(ADDRESS_BIST_FAIL, 16'hFFFF);
-    spi_write(7'h0E, 16'hFFFF);
+    spi_write(7'h10, 16'hFFFF);
     check_register(ADDRESS_ID, 16'h4E52, "ID after a write");
     check_register(ADDRESS_STATUS, 0, "STATUS after a write");
     check_register(ADDRESS_BIST_FAIL, 0, "BIST_FAIL after a write");
-    check_register(7'h0E, 0, "unused after a write");
+    check_register(7'h10, 0, "unused after a write");
+
+    // REVISION and OPTIONS written over each other
+    spi_write(ADDRESS_REVISION, 16'hFFFF);
+    check_register(ADDRESS_REVISION, REVISION, "REVISION after a write of 0xFFFF");
+    check_register(ADDRESS_OPTIONS, 1, "OPTIONS after a write to REVISION");
+    spi_write(ADDRESS_OPTIONS, 0);
+    spi_write(ADDRESS_REVISION, 16'h0001);
+    check_register(ADDRESS_REVISION, REVISION, "REVISION after a write of 0x0001");
+    check_register(ADDRESS_OPTIONS, 0, "OPTIONS after a write to REVISION");
+    spi_write(ADDRESS_REVISION, 0);
+    check_register(ADDRESS_REVISION, REVISION, "REVISION after a write of 0");
     note("read and write of every register");
 
     // short and long SPI frames
@@ -2237,6 +2259,318 @@
     check_counters();
   endtask
 
+  // ramps with a step on every twentieth read, shifted by three reads from pixel to pixel
+  function automatic void fill_calibration(int pixels, int reads, int saturating);
+    for (int p = 0; p < pixels; p++) begin
+      fill_line(p, 2000 + 150 * p, 40 + 3 * p);
+      if (p >= pixels - saturating)
+        fill_line(p, 14000 + 3500 * (p - pixels + saturating), 500);
+      for (int r = 0; r < reads; r++) begin
+        ramp_data[p][r] = clip(ramp_data[p][r] + int'($urandom_range(6)) - 3);
+        if ((r + 3 * p) % 20 == 19)
+          add_step(p, r, 1500);
+      end
+    end
+  endfunction
+
+  // check that every record of the last ramp holds one segment and no jump
+  task automatic check_one_segment(int pixels, int reads, output int saturated);
+    logic [47:0] record;
+    saturated = 0;
+    for (int p = 0; p < pixels; p++) begin
+      record = model_record[p];
+      if (record_jumps(record) != 0)
+        fail($sformatf("model: pixel %0d flags a jump under JUMP_OFF, record %s", p, decode(record)));
+      if (record[1])
+        saturated++;
+      else if (record_den(record) != table_d(reads))
+        fail($sformatf("model: pixel %0d has more than one segment under JUMP_OFF, record %s", p,
+                       decode(record)));
+    end
+  endtask
+
+  // JUMP_OFF for calibration ramps, and when a change of it takes effect
+  task automatic test_calibration();
+    int pixels = 16;
+    int reads = 40;
+    int first_flags;
+    int first_group;
+    int saturated;
+    int flagged;
+
+    // the same ramps with the jump test on, then off, then off with saturation and both thresholds
+    for (int pass = 0; pass < 3; pass++) begin
+      spi_write(ADDRESS_OPTIONS, (pass > 0) ? 1 : 0);
+      if (pass < 2)
+        configure(reads, pixels, 16'hFFFF, 100, 0, 0);
+      else
+        configure(reads, pixels, 30000, 100, 1024, 4096);
+      first_flags = jump_flags;
+      first_group = current_group + 1;
+      fill_calibration(pixels, reads, (pass == 2) ? 6 : 0);
+      send_ramp(pixels, reads, RATE_FULL, 1);
+      send_ramp(pixels, reads, RATE_FULL);
+      drain();
+      flagged = group_jumps[first_group] + group_jumps[first_group + 1];
+      note($sformatf("pass %0d, JUMP_OFF %0d: %0d jumps in the records, %0d flagged by the model", pass,
+                     working.options, flagged, jump_flags - first_flags));
+      if (flagged != jump_flags - first_flags)
+        fail("record jump counts differ from the jumps flagged by the model");
+      if (pass == 0 && flagged < 2 * pixels)
+        fail("model: the calibration ramps flag too few jumps with JUMP_OFF = 0");
+      if (pass > 0) begin
+        check_one_segment(pixels, reads, saturated);
+        if (saturated != ((pass == 2) ? 6 : 0))
+          fail($sformatf("model: %0d pixels saturated in pass %0d", saturated, pass));
+      end
+    end
+    if (record_jumps(model_record[pixels - 1]) != 0 || model_record[pixels - 1][0] != 1)
+      fail("model: the last pixel should saturate on read 0");
+    note("one segment for every pixel under JUMP_OFF, with and without saturation");
+    check_counters();
+
+    // JUMP_OFF committed between two ramps without a gap, set and then cleared
+    for (int setting = 1; setting >= 0; setting--) begin
+      spi_write(ADDRESS_OPTIONS, !setting);
+      configure(4, 64, 16'hFFFF, 100, 0, 0);
+      fill_plain(64);
+      for (int p = 60; p < 64; p++) begin
+        fill_line(p, 3000 + 50 * p, 100);
+        add_step(p, 3, 600);
+      end
+      first_group = current_group + 1;
+      fork
+        begin
+          send_ramp(64, 4, RATE_FULL, 1);
+          send_ramp(64, 4, RATE_FULL);
+        end
+        begin
+          #(300.0);
+          spi_write(ADDRESS_OPTIONS, setting);
+          spi_write(ADDRESS_COMMIT, 1);
+        end
+      join
+      drain();
+      note($sformatf("JUMP_OFF committed as %0d between two ramps: %0d and %0d jumps", setting,
+                     group_jumps[first_group], group_jumps[first_group + 1]));
+      if (group_jumps[first_group] != (setting ? 4 : 0) || group_jumps[first_group + 1] != (setting ? 0 : 4))
+        fail("model: the last pixels should jump under JUMP_OFF = 0 only");
+    end
+
+    // OPTIONS written in mid-ramp, then committed in the next ramp
+    configure(6, 16, 16'hFFFF, 100, 0, 0);
+    fill_plain(16);
+    for (int p = 0; p < 16; p++)
+      add_step(p, 2 + p % 4, 1000);
+    first_group = current_group + 1;
+    fork
+      begin
+        send_ramp(16, 6, RATE_SLOW, 1);
+        send_ramp(16, 6, RATE_SLOW, 1);
+        send_ramp(16, 6, RATE_SLOW);
+      end
+      begin
+        #(1000.0);
+        spi_write(ADDRESS_OPTIONS, 1);
+        check_register(ADDRESS_OPTIONS, 1, "OPTIONS in mid-ramp");
+        check_status(STATUS_COMMIT | STATUS_ACCEPTED);
+        #(7000.0);
+        spi_write(ADDRESS_COMMIT, 1);
+        check_status(STATUS_COMMIT | STATUS_ACCEPTED);
+      end
+    join
+    drain();
+    check_status(STATUS_COMMIT);
+    note($sformatf("OPTIONS written in ramp 1 and committed in ramp 2: %0d, %0d and %0d jumps",
+                   group_jumps[first_group], group_jumps[first_group + 1], group_jumps[first_group + 2]));
+    if (group_jumps[first_group] != 16 || group_jumps[first_group + 1] != 16 || group_jumps[first_group + 2] != 0)
+      fail("model: JUMP_OFF should act from the ramp after the commit only");
+
+    // a second commit that clears JUMP_OFF while the first waits, with READS in the first
+    first_group = current_group + 1;
+    fork
+      begin
+        send_ramp(16, 6, RATE_SLOW, 1);
+        send_ramp(16, 4, RATE_SLOW);
+      end
+      begin
+        #(1000.0);
+        spi_write(ADDRESS_READS, 4);
+        spi_write(ADDRESS_COMMIT, 1);
+        spi_write(ADDRESS_OPTIONS, 0);
+        spi_write(ADDRESS_COMMIT, 1);
+        check_register(ADDRESS_COMMIT, 1, "COMMIT while waiting");
+      end
+    join
+    drain();
+    note($sformatf("JUMP_OFF cleared by a second commit: %0d and %0d jumps", group_jumps[first_group],
+                   group_jumps[first_group + 1]));
+    if (group_jumps[first_group] != 0 || group_jumps[first_group + 1] != 8)
+      fail("model: the waiting commit should take JUMP_OFF = 0 with READS = 4");
+
+    // OPTIONS set after a commit and before its ramp start, with no second commit
+    first_group = current_group + 1;
+    fork
+      begin
+        send_ramp(16, 4, RATE_SLOW, 1);
+        send_ramp(16, 4, RATE_SLOW);
+      end
+      begin
+        #(1000.0);
+        spi_write(ADDRESS_COMMIT, 1);
+        spi_write(ADDRESS_OPTIONS, 1);
+      end
+    join
+    drain();
+    note($sformatf("OPTIONS set after the commit: %0d and %0d jumps", group_jumps[first_group],
+                   group_jumps[first_group + 1]));
+    if (group_jumps[first_group] != 8 || group_jumps[first_group + 1] != 0)
+      fail("model: OPTIONS written after the commit should join it");
+    check_counters();
+
+    // rst_n clears OPTIONS and the working set
+    chip_reset(100.0);
+    check_register(ADDRESS_OPTIONS, 0, "OPTIONS after rst_n");
+    check_register(ADDRESS_REVISION, REVISION, "REVISION after rst_n");
+    note("OPTIONS back to 0 after rst_n");
+    reset_set_ramp();
+    check_counters();
+  endtask
+
+  // One ramp of 4096 pixels with the working set of rst_n, and no commit. A step of 3000 DN in every
+  // eighth pixel is flagged under RN = 0xFFFF, so the ramp shows that JUMP_OFF starts at 0.
+  task automatic reset_set_ramp();
+    int first_group = current_group + 1;
+    int value;
+    for (int r = 0; r < max_reads; r++) begin
+      for (int p = 0; p < PIXEL_LIMIT; p++) begin
+        value = 1000 + 10 * (p % 97) + (20 + p % 13) * r;
+        if (p % 8 == 0 && r >= 2 + p % 24)
+          value += 3000;
+        send_sample(value, p == 0, p == 0 && r == 0);
+      end
+      if (r % 16 == 15)
+        note($sformatf("read %0d of the ramp with the reset working set sent", r));
+    end
+    idle_beat();
+    drain();
+    note($sformatf("ramp with the reset working set: %0d records, %0d jumps", group_received[first_group],
+                   group_jumps[first_group]));
+    if (group_received[first_group] != PIXEL_LIMIT || group_jumps[first_group] != PIXEL_LIMIT / 8)
+      fail("model: the ramp with the reset working set should give 4096 records and 512 jumps");
+  endtask
+
+  // Cut a calibration ramp with a soft reset. With clear_jump_off set, OPTIONS is cleared and
+  // committed after the ramp start, to leave the commit waiting when the reset comes.
+  task automatic cut_calibration(int pixels, int reads, int bits, bit clear_jump_off);
+    release_flag = 0;
+    fork
+      begin
+        for (int r = 0; r < reads && !release_flag; r++)
+          send_frame(0, pixels, r, 1, r == 0);
+        send_filler_until_release(200.0);
+      end
+      begin
+        #(400.0);
+        if (clear_jump_off) begin
+          spi_write(ADDRESS_OPTIONS, 0);
+          spi_write(ADDRESS_COMMIT, 1);
+          check_register(ADDRESS_COMMIT, 1, "COMMIT after a commit in mid-ramp");
+        end
+        control_write(bits);
+        control_write(0);
+      end
+    join
+    drain();
+  endtask
+
+  // JUMP_OFF and a waiting commit across the soft resets
+  task automatic test_calibration_resets();
+    int pixels = 16;
+    int reads = 40;
+    int first_group;
+    int first_flags;
+    int bits;
+    int address;
+    string what;
+
+    // calibration ramp cut by a soft reset, then a ramp with no new commit
+    for (int step = 0; step < 3; step++) begin
+      bits = (step == 0) ? 2 : (step == 1) ? 1 : 3;
+      what = (bits == 2) ? "PIPELINE_RESET" : (bits == 1) ? "INPUT_RESET" : "both soft resets";
+      spi_write(ADDRESS_OPTIONS, 1);
+      configure(reads, pixels, 16'hFFFF, 100, 0, 0);
+      fill_calibration(pixels, reads, 0);
+      cut_calibration(pixels, reads, bits, 0);
+      check_status();
+      check_register(ADDRESS_OPTIONS, 1, $sformatf("OPTIONS after %s", what));
+      check_register(ADDRESS_COMMIT, 0, $sformatf("COMMIT after %s", what));
+
+      first_group = current_group + 1;
+      first_flags = jump_flags;
+      send_ramp(pixels, reads, RATE_FULL);
+      drain();
+      note($sformatf("calibration ramp cut by %s, next ramp without a commit: %0d records, %0d jumps", what,
+                     group_received[first_group], group_jumps[first_group]));
+      if (group_received[first_group] != pixels)
+        fail($sformatf("%0d of %0d records from the ramp after %s", group_received[first_group], pixels, what));
+      if (group_jumps[first_group] != 0 || jump_flags != first_flags)
+        fail($sformatf("jumps flagged after %s, so JUMP_OFF was lost", what));
+      check_register(ADDRESS_OPTIONS, 1, $sformatf("OPTIONS after the ramp that followed %s", what));
+      check_register(ADDRESS_COMMIT, 0, $sformatf("COMMIT after the ramp that followed %s", what));
+    end
+    check_counters();
+
+    // commit waiting over a soft reset, taken by the next ramp start
+    for (int step = 0; step < 2; step++) begin
+      bits = step ? 1 : 2;
+      what = step ? "INPUT_RESET" : "PIPELINE_RESET";
+      if (step > 0) begin
+        spi_write(ADDRESS_OPTIONS, 1);
+        spi_write(ADDRESS_COMMIT, 1);
+        send_ramp(pixels, reads, RATE_FULL);
+        drain();
+      end
+      cut_calibration(pixels, reads, bits, 1);
+      check_status();
+      check_register(ADDRESS_COMMIT, 1, $sformatf("COMMIT after %s", what));
+      check_register(ADDRESS_OPTIONS, 0, $sformatf("OPTIONS after %s", what));
+
+      first_group = current_group + 1;
+      first_flags = jump_flags;
+      send_ramp(pixels, reads, RATE_FULL);
+      drain();
+      note($sformatf("commit waiting over %s, taken by the next ramp: %0d records, %0d jumps", what,
+                     group_received[first_group], group_jumps[first_group]));
+      if (group_received[first_group] != pixels)
+        fail($sformatf("%0d of %0d records from the ramp after %s", group_received[first_group], pixels, what));
+      if (group_jumps[first_group] < pixels || group_jumps[first_group] != jump_flags - first_flags)
+        fail($sformatf("too few jumps after %s, so the waiting commit was lost", what));
+      check_register(ADDRESS_COMMIT, 0, $sformatf("COMMIT after the ramp that took it over %s", what));
+      check_register(ADDRESS_OPTIONS, 0, $sformatf("OPTIONS after the ramp that took it over %s", what));
+    end
+    check_counters();
+
+    // read OPTIONS and REVISION in the first transfer after each reset ends
+    for (int i = 0; i < 2; i++) begin
+      address = i ? ADDRESS_REVISION : ADDRESS_OPTIONS;
+      what = i ? "REVISION" : "OPTIONS";
+      for (bits = 1; bits <= 3; bits++) begin
+        spi_write(ADDRESS_OPTIONS, 1);
+        control_write(bits);
+        control_write(0);
+        check_register(address, i ? REVISION : 1, $sformatf("%s right after CONTROL bits %0d cleared", what, bits));
+      end
+      spi_write(ADDRESS_OPTIONS, 1);
+      chip_reset(40.0);
+      check_register(address, i ? REVISION : 0, $sformatf("%s right after rst_n", what));
+      note($sformatf("%s read in the first transfer after each reset", what));
+    end
+    check_register(ADDRESS_OPTIONS, 0, "OPTIONS after rst_n");
+    check_register(ADDRESS_COMMIT, 0, "COMMIT after rst_n");
+    check_status();
+  endtask
+
   // run
   initial begin
     clk = 0;
@@ -2308,7 +2642,11 @@
     spi_half = 25.0;
     window = 400.0;
     collision_window = 7.0 * period;
-    watchdog_ns = (test_name == "counters") ? 4000000.0 : 2000000.0;
+    watchdog_ns = 2000000.0;
+    if (test_name == "counters")
+      watchdog_ns = 4000000.0;
+    if (test_name == "calibration" || test_name == "jumps,calibration")
+      watchdog_ns = 8000000.0;
     note($sformatf("seed %0d, clk period %0.2f ns, in_clk phase %0.3f ns", seed, period, in_phase));
 
     fork
@@ -2327,20 +2665,37 @@
     model_chip_reset();
     note($sformatf("out of reset, MAX_READS %0d", max_reads));
 
-    case (test_name)
-      "full_load": test_full_load();
-      "idle": test_idle();
-      "quarter_rate": test_quarter_rate();
-      "jumps": test_jumps();
-      "noise": test_noise();
-      "frames": test_frames();
-      "resets": test_resets();
-      "bist": test_bist();
-      "registers": test_registers();
-      "random": test_random();
-      "counters": test_counters();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Split +test at commas and run the tests in turn. The bench is limited to twelve runs, so a short
+    // test can share a run with another.
+    for (int i = 0, start = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        test_list.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+
+    foreach (test_list[i]) begin
+      test_name = test_list[i];
+      if (i > 0) begin
+        drain();
+        note("start");
+      end
+      case (test_name)
+        "full_load": test_full_load();
+        "idle": test_idle();
+        "quarter_rate": test_quarter_rate();
+        "jumps": test_jumps();
+        "noise": test_noise();
+        "frames": test_frames();
+        "resets": test_resets();
+        "bist": test_bist();
+        "registers": test_registers();
+        "random": test_random();
+        "counters": test_counters();
+        "calibration": test_calibration();
+        "calibration_resets": test_calibration_resets();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
 
     drain();
     check_all_or_none();
--- a/tb/rfp_model_pkg.sv
+++ b/tb/rfp_model_pkg.sv
@@ -4,6 +4,7 @@
 
   localparam int PIXEL_LIMIT = 4096;
   localparam longint SEG_SQ_LIMIT = (64'd1 << 36) - 1;
+  localparam int OPTIONS_JUMP_OFF = 1;
 
   typedef struct {
     int reads;
@@ -12,6 +13,7 @@
     int rn;
     int sn;
     int vg;
+    int options;
   } settings_t;
 
   typedef struct {
@@ -91,6 +93,7 @@
     s.rn = 16'hFFFF;
     s.sn = 0;
     s.vg = 0;
+    s.options = 0;
     return s;
   endfunction
 
@@ -145,6 +148,7 @@
       8: written.vg = value & 16'hFFFF;
       10: frame_errors = 0;
       11: lost = 0;
+      14: written.options = value & OPTIONS_JUMP_OFF;
       default: ;
     endcase
   endfunction
@@ -157,6 +161,7 @@
       6: return written.rn;
       7: return written.sn;
       8: return written.vg;
+      14: return written.options;
       default: return 0;
     endcase
   endfunction
@@ -189,6 +194,8 @@
       t2 = (128'(working.vg) * 128'(table_c(int'(n))) * spread) >> 16;
     end
 
+    if (working.options & OPTIONS_JUMP_OFF)
+      return 0;
     return (big_e > t1) && (128'(big_e) > t2);
   endfunction
 
