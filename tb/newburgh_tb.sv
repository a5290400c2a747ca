// Newburgh-RFP top-level testbench

module newburgh_tb;

  import rfp_model_pkg::*;

  localparam int ADDRESS_ID = 7'h00;
  localparam int ADDRESS_CONTROL = 7'h01;
  localparam int ADDRESS_COMMIT = 7'h02;
  localparam int ADDRESS_READS = 7'h03;
  localparam int ADDRESS_PIXELS = 7'h04;
  localparam int ADDRESS_SATURATION = 7'h05;
  localparam int ADDRESS_RN = 7'h06;
  localparam int ADDRESS_SN = 7'h07;
  localparam int ADDRESS_VG = 7'h08;
  localparam int ADDRESS_STATUS = 7'h09;
  localparam int ADDRESS_FRAME_ERRORS = 7'h0A;
  localparam int ADDRESS_LOST = 7'h0B;
  localparam int ADDRESS_BIST = 7'h0C;
  localparam int ADDRESS_BIST_FAIL = 7'h0D;
  localparam int ADDRESS_OPTIONS = 7'h0E;
  localparam int ADDRESS_REVISION = 7'h0F;

  localparam int REVISION = 16'h0200;

  localparam int STATUS_COMMIT = 1;
  localparam int STATUS_ACCEPTED = 2;
  localparam int STATUS_RUNNING = 4;
  localparam int STATUS_DONE = 8;
  localparam int STATUS_PASSED = 16;

  localparam int RATE_FULL = 0;
  localparam int RATE_QUARTER = 1;
  localparam int RATE_RANDOM = 2;
  localparam int RATE_SLOW = 3;

  localparam int GROUP_LIMIT = 512;

  // pins
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic in_clk;
  logic [7:0] in_data;
  logic in_valid;
  logic in_frame;
  logic in_ramp;
  wire out_clk;
  wire [23:0] out_data;
  wire out_valid;
  wire out_first;
  logic spi_sck;
  logic spi_csn;
  logic spi_mosi;
  wire spi_miso;

  newburgh_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .in_clk(in_clk),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_frame(in_frame),
    .in_ramp(in_ramp),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_first(out_first),
    .spi_sck(spi_sck),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // run options
  string test_name;
  string test_list [$];
  int seed;
  real period;
  real in_period;
  real in_phase;
  real spi_half;
  real window;
  bit clk_run;
  bit in_clk_run;
  bit in_clk_hold_high;
  bit junk_enable;
  bit verbose;
  bit state_check_wanted;
  realtime watchdog_ns;

  // expected records
  typedef struct {
    logic [47:0] record;
    logic [47:0] alternative;
    bit has_alternative;
    bit any_value;
    int pixel;
    int group;
    bit optional;
    realtime pushed;
  } expected_t;

  expected_t expected_q [$];
  int current_group;
  bit all_or_none_next;
  bit group_all_or_none [GROUP_LIMIT];
  bit group_closed [GROUP_LIMIT];
  bit group_reported [GROUP_LIMIT];
  int group_count [GROUP_LIMIT];
  int group_received [GROUP_LIMIT];
  int group_first_cycle [GROUP_LIMIT];
  int group_last_cycle [GROUP_LIMIT];
  realtime group_latency_min [GROUP_LIMIT];
  realtime group_latency_max [GROUP_LIMIT];
  realtime group_last_time [GROUP_LIMIT];
  int group_jumps [GROUP_LIMIT];

  // monitor state
  bit monitor_on = 0;
  bit failed = 0;
  bit cut_allowed = 0;
  bit optional_mode = 0;
  bit have_word0 = 0;
  logic [23:0] word0;
  int word0_cycle;
  int out_cycle;
  int records_checked;
  int records_skipped;
  int samples_sent;

  // records whose value the chip may not define (test mode), and records with two valid outcomes
  bit framing_only = 0;
  bit choice_mode = 0;
  settings_t choice_settings;
  int choice_taken = 0;

  // SPI state
  realtime spi_edge7_time;
  realtime spi_edge31_time;
  logic [31:0] spi_tail;
  bit spi_tail_on = 0;

  // bench times of the samples that the model counted as frame errors
  realtime error_times [$];
  bit release_flag;
  bit release_at_edge31;
  bit mark_at_edge31;

  // Falling edges of clk since time 0. Issue slots fall on every second cycle, so stimulus timed from an
  // even edge meets the same slot phase each time.
  longint clk_falls = 0;

  // steps of a sweep over the cycle in which two requests meet
  localparam int SWEEP_STEPS = 25;
  localparam int SWEEP_MIDDLE = 12;
  int sweep_first [SWEEP_STEPS];
  int sweep_second [SWEEP_STEPS];
  int sweep_made [SWEEP_STEPS];
  int sweep_offset [SWEEP_STEPS];
  bit sweep_probed [SWEEP_STEPS];

  // samples in a burst at twice the rate of clk that lose exactly one
  int lost_burst;

  // BIST flags as STATUS shows them
  bit bist_running;
  bit bist_done;
  bit bist_passed;

  // Loops over ramp_data run to these variables, because Verilator unrolls a loop with constant bounds at
  // every call site of its task, which makes the build several times longer.
  int ramp_data [0:255][0:63];
  int ramp_depth;
  int ramp_width;
  logic [47:0] model_record [0:4095];
  int record_slots;

  // failure and progress
  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
      $error("%s: %s", test_name, reason);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic void note(string message);
    $display("newburgh_tb: %s: %s at %0.0f ns, records checked %0d", test_name, message, $realtime,
             records_checked);
  endfunction

  function automatic string decode(logic [47:0] record);
    return $sformatf("%012h (num %0d den %0d jumps %0d sat %0d first %0d)", record,
                     record_num(record), record_den(record), record_jumps(record), record[1], record[0]);
  endfunction

  // clocks
  task automatic run_clk();
    forever begin
      #(period / 2.0);
      if (clk_run || clk)
        clk = ~clk;
    end
  endtask

  task automatic run_in_clk();
    #(in_phase);
    forever begin
      #(in_period / 2.0);
      if (in_clk_run || (in_clk && !in_clk_hold_high))
        in_clk = ~in_clk;
    end
  endtask

  task automatic run_watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  endtask

  // scoreboard
  function automatic void expect_record(logic [47:0] record, int pixel, bit has_alternative = 0,
                                       logic [47:0] alternative = 48'd0);
    expected_t entry;
    entry.record = record;
    entry.alternative = alternative;
    entry.has_alternative = has_alternative;
    entry.any_value = framing_only;
    entry.pixel = pixel;
    entry.group = current_group;
    entry.optional = group_all_or_none[current_group] || optional_mode;
    entry.pushed = $realtime;
    expected_q.push_back(entry);
    group_count[current_group]++;
  endfunction

  function automatic void start_group();
    if (current_group + 1 >= GROUP_LIMIT)
      return;
    current_group++;
    group_all_or_none[current_group] = all_or_none_next;
    all_or_none_next = 0;
  endfunction

  function automatic void mark_optional_since(realtime since);
    foreach (expected_q[i])
      if (expected_q[i].pushed >= since)
        expected_q[i].optional = 1;
  endfunction

  // drop records that a reset or BIST has taken for certain
  function automatic void purge_optional();
    expected_t kept [$];
    foreach (expected_q[i])
      if (expected_q[i].optional)
        group_closed[expected_q[i].group] = 1;
      else
        kept.push_back(expected_q[i]);
    expected_q = kept;
  endfunction

  function automatic bit has_mandatory();
    foreach (expected_q[i])
      if (!expected_q[i].optional)
        return 1;
    return 0;
  endfunction

  task automatic score(logic [47:0] record, int first_cycle, int last_cycle);
    expected_t head;
    int g;
    realtime latency;

    while (expected_q.size() > 0 && expected_q[0].optional && !record_matches(expected_q[0], record)) begin
      note($sformatf("record of pixel %0d in ramp %0d not sent", expected_q[0].pixel, expected_q[0].group));
      group_closed[expected_q[0].group] = 1;
      records_skipped++;
      void'(expected_q.pop_front());
    end

    if (expected_q.size() == 0)
      fail($sformatf("unexpected record %s", decode(record)));

    head = expected_q[0];
    if (!record_matches(head, record))
      fail($sformatf("record of pixel %0d: expected %s, got %s", head.pixel, decode(head.record),
                     decode(record)));

    // settle which outcome a ramp with two valid outcomes took
    if (head.has_alternative && head.record != head.alternative) begin
      if (choice_taken == 0)
        choice_taken = (record == head.record) ? 1 : 2;
      else if (choice_taken != ((record == head.record) ? 1 : 2))
        fail($sformatf("record of pixel %0d mixes the settings before and after a commit", head.pixel));
    end

    g = head.group;
    if (group_closed[g])
      fail($sformatf("record of pixel %0d arrived after a dropped record of its ramp", head.pixel));

    void'(expected_q.pop_front());
    if (verbose)
      note($sformatf("record of pixel %0d in ramp %0d", head.pixel, g));
    records_checked++;
    group_received[g]++;
    group_jumps[g] += record_jumps(record);
    latency = $realtime - head.pushed;
    if (group_received[g] == 1) begin
      group_first_cycle[g] = first_cycle;
      group_latency_min[g] = latency;
      group_latency_max[g] = latency;
    end
    if (latency < group_latency_min[g])
      group_latency_min[g] = latency;
    if (latency > group_latency_max[g])
      group_latency_max[g] = latency;
    group_last_cycle[g] = last_cycle;
    group_last_time[g] = $realtime;
  endtask

  function automatic bit record_matches(expected_t entry, logic [47:0] record);
    if (entry.any_value)
      return 1;
    if (entry.record == record)
      return 1;
    return entry.has_alternative && entry.alternative == record;
  endfunction

  task automatic cut_record();
    if (!cut_allowed)
      fail($sformatf("record cut after word 0 %06h", word0));
    while (expected_q.size() > 0 && expected_q[0].optional && expected_q[0].record[47:24] != word0) begin
      group_closed[expected_q[0].group] = 1;
      void'(expected_q.pop_front());
    end
    if (expected_q.size() == 0 || !expected_q[0].optional)
      fail($sformatf("cut record with word 0 %06h matches no record in flight", word0));
    group_closed[expected_q[0].group] = 1;
    void'(expected_q.pop_front());
    note("record cut by reset");
  endtask

  // output port, sampled half a cycle after each out_clk edge
  always @(negedge out_clk) begin
    if (monitor_on) begin
      out_cycle++;
      if (out_valid) begin
        if (out_first) begin
          if (have_word0)
            cut_record();
          have_word0 = 1;
          word0 = out_data;
          word0_cycle = out_cycle;
        end else begin
          if (!have_word0)
            fail($sformatf("word 1 %06h without word 0", out_data));
          have_word0 = 0;
          score({word0, out_data}, word0_cycle, out_cycle);
        end
      end else begin
        if (have_word0) begin
          have_word0 = 0;
          cut_record();
        end
        if (out_first)
          fail("out_first without out_valid");
        if ((test_mode ? {out_data[23:4], 4'h0} : out_data) != 0)
          fail($sformatf("out_data %06h between records", out_data));
      end
    end
  end

  // Check that out_clk is clk forwarded in phase. This holds in zero-delay simulation only, where the
  // forwarding path has no delay.
  always @(posedge clk) begin
    #(period / 4.0);
    if (monitor_on && out_clk !== 1'b1)
      fail("out_clk low a quarter period after a rising edge of clk");
  end

  always @(negedge clk) begin
    #(period / 4.0);
    if (monitor_on && out_clk !== 1'b0)
      fail("out_clk high a quarter period after a falling edge of clk");
  end

  always @(negedge clk)
    clk_falls++;

  task automatic wait_even_edge();
    @(posedge clk);
    if (clk_falls % 2)
      @(posedge clk);
  endtask

  // wait for every expected record, then drop those that a reset or BIST may have taken
  task automatic drain(realtime quiet = 1000.0);
    realtime limit = $realtime + 20000.0;
    while (has_mandatory() && $realtime < limit)
      #(period);
    if (has_mandatory())
      foreach (expected_q[i])
        if (!expected_q[i].optional)
          fail($sformatf("record of pixel %0d never arrived (expected %s)", expected_q[i].pixel,
                         decode(expected_q[i].record)));
    #(quiet);
    while (expected_q.size() > 0) begin
      group_closed[expected_q[0].group] = 1;
      void'(expected_q.pop_front());
    end
    if (have_word0)
      fail("word 0 left without word 1");
    cut_allowed = 0;
  endtask

  function automatic void check_all_or_none();
    for (int g = 1; g <= current_group; g++) begin
      if (group_all_or_none[g] && group_received[g] != 0 && group_received[g] != group_count[g])
        fail($sformatf("ramp %0d after a reset gave %0d of %0d records", g, group_received[g], group_count[g]));
      if (group_all_or_none[g] && !group_reported[g])
        note($sformatf("ramp %0d, started as the reset ended, was %0s", g,
                       (group_received[g] != 0) ? "taken" : "ignored"));
      group_reported[g] = 1;
    end
  endfunction

  // input port, clocked from clk in test mode
  task automatic beat(bit valid, logic [7:0] data, bit frame, bit ramp);
    if (test_mode)
      @(negedge clk);
    else
      @(negedge in_clk);
    in_valid = valid;
    in_data = data;
    in_frame = frame;
    in_ramp = ramp;
  endtask

  task automatic idle_beat();
    if (junk_enable)
      beat(0, 8'($urandom), 1'($urandom), 1'($urandom));
    else
      beat(0, 8'h00, 0, 0);
  endtask

  // Samples and SPI transfers are each driven by one process, which the tasks below call. Verilator
  // inlines tasks at every call site, and one copy of these bodies keeps its build short.
  bit sample_busy = 0;
  bit sample_beats;
  logic [15:0] sample_value;
  bit sample_frame;
  bit sample_ramp;
  int sample_mid_gap;
  int sample_after_gap;

  initial begin
    forever begin
      wait (sample_busy);
      if (sample_beats) begin
        beat(1, 8'(sample_value >> 8), sample_frame, sample_ramp);
        repeat (sample_mid_gap)
          idle_beat();
        beat(1, 8'(sample_value), 0, 0);
      end
      model_push(sample_value, sample_frame, sample_ramp);
      if (sample_beats)
        repeat (sample_after_gap)
          idle_beat();
      sample_busy = 0;
    end
  end

  task automatic send_sample(int y, bit frame, bit ramp, int mid_gap = 0, int after_gap = 0);
    sample_beats = 1;
    sample_value = 16'(y);
    sample_frame = frame;
    sample_ramp = ramp;
    sample_mid_gap = mid_gap;
    sample_after_gap = after_gap;
    sample_busy = 1;
    wait (!sample_busy);
  endtask

  // model a sample whose beats were driven by hand
  task automatic push_sample(int y, bit frame, bit ramp);
    sample_beats = 0;
    sample_value = 16'(y);
    sample_frame = frame;
    sample_ramp = ramp;
    sample_busy = 1;
    wait (!sample_busy);
  endtask

  task automatic model_push(int y, bit frame, bit ramp);
    sample_action_t action;
    bit has_record;
    logic [47:0] record;
    logic [47:0] alternative;
    pixel_state_t kept_state;
    settings_t kept_working;
    int pixel;
    int read;
    int errors_before = frame_errors;

    // keep the state of the pixel that this sample will update, for the other outcome
    kept_state = pixel_state[(ramp || frame) ? 0 : next_pixel % PIXEL_LIMIT];
    action = model_sample(y, frame, ramp, $realtime, has_record, record, pixel, read);
    if (frame_errors != errors_before)
      error_times.push_back($realtime);
    if (action == SAMPLE_ISSUED && ramp)
      start_group();
    if (has_record && choice_mode) begin
      pixel_state_t taken_state = pixel_state[pixel];
      kept_working = working;
      working = choice_settings;
      pixel_state[pixel] = kept_state;
      void'(model_update(pixel, y, read, alternative));
      working = kept_working;
      pixel_state[pixel] = taken_state;
      expect_record(record, pixel, 1, alternative);
      model_record[pixel] = record;
    end else if (has_record) begin
      expect_record(record, pixel);
      model_record[pixel] = record;
    end
    samples_sent++;
  endtask

  task automatic rate_gaps(int rate, output int mid_gap, output int after_gap);
    mid_gap = 0;
    after_gap = 0;
    case (rate)
      RATE_QUARTER: after_gap = 6;
      RATE_SLOW: after_gap = 8;
      RATE_RANDOM: begin
        if ($urandom_range(5) == 0)
          mid_gap = $urandom_range(3, 1);
        if ($urandom_range(3) == 0)
          after_gap = $urandom_range(5, 1);
      end
      default: ;
    endcase
  endtask

  task automatic send_ramp(int pixels, int reads, int rate, bit keep_valid = 0);
    int mid_gap;
    int after_gap;
    for (int r = 0; r < reads; r++)
      for (int p = 0; p < pixels; p++) begin
        rate_gaps(rate, mid_gap, after_gap);
        send_sample(ramp_data[p][r], p == 0, p == 0 && r == 0, mid_gap, after_gap);
      end
    if (!keep_valid)
      idle_beat();
  endtask

  task automatic send_frame(int first_pixel, int count, int read, bit frame, bit ramp, int rate = RATE_FULL);
    int mid_gap;
    int after_gap;
    for (int p = first_pixel; p < first_pixel + count; p++) begin
      rate_gaps(rate, mid_gap, after_gap);
      send_sample(ramp_data[p % 256][read % 64], frame && p == first_pixel, ramp && p == first_pixel,
                  mid_gap, after_gap);
    end
  endtask

  task automatic send_filler_until_release(realtime offset);
    while (accepted && !release_flag)
      idle_beat();
    while (!release_flag)
      send_sample(16'h1234, 0, 0);
    idle_beat();
    while ($realtime < spi_edge31_time + offset)
      idle_beat();
  endtask

  // ramp data
  function automatic int clip(int value);
    if (value < 0)
      return 0;
    if (value > 65535)
      return 65535;
    return value;
  endfunction

  function automatic void fill_line(int pixel, int base, int slope);
    for (int r = 0; r < ramp_depth; r++)
      ramp_data[pixel][r] = clip(base + slope * r);
  endfunction

  function automatic void add_step(int pixel, int from, int amount);
    for (int r = from; r < ramp_depth; r++)
      ramp_data[pixel][r] = clip(ramp_data[pixel][r] + amount);
  endfunction

  function automatic void fill_plain(int pixels);
    for (int p = 0; p < pixels; p++)
      fill_line(p, 1000 + 37 * p, 20 + p % 11);
  endfunction

  // widest read toward a limit that the jump test still lets join the segment
  function automatic int widest_read(pixel_state_t s, int limit);
    int low;
    int high = limit;
    int middle;
    low = s.last_read;
    if (s.seg_reads > 0)
      low = clip(s.last_read + (s.last_read - s.first_read) / s.seg_reads);
    if (jump_test(s, low))
      return s.last_read;
    while (high - low > 1 || low - high > 1) begin
      middle = (low + high) / 2;
      if (jump_test(s, middle))
        high = middle;
      else
        low = middle;
    end
    return low;
  endfunction

  // swing a pixel between the rails so that seg_sq saturates without a jump
  function automatic bit fill_swing(int pixel, int reads);
    logic [47:0] unused;
    settings_t kept = working;
    int scratch = PIXEL_LIMIT - 1;
    working = clamp_settings(written);
    ramp_data[pixel][0] = 30000;
    ramp_data[pixel][1] = 30100;
    void'(model_update(scratch, ramp_data[pixel][0], 0, unused));
    void'(model_update(scratch, ramp_data[pixel][1], 1, unused));
    for (int r = 2; r < reads; r++) begin
      ramp_data[pixel][r] = widest_read(pixel_state[scratch], (r % 2) ? 65534 : 0);
      void'(model_update(scratch, ramp_data[pixel][r], r, unused));
    end
    working = kept;
    return pixel_state[scratch].seg_sq == SEG_SQ_LIMIT && pixel_state[scratch].seg_reads == reads - 1;
  endfunction

  function automatic real gaussian();
    real u1 = (real'($urandom) + 1.0) / 4294967297.0;
    real u2 = (real'($urandom) + 1.0) / 4294967297.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  // SPI master, mode 0
  bit spi_busy = 0;
  bit spi_command_write;
  int spi_address;
  int spi_data;
  int spi_edges;
  int spi_result;

  task automatic spi_transfer(bit write, int address, int data, output int read_data, input int edges = 32);
    spi_command_write = write;
    spi_address = address;
    spi_data = data;
    spi_edges = edges;
    spi_busy = 1;
    wait (!spi_busy);
    read_data = spi_result;
  endtask

  task automatic spi_frame();
    logic [31:0] frame_bits;
    bit write = spi_command_write;
    int address = spi_address;
    int edges = spi_edges;
    int read_data;
    frame_bits = {write, 7'(address), 8'h00, write ? 16'(spi_data) : 16'h0000};
    read_data = 0;
    spi_csn = 0;
    spi_mosi = frame_bits[31];
    #(spi_half);
    for (int i = 0; i < edges; i++) begin
      if (i >= 16 && i < 32 && !write)
        read_data = {read_data[30:0], spi_miso};
      else if (i < 32 && spi_miso !== 1'b0)
        fail($sformatf("spi_miso high before edge %0d of a transfer to 0x%02h", i, address));
      spi_sck = 1;
      if (i == 7)
        spi_edge7_time = $realtime;
      if (i == 31) begin
        spi_edge31_time = $realtime;
        if (mark_at_edge31) begin
          mark_optional_since($realtime - window);
          optional_mode = 1;
          mark_at_edge31 = 0;
        end
        if (release_at_edge31) begin
          release_flag = 1;
          issue_hold = 0;
          release_at_edge31 = 0;
        end
      end
      #(spi_half);
      spi_sck = 0;
      if (i < 31)
        spi_mosi = frame_bits[30 - i];
      else if (spi_tail_on)
        spi_mosi = spi_tail[31 - (i - 31) % 32];
      else
        spi_mosi = 1'($urandom);
      #(spi_half);
    end
    spi_csn = 1;
    spi_mosi = 0;
    #(100.0);
    spi_result = read_data & 16'hFFFF;
  endtask

  initial begin
    forever begin
      wait (spi_busy);
      spi_frame();
      spi_busy = 0;
    end
  end

  task automatic spi_write(int address, int value);
    int unused;
    spi_transfer(1, address, value, unused);
    model_write(address, value);
  endtask

  task automatic spi_read(int address, output int value);
    spi_transfer(0, address, 0, value);
    model_read(address);
  endtask

  task automatic check_register(int address, int expected, string what = "");
    int value;
    spi_read(address, value);
    if (value != expected)
      fail($sformatf("register 0x%02h %s reads 0x%04h, expected 0x%04h", address, what, value, expected));
  endtask

  function automatic int expected_status();
    return (commit_waiting ? STATUS_COMMIT : 0) | (accepted ? STATUS_ACCEPTED : 0) |
           (bist_running ? STATUS_RUNNING : 0) | (bist_done ? STATUS_DONE : 0) |
           (bist_passed ? STATUS_PASSED : 0);
  endfunction

  task automatic check_status(int mask = 32'h1F);
    int value;
    int expected = expected_status();
    spi_read(ADDRESS_STATUS, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("STATUS reads 0x%04h, expected 0x%04h under mask 0x%02h", value, expected, mask));
  endtask

  task automatic check_counters();
    check_register(ADDRESS_FRAME_ERRORS, frame_errors, "FRAME_ERRORS");
    check_register(ADDRESS_LOST, lost, "LOST");
  endtask

  task automatic configure(int reads, int pixels, int saturation = 16'hFFFF, int rn = 16'hFFFF, int sn = 0,
                           int vg = 0);
    spi_write(ADDRESS_READS, reads);
    spi_write(ADDRESS_PIXELS, pixels);
    spi_write(ADDRESS_SATURATION, saturation);
    spi_write(ADDRESS_RN, rn);
    spi_write(ADDRESS_SN, sn);
    spi_write(ADDRESS_VG, vg);
    spi_write(ADDRESS_COMMIT, 1);
  endtask

  // CONTROL writes act within 60 ns after edge 31, so records from samples near it are optional
  task automatic control_write(int value);
    int unused;
    release_flag = 0;
    if (value & 3) begin
      mark_at_edge31 = 1;
      if (value & 2)
        cut_allowed = 1;
    end else begin
      purge_optional();
      release_at_edge31 = 1;
    end
    spi_transfer(1, ADDRESS_CONTROL, value, unused);
    if (value & 3) begin
      model_abandon();
      issue_hold = 1;
      optional_mode = 0;
    end
  endtask

  task automatic bist_start_write();
    int unused;
    mark_at_edge31 = 1;
    spi_transfer(1, ADDRESS_BIST, 1, unused);
    model_abandon();
    issue_hold = 1;
    optional_mode = 0;
    bist_running = 1;
    bist_done = 0;
    bist_passed = 0;
  endtask

  task automatic chip_reset(realtime length);
    spi_csn = 1;
    spi_sck = 0;
    cut_allowed = 1;
    rst_n = 0;
    mark_optional_since($realtime - window);
    model_chip_reset();
    bist_running = 0;
    bist_done = 0;
    bist_passed = 0;
    #(length);
    purge_optional();
    rst_n = 1;
  endtask

  task automatic learn_max_reads();
    int value;
    spi_read(ADDRESS_READS, value);
    if (value < 32 || value > 64)
      fail($sformatf("READS resets to %0d, outside 32 to 64", value));
    max_reads = value;
  endtask

  task automatic wait_bist_done(realtime started, int failures = 0);
    int value = STATUS_RUNNING;
    int ended = failures ? STATUS_DONE : STATUS_DONE | STATUS_PASSED;
    while (!(value & STATUS_DONE)) begin
      #(5000.0);
      spi_read(ADDRESS_STATUS, value);
      if ($realtime - started > 130000.0)
        fail($sformatf("BIST still running after %0.0f ns, STATUS 0x%04h", $realtime - started, value));
    end
    if ((value & (STATUS_RUNNING | STATUS_DONE | STATUS_PASSED)) != ended)
      fail($sformatf("BIST ended with STATUS 0x%04h, expected bits 4 to 2 as in 0x%04h", value, ended));

    // The read that saw the run done sampled STATUS within 100 ns of its edge 7, and March C- takes
    // 10,240 operations of one cycle each.
    if (spi_edge7_time + 100.0 - started < 10240.0 * period)
      fail($sformatf("BIST done %0.0f ns after its start, too short for 10,240 operations",
                     spi_edge7_time + 100.0 - started));
    purge_optional();
    issue_hold = 0;
    bist_running = 0;
    bist_done = 1;
    bist_passed = failures == 0;
    check_register(ADDRESS_BIST_FAIL, failures, "BIST_FAIL");
    note($sformatf("BIST %s after %0.0f ns, BIST_FAIL 0x%04h", failures ? "failed" : "passed", $realtime - started,
                   failures));
  endtask

  // full load, with the power window over one ramp
  task automatic test_full_load();
    int pixels = 64;
    int reads = 10;
    int ramps = 4;
    int measured;
    realtime from_ns;
    int records;
    int span;

    configure(reads, pixels, 16'hFFFF, 800, 0, 0);
    note("configured for 64 pixels and 10 reads");

    for (int ramp = 0; ramp < ramps; ramp++) begin
      for (int p = 0; p < pixels; p++) begin
        fill_line(p, 600 + 7 * p, 30 + (p % 9) * 11);
        for (int r = 0; r < reads; r++) begin
          ramp_data[p][r] += int'($urandom_range(6)) - 3;
          if ((ramp * reads + r + 3 * p) % 20 == 19)
            add_step(p, r, 1500);
        end
      end
      if (ramp == 2) begin
        from_ns = $realtime;
        measured = current_group + 1;
      end
      send_ramp(pixels, reads, RATE_FULL, ramp < ramps - 1);
      note($sformatf("ramp %0d sent", ramp));
    end

    drain();
    records = group_received[measured];
    if (records != pixels)
      fail($sformatf("measured ramp gave %0d records, expected %0d", records, pixels));
    span = group_last_cycle[measured] - group_first_cycle[measured] + 1;
    $display("FIGURE cycles_per_sample %0.2f", real'(span) / records);
    $display("FIGURE full_load_from_ns %0.0f", from_ns);
    $display("FIGURE full_load_to_ns %0.0f", group_last_time[measured]);
    note($sformatf("record latency %0.1f to %0.1f ns, %0d jumps in the measured ramp",
                   group_latency_min[measured], group_latency_max[measured], group_jumps[measured]));
    if (span != 2 * records)
      fail($sformatf("last-read frame took %0d cycles for %0d records", span, records));
    if (group_latency_max[measured] - group_latency_min[measured] > 2.0 * period)
      fail("record delay after the last-read sample is not fixed");
    if (group_jumps[measured] == 0)
      fail("full load ramp flagged no jumps");
    check_counters();
  endtask

  task automatic test_idle();
    realtime from_ns;
    configure(10, 64, 16'hFFFF, 800, 0, 0);
    fill_plain(64);
    send_ramp(64, 10, RATE_FULL);
    drain();
    note("one ramp done, idle from here");
    #(1000.0);
    from_ns = $realtime;
    #(20000.0);
    $display("FIGURE idle_from_ns %0.0f", from_ns);
    $display("FIGURE idle_to_ns %0.0f", $realtime);
    check_counters();
  endtask

  task automatic test_quarter_rate();
    realtime from_ns;
    int measured;
    int pixels;
    int reads;
    pixels = 64;
    reads = 10;
    configure(reads, pixels, 16'hFFFF, 800, 0, 0);
    for (int ramp = 0; ramp < 2; ramp++) begin
      for (int p = 0; p < pixels; p++) begin
        fill_line(p, 600 + 7 * p, 30 + (p % 9) * 11);
        for (int r = 0; r < reads; r++)
          if ((ramp * 10 + r + 3 * p) % 20 == 19)
            add_step(p, r, 1500);
      end
      if (ramp == 1) begin
        from_ns = $realtime;
        measured = current_group + 1;
      end
      send_ramp(pixels, reads, RATE_QUARTER, ramp == 0);
      note($sformatf("ramp %0d sent at a quarter rate", ramp));
    end
    drain();
    if (group_received[measured] != 64)
      fail($sformatf("quarter-rate ramp gave %0d records", group_received[measured]));
    $display("FIGURE quarter_from_ns %0.0f", from_ns);
    $display("FIGURE quarter_to_ns %0.0f", group_last_time[measured]);
    check_counters();
  endtask

  // Compare the stored state words of the first pixels with the model when +stored_state asks for it.
  // Only a monitor bound to the SRAM model can read the words, so the run fails if none answers.
  task automatic check_stored_state(int pixels);
    if (!state_check_wanted)
      return;
    state_check_pixels = pixels;
    state_monitors = 0;
    state_words_checked = 0;
    state_mismatches = 0;
    -> state_check;
    #(1.0);
    if (state_monitors != 12)
      fail($sformatf("stored state asked for, but %0d of 12 SRAM monitors answered", state_monitors));
    if (state_mismatches != 0)
      fail($sformatf("%0d stored state words differ from the model", state_mismatches));
    note($sformatf("stored state of %0d pixels matches the model, %0d words in %0d macros", pixels,
                   state_words_checked, state_monitors));
  endtask

  // directed cases for the jump test and the fold
  task automatic test_jumps();
    int first;
    int jumps_off;
    int jumps_on;
    int swing;
    logic [47:0] record;

    // hits, saturations and slopes, 8 reads
    configure(8, 16, 60000, 100, 0, 0);
    for (int p = 0; p < 16; p++)
      fill_line(p, 1000 + 100 * p, 10);
    add_step(1, 1, 1000);
    add_step(2, 2, 1000);
    add_step(3, 4, 800);
    add_step(3, 5, 900);
    for (int r = 5; r < 8; r++)
      ramp_data[4][r] = 60000 + 10 * r;
    for (int r = 0; r < 8; r++)
      ramp_data[5][r] = 61000 + 10 * r;
    add_step(6, 7, 1000);
    add_step(7, 6, 1000);
    add_step(8, 1, 1000);
    add_step(8, 2, 1000);
    fill_line(9, 40000, -25);
    add_step(10, 3, -3000);
    ramp_data[11][7] = 60001;
    add_step(12, 2, 700);
    add_step(12, 4, 700);
    add_step(12, 6, 700);
    fill_line(13, 0, 0);
    for (int r = 0; r < 8; r++)
      ramp_data[14][r] = 2000 + 10 * r + (r % 2) * 2;
    add_step(14, 3, 500);
    fill_line(15, 59000, 100);
    send_ramp(16, 8, RATE_FULL);
    drain();
    note("hits on reads 1, 2, k and k + 1, saturation and descending ramps");
    check_stored_state(16);

    // the two-segment ramp in both orders
    configure(7, 8, 60000, 100, 0, 0);
    fill_plain(8);
    ramp_data[0][0] = 0;
    ramp_data[0][1] = 14;
    for (int r = 2; r < 7; r++)
      ramp_data[0][r] = 100 + 10 * (r - 2);
    for (int r = 0; r < 5; r++)
      ramp_data[1][r] = 100 + 10 * r;
    ramp_data[1][5] = 1000;
    ramp_data[1][6] = 1014;
    send_ramp(8, 7, RATE_FULL);
    drain();
    record = model_record[0];
    if (record_den(record) != 20 || record_jumps(record) != 1 || record_num(record) != fold_value(200, 7))
      fail($sformatf("model: {0, 14} then {100 .. 140} gives %s", decode(record)));
    record = model_record[1];
    if (record_den(record) != 21 || record_jumps(record) != 1 ||
        record_num(record) != fold_value(200, 7) + fold_value(14, 7))
      fail($sformatf("model: {100 .. 140} then {1000, 1014} gives %s", decode(record)));
    note($sformatf("two segments pooled: slope %0.4f against 214/21 = %0.4f", record_slope(record, 7),
                   214.0 / 21.0));
    note($sformatf("{0, 14} then {100 .. 140}: the two-read segment is dropped, slope %0.4f",
                   record_slope(model_record[0], 7)));

    // three reads
    configure(3, 8, 60000, 100, 0, 0);
    fill_plain(8);
    add_step(1, 1, 1000);
    add_step(2, 2, 1000);
    ramp_data[3][1] = 60000;
    ramp_data[4][0] = 60000;
    send_ramp(8, 3, RATE_FULL);
    drain();
    note("three-read ramp");
    check_stored_state(8);

    // two reads
    configure(2, 8, 60000, 100, 0, 0);
    fill_plain(8);
    add_step(1, 1, 1000);
    ramp_data[2][1] = 60000;
    send_ramp(8, 2, RATE_FULL);
    drain();
    note("two-read ramp");

    // longest ramp
    configure(max_reads, 8, 16'hFFFF, 100, 0, 0);
    fill_line(0, 0, 1000);
    fill_line(1, 100, 5);
    for (int r = 2; r < 64; r += 2)
      add_step(1, r, 900);
    fill_line(2, 65000, -1000);
    fill_line(3, 30000, 3);
    for (int r = 0; r < 64; r++)
      ramp_data[3][r] += (r % 3) * 40;
    add_step(3, 40, 20000);
    fill_line(4, 0, 1000);
    add_step(4, 20, 1500);
    fill_line(5, 60000, 100);
    fill_line(6, 7, 0);
    fill_line(7, 65534, -1);
    send_ramp(8, max_reads, RATE_FULL);
    drain();
    note($sformatf("%0d-read ramp, pixel 1 has %0d jumps", max_reads, record_jumps(model_record[1])));
    if (record_jumps(model_record[1]) != (max_reads - 1) / 2)
      fail("model: a jump on every second read should count (MAX_READS - 1) / 2 jumps");

    // squared differences saturating within one segment
    configure(max_reads, 8, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF);
    fill_plain(8);
    if (!fill_swing(3, max_reads))
      fail("model: the swing case does not saturate seg_sq");
    send_ramp(8, max_reads, RATE_FULL);
    drain();
    note($sformatf("seg_sq saturated without a jump, record %s", decode(model_record[3])));

    // segment-variance threshold, the same data with VG off and on
    for (int pass = 0; pass < 2; pass++) begin
      configure(12, 8, 16'hFFFF, 80, 0, pass ? 4096 : 0);
      for (int p = 0; p < 8; p++) begin
        swing = 8 + p;
        ramp_data[p][0] = 5000;
        for (int r = 1; r < 12; r++)
          ramp_data[p][r] = ramp_data[p][r - 1] + ((r == 1) ? 100 : ((r % 2 == 0) ? 100 + swing : 100 - swing));
        add_step(p, 6 + p % 4, 150 * p);
      end
      first = jump_flags;
      send_ramp(8, 12, RATE_FULL);
      drain();
      if (pass)
        jumps_on = jump_flags - first;
      else
        jumps_off = jump_flags - first;
    end
    note($sformatf("VG off flags %0d jumps, VG on flags %0d", jumps_off, jumps_on));
    if (jumps_on >= jumps_off)
      fail("the VG case does not reach the segment-variance threshold");

    // shot-noise term, steep ramps with SN off and on
    for (int pass = 0; pass < 2; pass++) begin
      configure(12, 8, 16'hFFFF, 20, pass ? 2048 : 0, 0);
      for (int p = 0; p < 8; p++)
        for (int r = 0; r < 12; r++)
          ramp_data[p][r] = 1000 + 3000 * r + ((r * 7 + p) % 5) * 30;
      first = jump_flags;
      send_ramp(8, 12, RATE_FULL);
      drain();
      if (pass)
        jumps_on = jump_flags - first;
      else
        jumps_off = jump_flags - first;
    end
    note($sformatf("SN off flags %0d jumps, SN on flags %0d", jumps_off, jumps_on));
    if (jumps_on >= jumps_off)
      fail("the SN case does not reach the shot-noise term");

    // differences above 23,552 DN, where only the segment-variance threshold keeps the read
    configure(4, 8, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF);
    fill_plain(8);
    ramp_data[5][0] = 1000;
    ramp_data[5][1] = 25000;
    ramp_data[5][2] = 52000;
    ramp_data[5][3] = 52000;
    if (!large_difference_kept())
      fail("model: the large-difference read is not decided by the segment-variance threshold");
    send_ramp(8, 4, RATE_FULL);
    drain();
    if (record_jumps(model_record[5]) != 0)
      fail("model: the large-difference ramp should keep one segment");
    note($sformatf("differences of 24,000 and 27,000 DN kept in one segment, record %s", decode(model_record[5])));

    // RN changed at the start of a ramp that follows the last read without a gap
    configure(4, 64, 16'hFFFF, 100, 0, 0);
    fill_plain(64);
    for (int p = 60; p < 64; p++) begin
      fill_line(p, 3000 + 50 * p, 100);
      add_step(p, 3, 60);
    end
    fork
      begin
        send_ramp(64, 4, RATE_FULL, 1);
        send_ramp(64, 4, RATE_FULL);
      end
      begin
        #(300.0);
        spi_write(ADDRESS_RN, 16'hFFFF);
        spi_write(ADDRESS_COMMIT, 1);
      end
    join
    drain();
    if (record_jumps(model_record[63]) != 0 || group_jumps[current_group - 1] < 4)
      fail("model: the last pixels should jump under the old RN only");
    note("RN committed between two ramps without a gap");
    check_counters();
  endtask

  // check that read 3 of pixel 5 passes only through the segment-variance threshold
  function automatic bit large_difference_kept();
    logic [47:0] unused;
    settings_t kept = working;
    int scratch = PIXEL_LIMIT - 1;
    bit kept_with_variance;
    bit jumps_without_variance;
    working = clamp_settings(written);
    for (int r = 0; r < 3; r++)
      void'(model_update(scratch, ramp_data[5][r], r, unused));
    kept_with_variance = !jump_test(pixel_state[scratch], ramp_data[5][3]);
    working.vg = 0;
    jumps_without_variance = jump_test(pixel_state[scratch], ramp_data[5][3]);
    working = kept;
    return kept_with_variance && jumps_without_variance && pixel_state[scratch].seg_reads == 2;
  endfunction

  // clean noisy ramps, counting false jumps from the records
  task automatic test_noise();
    int pixels;
    int reads;
    int first_group;
    int first_flags;
    int first_tests;
    int false_jumps;
    int tests;
    real level;

    pixels = 64;
    reads = 16;
    first_group = current_group + 1;
    first_flags = jump_flags;
    first_tests = tested_differences;

    // read noise of 5 DN with k = 4
    configure(reads, pixels, 16'hFFFF, 800, 0, 0);
    for (int ramp = 0; ramp < 2; ramp++) begin
      for (int p = 0; p < pixels; p++)
        for (int r = 0; r < reads; r++)
          ramp_data[p][r] = clip(2000 + 13 * p + 50 * r + int'($floor(5.0 * gaussian() + 0.5)));
      send_ramp(pixels, reads, RATE_FULL, ramp == 0);
    end
    drain();
    note($sformatf("read noise: %0d jumps flagged in %0d tests", jump_flags - first_flags,
                   tested_differences - first_tests));

    // shot noise of 400 DN a read at 4 electrons per DN with k = 4
    configure(reads, pixels, 16'hFFFF, 3, 1024, 0);
    for (int ramp = 0; ramp < 2; ramp++) begin
      for (int p = 0; p < pixels; p++) begin
        level = 1000.0 + 11.0 * p;
        for (int r = 0; r < reads; r++) begin
          if (r > 0)
            level += 400.0 + 10.0 * gaussian();
          ramp_data[p][r] = clip(int'($floor(level + 0.5)));
        end
      end
      send_ramp(pixels, reads, RATE_FULL, ramp == 0);
    end
    drain();

    false_jumps = 0;
    for (int g = first_group; g <= current_group; g++)
      false_jumps += group_jumps[g];
    tests = tested_differences - first_tests;
    note($sformatf("read and shot noise: %0d false jumps in the records, %0d tests, %0.2f per 10,000",
                   false_jumps, tests, 10000.0 * false_jumps / tests));
    if (false_jumps != jump_flags - first_flags)
      fail("record jump counts differ from the jumps flagged by the model");
    if (false_jumps > 4)
      fail($sformatf("%0d false jumps in %0d tests, where k = 4 gives about %0.2f", false_jumps, tests,
                     tests * 6.3e-5));
    check_counters();
  endtask

  // frame checks and ramp acceptance
  task automatic test_frames();
    configure(4, 16, 16'hFFFF, 200, 0, 0);
    fill_plain(16);
    add_step(5, 2, 1000);

    // two short frames, then a full-rate stream straight after
    send_frame(0, 4, 0, 1, 1);
    send_frame(0, 4, 1, 1, 0);
    send_ramp(16, 4, RATE_FULL, 1);
    send_ramp(16, 4, RATE_FULL);
    drain();
    check_counters();
    check_status(STATUS_ACCEPTED);
    note("two short frames then a full-rate stream");

    // late in_frame, then the rest of the abandoned ramp
    send_frame(0, 16, 0, 1, 1);
    send_frame(0, 17, 1, 1, 0);
    send_frame(0, 16, 2, 1, 0);
    send_frame(0, 16, 3, 1, 0);
    idle_beat();
    drain();
    check_counters();
    check_status(STATUS_ACCEPTED);
    note("late in_frame");

    // late in_ramp after a complete ramp
    send_ramp(16, 4, RATE_FULL, 1);
    send_frame(0, 16, 0, 1, 0);
    idle_beat();
    drain();
    check_counters();
    check_status(STATUS_ACCEPTED);
    note("late in_ramp");

    // early in_ramp in the last-read frame
    send_frame(0, 16, 0, 1, 1);
    send_frame(0, 16, 1, 1, 0);
    send_frame(0, 16, 2, 1, 0);
    send_frame(0, 9, 3, 1, 0);
    send_ramp(16, 4, RATE_FULL);
    drain();
    check_counters();
    note("early in_ramp");

    // a ramp start on pixel 0 while pixel 0 is still in flight
    send_frame(0, 2, 0, 1, 1);
    send_frame(0, 1, 1, 1, 0);
    send_frame(0, 16, 0, 1, 1);
    send_frame(0, 16, 1, 1, 0);
    repeat (20)
      idle_beat();
    send_ramp(16, 4, RATE_FULL);
    drain();
    check_counters();
    note("collision");

    // the same order with a pause, after pixel 0 has left the pipeline
    send_frame(0, 2, 0, 1, 1);
    send_frame(0, 1, 1, 1, 0);
    repeat (20)
      idle_beat();
    send_ramp(16, 4, RATE_FULL);
    drain();
    check_counters();
    note("ramp start after a pause");

    // early in_frame while the last-read records stream out
    send_frame(0, 16, 0, 1, 1);
    send_frame(0, 16, 1, 1, 0);
    send_frame(0, 16, 2, 1, 0);
    send_frame(0, 8, 3, 1, 0);
    send_frame(0, 8, 0, 1, 0);
    send_frame(8, 8, 1, 0, 0);
    idle_beat();
    drain();
    check_counters();
    check_status(STATUS_ACCEPTED);
    note("early in_frame in the last-read frame");

    spi_write(ADDRESS_FRAME_ERRORS, 16'hFFFF);
    check_counters();
    send_ramp(16, 4, RATE_RANDOM);
    drain();
    check_counters();
    check_status(STATUS_ACCEPTED);
    note("FRAME_ERRORS write ignored, stream still processed");

    fifo_overflow();
  endtask

  // FIFO overflow with in_clk 5% faster than clk
  task automatic fifo_overflow();
    int ramps = 24;
    int sent;
    int slots;
    int first_read;
    int second_read;
    int value;
    int total;
    int low;
    int high;
    int received;
    realtime began;
    realtime ended;

    configure(2, 16, 16'hFFFF, 200, 0, 0);
    fill_plain(16);
    add_step(4, 1, 900);
    send_ramp(16, 2, RATE_FULL);
    drain();

    // Where samples are lost is not known here, so every record of the stream is optional. A ramp still
    // gives its records in order and none after one that is missing. Every pixel of every ramp has its
    // own slope, so that each record matches one place in the stream.
    @(negedge in_clk);
    in_period = 0.95 * period;
    optional_mode = 1;
    received = records_checked;
    sent = samples_sent;
    began = $realtime;
    fork
      begin
        for (int ramp = 0; ramp < ramps; ramp++) begin
          for (int p = 0; p < 16; p++)
            fill_line(p, 1000 + 37 * p, 20 + 3 * p + 60 * ramp);
          send_ramp(16, 2, RATE_FULL, 1);
        end
        ended = $realtime;
        idle_beat();
      end
      begin
        #(4000.0);
        spi_read(ADDRESS_LOST, first_read);
        spi_read(ADDRESS_LOST, second_read);
      end
    join
    sent = samples_sent - sent;
    drain();
    optional_mode = 0;
    @(negedge in_clk);
    in_period = period;
    received = records_checked - received;
    note($sformatf("%0d samples at 1.05 times the issue rate, %0d records sent, LOST read %0d then %0d", sent,
                   received, first_read, second_read));
    if (first_read == 0 || second_read == 0)
      fail($sformatf("LOST reads %0d then %0d while samples are lost", first_read, second_read));

    // Once full, the FIFO gives one sample to every issue slot, and holds 5 to 8 samples when the stream
    // stops, because its full flag sees the read pointer a few in_clk edges late. Each read clears LOST,
    // so the three reads add up to every sample lost.
    slots = int'((ended - began) / (2.0 * period));
    low = sent - slots - 1 - 8;
    high = sent - slots + 6 - 5;
    spi_read(ADDRESS_LOST, value);
    total = first_read + second_read + value;
    if (total < low || total > high)
      fail($sformatf("LOST reads %0d, %0d and %0d after %0d samples in %0d issue slots, expected a sum of %0d to %0d",
                     first_read, second_read, value, sent, slots, low, high));
    note($sformatf("LOST reads %0d, %0d and %0d, a sum of %0d within %0d to %0d", first_read, second_read, value,
                   total, low, high));
    if (received == 0 || received >= ramps * 16)
      fail($sformatf("%0d records from an overflowing stream", received));
    check_counters();

    // the stream recovers at the next ramp start
    send_ramp(16, 2, RATE_FULL);
    drain();
    check_counters();
    check_status(STATUS_ACCEPTED);
    spi_write(ADDRESS_LOST, 0);
    check_counters();
    note("FIFO overflow counted in LOST, and the next ramp accepted");

    fifo_depth(12);
    fifo_depth(21);
  endtask

  // Stop clk so that nothing leaves the FIFO, which then takes exactly eight samples of a burst and
  // loses the rest. The LOST counter behind the FIFO is a 3-bit Gray count that clk catches up with
  // when it restarts, so LOST counts the samples lost in one stop of clk modulo 8: a burst of 12 loses
  // 4 and LOST counts 4, a burst of 21 loses 13 and LOST counts 5.
  task automatic fifo_depth(int burst);
    int depth = 8;

    // stop clk in its low phase with the FIFO empty
    @(negedge clk);
    clk_run = 0;
    #(2.0 * period);

    // send the burst, a frame start after the complete ramp first
    for (int i = 0; i < burst; i++) begin
      beat(1, 8'((16'h2000 + i) >> 8), i == 0, 0);
      beat(1, 8'(16'h2000 + i), 0, 0);
    end
    repeat (4)
      idle_beat();
    @(negedge in_clk);
    clk_run = 1;

    // model the eight samples that the FIFO took
    for (int i = 0; i < depth; i++)
      push_sample(16'h2000 + i, i == 0, 0);
    lost += (burst - depth) % 8;
    #(300.0);
    check_counters();
    note($sformatf("%0d of a burst of %0d samples lost with clk stopped, LOST counts %0d", burst - depth, burst,
                   (burst - depth) % 8));

    send_ramp(16, 2, RATE_FULL);
    drain();
    check_counters();
    check_status(STATUS_ACCEPTED);
    spi_write(ADDRESS_LOST, 0);
    check_counters();
    note("FIFO of eight samples, and the next ramp accepted");
  endtask

  // A sample whose second beat is the last rising edge of in_clk, with in_clk then stopped low and high.
  // Its record must leave at the delay of the others, and a sample lost at that edge must be counted,
  // with no later edge of in_clk.
  task automatic test_last_beat();
    int burst = 12;
    int depth = 8;
    int group;
    realtime last_edge;
    string level;

    configure(2, 8, 16'hFFFF, 200, 0, 0);
    fill_plain(8);

    for (int high = 0; high < 2; high++) begin
      if (high)
        level = "high";
      else
        level = "low";

      // send the ramp and stop in_clk after its last edge
      send_ramp(8, 2, RATE_FULL, 1);
      group = current_group;
      @(posedge in_clk);
      last_edge = $realtime;
      #(1.0 + 3.0 * high);
      in_clk_hold_high = high;
      in_clk_run = 0;
      #(1.0);
      in_valid = 0;
      in_data = 0;

      // wait for the eight records with clk running
      while (group_received[group] < 8 && $realtime < last_edge + 1000.0)
        #(period);
      if (group_received[group] < 8)
        fail($sformatf("%0d of 8 records within 1000 ns of the last in_clk edge, in_clk stopped %s",
                       group_received[group], level));
      note($sformatf("in_clk stopped %s after the last beat: records %0.0f to %0.0f ns after their samples, the last %0.0f ns after the last in_clk edge",
                     level, group_latency_min[group], group_latency_max[group],
                     group_last_time[group] - last_edge));
      if (group_latency_max[group] - group_latency_min[group] > period)
        fail($sformatf("records %0.0f to %0.0f ns after their samples with in_clk stopped %s, not at one delay",
                       group_latency_min[group], group_latency_max[group], level));
      check_counters();
      check_status(STATUS_ACCEPTED);

      // restart in_clk on its grid
      in_clk_hold_high = 0;
      in_clk_run = 1;
      repeat (4)
        idle_beat();
    end

    // Stop clk so that the FIFO fills, and send a burst whose last lost sample ends at the last in_clk
    // edge. LOST must count every lost sample while in_clk stands still.
    @(negedge clk);
    clk_run = 0;
    #(2.0 * period);
    for (int i = 0; i < burst; i++) begin
      beat(1, 8'((16'h3000 + i) >> 8), i == 0, 0);
      beat(1, 8'(16'h3000 + i), 0, 0);
    end
    @(posedge in_clk);
    #(1.0);
    in_clk_run = 0;
    in_valid = 0;
    in_data = 0;
    #(2.0 * period);
    clk_run = 1;
    for (int i = 0; i < depth; i++)
      push_sample(16'h3000 + i, i == 0, 0);
    lost += burst - depth;
    #(300.0);
    check_counters();
    note($sformatf("%0d of a burst of %0d samples lost, the last at the last in_clk edge, all counted",
                   burst - depth, burst));

    // restart in_clk and take a ramp
    in_clk_run = 1;
    repeat (4)
      idle_beat();
    send_ramp(8, 2, RATE_FULL);
    drain();
    check_counters();
    check_status(STATUS_ACCEPTED);
    note("ramp after in_clk restarted");
  endtask

  // resets
  task automatic resume_after_reset();
    configure(4, 16, 16'hFFFF, 200, 0, 0);
    fill_plain(16);
    add_step(3, 2, 1000);
    send_ramp(16, 4, RATE_FULL);
    drain();
    check_counters();
  endtask

  task automatic soft_reset_mid_traffic(int bits, string what);
    fill_plain(16);
    add_step(7, 1, 2000);
    fork
      begin
        #(575.0);
        send_ramp(16, 4, RATE_FULL, 1);
        send_filler_until_release(0.0);
        all_or_none_next = 1;
        send_ramp(16, 4, RATE_FULL);
      end
      begin
        control_write(bits);
        control_write(0);
      end
    join
    drain();
    check_all_or_none();
    check_counters();
    check_status(STATUS_COMMIT);
    send_ramp(16, 4, RATE_FULL);
    drain();
    note($sformatf("%s in mid-traffic, then a ramp in the first cycle after it", what));
  endtask

  task automatic test_resets();
    int value;

    configure(4, 16, 16'hFFFF, 200, 0, 0);
    fill_plain(16);
    send_ramp(16, 4, RATE_FULL);
    drain();
    note("first ramp");

    // rst_n in the last-read frame, then an SPI read and samples straight after
    fork
      begin
        send_ramp(16, 4, RATE_FULL, 1);
        send_ramp(16, 4, RATE_FULL);
      end
      begin
        #(1080.0);
        chip_reset(100.0);
        spi_read(ADDRESS_ID, value);
        if (value != 16'h4E52)
          fail($sformatf("ID reads 0x%04h right after rst_n", value));
      end
    join
    drain();
    check_status();
    check_counters();
    check_register(ADDRESS_PIXELS, 4096, "PIXELS after rst_n");
    resume_after_reset();
    note("rst_n in mid-traffic");

    // soft resets alone and together, each held for two transfers
    soft_reset_mid_traffic(1, "INPUT_RESET");
    soft_reset_mid_traffic(2, "PIPELINE_RESET");
    soft_reset_mid_traffic(3, "both soft resets");

    // overlapping soft resets, with register access while they hold
    fork
      begin
        send_frame(0, 16, 0, 1, 1);
        send_frame(0, 16, 1, 1, 0);
        send_filler_until_release(0.0);
        all_or_none_next = 1;
        send_ramp(16, 4, RATE_FULL);
      end
      begin
        #(400.0);
        control_write(1);
        control_write(3);
        control_write(2);
        check_register(ADDRESS_CONTROL, 2, "CONTROL");
        spi_write(ADDRESS_RN, 300);
        check_register(ADDRESS_RN, 300, "RN while a soft reset holds");
        spi_write(ADDRESS_RN, 200);
        control_write(0);
      end
    join
    drain();
    check_all_or_none();
    check_counters();
    note("overlapping soft resets");

    // soft resets keep the registers and counters
    send_frame(0, 4, 0, 1, 1);
    send_frame(0, 4, 1, 1, 0);
    idle_beat();
    control_write(3);
    control_write(0);
    check_counters();
    check_register(ADDRESS_READS, 4, "READS after soft resets");
    check_register(ADDRESS_PIXELS, 16, "PIXELS after soft resets");
    spi_write(ADDRESS_FRAME_ERRORS, 0);
    send_ramp(16, 4, RATE_FULL);
    drain();
    note("soft resets keep registers and counters");

    // rst_n at its minimum length from a random point of the stream, released over a sample
    for (int step = 0; step < 10; step++) begin
      spi_write(ADDRESS_READS, 2);
      spi_write(ADDRESS_PIXELS, 8);
      spi_write(ADDRESS_COMMIT, 1);
      fill_plain(8);
      add_step(step % 8, 1, 500);
      fork
        begin
          send_ramp(8, 2, RATE_FULL, 1);
          send_ramp(8, 2, RATE_FULL, 1);
          send_frame(0, 8, 0, 1, 1);
          send_frame(0, 8, 1, 1, 0);
          idle_beat();
        end
        begin
          @(negedge in_clk);
          #(700.0 + 2.0 * step + $urandom_range(7) * 20.0);
          chip_reset(40.0);
          #(5.0 * step);
          spi_read(ADDRESS_ID, value);
          if (value != 16'h4E52)
            fail($sformatf("ID reads 0x%04h after a short rst_n", value));
        end
      join
      drain();
      check_status();
    end
    check_counters();
    note("shortest rst_n over the phases of a sample");

    // shortest rst_n while both soft resets hold
    control_write(3);
    chip_reset(40.0);
    check_register(ADDRESS_CONTROL, 0, "CONTROL after rst_n");
    check_status();
    resume_after_reset();
    note("shortest rst_n with both soft resets held");

    // INPUT_RESET released over the phases of a sample
    for (int step = 0; step < 10; step++) begin
      fork
        begin
          send_frame(0, 16, 0, 1, 1);
          send_filler_until_release(40.0);
          all_or_none_next = 1;
          send_ramp(16, 4, RATE_FULL);
        end
        begin
          @(negedge in_clk);
          #(200.0 + step * 2.0);
          control_write(1);
          control_write(0);
        end
      join
      drain();
      check_all_or_none();
    end
    send_ramp(16, 4, RATE_FULL);
    drain();
    check_counters();
    note("INPUT_RESET over the phases of a sample");

    // stopped in_clk between the beats of a sample
    fill_plain(16);
    fork
      begin
        send_frame(0, 16, 0, 1, 1);
        send_frame(0, 16, 1, 1, 0);
        beat(1, 8'(ramp_data[0][2] >> 8), 1, 0);
        @(posedge in_clk);
        in_clk_run = 0;
        #(3000.0);
        in_clk_run = 1;
        beat(1, 8'(ramp_data[0][2]), 0, 0);
        push_sample(ramp_data[0][2], 1, 0);
        send_frame(1, 15, 2, 0, 0);
        send_frame(0, 16, 3, 1, 0);
        idle_beat();
      end
      begin
        #(1200.0);
        check_status(STATUS_ACCEPTED);
      end
    join
    drain();
    check_counters();
    note("in_clk stopped within a sample");

    // INPUT_RESET while in_clk is stopped
    @(posedge in_clk);
    in_clk_run = 0;
    #(200.0);
    control_write(1);
    control_write(0);
    #(500.0);
    in_clk_run = 1;
    repeat (10)
      idle_beat();
    send_ramp(16, 4, RATE_FULL);
    drain();
    check_counters();
    note("INPUT_RESET with in_clk stopped");

    test_mode_samples();
  endtask

  // Samples in test mode with scan_en low. Every register then runs on clk and the SRAM enables are
  // held low, so only the number and framing of the records are checked, and out_data[3:0] carries the
  // scan outputs. The SPI slave also runs on clk, so the settings are written before.
  task automatic test_mode_samples();
    int value;

    configure(2, 8, 16'hFFFF, 200, 0, 0);
    fill_plain(8);
    // Change test_mode away from the out_clk edge on which the port is sampled, to avoid a race
    // with the output mux in zero-delay netlist simulation.
    @(negedge clk);
    #(1.0);
    test_mode = 1;
    framing_only = 1;
    repeat (5)
      idle_beat();
    send_ramp(8, 2, RATE_FULL);
    drain();
    framing_only = 0;
    note("records in test mode");

    // rst_n in test mode, with a ramp start on the first clk edge after it
    @(negedge clk);
    cut_allowed = 1;
    rst_n = 0;
    model_chip_reset();
    #(40.0);
    @(negedge clk);
    rst_n = 1;
    in_valid = 1;
    in_data = 8'(ramp_data[0][0] >> 8);
    in_frame = 1;
    in_ramp = 1;
    beat(1, 8'(ramp_data[0][0]), 0, 0);
    push_sample(ramp_data[0][0], 1, 1);
    send_frame(1, 3, 0, 0, 0);
    idle_beat();
    repeat (20)
      idle_beat();
    @(negedge clk);
    #(1.0);
    test_mode = 0;
    cut_allowed = 0;
    #(200.0);
    check_status();
    if (!accepted)
      fail("model: the ramp start after rst_n in test mode should be accepted");
    check_counters();
    note("ramp start in the first cycle after rst_n in test mode");

    test_mode_release();

    chip_reset(100.0);
    #(100.0);
    spi_read(ADDRESS_ID, value);
    if (value != 16'h4E52)
      fail($sformatf("ID reads 0x%04h after test mode", value));
    resume_after_reset();
    note("operation after test mode");
  endtask

  // In test mode every reset follows rst_n directly, so the reset synchronizers' state when test_mode
  // rises must not matter. Issue slots fall on every second cycle, and a ramp start seven cycles after
  // another lands three or four slots after it, so only the slot phase decides whether the two collide.
  task automatic test_mode_release();
    int value;
    int outcome [3];

    for (int edges = 0; edges < 3; edges++) begin
      // stop both clocks low
      @(negedge clk);
      clk_run = 0;
      in_clk_run = 0;
      #(period);

      // reset, then give the synchronizers part of their release
      cut_allowed = 1;
      rst_n = 0;
      model_chip_reset();
      #(40.0);
      rst_n = 1;
      #(period);
      if (edges > 0) begin
        clk_run = 1;
        repeat (edges)
          @(posedge clk);
        clk_run = 0;
        @(negedge clk);
      end

      // enter test mode with clk stopped
      #(period);
      test_mode = 1;
      #(period);
      clk_run = 1;

      // send two ramp starts seven cycles apart
      repeat (3)
        idle_beat();
      beat(1, 8'h10, 1, 1);
      beat(1, 8'h00, 0, 0);
      repeat (5)
        idle_beat();
      beat(1, 8'h20, 1, 1);
      beat(1, 8'h00, 0, 0);
      repeat (20)
        idle_beat();

      // leave test mode with clk stopped
      @(negedge clk);
      clk_run = 0;
      #(period);
      test_mode = 0;
      in_clk_run = 1;
      clk_run = 1;
      cut_allowed = 0;
      #(200.0);

      // A collision and an early ramp start each count one frame error.
      check_register(ADDRESS_FRAME_ERRORS, 1, "FRAME_ERRORS after two ramp starts in test mode");
      spi_read(ADDRESS_STATUS, value);
      outcome[edges] = value & STATUS_ACCEPTED;
      note($sformatf("test mode entered %0d clk edges after rst_n rose: second ramp start %0s", edges,
                     outcome[edges] ? "accepted" : "dropped as a collision"));
      if (outcome[edges] != outcome[0])
        fail($sformatf("test mode entered %0d clk edges after rst_n rose moves the issue slots", edges));
    end
  endtask

  // memory BIST
  task automatic test_bist();
    realtime started;
    configure(4, 16, 16'hFFFF, 200, 0, 0);
    fill_plain(16);
    add_step(2, 2, 1000);
    send_ramp(16, 4, RATE_FULL);
    drain();

    // BIST with the pipeline empty, and a second start while it runs
    bist_start_write();
    started = spi_edge31_time;
    check_status();
    #(40000.0);
    bist_start_write();
    bist_running = 1;
    wait_bist_done(started);
    if ($realtime - started > 115000.0)
      fail("a BIST start during a run restarted it");
    check_status();
    fill_plain(16);
    send_ramp(16, 4, RATE_FULL);
    drain();
    check_counters();
    note("BIST with the pipeline empty");

    // BIST started while the last-read records stream out
    fill_plain(16);
    add_step(9, 1, 1000);
    fork
      begin
        #(425.0);
        send_ramp(16, 4, RATE_FULL, 1);
        send_ramp(16, 4, RATE_FULL, 1);
        send_ramp(16, 4, RATE_FULL);
      end
      begin
        bist_start_write();
        started = spi_edge31_time;
      end
    join
    wait_bist_done(started);
    drain();
    check_counters();
    check_status();
    fill_plain(16);
    send_ramp(16, 4, RATE_FULL);
    drain();
    check_counters();
    note("BIST with samples in flight, then a ramp");
  endtask

  // BIST with PIPELINE_RESET held, on the first run after rst_n and on a later one. The reset stops only
  // the pipeline, so both runs end done and passed, and a ramp follows.
  task automatic test_bist_pipeline_reset();
    realtime started;

    chip_reset(100.0);
    for (int run = 0; run < 2; run++) begin
      control_write(2);
      bist_start_write();
      started = spi_edge31_time;
      wait_bist_done(started);
      check_status();
      control_write(0);
      note($sformatf("BIST run %0d after rst_n with PIPELINE_RESET held", run + 1));
    end
    configure(4, 16, 16'hFFFF, 200, 0, 0);
    fill_plain(16);
    add_step(6, 2, 1000);
    send_ramp(16, 4, RATE_FULL);
    drain();
    check_counters();
    check_status();
    note("ramp after BIST runs under PIPELINE_RESET");
  endtask

  // rst_n at three points of a BIST run, then a ramp of three reads. rst_n clears A_BIST_EN and the
  // macro clock enable at once, so the last macro edge before it is a BIST edge, and the next one is
  // the read of a read-0 sample, over a thousand cycles after A_BIST_EN fell.
  task automatic test_bist_reset();
    realtime delays [3] = '{2000.0, 47003.0, 96007.0};
    realtime lengths [3] = '{40.0, 70.0, 100.0};

    for (int step = 0; step < 3; step++) begin
      bist_start_write();
      #(delays[step]);
      check_status(STATUS_RUNNING | STATUS_DONE);
      chip_reset(lengths[step]);
      configure(3, 8, 16'hFFFF, 200, 0, 0);
      fill_plain(8);
      add_step(step + 3, 1, 1000);
      send_ramp(8, 3, RATE_FULL);
      drain();
      check_counters();
      check_status();
      note($sformatf("rst_n of %0.0f ns about %0.0f ns into a BIST run, then a ramp", lengths[step],
                     delays[step]));
    end
  endtask

  // BIST with data output bit 37 of macro B2.1 held at 0 by the bound fault module. Every run must report
  // that macro, with PIPELINE_RESET held or not, because the reset stops only the pipeline.
  task automatic test_bist_fault();
    int failures = 1 << (3 * SRAM_FAULT_BANK + SRAM_FAULT_COLUMN);
    realtime started;

    if (!sram_fault_bound)
      fail("no SRAM fault module is bound to macro B2.1, so this test cannot run");
    sram_fault_on = 1;

    // the fault found without the reset
    bist_start_write();
    started = spi_edge31_time;
    wait_bist_done(started, failures);
    check_status();
    note("fault found with the pipeline running");

    // PIPELINE_RESET held through a later run, then through the first run after rst_n
    for (int run = 0; run < 2; run++) begin
      if (run == 1)
        chip_reset(100.0);
      control_write(2);
      bist_start_write();
      started = spi_edge31_time;
      wait_bist_done(started, failures);
      check_status();
      control_write(0);
      if (run)
        note("fault found with PIPELINE_RESET held, first run after rst_n");
      else
        note("fault found with PIPELINE_RESET held, later run");
    end

    // Set and clear PIPELINE_RESET inside a run, with the fault present only while the reset holds, so
    // that every mismatch falls under it. The window lies in the r1,w0 element that ascends from 31 us.
    sram_fault_on = 0;
    bist_start_write();
    started = spi_edge31_time;
    #(31000.0 - ($realtime - started));
    control_write(2);
    sram_fault_on = 1;
    #(10000.0);
    sram_fault_on = 0;
    control_write(0);
    wait_bist_done(started, failures);
    check_status();
    note("fault found while PIPELINE_RESET was held inside the run");

    // the macro good again
    bist_start_write();
    started = spi_edge31_time;
    wait_bist_done(started);
    check_status();
    configure(4, 16, 16'hFFFF, 200, 0, 0);
    fill_plain(16);
    send_ramp(16, 4, RATE_FULL);
    drain();
    check_counters();
    note("BIST passed and a ramp processed with the fault removed");
  endtask

  // registers
  task automatic test_registers();
    int value;
    int unused;
    int patterns [3] = '{16'hA5A5, 16'h5A5A, 16'hFFFF};
    int masks [6] = '{16'h007F, 16'h1FFC, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};

    // reset values
    check_register(ADDRESS_ID, 16'h4E52, "ID");
    check_register(ADDRESS_CONTROL, 0, "CONTROL");
    check_register(ADDRESS_COMMIT, 0, "COMMIT");
    check_register(ADDRESS_READS, max_reads, "READS");
    check_register(ADDRESS_PIXELS, 4096, "PIXELS");
    check_register(ADDRESS_SATURATION, 16'hFFFF, "SATURATION");
    check_register(ADDRESS_RN, 16'hFFFF, "RN");
    check_register(ADDRESS_SN, 0, "SN");
    check_register(ADDRESS_VG, 0, "VG");
    check_register(ADDRESS_STATUS, 0, "STATUS");
    check_register(ADDRESS_FRAME_ERRORS, 0, "FRAME_ERRORS");
    check_register(ADDRESS_LOST, 0, "LOST");
    check_register(ADDRESS_BIST, 0, "BIST");
    check_register(ADDRESS_BIST_FAIL, 0, "BIST_FAIL");
    check_register(ADDRESS_OPTIONS, 0, "OPTIONS");
    check_register(ADDRESS_REVISION, REVISION, "REVISION");
    check_register(7'h10, 0, "unused");
    check_register(7'h40, 0, "unused");
    check_register(7'h7F, 0, "unused");
    note("reset values");

    // settings read back through their masks
    foreach (patterns[i])
      for (int address = ADDRESS_READS; address <= ADDRESS_VG; address++) begin
        spi_write(address, patterns[i]);
        check_register(address, patterns[i] & masks[address - ADDRESS_READS], "setting");
      end
    foreach (patterns[i]) begin
      spi_write(ADDRESS_OPTIONS, patterns[i]);
      check_register(ADDRESS_OPTIONS, patterns[i] & OPTIONS_JUMP_OFF, "OPTIONS");
    end

    // reserved and read-only bits
    spi_write(ADDRESS_CONTROL, 16'hFFFC);
    check_register(ADDRESS_CONTROL, 0, "CONTROL reserved bits");
    spi_write(ADDRESS_COMMIT, 16'hFFFE);
    check_register(ADDRESS_COMMIT, 0, "COMMIT without bit 0");
    spi_write(ADDRESS_ID, 0);
    spi_write(ADDRESS_STATUS, 16'hFFFF);
    spi_write(ADDRESS_BIST_FAIL, 16'hFFFF);
    spi_write(7'h10, 16'hFFFF);
    check_register(ADDRESS_ID, 16'h4E52, "ID after a write");
    check_register(ADDRESS_STATUS, 0, "STATUS after a write");
    check_register(ADDRESS_BIST_FAIL, 0, "BIST_FAIL after a write");
    check_register(7'h10, 0, "unused after a write");

    // REVISION and OPTIONS written over each other
    spi_write(ADDRESS_REVISION, 16'hFFFF);
    check_register(ADDRESS_REVISION, REVISION, "REVISION after a write of 0xFFFF");
    check_register(ADDRESS_OPTIONS, 1, "OPTIONS after a write to REVISION");
    spi_write(ADDRESS_OPTIONS, 0);
    spi_write(ADDRESS_REVISION, 16'h0001);
    check_register(ADDRESS_REVISION, REVISION, "REVISION after a write of 0x0001");
    check_register(ADDRESS_OPTIONS, 0, "OPTIONS after a write to REVISION");
    spi_write(ADDRESS_REVISION, 0);
    check_register(ADDRESS_REVISION, REVISION, "REVISION after a write of 0");
    note("read and write of every register");

    // short and long SPI frames
    spi_write(ADDRESS_RN, 16'h1111);
    spi_transfer(1, ADDRESS_RN, 16'h2222, unused, 31);
    spi_transfer(1, ADDRESS_RN, 16'h3333, unused, 16);
    spi_transfer(1, ADDRESS_RN, 16'h4444, unused, 1);
    check_register(ADDRESS_RN, 16'h1111, "RN after short frames");
    spi_transfer(0, ADDRESS_RN, 0, value, 20);
    spi_transfer(1, ADDRESS_RN, 16'h5555, unused, 40);
    model_write(ADDRESS_RN, 16'h5555);
    check_register(ADDRESS_RN, 16'h5555, "RN after a frame of 40 edges");
    spi_transfer(0, ADDRESS_RN, 0, value, 36);
    if (value != 16'h5555)
      fail($sformatf("a read of 36 edges gives 0x%04h", value));

    // a second frame in edges 32 to 63 of one transfer
    spi_tail = {1'b1, 7'(ADDRESS_RN), 8'h00, 16'h2222};
    spi_tail_on = 1;
    spi_transfer(1, ADDRESS_RN, 16'h6666, unused, 64);
    model_write(ADDRESS_RN, 16'h6666);
    spi_transfer(0, ADDRESS_RN, 0, value, 64);
    spi_tail_on = 0;
    if (value != 16'h6666)
      fail($sformatf("a read of 64 edges gives 0x%04h", value));
    check_register(ADDRESS_RN, 16'h6666, "RN after frames of 64 edges");
    note("short SPI frames ignored, long ones cut at 32 edges");

    // clamps on commit
    configure(1, 0, 16'hFFFF, 100, 0, 0);
    check_status();
    check_register(ADDRESS_COMMIT, 1, "COMMIT while waiting");
    check_register(ADDRESS_READS, 1, "READS written below the clamp");
    check_register(ADDRESS_PIXELS, 0, "PIXELS written below the clamp");
    fill_plain(8);
    add_step(3, 1, 1000);
    send_ramp(8, 2, RATE_FULL);
    drain();
    check_status(STATUS_COMMIT);
    check_register(ADDRESS_COMMIT, 0, "COMMIT after the ramp start");
    check_register(ADDRESS_READS, 1, "READS after a clamped commit");
    check_register(ADDRESS_PIXELS, 0, "PIXELS after a clamped commit");
    configure(127, 5, 16'hFFFF, 100, 0, 0);
    fill_plain(8);
    add_step(4, 30, 1000);
    send_ramp(8, max_reads, RATE_FULL);
    drain();
    check_counters();
    check_register(ADDRESS_READS, 127, "READS after a clamped commit");
    check_register(ADDRESS_PIXELS, 4, "PIXELS after a clamped commit");
    spi_write(ADDRESS_PIXELS, 16'hFFFF);
    check_register(ADDRESS_PIXELS, 16'h1FFC, "PIXELS written above 4096");
    note("clamps on commit");

    // commit in mid-stream takes effect at the next ramp start
    configure(4, 64, 16'hFFFF, 100, 0, 0);
    fill_plain(64);
    for (int p = 0; p < 64; p += 5)
      add_step(p, 2, 600);
    send_ramp(64, 4, RATE_FULL);
    drain();
    fork
      begin
        send_ramp(64, 4, RATE_SLOW, 1);
        send_ramp(12, 3, RATE_FULL);
      end
      begin
        #(2000.0);
        spi_write(ADDRESS_READS, 3);
        spi_write(ADDRESS_PIXELS, 12);
        check_status(STATUS_COMMIT);
        spi_write(ADDRESS_COMMIT, 1);
        check_status(STATUS_COMMIT | STATUS_ACCEPTED);
        spi_write(ADDRESS_RN, 16'hFFFF);
        spi_write(ADDRESS_COMMIT, 1);
        check_register(ADDRESS_COMMIT, 1, "COMMIT while waiting");
      end
    join
    drain();
    check_counters();
    check_status(STATUS_COMMIT);
    send_ramp(12, 3, RATE_FULL);
    drain();
    note("commit in mid-stream");

    // counters kept over writes and cleared by reads
    configure(4, 16, 16'hFFFF, 100, 0, 0);
    fill_plain(16);
    for (int i = 0; i < 3; i++) begin
      send_frame(0, 4, 0, 1, 1);
      send_frame(0, 4, 1, 1, 0);
    end
    idle_beat();
    if (frame_errors != 3)
      fail("model: three early frames should count three frame errors");
    spi_write(ADDRESS_FRAME_ERRORS, 16'h1234);
    spi_write(ADDRESS_LOST, 16'h0001);
    check_counters();
    check_counters();
    note("counters kept over writes and cleared by reads");

    counter_races();
    commit_races();
  endtask

  // a stream in which every fourth sample is an early in_ramp, one frame error each
  task automatic error_stream(int groups);
    for (int g = 0; g < groups; g++)
      send_frame(0, 4, 0, 1, 1);
  endtask

  function automatic int errors_between(realtime from_ns, realtime to_ns);
    int count = 0;
    foreach (error_times[i])
      if (error_times[i] > from_ns && error_times[i] <= to_ns)
        count++;
    return count;
  endfunction

  // Reads and writes of FRAME_ERRORS while it counts. A frame error reaches the counter within 200 ns of
  // its sample, and a read samples and clears the counter within 100 ns after edge 7.
  task automatic counter_races();
    int value;
    int low;
    int high;
    realtime began;

    configure(2, 8, 16'hFFFF, 100, 0, 0);
    fill_plain(8);
    send_ramp(8, 2, RATE_FULL);
    drain();
    check_counters();

    for (int step = 0; step < 4; step++) begin
      error_times.delete();
      began = $realtime;
      fork
        error_stream(24);
        begin
          #(100.0 + 13.0 * step);
          spi_read(ADDRESS_FRAME_ERRORS, value);
        end
      join
      idle_beat();
      low = errors_between(began, spi_edge7_time - 200.0);
      high = errors_between(began, spi_edge7_time + 100.0);
      if (value < low || value > high)
        fail($sformatf("FRAME_ERRORS read during a stream gives %0d, expected %0d to %0d", value, low, high));

      // the next read finds every error of the stream that the first one did not return
      #(300.0);
      frame_errors = error_times.size() - value;
      check_register(ADDRESS_FRAME_ERRORS, frame_errors, "FRAME_ERRORS after a stream that it was read in");
    end
    note("FRAME_ERRORS read while it counts, and the two reads add up to the stream's errors");

    for (int step = 0; step < 4; step++) begin
      error_times.delete();
      fork
        error_stream(24);
        begin
          #(13.0 * step);
          spi_write(ADDRESS_FRAME_ERRORS, 0);
        end
      join
      idle_beat();
      #(300.0);
      if (frame_errors != error_times.size())
        fail("model: a write to FRAME_ERRORS changed the count");
      check_register(ADDRESS_FRAME_ERRORS, frame_errors, "FRAME_ERRORS written while it counts");
    end
    check_counters();
    note("FRAME_ERRORS writes ignored while it counts");
  endtask

  // A COMMIT write swept over the ramp start that it races. Either the ramp takes the new settings and
  // COMMIT reads 0 after it, or the ramp keeps the old ones and the commit waits for the next ramp.
  task automatic commit_races();
    int old_rn = 100;
    int new_rn = 16'hFFFF;
    int swap;
    int waiting;
    int taken_now = 0;
    int taken_later = 0;
    realtime offset;

    configure(3, 8, 16'hFFFF, old_rn, 0, 0);
    for (int p = 0; p < 8; p++) begin
      fill_line(p, 2000 + 300 * p, 100);
      if (p % 2)
        add_step(p, 2, 100);
    end
    send_ramp(8, 3, RATE_FULL);
    drain();

    for (int step = 0; step < 16; step++) begin
      spi_write(ADDRESS_RN, new_rn);
      offset = -20.0 + 5.0 * step;

      // model the ramp with the old settings and keep the new ones for the other outcome
      commit_waiting = 0;
      choice_settings = clamp_settings(written);
      choice_taken = 0;
      fork
        spi_write(ADDRESS_COMMIT, 1);
        begin
          #(1575.0 - offset);
          commit_waiting = 0;
          choice_mode = 1;
          send_ramp(8, 3, RATE_FULL);
          choice_mode = 0;
        end
      join
      drain(100.0);
      spi_read(ADDRESS_COMMIT, waiting);
      if (waiting == 1 && choice_taken == 2 || waiting == 0 && choice_taken == 1)
        fail($sformatf("COMMIT reads %0d after a ramp that took the %0s settings", waiting,
                       (choice_taken == 2) ? "new" : "old"));
      if (waiting == 0) begin
        working = choice_settings;
        commit_waiting = 0;
        taken_now++;
      end else begin
        commit_waiting = 1;
        taken_later++;
      end

      // the next ramp has the new settings in both cases
      send_ramp(8, 3, RATE_FULL);
      drain(100.0);
      swap = old_rn;
      old_rn = new_rn;
      new_rn = swap;
    end
    note($sformatf("commit against a ramp start: taken at once %0d times, at the next ramp %0d times", taken_now,
                   taken_later));
    if (taken_now == 0 || taken_later == 0)
      fail("the COMMIT sweep did not cross the ramp start");
    check_counters();
  endtask

  // A stream made only of ramp starts. Three in four count a frame error, because each collides with the
  // start issued before it or starts a new ramp early. At the readout's own rate the FIFO never fills, so
  // in_clk runs at twice the rate of clk here. The FIFO then loses every second sample, and both counters
  // pass 65,535 within 180,000 samples (1.8 ms).
  task automatic ramp_start_stream(int samples);
    @(negedge in_clk);
    in_period = period / 2.0;
    for (int i = 0; i < samples; i++) begin
      beat(1, 8'h40, 1, 1);
      beat(1, 8'h00, 0, 0);
    end
    idle_beat();
    @(negedge in_clk);
    in_period = period;
    #(500.0);
  endtask

  // FRAME_ERRORS and LOST at saturation, and cleared from it by their reads
  task automatic test_counters();
    int errors_value;
    int lost_value;

    // count toward the limit
    ramp_start_stream(100000);
    spi_read(ADDRESS_FRAME_ERRORS, errors_value);
    spi_read(ADDRESS_LOST, lost_value);
    note($sformatf("after 100,000 ramp starts FRAME_ERRORS reads %0d and LOST %0d", errors_value, lost_value));
    if (errors_value < 30000 || errors_value >= 16'hFFFF)
      fail($sformatf("FRAME_ERRORS reads %0d after 100,000 ramp starts", errors_value));
    if (lost_value < 40000 || lost_value >= 16'hFFFF)
      fail($sformatf("LOST reads %0d after 100,000 ramp starts", lost_value));

    // Run past the limit from the clear of those reads. The frame errors pass it about 7,000 samples
    // before the end of the stream.
    ramp_start_stream(182000);

    // Start one ramp that the model can follow. The chip may count one more frame error for it, which
    // the saturated counter does not show.
    frame_errors = 16'hFFFF;
    lost = 16'hFFFF;
    model_abandon();
    send_frame(0, 4, 0, 1, 1);
    idle_beat();
    #(300.0);
    check_register(ADDRESS_FRAME_ERRORS, 16'hFFFF, "FRAME_ERRORS past its limit");
    note("FRAME_ERRORS held at 0xFFFF");

    // LOST keeps its count over a read of FRAME_ERRORS and the errors after it
    error_stream(3);
    idle_beat();
    #(300.0);
    check_register(ADDRESS_LOST, 16'hFFFF, "LOST past its limit, after a read of FRAME_ERRORS");
    check_counters();
    check_status(STATUS_ACCEPTED);
    note("each counter cleared from 0xFFFF by its own read");

    // count again, with writes that change nothing
    ramp_start_stream(40);
    spi_write(ADDRESS_FRAME_ERRORS, 0);
    spi_write(ADDRESS_LOST, 16'h1234);
    spi_read(ADDRESS_LOST, lost_value);
    spi_read(ADDRESS_FRAME_ERRORS, errors_value);
    note($sformatf("a burst of 40 ramp starts after the reads: LOST %0d, FRAME_ERRORS %0d", lost_value,
                   errors_value));
    if (lost_value < 1 || lost_value > 32)
      fail($sformatf("LOST reads %0d after a burst of 40 samples", lost_value));
    if (errors_value < 1 || errors_value > 40)
      fail($sformatf("FRAME_ERRORS reads %0d after a burst of 40 ramp starts", errors_value));
    check_counters();
    model_abandon();
    note("both counters count again after their reads");
  endtask

  // Change the in_clk period on a falling edge. On the way back to the period of clk, wait for the falling
  // edge that puts in_clk on its first grid again, so that stimulus timed from clk meets the same edges.
  task automatic set_in_period(real value);
    @(negedge in_clk);
    if (value == period && in_period != period && int'(($realtime - in_phase - period / 4.0) / (period / 2.0)) % 2)
      @(negedge in_clk);
    in_period = value;
  endtask

  function automatic int model_count(int address);
    return (address == ADDRESS_FRAME_ERRORS) ? frame_errors : lost;
  endfunction

  function automatic string counter_name(int address);
    return (address == ADDRESS_FRAME_ERRORS) ? "FRAME_ERRORS" : "LOST";
  endfunction

  // Count one event: an early ramp start for FRAME_ERRORS, or for LOST a burst that loses one sample and
  // the wait for the FIFO to empty. The burst needs in_clk at twice the rate of clk and no ramp accepted,
  // and it starts on an even edge because the samples that it loses depend on the slot phase.
  task automatic counter_event(int address);
    if (address == ADDRESS_FRAME_ERRORS) begin
      send_sample(1000, 1, 1, 0, 8);
    end else begin
      wait_even_edge();
      for (int i = 0; i < lost_burst; i++)
        send_sample(2000 + i, 0, 0);
      idle_beat();
      if (lost < 16'hFFFF)
        lost++;
      #(600.0);
    end
  endtask

  // Find the shortest burst that loses a sample. The FIFO starts empty, and a burst that loses more than
  // one at its first loss fails.
  task automatic find_lost_burst();
    int value = 0;
    lost_burst = 8;
    while (value == 0) begin
      lost_burst++;
      if (lost_burst > 40)
        fail("no burst of up to 40 samples overflows the FIFO");
      counter_event(ADDRESS_LOST);
      spi_read(ADDRESS_LOST, value);
    end
    note($sformatf("a burst of %0d samples at twice the rate of clk loses %0d", lost_burst, value));
    if (value != 1)
      fail($sformatf("the shortest burst that overflows the FIFO loses %0d samples", value));
  endtask

  // Count base events, then one more event at a fixed point and a read shift cycles away from it, and read
  // again once both are done. The probe, where one is bound, gives the edges from the read's capture to the
  // increment.
  task automatic counter_step(int address, int base, int shift, realtime event_delay, realtime read_delay,
                              output int first, output int second, output int made, output int offset,
                              output bit probed);
    longint since;
    longint event_edge;
    for (int i = 0; i < base; i++)
      counter_event(address);
    #(600.0);
    wait_even_edge();
    since = probe_edge;
    fork
      begin
        #(event_delay);
        counter_event(address);
        made = model_count(address);
      end
      begin
        #(read_delay + shift * period);
        spi_read(address, first);
      end
    join
    #(300.0);
    event_edge = (address == ADDRESS_FRAME_ERRORS) ? probe_frame_error_edge : probe_lost_edge;
    probed = probe_bound && probe_read_address == address && probe_read_edge > since && event_edge > since;
    offset = int'(event_edge - probe_read_edge);
    spi_read(address, second);
  endtask

  function automatic int step_at(int offset);
    for (int step = 0; step < SWEEP_STEPS; step++)
      if (sweep_offset[step] == offset)
        return step;
    return -1;
  endfunction

  // Give each step of a sweep its offset in edges, from the probe where one is bound, or else counted from
  // zero_step, the step at which the outcome changes. The sweep fails where it does not reach three edges on
  // each side of offset 0.
  task automatic sweep_offsets(string name, int zero_step, int direction, output bit placed);
    placed = 1;
    if (probe_bound) begin
      for (int step = 0; step < SWEEP_STEPS; step++)
        if (!sweep_probed[step])
          fail($sformatf("%s: the probe saw no read or write of the register in step %0d", name, step));
      for (int step = 1; step < SWEEP_STEPS; step++)
        if (sweep_offset[step] - sweep_offset[step - 1] != direction)
          fail($sformatf("%s: the probe puts steps %0d and %0d at offsets %0d and %0d", name, step - 1, step,
                         sweep_offset[step - 1], sweep_offset[step]));
      if (zero_step < 0)
        note($sformatf("%s: the outcome changes at no single step, offsets taken from the probe", name));
      else if (sweep_offset[zero_step] != 0)
        fail($sformatf("%s: the outcome changes at step %0d, which the probe puts at offset %0d", name, zero_step,
                       sweep_offset[zero_step]));
      else
        note($sformatf("%s: the probe puts the change of outcome at offset 0", name));
    end else begin
      if (zero_step < 0) begin
        note($sformatf("%s: no probe bound, and the outcome changes at no single step, so no step is at offset 0",
                       name));
        placed = 0;
        return;
      end
      for (int step = 0; step < SWEEP_STEPS; step++)
        sweep_offset[step] = direction * (step - zero_step);
      note($sformatf("%s: no probe bound, offset 0 is step %0d, where the outcome changes", name, zero_step));
    end
    for (int offset = -3; offset <= 3; offset++)
      if (step_at(offset) < 0)
        fail($sformatf("%s: the sweep does not reach offset %0d", name, offset));
  endtask

  // Sweep one event of a counter over the read's capture cycle. The first read holds the event only where
  // it is counted before the capture, and the two reads add up to the events made at every step. Gives the
  // shift at offset 0, and the sweep's result.
  task automatic counter_sweep(int address, realtime event_delay, realtime read_delay, output int zero_shift,
                               output bit passed);
    int base = 3;
    int zero_step = -1;
    int failures = 0;
    int step;
    bit pass;
    bit placed;
    string verdict;
    string name = counter_name(address);

    for (step = 0; step < SWEEP_STEPS; step++) begin
      counter_step(address, base, step - SWEEP_MIDDLE, event_delay, read_delay, sweep_first[step],
                   sweep_second[step], sweep_made[step], sweep_offset[step], sweep_probed[step]);
      note($sformatf("%s read %0d cycles from the middle of the sweep: %0d then %0d of %0d made%s", name,
                     step - SWEEP_MIDDLE, sweep_first[step], sweep_second[step], sweep_made[step],
                     sweep_probed[step] ? $sformatf(", increment %0d edges after the capture",
                                                    sweep_offset[step]) : ""));
      if (sweep_made[step] != base + 1)
        fail($sformatf("model: %0d events counted in a step of %0d", sweep_made[step], base + 1));
    end

    for (step = 0; step < SWEEP_STEPS; step++)
      if (sweep_first[step] + sweep_second[step] != sweep_made[step])
        failures++;
    if (failures != 0)
      note($sformatf("%s: the two reads add up to the events made in %0d of %0d steps", name, SWEEP_STEPS - failures,
                     SWEEP_STEPS));

    // Offset 0 is the last step whose first read misses the event, where every earlier one misses it and
    // every later one holds it.
    for (step = 0; step < SWEEP_STEPS && sweep_first[step] == sweep_made[step] - 1; step++)
      zero_step = step;
    for (; step < SWEEP_STEPS; step++)
      if (sweep_first[step] != sweep_made[step])
        zero_step = -1;
    sweep_offsets(name, zero_step, -1, placed);
    zero_shift = step_at(0) - SWEEP_MIDDLE;
    passed = 0;
    if (!placed)
      return;

    for (int offset = -3; offset <= 3; offset++) begin
      step = step_at(offset);
      pass = sweep_first[step] + sweep_second[step] == sweep_made[step] &&
             sweep_first[step] == sweep_made[step] - ((offset < 0) ? 0 : 1);
      verdict = pass ? "pass" : "FAIL";
      note($sformatf("%s, increment at offset %0d from the capture: read %0d then %0d of %0d made, %s", name,
                     offset, sweep_first[step], sweep_second[step], sweep_made[step], verdict));
      if (!pass)
        failures++;
    end
    passed = failures == 0;
  endtask

  // A read at saturation meets one more event in its capture cycle. It returns 0xFFFF, and the next read
  // starts from that event.
  task automatic saturated_step(int address, int shift, realtime event_delay, realtime read_delay);
    int first;
    int second;
    int made;
    int offset;
    bit probed;
    string name = counter_name(address);

    counter_step(address, 2, shift, event_delay, read_delay, first, second, made, offset, probed);
    note($sformatf("%s at 0xFFFF, read at offset 0: %0d then %0d%s", name, first, second,
                   probed ? $sformatf(", increment %0d edges after the capture", offset) : ""));
    if (probed && offset != 0)
      fail($sformatf("%s: the read at 0xFFFF met the increment at offset %0d", name, offset));
    if (first != 16'hFFFF || second != 1)
      fail($sformatf("%s at 0xFFFF reads 0x%04h then %0d, expected 0xFFFF then 1", name, first, second));
  endtask

  // FRAME_ERRORS and LOST cleared by their reads: events swept over the read's capture cycle, writes, and
  // reads at saturation
  task automatic test_clear_on_read();
    int frame_zero;
    int lost_zero;
    bit frame_passed;
    bit lost_passed;

    // Abandon any ramp with INPUT_RESET, which counts nothing, and align the beats with a frame start
    // that no ramp takes.
    control_write(1);
    control_write(0);
    send_sample(1000, 1, 0, 0, 8);
    #(300.0);
    check_counters();
    check_status();

    // lost samples from bursts at twice the rate of clk
    set_in_period(period / 2.0);
    find_lost_burst();
    counter_sweep(ADDRESS_LOST, 600.0, 350.0, lost_zero, lost_passed);
    set_in_period(period);

    // frame errors from early ramp starts in a ramp of eight pixels
    configure(2, 8, 16'hFFFF, 100, 0, 0);
    send_sample(1000, 1, 1, 0, 8);
    counter_sweep(ADDRESS_FRAME_ERRORS, 600.0, 260.0, frame_zero, frame_passed);
    if (!lost_passed)
      fail("LOST loses or repeats events read near their increment");
    if (!frame_passed)
      fail("FRAME_ERRORS loses or repeats events read near their increment");

    // Count five frame errors, the last an early frame start that leaves no ramp for the bursts, and two
    // lost samples, then write both counters.
    for (int i = 0; i < 4; i++)
      counter_event(ADDRESS_FRAME_ERRORS);
    send_sample(1000, 1, 0, 0, 8);
    set_in_period(period / 2.0);
    for (int i = 0; i < 2; i++)
      counter_event(ADDRESS_LOST);
    set_in_period(period);
    spi_write(ADDRESS_FRAME_ERRORS, 0);
    spi_write(ADDRESS_LOST, 0);
    spi_write(ADDRESS_FRAME_ERRORS, 16'hFFFF);
    spi_write(ADDRESS_LOST, 16'hFFFF);
    if (frame_errors != 5 || lost != 2)
      fail("model: five frame errors and two lost samples expected before the writes");
    check_counters();
    note("five frame errors and two lost samples kept over writes of 0 and 0xFFFF");

    // a read, errors, then a write of 0 as a host of release 1.2 sends it
    send_sample(1000, 1, 1, 0, 8);
    for (int i = 0; i < 3; i++)
      counter_event(ADDRESS_FRAME_ERRORS);
    #(300.0);
    spi_write(ADDRESS_FRAME_ERRORS, 0);
    check_counters();
    check_counters();
    note("errors between a read and a write of 0 kept for the next read");

    // Take both counters past 0xFFFF, then read each with one more event in the read's capture cycle. An
    // early frame start leaves no ramp for the bursts.
    ramp_start_stream(182000);
    frame_errors = 16'hFFFF;
    lost = 16'hFFFF;
    model_abandon();
    send_sample(1000, 1, 1, 0, 8);
    send_sample(1000, 1, 0, 0, 8);
    set_in_period(period / 2.0);
    saturated_step(ADDRESS_LOST, lost_zero, 600.0, 350.0);
    set_in_period(period);
    send_sample(1000, 1, 1, 0, 8);
    saturated_step(ADDRESS_FRAME_ERRORS, frame_zero, 600.0, 260.0);
    #(300.0);
    check_counters();
    check_status(STATUS_ACCEPTED);
  endtask

  // Settings written in the cycle of the ramp start that takes a waiting commit. The RN write is swept over
  // that cycle. A write before it joins the commit, and one in it or after it waits for the next commit.
  task automatic test_setting_at_commit();
    int held_rn = 100;
    int new_rn = 16'hFFFF;
    int swap;
    int zero_step = -1;
    int failures = 0;
    int step;
    bit pass;
    bit placed;
    int taken [SWEEP_STEPS];
    longint since;
    string outcome;
    string verdict;

    configure(3, 8, 16'hFFFF, held_rn, 0, 0);
    for (int p = 0; p < 8; p++) begin
      fill_line(p, 2000 + 300 * p, 100);
      if (p % 2)
        add_step(p, 2, 100);
    end
    send_ramp(8, 3, RATE_FULL);
    drain();

    for (step = 0; step < SWEEP_STEPS; step++) begin
      // commit waiting, and the ramp modelled with the held value and the new one
      spi_write(ADDRESS_COMMIT, 1);
      choice_settings = clamp_settings(written);
      choice_settings.rn = new_rn;
      choice_taken = 0;
      #(600.0);
      wait_even_edge();
      since = probe_edge;
      fork
        begin
          #(160.0 + (step - SWEEP_MIDDLE) * period);
          spi_write(ADDRESS_RN, new_rn);
        end
        begin
          #(1700.0);
          choice_mode = 1;
          send_ramp(8, 3, RATE_FULL);
          choice_mode = 0;
        end
      join
      drain(100.0);
      sweep_probed[step] = probe_bound && probe_write_address == ADDRESS_RN && probe_write_edge > since &&
                           probe_commit_edge >= since;
      sweep_offset[step] = int'(probe_write_edge - probe_commit_edge);
      if (choice_taken == 0)
        fail("model: the records do not tell the two RN values apart");
      taken[step] = choice_taken;
      outcome = (choice_taken == 2) ? "took the new RN" : "kept the held RN";
      note($sformatf("RN written %0d cycles from the middle of the sweep: the ramp start %s%s", step - SWEEP_MIDDLE,
                     outcome, sweep_probed[step] ? $sformatf(", write %0d edges after the commit",
                                                            sweep_offset[step]) : ""));
      if (choice_taken == 2)
        working = choice_settings;
      check_register(ADDRESS_COMMIT, 0, "COMMIT after the ramp start that took it");
      check_register(ADDRESS_RN, new_rn, "RN written at the ramp start");

      // the next ramp keeps that working set, and a new commit brings the written value in
      send_ramp(8, 3, RATE_FULL);
      drain(100.0);
      spi_write(ADDRESS_COMMIT, 1);
      send_ramp(8, 3, RATE_FULL);
      drain(100.0);
      swap = held_rn;
      held_rn = new_rn;
      new_rn = swap;
    end

    // Offset 0 is the first step whose ramp start keeps the held value, where every earlier one takes the
    // new value and every later one keeps the held one.
    for (step = 0; step < SWEEP_STEPS && taken[step] == 2; step++)
      ;
    zero_step = step;
    for (; step < SWEEP_STEPS; step++)
      if (taken[step] != 1)
        zero_step = -1;
    if (zero_step >= SWEEP_STEPS)
      zero_step = -1;
    sweep_offsets("RN at the commit", zero_step, 1, placed);
    if (!placed)
      fail("the RN write meets no ramp start that takes a commit in the sweep");

    for (int offset = -3; offset <= 3; offset++) begin
      step = step_at(offset);
      pass = taken[step] == ((offset < 0) ? 2 : 1);
      outcome = (taken[step] == 2) ? "took the new value" : "kept the held value";
      verdict = pass ? "pass" : "FAIL";
      note($sformatf("RN write at offset %0d from the commit: the ramp start %s, %s", offset, outcome, verdict));
      if (!pass)
        failures++;
    end
    if (failures != 0)
      fail("a setting written at the ramp start that takes the commit does not wait for the next commit");
    check_counters();
  endtask

  // random settings and data
  task automatic test_random();
    int reads;
    int pixels;
    int kind;
    int base;
    int slope;

    for (int setting = 0; setting < 6; setting++) begin
      reads = $urandom_range(12, 2);
      if ($urandom_range(7) == 0)
        reads = $urandom_range(max_reads + 3, max_reads - 4);
      if ($urandom_range(9) == 0)
        reads = $urandom_range(1);
      pixels = 4 * $urandom_range(8, 2);
      if ($urandom_range(5) == 0)
        pixels = $urandom_range(11);
      configure(reads, pixels,
                ($urandom_range(2) == 0) ? $urandom_range(65535, 20000) : 16'hFFFF,
                ($urandom_range(3) == 0) ? $urandom_range(65535) : $urandom_range(2000),
                ($urandom_range(1) == 0) ? $urandom_range(4000) : 0,
                ($urandom_range(2) == 0) ? $urandom_range(65535) : (($urandom_range(1) == 0) ? $urandom_range(8192) : 0));
      reads = clamp_settings(written).reads;
      pixels = clamp_settings(written).pixels;
      junk_enable = $urandom_range(1);

      for (int ramp = 0; ramp < 2; ramp++) begin
        for (int p = 0; p < pixels; p++) begin
          kind = $urandom_range(5);
          base = $urandom_range(60000);
          slope = int'($urandom_range(400)) - 100;
          if (kind == 1)
            slope = $urandom_range(4000);
          if (kind == 2)
            slope = -int'($urandom_range(2000));
          fill_line(p, base, slope);
          for (int r = 0; r < reads; r++) begin
            if (kind == 3)
              ramp_data[p][r] = $urandom_range(65535);
            else
              ramp_data[p][r] = clip(ramp_data[p][r] + int'($urandom_range(40)) - 20);
            if ($urandom_range(9) == 0)
              add_step(p, r, int'($urandom_range(10000)) - 3000);
          end
        end
        send_ramp(pixels, reads, RATE_RANDOM, ramp == 0);
      end
      drain(300.0);
      note($sformatf("random set %0d: %0d reads, %0d pixels, saturation %0d, RN %0d, SN %0d, VG %0d", setting,
                     reads, pixels, working.saturation, working.rn, working.sn, working.vg));
    end
    junk_enable = 0;
    check_counters();
  endtask

  // ramps with a step on every twentieth read, shifted by three reads from pixel to pixel
  function automatic void fill_calibration(int pixels, int reads, int saturating);
    for (int p = 0; p < pixels; p++) begin
      fill_line(p, 2000 + 150 * p, 40 + 3 * p);
      if (p >= pixels - saturating)
        fill_line(p, 14000 + 3500 * (p - pixels + saturating), 500);
      for (int r = 0; r < reads; r++) begin
        ramp_data[p][r] = clip(ramp_data[p][r] + int'($urandom_range(6)) - 3);
        if ((r + 3 * p) % 20 == 19)
          add_step(p, r, 1500);
      end
    end
  endfunction

  // check that every record of the last ramp holds one segment and no jump
  task automatic check_one_segment(int pixels, int reads, output int saturated);
    logic [47:0] record;
    saturated = 0;
    for (int p = 0; p < pixels; p++) begin
      record = model_record[p];
      if (record_jumps(record) != 0)
        fail($sformatf("model: pixel %0d flags a jump under JUMP_OFF, record %s", p, decode(record)));
      if (record[1])
        saturated++;
      else if (record_den(record) != table_d(reads))
        fail($sformatf("model: pixel %0d has more than one segment under JUMP_OFF, record %s", p,
                       decode(record)));
    end
  endtask

  // JUMP_OFF for calibration ramps, and when a change of it takes effect
  task automatic test_calibration();
    int pixels = 16;
    int reads = 40;
    int first_flags;
    int first_group;
    int saturated;
    int flagged;

    // the same ramps with the jump test on, then off, then off with saturation and both thresholds
    for (int pass = 0; pass < 3; pass++) begin
      spi_write(ADDRESS_OPTIONS, (pass > 0) ? 1 : 0);
      if (pass < 2)
        configure(reads, pixels, 16'hFFFF, 100, 0, 0);
      else
        configure(reads, pixels, 30000, 100, 1024, 4096);
      first_flags = jump_flags;
      first_group = current_group + 1;
      fill_calibration(pixels, reads, (pass == 2) ? 6 : 0);
      send_ramp(pixels, reads, RATE_FULL, 1);
      send_ramp(pixels, reads, RATE_FULL);
      drain();
      flagged = group_jumps[first_group] + group_jumps[first_group + 1];
      note($sformatf("pass %0d, JUMP_OFF %0d: %0d jumps in the records, %0d flagged by the model", pass,
                     working.options, flagged, jump_flags - first_flags));
      if (flagged != jump_flags - first_flags)
        fail("record jump counts differ from the jumps flagged by the model");
      if (pass == 0 && flagged < 2 * pixels)
        fail("model: the calibration ramps flag too few jumps with JUMP_OFF = 0");
      if (pass > 0) begin
        check_one_segment(pixels, reads, saturated);
        if (saturated != ((pass == 2) ? 6 : 0))
          fail($sformatf("model: %0d pixels saturated in pass %0d", saturated, pass));
      end
    end
    if (record_jumps(model_record[pixels - 1]) != 0 || model_record[pixels - 1][0] != 1)
      fail("model: the last pixel should saturate on read 0");
    note("one segment for every pixel under JUMP_OFF, with and without saturation");
    check_counters();

    // JUMP_OFF committed between two ramps without a gap, set and then cleared
    for (int setting = 1; setting >= 0; setting--) begin
      spi_write(ADDRESS_OPTIONS, !setting);
      configure(4, 64, 16'hFFFF, 100, 0, 0);
      fill_plain(64);
      for (int p = 60; p < 64; p++) begin
        fill_line(p, 3000 + 50 * p, 100);
        add_step(p, 3, 600);
      end
      first_group = current_group + 1;
      fork
        begin
          send_ramp(64, 4, RATE_FULL, 1);
          send_ramp(64, 4, RATE_FULL);
        end
        begin
          #(300.0);
          spi_write(ADDRESS_OPTIONS, setting);
          spi_write(ADDRESS_COMMIT, 1);
        end
      join
      drain();
      note($sformatf("JUMP_OFF committed as %0d between two ramps: %0d and %0d jumps", setting,
                     group_jumps[first_group], group_jumps[first_group + 1]));
      if (group_jumps[first_group] != (setting ? 4 : 0) || group_jumps[first_group + 1] != (setting ? 0 : 4))
        fail("model: the last pixels should jump under JUMP_OFF = 0 only");
    end

    // OPTIONS written in mid-ramp, then committed in the next ramp
    configure(6, 16, 16'hFFFF, 100, 0, 0);
    fill_plain(16);
    for (int p = 0; p < 16; p++)
      add_step(p, 2 + p % 4, 1000);
    first_group = current_group + 1;
    fork
      begin
        send_ramp(16, 6, RATE_SLOW, 1);
        send_ramp(16, 6, RATE_SLOW, 1);
        send_ramp(16, 6, RATE_SLOW);
      end
      begin
        #(1000.0);
        spi_write(ADDRESS_OPTIONS, 1);
        check_register(ADDRESS_OPTIONS, 1, "OPTIONS in mid-ramp");
        check_status(STATUS_COMMIT | STATUS_ACCEPTED);
        #(7000.0);
        spi_write(ADDRESS_COMMIT, 1);
        check_status(STATUS_COMMIT | STATUS_ACCEPTED);
      end
    join
    drain();
    check_status(STATUS_COMMIT);
    note($sformatf("OPTIONS written in ramp 1 and committed in ramp 2: %0d, %0d and %0d jumps",
                   group_jumps[first_group], group_jumps[first_group + 1], group_jumps[first_group + 2]));
    if (group_jumps[first_group] != 16 || group_jumps[first_group + 1] != 16 || group_jumps[first_group + 2] != 0)
      fail("model: JUMP_OFF should act from the ramp after the commit only");

    // a second commit that clears JUMP_OFF while the first waits, with READS in the first
    first_group = current_group + 1;
    fork
      begin
        send_ramp(16, 6, RATE_SLOW, 1);
        send_ramp(16, 4, RATE_SLOW);
      end
      begin
        #(1000.0);
        spi_write(ADDRESS_READS, 4);
        spi_write(ADDRESS_COMMIT, 1);
        spi_write(ADDRESS_OPTIONS, 0);
        spi_write(ADDRESS_COMMIT, 1);
        check_register(ADDRESS_COMMIT, 1, "COMMIT while waiting");
      end
    join
    drain();
    note($sformatf("JUMP_OFF cleared by a second commit: %0d and %0d jumps", group_jumps[first_group],
                   group_jumps[first_group + 1]));
    if (group_jumps[first_group] != 0 || group_jumps[first_group + 1] != 8)
      fail("model: the waiting commit should take JUMP_OFF = 0 with READS = 4");

    // OPTIONS set after a commit and before its ramp start, with no second commit
    first_group = current_group + 1;
    fork
      begin
        send_ramp(16, 4, RATE_SLOW, 1);
        send_ramp(16, 4, RATE_SLOW);
      end
      begin
        #(1000.0);
        spi_write(ADDRESS_COMMIT, 1);
        spi_write(ADDRESS_OPTIONS, 1);
      end
    join
    drain();
    note($sformatf("OPTIONS set after the commit: %0d and %0d jumps", group_jumps[first_group],
                   group_jumps[first_group + 1]));
    if (group_jumps[first_group] != 8 || group_jumps[first_group + 1] != 0)
      fail("model: OPTIONS written after the commit should join it");
    check_counters();

    // rst_n clears OPTIONS and the working set
    chip_reset(100.0);
    check_register(ADDRESS_OPTIONS, 0, "OPTIONS after rst_n");
    check_register(ADDRESS_REVISION, REVISION, "REVISION after rst_n");
    note("OPTIONS back to 0 after rst_n");
    reset_set_ramp();
    check_counters();
  endtask

  // One ramp of 4096 pixels with the working set of rst_n, and no commit. A step of 3000 DN in every
  // eighth pixel is flagged under RN = 0xFFFF, so the ramp shows that JUMP_OFF starts at 0.
  task automatic reset_set_ramp();
    int first_group = current_group + 1;
    int value;
    for (int r = 0; r < max_reads; r++) begin
      for (int p = 0; p < PIXEL_LIMIT; p++) begin
        value = 1000 + 10 * (p % 97) + (20 + p % 13) * r;
        if (p % 8 == 0 && r >= 2 + p % 24)
          value += 3000;
        send_sample(value, p == 0, p == 0 && r == 0);
      end
      if (r % 16 == 15)
        note($sformatf("read %0d of the ramp with the reset working set sent", r));
    end
    idle_beat();
    drain();
    note($sformatf("ramp with the reset working set: %0d records, %0d jumps", group_received[first_group],
                   group_jumps[first_group]));
    if (group_received[first_group] != PIXEL_LIMIT || group_jumps[first_group] != PIXEL_LIMIT / 8)
      fail("model: the ramp with the reset working set should give 4096 records and 512 jumps");
  endtask

  // Cut a calibration ramp with a soft reset. With clear_jump_off set, OPTIONS is cleared and
  // committed after the ramp start, to leave the commit waiting when the reset comes.
  task automatic cut_calibration(int pixels, int reads, int bits, bit clear_jump_off);
    release_flag = 0;
    fork
      begin
        for (int r = 0; r < reads && !release_flag; r++)
          send_frame(0, pixels, r, 1, r == 0);
        send_filler_until_release(200.0);
      end
      begin
        #(400.0);
        if (clear_jump_off) begin
          spi_write(ADDRESS_OPTIONS, 0);
          spi_write(ADDRESS_COMMIT, 1);
          check_register(ADDRESS_COMMIT, 1, "COMMIT after a commit in mid-ramp");
        end
        control_write(bits);
        control_write(0);
      end
    join
    drain();
  endtask

  // JUMP_OFF and a waiting commit across the soft resets
  task automatic test_calibration_resets();
    int pixels = 16;
    int reads = 40;
    int first_group;
    int first_flags;
    int bits;
    int address;
    string what;

    // calibration ramp cut by a soft reset, then a ramp with no new commit
    for (int step = 0; step < 3; step++) begin
      bits = (step == 0) ? 2 : (step == 1) ? 1 : 3;
      what = (bits == 2) ? "PIPELINE_RESET" : (bits == 1) ? "INPUT_RESET" : "both soft resets";
      spi_write(ADDRESS_OPTIONS, 1);
      configure(reads, pixels, 16'hFFFF, 100, 0, 0);
      fill_calibration(pixels, reads, 0);
      cut_calibration(pixels, reads, bits, 0);
      check_status();
      check_register(ADDRESS_OPTIONS, 1, $sformatf("OPTIONS after %s", what));
      check_register(ADDRESS_COMMIT, 0, $sformatf("COMMIT after %s", what));

      first_group = current_group + 1;
      first_flags = jump_flags;
      send_ramp(pixels, reads, RATE_FULL);
      drain();
      note($sformatf("calibration ramp cut by %s, next ramp without a commit: %0d records, %0d jumps", what,
                     group_received[first_group], group_jumps[first_group]));
      if (group_received[first_group] != pixels)
        fail($sformatf("%0d of %0d records from the ramp after %s", group_received[first_group], pixels, what));
      if (group_jumps[first_group] != 0 || jump_flags != first_flags)
        fail($sformatf("jumps flagged after %s, so JUMP_OFF was lost", what));
      check_register(ADDRESS_OPTIONS, 1, $sformatf("OPTIONS after the ramp that followed %s", what));
      check_register(ADDRESS_COMMIT, 0, $sformatf("COMMIT after the ramp that followed %s", what));
    end
    check_counters();

    // commit waiting over a soft reset, taken by the next ramp start
    for (int step = 0; step < 2; step++) begin
      bits = step ? 1 : 2;
      what = step ? "INPUT_RESET" : "PIPELINE_RESET";
      if (step > 0) begin
        spi_write(ADDRESS_OPTIONS, 1);
        spi_write(ADDRESS_COMMIT, 1);
        send_ramp(pixels, reads, RATE_FULL);
        drain();
      end
      cut_calibration(pixels, reads, bits, 1);
      check_status();
      check_register(ADDRESS_COMMIT, 1, $sformatf("COMMIT after %s", what));
      check_register(ADDRESS_OPTIONS, 0, $sformatf("OPTIONS after %s", what));

      first_group = current_group + 1;
      first_flags = jump_flags;
      send_ramp(pixels, reads, RATE_FULL);
      drain();
      note($sformatf("commit waiting over %s, taken by the next ramp: %0d records, %0d jumps", what,
                     group_received[first_group], group_jumps[first_group]));
      if (group_received[first_group] != pixels)
        fail($sformatf("%0d of %0d records from the ramp after %s", group_received[first_group], pixels, what));
      if (group_jumps[first_group] < pixels || group_jumps[first_group] != jump_flags - first_flags)
        fail($sformatf("too few jumps after %s, so the waiting commit was lost", what));
      check_register(ADDRESS_COMMIT, 0, $sformatf("COMMIT after the ramp that took it over %s", what));
      check_register(ADDRESS_OPTIONS, 0, $sformatf("OPTIONS after the ramp that took it over %s", what));
    end
    check_counters();

    // read OPTIONS and REVISION in the first transfer after each reset ends
    for (int i = 0; i < 2; i++) begin
      address = i ? ADDRESS_REVISION : ADDRESS_OPTIONS;
      what = i ? "REVISION" : "OPTIONS";
      for (bits = 1; bits <= 3; bits++) begin
        spi_write(ADDRESS_OPTIONS, 1);
        control_write(bits);
        control_write(0);
        check_register(address, i ? REVISION : 1, $sformatf("%s right after CONTROL bits %0d cleared", what, bits));
      end
      spi_write(ADDRESS_OPTIONS, 1);
      chip_reset(40.0);
      check_register(address, i ? REVISION : 0, $sformatf("%s right after rst_n", what));
      note($sformatf("%s read in the first transfer after each reset", what));
    end
    check_register(ADDRESS_OPTIONS, 0, "OPTIONS after rst_n");
    check_register(ADDRESS_COMMIT, 0, "COMMIT after rst_n");
    check_status();
  endtask

  // run
  initial begin
    clk = 0;
    in_clk = 0;
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    in_data = 0;
    in_valid = 0;
    in_frame = 0;
    in_ramp = 0;
    spi_sck = 0;
    spi_csn = 1;
    spi_mosi = 0;
    clk_run = 1;
    in_clk_run = 1;
    in_clk_hold_high = 0;
    junk_enable = 0;
    word0 = 0;
    word0_cycle = 0;
    out_cycle = 0;
    records_checked = 0;
    records_skipped = 0;
    samples_sent = 0;
    spi_edge31_time = 0.0;
    release_flag = 0;
    release_at_edge31 = 0;
    mark_at_edge31 = 0;
    bist_running = 0;
    bist_done = 0;
    bist_passed = 0;
    current_group = 0;
    all_or_none_next = 0;
    expected_q.delete();
    for (int g = 0; g < GROUP_LIMIT; g++) begin
      group_all_or_none[g] = 0;
      group_closed[g] = 0;
      group_reported[g] = 0;
      group_count[g] = 0;
      group_received[g] = 0;
      group_first_cycle[g] = 0;
      group_last_cycle[g] = 0;
      group_latency_min[g] = 0.0;
      group_latency_max[g] = 0.0;
      group_last_time[g] = 0.0;
      group_jumps[g] = 0;
    end
    ramp_depth = 64;
    ramp_width = 256;
    record_slots = 4096;
    for (int p = 0; p < ramp_width; p++)
      for (int r = 0; r < ramp_depth; r++)
        ramp_data[p][r] = 0;
    for (int p = 0; p < record_slots; p++)
      model_record[p] = 0;
    jump_flags = 0;
    tested_differences = 0;

    test_name = "full_load";
    seed = 1;
    period = 10.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    verbose = $test$plusargs("verbose");
    state_check_wanted = $test$plusargs("stored_state");
    void'($urandom(seed));
    in_period = period;
    in_phase = real'($urandom_range(999)) * period / 1000.0;
    spi_half = 25.0;
    window = 400.0;
    collision_window = 7.0 * period;

    // Split +test at commas. The bench is limited to twelve runs, so a short test can share a run with
    // another.
    for (int i = 0, start = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end

    // give each test of the run its own time
    watchdog_ns = 0.0;
    foreach (test_list[i])
      case (test_list[i])
        "counters": watchdog_ns += 6000000.0;
        "clear_on_read": watchdog_ns += 4000000.0;
        "calibration": watchdog_ns += 8000000.0;
        default: watchdog_ns += 2000000.0;
      endcase
    note($sformatf("seed %0d, clk period %0.2f ns, in_clk phase %0.3f ns", seed, period, in_phase));

    fork
      run_clk();
      run_in_clk();
      run_watchdog();
    join_none

    // chip reset
    model_chip_reset();
    #(100.0);
    rst_n = 1;
    #(3.0 * period);
    monitor_on = 1;
    learn_max_reads();
    model_chip_reset();
    note($sformatf("out of reset, MAX_READS %0d", max_reads));

    // run the tests in turn
    foreach (test_list[i]) begin
      test_name = test_list[i];
      if (i > 0) begin
        drain();
        note("start");
      end
      case (test_name)
        "full_load": test_full_load();
        "idle": test_idle();
        "quarter_rate": test_quarter_rate();
        "jumps": test_jumps();
        "noise": test_noise();
        "frames": test_frames();
        "resets": test_resets();
        "bist": test_bist();
        "bist_pipeline_reset": test_bist_pipeline_reset();
        "bist_reset": test_bist_reset();
        "bist_fault": test_bist_fault();
        "last_beat": test_last_beat();
        "registers": test_registers();
        "random": test_random();
        "counters": test_counters();
        "calibration": test_calibration();
        "calibration_resets": test_calibration_resets();
        "clear_on_read": test_clear_on_read();
        "setting_at_commit": test_setting_at_commit();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    drain();
    check_all_or_none();
    #(1000.0);
    if (expected_q.size() != 0 || have_word0)
      fail("records left at the end");
    note($sformatf("%0d samples sent, %0d records checked, %0d not sent", samples_sent, records_checked,
                   records_skipped));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
