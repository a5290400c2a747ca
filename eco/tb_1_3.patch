--- a/design.json
+++ b/design.json
@@ -67,10 +67,10 @@
       "+test=frames",
       "+test=resets,calibration_resets",
       "+test=bist",
-      "+test=registers",
+      "+test=registers,setting_at_commit",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=counters"
+      "+test=counters,clear_on_read"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/newburgh_tb.sv
+++ b/tb/newburgh_tb.sv
@@ -21,7 +21,7 @@
   localparam int ADDRESS_OPTIONS = 7'h0E;
   localparam int ADDRESS_REVISION = 7'h0F;
 
-  localparam int REVISION = 16'h0102;
+  localparam int REVISION = 16'h0103;
 
   localparam int STATUS_COMMIT = 1;
   localparam int STATUS_ACCEPTED = 2;
@@ -149,6 +149,22 @@
   bit release_at_edge31;
   bit mark_at_edge31;
 
+  // Falling edges of clk since time 0. Issue slots fall on every second cycle, so stimulus timed from an
+  // even edge meets the same slot phase each time.
+  longint clk_falls = 0;
+
+  // steps of a sweep over the cycle in which two requests meet
+  localparam int SWEEP_STEPS = 25;
+  localparam int SWEEP_MIDDLE = 12;
+  int sweep_first [SWEEP_STEPS];
+  int sweep_second [SWEEP_STEPS];
+  int sweep_made [SWEEP_STEPS];
+  int sweep_offset [SWEEP_STEPS];
+  bit sweep_probed [SWEEP_STEPS];
+
+  // samples in a burst at twice the rate of clk that lose exactly one
+  int lost_burst;
+
   // BIST flags as STATUS shows them
   bit bist_running;
   bit bist_done;
@@ -371,6 +387,15 @@
       fail("out_clk high a quarter period after a falling edge of clk");
   end
 
+  always @(negedge clk)
+    clk_falls++;
+
+  task automatic wait_even_edge();
+    @(posedge clk);
+    if (clk_falls % 2)
+      @(posedge clk);
+  endtask
+
   // wait for every expected record, then drop those that a reset or BIST may have taken
   task automatic drain(realtime quiet = 1000.0);
     realtime limit = $realtime + 20000.0;
@@ -702,6 +727,7 @@
 
   task automatic spi_read(int address, output int value);
     spi_transfer(0, address, 0, value);
+    model_read(address);
   endtask
 
   task automatic check_register(int address, int expected, string what = "");
@@ -1293,7 +1319,7 @@
     drain();
     check_counters();
     check_status(STATUS_ACCEPTED);
-    note("frame errors cleared, stream still processed");
+    note("FRAME_ERRORS write ignored, stream still processed");
 
     fifo_overflow();
   endtask
@@ -1306,6 +1332,7 @@
     int first_read;
     int second_read;
     int value;
+    int total;
     int low;
     int high;
     int received;
@@ -1351,22 +1378,24 @@
     received = records_checked - received;
     note($sformatf("%0d samples at 1.05 times the issue rate, %0d records sent, LOST read %0d then %0d", sent,
                    received, first_read, second_read));
-    if (first_read == 0 || second_read <= first_read)
+    if (first_read == 0 || second_read == 0)
       fail($sformatf("LOST reads %0d then %0d while samples are lost", first_read, second_read));
 
     // Once full, the FIFO gives one sample to every issue slot, and holds 5 to 8 samples when the stream
-    // stops, because its full flag sees the read pointer a few in_clk edges late.
+    // stops, because its full flag sees the read pointer a few in_clk edges late. Each read clears LOST,
+    // so the three reads add up to every sample lost.
     slots = int'((ended - began) / (2.0 * period));
     low = sent - slots - 1 - 8;
     high = sent - slots + 6 - 5;
     spi_read(ADDRESS_LOST, value);
-    if (value < low || value > high)
-      fail($sformatf("LOST reads %0d after %0d samples in %0d issue slots, expected %0d to %0d", value, sent, slots,
-                     low, high));
-    note($sformatf("LOST reads %0d after the stream, within %0d to %0d", value, low, high));
+    total = first_read + second_read + value;
+    if (total < low || total > high)
+      fail($sformatf("LOST reads %0d, %0d and %0d after %0d samples in %0d issue slots, expected a sum of %0d to %0d",
+                     first_read, second_read, value, sent, slots, low, high));
+    note($sformatf("LOST reads %0d, %0d and %0d, a sum of %0d within %0d to %0d", first_read, second_read, value,
+                   total, low, high));
     if (received == 0 || received >= ramps * 16)
       fail($sformatf("%0d records from an overflowing stream", received));
