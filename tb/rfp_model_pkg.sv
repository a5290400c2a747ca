// Newburgh-RFP reference model

package rfp_model_pkg;

  localparam int PIXEL_LIMIT = 4096;
  localparam longint SEG_SQ_LIMIT = (64'd1 << 36) - 1;
  localparam int OPTIONS_JUMP_OFF = 1;

  typedef struct {
    int reads;
    int pixels;
    int saturation;
    int rn;
    int sn;
    int vg;
    int options;
  } settings_t;

  typedef struct {
    int last_read;
    int first_read;
    longint seg_sum;
    longint seg_cross;
    longint seg_sq;
    int seg_reads;
    bit saturated;
    bit saturated_first;
    longint pool_num;
    longint pool_den;
    int jumps;
  } pixel_state_t;

  typedef enum int {
    SAMPLE_ISSUED,
    SAMPLE_DROPPED,
    SAMPLE_ERROR
  } sample_action_t;

  // longest ramp, read from the READS reset value by the testbench
  int max_reads = 64;

  // working set, register values and issue state
  settings_t working;
  settings_t written;
  bit commit_waiting;
  bit accepted;
  bit issue_hold;
  int next_pixel;
  int read_index;
  int frame_errors;
  int lost;

  // last three issued samples, for the in-flight check. A sample collides only while its pixel
  // is still within three issue slots, so the window is a time and a paused stream clears it.
  int history_pixel [3];
  realtime history_time [3];
  bit history_valid [3];
  realtime collision_window = 70.0;

  pixel_state_t pixel_state [PIXEL_LIMIT];

  // Register events in clk edges, as a probe bound into rfp_registers sees them. Only benches that
  // bind the probe set probe_bound.
  bit probe_bound;
  longint probe_edge;
  longint probe_read_edge;
  int probe_read_address;
  longint probe_write_edge;
  int probe_write_address;
  longint probe_frame_error_edge;
  longint probe_lost_edge;
  longint probe_commit_edge;

  // Macro fault for BIST tests. A module bound into the SRAM model sets sram_fault_bound, and holds data
  // output bit SRAM_FAULT_BIT of macro B2.1 at 0 while sram_fault_on is 1.
  localparam int SRAM_FAULT_BANK = 2;
  localparam int SRAM_FAULT_COLUMN = 1;
  localparam int SRAM_FAULT_BIT = 37;
  bit sram_fault_bound = 0;
  bit sram_fault_on = 0;

  // counts for the tests
  int jump_flags;
  int tested_differences;

  // tables
  function automatic longint table_r(int reads);
    return (longint'(131072) + reads) / (2 * reads);
  endfunction

  function automatic longint table_d(int m);
    return (longint'(m) * (m * m - 1)) / 6;
  endfunction

  function automatic longint table_c(int n);
    return (longint'(512) * (n + 1) + (n - 1)) / (2 * (n - 1));
  endfunction

  function automatic longint table_p(int n);
    return longint'(n) * n + n + 1;
  endfunction

  function automatic longint fold_value(longint sum, int reads);
    return (sum * table_r(reads)) >>> 13;
  endfunction

  // settings
  function automatic settings_t reset_settings();
    settings_t s;
    s.reads = max_reads;
    s.pixels = 4096;
    s.saturation = 16'hFFFF;
    s.rn = 16'hFFFF;
    s.sn = 0;
    s.vg = 0;
    s.options = 0;
    return s;
  endfunction

  function automatic settings_t clamp_settings(settings_t s);
    settings_t c = s;
    if (c.reads < 2)
      c.reads = 2;
    if (c.reads > max_reads)
      c.reads = max_reads;
    if (c.pixels < 8)
      c.pixels = 8;
    if (c.pixels > PIXEL_LIMIT)
      c.pixels = PIXEL_LIMIT;
    return c;
  endfunction

  function automatic void clear_history();
    for (int i = 0; i < 3; i++) begin
      history_valid[i] = 0;
      history_pixel[i] = 0;
      history_time[i] = 0.0;
    end
  endfunction

  function automatic void model_chip_reset();
    working = reset_settings();
    written = working;
    commit_waiting = 0;
    accepted = 0;
    issue_hold = 0;
    next_pixel = 0;
    read_index = 0;
    frame_errors = 0;
    lost = 0;
    clear_history();
  endfunction

  function automatic void model_abandon();
    accepted = 0;
    clear_history();
  endfunction

  // register writes as the chip stores them
  function automatic void model_write(int address, int value);
    case (address)
      2: if (value[0]) commit_waiting = 1;
      3: written.reads = value & 16'h007F;
      4: written.pixels = value & 16'h1FFC;
      5: written.saturation = value & 16'hFFFF;
      6: written.rn = value & 16'hFFFF;
      7: written.sn = value & 16'hFFFF;
      8: written.vg = value & 16'hFFFF;
      14: written.options = value & OPTIONS_JUMP_OFF;
      default: ;
    endcase
  endfunction

  // FRAME_ERRORS and LOST clear when they are read, and ignore writes
  function automatic void model_read(int address);
    case (address)
      10: frame_errors = 0;
      11: lost = 0;
      default: ;
    endcase
  endfunction

  function automatic int model_setting(int address);
    case (address)
      3: return written.reads;
      4: return written.pixels;
      5: return written.saturation;
      6: return written.rn;
      7: return written.sn;
      8: return written.vg;
      14: return written.options;
      default: return 0;
    endcase
  endfunction

  function automatic void count_frame_error();
    if (frame_errors < 16'hFFFF)
      frame_errors++;
  endfunction

  // jump test of one sample against the stored segment
  function automatic bit jump_test(pixel_state_t s, int y);
    longint n = s.seg_reads;
    longint d = longint'(y) - s.last_read;
    longint s1 = longint'(s.last_read) - s.first_read;
    longint e = n * d - s1;
    longint big_e = e * e;
    longint t1;
    logic [127:0] t2;
    logic [127:0] spread;

    t1 = working.rn * table_p(int'(n));
    if (s1 > 0)
      t1 += (longint'(working.sn) * (n + 1) * s1) >>> 8;

    t2 = 0;
    if (working.vg != 0 && n >= 2) begin
      spread = 0;
      if (n * s.seg_sq > s1 * s1)
        spread = 128'(n * s.seg_sq - s1 * s1);
      t2 = (128'(working.vg) * 128'(table_c(int'(n))) * spread) >> 16;
    end

    if (working.options & OPTIONS_JUMP_OFF)
      return 0;
    return (big_e > t1) && (128'(big_e) > t2);
  endfunction

  function automatic void fold_segment(ref pixel_state_t s);
    s.pool_num += fold_value(s.seg_cross, working.reads);
    s.pool_den += table_d(s.seg_reads + 1);
  endfunction

  function automatic void open_segment(ref pixel_state_t s, input int y);
    s.last_read = y;
    s.first_read = y;
    s.seg_sum = 0;
    s.seg_cross = 0;
    s.seg_sq = 0;
    s.seg_reads = 0;
  endfunction

  // per-sample update and the record of the last read
  function automatic bit model_update(int pixel, int y, int read, output logic [47:0] record);
    pixel_state_t s = pixel_state[pixel];
    bit saturates = (y >= working.saturation);
    bit joined = 0;
    bit jump;
    longint num;
    longint den;
    longint d;
    longint y_offset;

    if (read == 0) begin
      open_segment(s, y);
      s.pool_num = 0;
      s.pool_den = 0;
      s.jumps = 0;
      s.saturated = saturates;
      s.saturated_first = saturates;
    end else if (s.saturated) begin
    end else if (saturates) begin
      if (s.seg_reads >= 1)
        fold_segment(s);
      s.seg_reads = 0;
      s.seg_sum = 0;
      s.seg_cross = 0;
      s.seg_sq = 0;
      s.saturated = 1;
    end else begin
      jump = 0;
      if (s.seg_reads >= 1) begin
        jump = jump_test(s, y);
        tested_differences++;
      end

      if (jump) begin
        jump_flags++;
        if (s.seg_reads >= 2)
          fold_segment(s);
        if (s.jumps < 31)
          s.jumps++;
        open_segment(s, y);
      end else begin
        d = longint'(y) - s.last_read;
        y_offset = longint'(y) - s.first_read;
        s.seg_cross += (s.seg_reads + 1) * y_offset - s.seg_sum;
        s.seg_sum += y_offset;
        s.seg_sq += d * d;
        if (s.seg_sq > SEG_SQ_LIMIT)
          s.seg_sq = SEG_SQ_LIMIT;
        s.seg_reads++;
        s.last_read = y;
        joined = 1;
      end
    end

    pixel_state[pixel] = s;

    record = 48'd0;
    if (read != working.reads - 1)
      return 0;

    num = s.pool_num;
    den = s.pool_den;
    if (joined) begin
      num += fold_value(s.seg_cross, working.reads);
      den += table_d(s.seg_reads + 1);
    end
    record = {num[24:0], den[15:0], s.jumps[4:0], s.saturated, s.saturated_first};
    return 1;
  endfunction

  // in-flight check against the last three issued samples
  function automatic bit collides(int pixel, realtime now);
    for (int i = 0; i < 3; i++)
      if (history_valid[i] && history_pixel[i] == pixel && now - history_time[i] < collision_window)
        return 1;
    return 0;
  endfunction

  function automatic void remember(int pixel, realtime now);
    history_pixel[2] = history_pixel[1];
    history_time[2] = history_time[1];
    history_valid[2] = history_valid[1];
    history_pixel[1] = history_pixel[0];
    history_time[1] = history_time[0];
    history_valid[1] = history_valid[0];
    history_pixel[0] = pixel;
    history_time[0] = now;
    history_valid[0] = 1;
  endfunction

  function automatic bit ramp_complete();
    return read_index == working.reads - 1 && next_pixel == working.pixels;
  endfunction

  // ramp acceptance, frame checks and tagging of one sample
  function automatic sample_action_t model_sample(int y, bit frame, bit ramp, realtime now,
                                                  output bit has_record, output logic [47:0] record,
                                                  output int pixel, output int read);
    has_record = 0;
    record = 48'd0;
    pixel = 0;
    read = 0;

    if (issue_hold)
      return SAMPLE_DROPPED;

    // count one frame error for an early in_ramp, colliding or not
    if (ramp) begin
      if (collides(0, now)) begin
        count_frame_error();
        model_abandon();
        return SAMPLE_ERROR;
      end
      if (accepted && !ramp_complete())
        count_frame_error();
      if (commit_waiting) begin
        working = clamp_settings(written);
        commit_waiting = 0;
      end
      accepted = 1;
      read_index = 0;
      next_pixel = 0;
    end else if (!accepted) begin
      return SAMPLE_DROPPED;
    end else if (frame) begin
      if (next_pixel < working.pixels || read_index == working.reads - 1) begin
        count_frame_error();
        model_abandon();
        return SAMPLE_ERROR;
      end
      read_index++;
      next_pixel = 0;
    end else if (next_pixel == working.pixels) begin
      count_frame_error();
      model_abandon();
      return SAMPLE_ERROR;
    end

    if (!ramp && collides(next_pixel, now)) begin
      count_frame_error();
      model_abandon();
      return SAMPLE_ERROR;
    end

    pixel = next_pixel;
    read = read_index;
    remember(pixel, now);
    next_pixel++;
    has_record = model_update(pixel, y, read, record);
    return SAMPLE_ISSUED;
  endfunction

  // bank and column of a macro from an instance path inside it, or -1
  function automatic void macro_place(string path, output int bank, output int column);
    bank = -1;
    column = -1;
    for (int i = 0; i + 13 < path.len(); i++) begin
      if (path.substr(i, i + 11) == "u_band_north")
        bank = 0;
      if (path.substr(i, i + 11) == "u_band_south")
        bank = 2;
    end
    for (int i = 0; i + 13 < path.len(); i++) begin
      if (path.substr(i, i + 12) == "u_even_column")
        column = path.getc(i + 13) - "0";
      if (path.substr(i, i + 11) == "u_odd_column") begin
        column = path.getc(i + 12) - "0";
        bank += 1;
      end
    end
  endfunction

  // stored state check, answered by monitors bound to the SRAM model
  event state_check;
  int state_check_pixels;
  int state_monitors;
  int state_words_checked;
  int state_mismatches;

  function automatic logic [191:0] state_word(pixel_state_t s);
    logic [191:0] word = '0;
    word[15:0] = 16'(s.last_read);
    word[31:16] = 16'(s.first_read);
    word[54:32] = 23'(s.seg_sum);
    word[60:55] = 6'(s.seg_reads);
    word[61] = s.saturated;
    word[62] = s.saturated_first;
    word[91:64] = 28'(s.seg_cross);
    word[127:92] = 36'(s.seg_sq);
    word[152:128] = 25'(s.pool_num);
    word[168:153] = 16'(s.pool_den);
    word[173:169] = 5'(s.jumps);
    return word;
  endfunction

  // record fields
  function automatic longint record_num(logic [47:0] record);
    return longint'(signed'(record[47:23]));
  endfunction

  function automatic int record_den(logic [47:0] record);
    return int'(record[22:7]);
  endfunction

  function automatic int record_jumps(logic [47:0] record);
    return int'(record[6:2]);
  endfunction

  function automatic real record_slope(logic [47:0] record, int reads);
    if (record_den(record) == 0)
      return 0.0;
    return real'(record_num(record)) * reads / (8.0 * record_den(record));
  endfunction

endpackage