-    lost = value;
     check_counters();
 
     // the stream recovers at the next ramp start
@@ -1967,7 +1996,7 @@
     drain();
     note("commit in mid-stream");
 
-    // clear-on-write counters
+    // counters kept over writes and cleared by reads
     configure(4, 16, 16'hFFFF, 100, 0, 0);
     fill_plain(16);
     for (int i = 0; i < 3; i++) begin
@@ -1975,13 +2004,13 @@
       send_frame(0, 4, 1, 1, 0);
     end
     idle_beat();
-    check_counters();
     if (frame_errors != 3)
       fail("model: three early frames should count three frame errors");
     spi_write(ADDRESS_FRAME_ERRORS, 16'h1234);
     spi_write(ADDRESS_LOST, 16'h0001);
     check_counters();
-    note("counters cleared on write");
+    check_counters();
+    note("counters kept over writes and cleared by reads");
 
     counter_races();
     commit_races();
@@ -2001,9 +2030,8 @@
     return count;
   endfunction
 
-  // Reads and clears of FRAME_ERRORS while it counts. A frame error reaches the counter within 200 ns of
-  // its sample, a read samples the counter within 100 ns after edge 7, and a clear acts within 60 ns
-  // after edge 31.
+  // Reads and writes of FRAME_ERRORS while it counts. A frame error reaches the counter within 200 ns of
+  // its sample, and a read samples and clears the counter within 100 ns after edge 7.
   task automatic counter_races();
     int value;
     int low;
@@ -2014,7 +2042,7 @@
     fill_plain(8);
     send_ramp(8, 2, RATE_FULL);
     drain();
-    spi_write(ADDRESS_FRAME_ERRORS, 0);
+    check_counters();
 
     for (int step = 0; step < 4; step++) begin
       error_times.delete();
@@ -2027,14 +2055,17 @@
         end
       join
       idle_beat();
-      low = frame_errors - error_times.size() + errors_between(began, spi_edge7_time - 200.0);
-      high = frame_errors - error_times.size() + errors_between(began, spi_edge7_time + 100.0);
+      low = errors_between(began, spi_edge7_time - 200.0);
+      high = errors_between(began, spi_edge7_time + 100.0);
       if (value < low || value > high)
         fail($sformatf("FRAME_ERRORS read during a stream gives %0d, expected %0d to %0d", value, low, high));
+
+      // the next read finds every error of the stream that the first one did not return
       #(300.0);
-      check_register(ADDRESS_FRAME_ERRORS, frame_errors, "FRAME_ERRORS after a stream");
+      frame_errors = error_times.size() - value;
+      check_register(ADDRESS_FRAME_ERRORS, frame_errors, "FRAME_ERRORS after a stream that it was read in");
     end
-    note("FRAME_ERRORS read while it counts");
+    note("FRAME_ERRORS read while it counts, and the two reads add up to the stream's errors");
 
     for (int step = 0; step < 4; step++) begin
       error_times.delete();
@@ -2047,16 +2078,12 @@
       join
       idle_beat();
       #(300.0);
-      low = errors_between(spi_edge31_time + 60.0, $realtime);
-      high = errors_between(spi_edge31_time - 200.0, $realtime);
-      spi_read(ADDRESS_FRAME_ERRORS, value);
-      if (value < low || value > high)
-        fail($sformatf("FRAME_ERRORS cleared during a stream reads %0d, expected %0d to %0d", value, low, high));
-      frame_errors = value;
+      if (frame_errors != error_times.size())
+        fail("model: a write to FRAME_ERRORS changed the count");
+      check_register(ADDRESS_FRAME_ERRORS, frame_errors, "FRAME_ERRORS written while it counts");
     end
-    spi_write(ADDRESS_FRAME_ERRORS, 0);
     check_counters();
-    note("FRAME_ERRORS cleared while it counts");
+    note("FRAME_ERRORS writes ignored while it counts");
   endtask
 
   // A COMMIT write swept over the ramp start that it races. Either the ramp takes the new settings and
@@ -2142,7 +2169,7 @@
     #(500.0);
   endtask
 
-  // FRAME_ERRORS and LOST at saturation, and cleared from it
+  // FRAME_ERRORS and LOST at saturation, and cleared from it by their reads
   task automatic test_counters();
     int errors_value;
     int lost_value;
@@ -2157,14 +2184,9 @@
     if (lost_value < 40000 || lost_value >= 16'hFFFF)
       fail($sformatf("LOST reads %0d after 100,000 ramp starts", lost_value));
 
-    // run past the limit, then further
-    ramp_start_stream(80000);
-    check_register(ADDRESS_FRAME_ERRORS, 16'hFFFF, "FRAME_ERRORS past its limit");
-    check_register(ADDRESS_LOST, 16'hFFFF, "LOST past its limit");
-    ramp_start_stream(2000);
-    check_register(ADDRESS_FRAME_ERRORS, 16'hFFFF, "FRAME_ERRORS held at its limit");
-    check_register(ADDRESS_LOST, 16'hFFFF, "LOST held at its limit");
-    note("both counters held at 0xFFFF");
+    // Run past the limit from the clear of those reads. The frame errors pass it about 7,000 samples
+    // before the end of the stream.
+    ramp_start_stream(182000);
 
     // Start one ramp that the model can follow. The chip may count one more frame error for it, which
     // the saturated counter does not show.
@@ -2174,34 +2196,414 @@
     send_frame(0, 4, 0, 1, 1);
     idle_beat();
     #(300.0);
-    check_counters();
-    check_status(STATUS_ACCEPTED);
+    check_register(ADDRESS_FRAME_ERRORS, 16'hFFFF, "FRAME_ERRORS past its limit");
+    note("FRAME_ERRORS held at 0xFFFF");
 
-    // clear each counter alone, then count again
-    spi_write(ADDRESS_FRAME_ERRORS, 16'hFFFF);
-    check_counters();
+    // LOST keeps its count over a read of FRAME_ERRORS and the errors after it
     error_stream(3);
     idle_beat();
     #(300.0);
+    check_register(ADDRESS_LOST, 16'hFFFF, "LOST past its limit, after a read of FRAME_ERRORS");
     check_counters();
-    spi_write(ADDRESS_LOST, 16'h1234);
-    check_counters();
-    note("each counter cleared from saturation alone");
+    check_status(STATUS_ACCEPTED);
+    note("each counter cleared from 0xFFFF by its own read");
 
+    // count again, with writes that change nothing
     ramp_start_stream(40);
+    spi_write(ADDRESS_FRAME_ERRORS, 0);
+    spi_write(ADDRESS_LOST, 16'h1234);
     spi_read(ADDRESS_LOST, lost_value);
     spi_read(ADDRESS_FRAME_ERRORS, errors_value);
-    note($sformatf("a burst of 40 ramp starts after the clear: LOST %0d, FRAME_ERRORS %0d", lost_value,
+    note($sformatf("a burst of 40 ramp starts after the reads: LOST %0d, FRAME_ERRORS %0d", lost_value,
                    errors_value));
     if (lost_value < 1 || lost_value > 32)
       fail($sformatf("LOST reads %0d after a burst of 40 samples", lost_value));
-    if (errors_value <= 3 || errors_value > 3 + 40)
+    if (errors_value < 1 || errors_value > 40)
       fail($sformatf("FRAME_ERRORS reads %0d after a burst of 40 ramp starts", errors_value));
+    check_counters();
+    model_abandon();
+    note("both counters count again after their reads");
+  endtask
+
+  // Change the in_clk period on a falling edge. On the way back to the period of clk, wait for the falling
+  // edge that puts in_clk on its first grid again, so that stimulus timed from clk meets the same edges.
+  task automatic set_in_period(real value);
+    @(negedge in_clk);
+    if (value == period && in_period != period && int'(($realtime - in_phase - period / 4.0) / (period / 2.0)) % 2)
+      @(negedge in_clk);
+    in_period = value;
+  endtask
+
+  function automatic int model_count(int address);
+    return (address == ADDRESS_FRAME_ERRORS) ? frame_errors : lost;
+  endfunction
+
+  function automatic string counter_name(int address);
+    return (address == ADDRESS_FRAME_ERRORS) ? "FRAME_ERRORS" : "LOST";
+  endfunction
+
+  // Count one event: an early ramp start for FRAME_ERRORS, or for LOST a burst that loses one sample and
+  // the wait for the FIFO to empty. The burst needs in_clk at twice the rate of clk and no ramp accepted,
+  // and it starts on an even edge because the samples that it loses depend on the slot phase.
+  task automatic counter_event(int address);
+    if (address == ADDRESS_FRAME_ERRORS) begin
+      send_sample(1000, 1, 1, 0, 8);
+    end else begin
+      wait_even_edge();
+      for (int i = 0; i < lost_burst; i++)
+        send_sample(2000 + i, 0, 0);
+      idle_beat();
+      if (lost < 16'hFFFF)
+        lost++;
+      #(600.0);
+    end
+  endtask
+
+  // Find the shortest burst that loses a sample. The FIFO starts empty, and a burst that loses more than
+  // one at its first loss fails.
+  task automatic find_lost_burst();
+    int value = 0;
+    lost_burst = 8;
+    while (value == 0) begin
+      lost_burst++;
+      if (lost_burst > 40)
+        fail("no burst of up to 40 samples overflows the FIFO");
+      counter_event(ADDRESS_LOST);
+      spi_read(ADDRESS_LOST, value);
+    end
+    note($sformatf("a burst of %0d samples at twice the rate of clk loses %0d", lost_burst, value));
+    if (value != 1)
+      fail($sformatf("the shortest burst that overflows the FIFO loses %0d samples", value));
+  endtask
+
+  // Count base events, then one more event at a fixed point and a read shift cycles away from it, and read
+  // again once both are done. The probe, where one is bound, gives the edges from the read's capture to the
+  // increment.
+  task automatic counter_step(int address, int base, int shift, realtime event_delay, realtime read_delay,
+                              output int first, output int second, output int made, output int offset,
+                              output bit probed);
+    longint since;
+    longint event_edge;
+    for (int i = 0; i < base; i++)
+      counter_event(address);
+    #(600.0);
+    wait_even_edge();
+    since = probe_edge;
+    fork
+      begin
+        #(event_delay);
+        counter_event(address);
+        made = model_count(address);
+      end
+      begin
+        #(read_delay + shift * period);
+        spi_read(address, first);
+      end
+    join
+    #(300.0);
+    event_edge = (address == ADDRESS_FRAME_ERRORS) ? probe_frame_error_edge : probe_lost_edge;
+    probed = probe_bound && probe_read_address == address && probe_read_edge > since && event_edge > since;
+    offset = int'(event_edge - probe_read_edge);
+    spi_read(address, second);
+  endtask
+
+  function automatic int step_at(int offset);
+    for (int step = 0; step < SWEEP_STEPS; step++)
+      if (sweep_offset[step] == offset)
+        return step;
+    return -1;
+  endfunction
+
+  // Give each step of a sweep its offset in edges, from the probe where one is bound, or else counted from
+  // zero_step, the step at which the outcome changes. The sweep fails where it does not reach three edges on
+  // each side of offset 0.
+  task automatic sweep_offsets(string name, int zero_step, int direction, output bit placed);
+    placed = 1;
+    if (probe_bound) begin
+      for (int step = 0; step < SWEEP_STEPS; step++)
+        if (!sweep_probed[step])
+          fail($sformatf("%s: the probe saw no read or write of the register in step %0d", name, step));
+      for (int step = 1; step < SWEEP_STEPS; step++)
+        if (sweep_offset[step] - sweep_offset[step - 1] != direction)
+          fail($sformatf("%s: the probe puts steps %0d and %0d at offsets %0d and %0d", name, step - 1, step,
+                         sweep_offset[step - 1], sweep_offset[step]));
+      if (zero_step < 0)
+        note($sformatf("%s: the outcome changes at no single step, offsets taken from the probe", name));
+      else if (sweep_offset[zero_step] != 0)
+        fail($sformatf("%s: the outcome changes at step %0d, which the probe puts at offset %0d", name, zero_step,
+                       sweep_offset[zero_step]));
+      else
+        note($sformatf("%s: the probe puts the change of outcome at offset 0", name));
+    end else begin
+      if (zero_step < 0) begin
+        note($sformatf("%s: no probe bound, and the outcome changes at no single step, so no step is at offset 0",
+                       name));
+        placed = 0;
+        return;
+      end
+      for (int step = 0; step < SWEEP_STEPS; step++)
+        sweep_offset[step] = direction * (step - zero_step);
+      note($sformatf("%s: no probe bound, offset 0 is step %0d, where the outcome changes", name, zero_step));
+    end
+    for (int offset = -3; offset <= 3; offset++)
+      if (step_at(offset) < 0)
+        fail($sformatf("%s: the sweep does not reach offset %0d", name, offset));
+  endtask
+
+  // Sweep one event of a counter over the read's capture cycle. The first read holds the event only where
+  // it is counted before the capture, and the two reads add up to the events made at every step. Gives the
+  // shift at offset 0, and the sweep's result.
+  task automatic counter_sweep(int address, realtime event_delay, realtime read_delay, output int zero_shift,
+                               output bit passed);
+    int base = 3;
+    int zero_step = -1;
+    int failures = 0;
+    int step;
+    bit pass;
+    bit placed;
+    string verdict;
+    string name = counter_name(address);
+
+    for (step = 0; step < SWEEP_STEPS; step++) begin
+      counter_step(address, base, step - SWEEP_MIDDLE, event_delay, read_delay, sweep_first[step],
+                   sweep_second[step], sweep_made[step], sweep_offset[step], sweep_probed[step]);
+      note($sformatf("%s read %0d cycles from the middle of the sweep: %0d then %0d of %0d made%s", name,
+                     step - SWEEP_MIDDLE, sweep_first[step], sweep_second[step], sweep_made[step],
+                     sweep_probed[step] ? $sformatf(", increment %0d edges after the capture",
+                                                    sweep_offset[step]) : ""));
+      if (sweep_made[step] != base + 1)
+        fail($sformatf("model: %0d events counted in a step of %0d", sweep_made[step], base + 1));
+    end
+
+    for (step = 0; step < SWEEP_STEPS; step++)
+      if (sweep_first[step] + sweep_second[step] != sweep_made[step])
+        failures++;
+    if (failures != 0)
+      note($sformatf("%s: the two reads add up to the events made in %0d of %0d steps", name, SWEEP_STEPS - failures,
+                     SWEEP_STEPS));
+
+    // Offset 0 is the last step whose first read misses the event, where every earlier one misses it and
+    // every later one holds it.
+    for (step = 0; step < SWEEP_STEPS && sweep_first[step] == sweep_made[step] - 1; step++)
+      zero_step = step;
+    for (; step < SWEEP_STEPS; step++)
+      if (sweep_first[step] != sweep_made[step])
+        zero_step = -1;
+    sweep_offsets(name, zero_step, -1, placed);
+    zero_shift = step_at(0) - SWEEP_MIDDLE;
+    passed = 0;
+    if (!placed)
+      return;
+
+    for (int offset = -3; offset <= 3; offset++) begin
+      step = step_at(offset);
+      pass = sweep_first[step] + sweep_second[step] == sweep_made[step] &&
+             sweep_first[step] == sweep_made[step] - ((offset < 0) ? 0 : 1);
+      verdict = pass ? "pass" : "FAIL";
+      note($sformatf("%s, increment at offset %0d from the capture: read %0d then %0d of %0d made, %s", name,
+                     offset, sweep_first[step], sweep_second[step], sweep_made[step], verdict));
+      if (!pass)
+        failures++;
+    end
+    passed = failures == 0;
+  endtask
+
+  // A read at saturation meets one more event in its capture cycle. It returns 0xFFFF, and the next read
+  // starts from that event.
+  task automatic saturated_step(int address, int shift, realtime event_delay, realtime read_delay);
+    int first;
+    int second;
+    int made;
+    int offset;
+    bit probed;
+    string name = counter_name(address);
+
+    counter_step(address, 2, shift, event_delay, read_delay, first, second, made, offset, probed);
+    note($sformatf("%s at 0xFFFF, read at offset 0: %0d then %0d%s", name, first, second,
+                   probed ? $sformatf(", increment %0d edges after the capture", offset) : ""));
+    if (probed && offset != 0)
+      fail($sformatf("%s: the read at 0xFFFF met the increment at offset %0d", name, offset));
+    if (first != 16'hFFFF || second != 1)
+      fail($sformatf("%s at 0xFFFF reads 0x%04h then %0d, expected 0xFFFF then 1", name, first, second));
+  endtask
+
+  // FRAME_ERRORS and LOST cleared by their reads: events swept over the read's capture cycle, writes, and
+  // reads at saturation
+  task automatic test_clear_on_read();
+    int frame_zero;
+    int lost_zero;
+    bit frame_passed;
+    bit lost_passed;
+
+    // Abandon any ramp with INPUT_RESET, which counts nothing, and align the beats with a frame start
+    // that no ramp takes.
+    control_write(1);
+    control_write(0);
+    send_sample(1000, 1, 0, 0, 8);
+    #(300.0);
+    check_counters();
+    check_status();
+
+    // lost samples from bursts at twice the rate of clk
+    set_in_period(period / 2.0);
+    find_lost_burst();
+    counter_sweep(ADDRESS_LOST, 600.0, 350.0, lost_zero, lost_passed);
+    set_in_period(period);
+
+    // frame errors from early ramp starts in a ramp of eight pixels
+    configure(2, 8, 16'hFFFF, 100, 0, 0);
+    send_sample(1000, 1, 1, 0, 8);
+    counter_sweep(ADDRESS_FRAME_ERRORS, 600.0, 260.0, frame_zero, frame_passed);
+    if (!lost_passed)
+      fail("LOST loses or repeats events read near their increment");
+    if (!frame_passed)
+      fail("FRAME_ERRORS loses or repeats events read near their increment");
+
+    // Count five frame errors, the last an early frame start that leaves no ramp for the bursts, and two
+    // lost samples, then write both counters.
+    for (int i = 0; i < 4; i++)
+      counter_event(ADDRESS_FRAME_ERRORS);
+    send_sample(1000, 1, 0, 0, 8);
+    set_in_period(period / 2.0);
+    for (int i = 0; i < 2; i++)
+      counter_event(ADDRESS_LOST);
+    set_in_period(period);
     spi_write(ADDRESS_FRAME_ERRORS, 0);
     spi_write(ADDRESS_LOST, 0);
+    spi_write(ADDRESS_FRAME_ERRORS, 16'hFFFF);
+    spi_write(ADDRESS_LOST, 16'hFFFF);
+    if (frame_errors != 5 || lost != 2)
+      fail("model: five frame errors and two lost samples expected before the writes");
+    check_counters();
+    note("five frame errors and two lost samples kept over writes of 0 and 0xFFFF");
+
+    // a read, errors, then a write of 0 as a host of release 1.2 sends it
+    send_sample(1000, 1, 1, 0, 8);
+    for (int i = 0; i < 3; i++)
+      counter_event(ADDRESS_FRAME_ERRORS);
+    #(300.0);
+    spi_write(ADDRESS_FRAME_ERRORS, 0);
     check_counters();
+    check_counters();
+    note("errors between a read and a write of 0 kept for the next read");
+
+    // Take both counters past 0xFFFF, then read each with one more event in the read's capture cycle. An
+    // early frame start leaves no ramp for the bursts.
+    ramp_start_stream(182000);
+    frame_errors = 16'hFFFF;
+    lost = 16'hFFFF;
     model_abandon();
-    note("both counters count again after a clear");
+    send_sample(1000, 1, 1, 0, 8);
+    send_sample(1000, 1, 0, 0, 8);
+    set_in_period(period / 2.0);
+    saturated_step(ADDRESS_LOST, lost_zero, 600.0, 350.0);
+    set_in_period(period);
+    send_sample(1000, 1, 1, 0, 8);
+    saturated_step(ADDRESS_FRAME_ERRORS, frame_zero, 600.0, 260.0);
+    #(300.0);
+    check_counters();
+    check_status(STATUS_ACCEPTED);
+  endtask
+
+  // Settings written in the cycle of the ramp start that takes a waiting commit. The RN write is swept over
+  // that cycle. A write before it joins the commit, and one in it or after it waits for the next commit.
+  task automatic test_setting_at_commit();
+    int held_rn = 100;
+    int new_rn = 16'hFFFF;
+    int swap;
+    int zero_step = -1;
+    int failures = 0;
+    int step;
+    bit pass;
+    bit placed;
+    int taken [SWEEP_STEPS];
+    longint since;
+    string outcome;
+    string verdict;
+
+    configure(3, 8, 16'hFFFF, held_rn, 0, 0);
+    for (int p = 0; p < 8; p++) begin
+      fill_line(p, 2000 + 300 * p, 100);
+      if (p % 2)
+        add_step(p, 2, 100);
+    end
+    send_ramp(8, 3, RATE_FULL);
+    drain();
+
+    for (step = 0; step < SWEEP_STEPS; step++) begin
+      // commit waiting, and the ramp modelled with the held value and the new one
+      spi_write(ADDRESS_COMMIT, 1);
+      choice_settings = clamp_settings(written);
+      choice_settings.rn = new_rn;
+      choice_taken = 0;
+      #(600.0);
+      wait_even_edge();
+      since = probe_edge;
+      fork
+        begin
+          #(160.0 + (step - SWEEP_MIDDLE) * period);
+          spi_write(ADDRESS_RN, new_rn);
+        end
+        begin
+          #(1700.0);
+          choice_mode = 1;
+          send_ramp(8, 3, RATE_FULL);
+          choice_mode = 0;
+        end
+      join
+      drain(100.0);
+      sweep_probed[step] = probe_bound && probe_write_address == ADDRESS_RN && probe_write_edge > since &&
+                           probe_commit_edge >= since;
+      sweep_offset[step] = int'(probe_write_edge - probe_commit_edge);
+      if (choice_taken == 0)
+        fail("model: the records do not tell the two RN values apart");
+      taken[step] = choice_taken;
+      outcome = (choice_taken == 2) ? "took the new RN" : "kept the held RN";
+      note($sformatf("RN written %0d cycles from the middle of the sweep: the ramp start %s%s", step - SWEEP_MIDDLE,
+                     outcome, sweep_probed[step] ? $sformatf(", write %0d edges after the commit",
+                                                            sweep_offset[step]) : ""));
+      if (choice_taken == 2)
+        working = choice_settings;
+      check_register(ADDRESS_COMMIT, 0, "COMMIT after the ramp start that took it");
+      check_register(ADDRESS_RN, new_rn, "RN written at the ramp start");
+
+      // the next ramp keeps that working set, and a new commit brings the written value in
+      send_ramp(8, 3, RATE_FULL);
+      drain(100.0);
+      spi_write(ADDRESS_COMMIT, 1);
+      send_ramp(8, 3, RATE_FULL);
+      drain(100.0);
+      swap = held_rn;
+      held_rn = new_rn;
+      new_rn = swap;
+    end
+
+    // Offset 0 is the first step whose ramp start keeps the held value, where every earlier one takes the
+    // new value and every later one keeps the held one.
+    for (step = 0; step < SWEEP_STEPS && taken[step] == 2; step++)
+      ;
+    zero_step = step;
+    for (; step < SWEEP_STEPS; step++)
+      if (taken[step] != 1)
+        zero_step = -1;
+    if (zero_step >= SWEEP_STEPS)
+      zero_step = -1;
+    sweep_offsets("RN at the commit", zero_step, 1, placed);
+    if (!placed)
+      fail("the RN write meets no ramp start that takes a commit in the sweep");
+
+    for (int offset = -3; offset <= 3; offset++) begin
+      step = step_at(offset);
+      pass = taken[step] == ((offset < 0) ? 2 : 1);
+      outcome = (taken[step] == 2) ? "took the new value" : "kept the held value";
+      verdict = pass ? "pass" : "FAIL";
+      note($sformatf("RN write at offset %0d from the commit: the ramp start %s, %s", offset, outcome, verdict));
+      if (!pass)
+        failures++;
+    end
+    if (failures != 0)
+      fail("a setting written at the ramp start that takes the commit does not wait for the next commit");
+    check_counters();
   endtask
 
   // random settings and data
@@ -2642,11 +3044,24 @@
     spi_half = 25.0;
     window = 400.0;
     collision_window = 7.0 * period;
-    watchdog_ns = 2000000.0;
-    if (test_name == "counters")
-      watchdog_ns = 4000000.0;
-    if (test_name == "calibration" || test_name == "jumps,calibration")
-      watchdog_ns = 8000000.0;
+
+    // Split +test at commas. The bench is limited to twelve runs, so a short test can share a run with
+    // another.
+    for (int i = 0, start = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        test_list.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+
+    // give each test of the run its own time
+    watchdog_ns = 0.0;
+    foreach (test_list[i])
+      case (test_list[i])
+        "counters": watchdog_ns += 6000000.0;
+        "clear_on_read": watchdog_ns += 4000000.0;
+        "calibration": watchdog_ns += 8000000.0;
+        default: watchdog_ns += 2000000.0;
+      endcase
     note($sformatf("seed %0d, clk period %0.2f ns, in_clk phase %0.3f ns", seed, period, in_phase));
 
     fork
@@ -2665,14 +3080,7 @@
     model_chip_reset();
     note($sformatf("out of reset, MAX_READS %0d", max_reads));
 
-    // Split +test at commas and run the tests in turn. The bench is limited to twelve runs, so a short
-    // test can share a run with another.
-    for (int i = 0, start = 0; i <= test_name.len(); i++)
-      if (i == test_name.len() || test_name[i] == ",") begin
-        test_list.push_back(test_name.substr(start, i - 1));
-        start = i + 1;
-      end
-
+    // run the tests in turn
     foreach (test_list[i]) begin
       test_name = test_list[i];
       if (i > 0) begin
@@ -2693,6 +3101,8 @@
         "counters": test_counters();
         "calibration": test_calibration();
         "calibration_resets": test_calibration_resets();
+        "clear_on_read": test_clear_on_read();
+        "setting_at_commit": test_setting_at_commit();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
--- a/tb/rfp_model_pkg.sv
+++ b/tb/rfp_model_pkg.sv
@@ -59,6 +59,18 @@
 
   pixel_state_t pixel_state [PIXEL_LIMIT];
 
+  // Register events in clk edges, as a probe bound into rfp_registers sees them. Only benches that
+  // bind the probe set probe_bound.
+  bit probe_bound;
+  longint probe_edge;
+  longint probe_read_edge;
+  int probe_read_address;
+  longint probe_write_edge;
+  int probe_write_address;
+  longint probe_frame_error_edge;
+  longint probe_lost_edge;
+  longint probe_commit_edge;
+
   // counts for the tests
   int jump_flags;
   int tested_differences;
@@ -146,9 +158,16 @@
       6: written.rn = value & 16'hFFFF;
       7: written.sn = value & 16'hFFFF;
       8: written.vg = value & 16'hFFFF;
+      14: written.options = value & OPTIONS_JUMP_OFF;
+      default: ;
+    endcase
+  endfunction
+
+  // FRAME_ERRORS and LOST clear when they are read, and ignore writes
+  function automatic void model_read(int address);
+    case (address)
       10: frame_errors = 0;
       11: lost = 0;
-      14: written.options = value & OPTIONS_JUMP_OFF;
       default: ;
     endcase
   endfunction
--- a/tb/rfp_state_check.sv
+++ b/tb/rfp_state_check.sv
@@ -1,4 +1,4 @@
-// Stored pixel state monitor
+// Stored state and register event monitors
 
 module rfp_state_check
   import rfp_model_pkg::*;
@@ -49,3 +49,52 @@
 endmodule
 
 bind SRAM_1P_behavioral_bm_bist rfp_state_check u_state_check (.memory(memory));
+
+module rfp_register_probe
+  import rfp_model_pkg::*;
+(
+  input logic       clk,
+  input logic       register_read,
+  input logic       register_write,
+  input logic [6:0] register_address,
+  input logic       frame_error,
+  input logic       sample_lost,
+  input logic       commit_taken
+);
+
+  initial begin
+    probe_bound = 1;
+    probe_edge = 0;
+  end
+
+  // Note the edge at which each event acts. commit_taken follows the ramp start that takes the commit
+  // by one edge, and the working set is loaded at that earlier edge.
+  always @(posedge clk) begin
+    probe_edge++;
+    if (register_read) begin
+      probe_read_edge = probe_edge;
+      probe_read_address = int'(register_address);
+    end
+    if (register_write) begin
+      probe_write_edge = probe_edge;
+      probe_write_address = int'(register_address);
+    end
+    if (frame_error)
+      probe_frame_error_edge = probe_edge;
+    if (sample_lost)
+      probe_lost_edge = probe_edge;
+    if (commit_taken)
+      probe_commit_edge = probe_edge - 1;
+  end
+
+endmodule
+
+bind rfp_registers rfp_register_probe u_register_probe (
+  .clk(clk),
+  .register_read(register_read),
+  .register_write(register_write),
+  .register_address(register_address),
+  .frame_error(frame_error),
+  .sample_lost(sample_lost),
+  .commit_taken(commit_taken)
+);
