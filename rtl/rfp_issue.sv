// Sample issue and frame checks

module rfp_issue
  import rfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    clk_reset_n,

  input  logic                    fifo_valid,
  input  logic [18:0]             fifo_word,
  output logic                    fifo_pop,
  input  logic                    input_in_reset,
  input  logic                    bist_hold,

  input  logic [6:0]              setting_reads,
  input  logic [12:0]             setting_pixels,
  input  logic [15:0]             setting_saturation,
  input  logic [15:0]             setting_rn,
  input  logic [15:0]             setting_sn,
  input  logic [15:0]             setting_vg,
  input  logic                    setting_jump_off,
  input  logic                    commit_waiting,
  output logic                    commit_taken,

  output logic                    frame_error,
  output logic                    ramp_accepted,
  output logic                    pipeline_idle,
  output logic                    pipeline_active,
  output logic                    issue_slot,

  output logic                    issue_valid,
  output logic [BANK_BITS-1:0]    issue_bank,
  output logic [ADDRESS_BITS-1:0] issue_address,
  output logic [SAMPLE_BITS-1:0]  issue_sample,
  output logic                    issue_saturates,
  output logic                    issue_first,
  output logic                    issue_last,
  output logic [3:0]              read_request,

  output logic [6:0]              working_reads,
  output logic [15:0]             working_rn,
  output logic [15:0]             working_sn,
  output logic [15:0]             working_vg,
  output logic                    working_jump_off
);

  localparam int ACTIVITY_CYCLES = 10;
  localparam int HISTORY_DEPTH = 3;

  logic                   phase;
  logic                   slot;
  logic                   take;
  logic                   head_lost;
  logic                   head_ramp;
  logic                   head_frame;
  logic [SAMPLE_BITS-1:0] head_sample;

  logic [12:0]            working_pixels;
  logic [15:0]            working_saturation;
  logic [15:0]            saturation_level;

  logic                   accepted;
  logic [12:0]            next_pixel;
  logic [READ_BITS-1:0]   read_index;
  logic                   frame_complete;
  logic                   ramp_complete;
  logic                   continuing;

  logic                   start_ramp;
  logic                   next_frame;
  logic                   next_sample;
  logic                   check_error;
  logic                   want_issue;
  logic [PIXEL_BITS-1:0]  want_pixel;
  logic [READ_BITS-1:0]   want_read;
  logic                   collision;
  logic                   issue_go;
  logic                   commit_now;

  logic [HISTORY_DEPTH-1:0] history_valid;
  logic [PIXEL_BITS-1:0]    history_pixel [HISTORY_DEPTH];
  logic [ACTIVITY_CYCLES-1:0] activity;

  // split the FIFO head
  assign head_lost = fifo_word[18];
  assign head_ramp = fifo_word[17];
  assign head_frame = fifo_word[16];
  assign head_sample = fifo_word[15:0];

  // issue slot on every second cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign slot = !phase;
  assign issue_slot = slot;
  assign take = fifo_valid && slot && !input_in_reset;

  // The pipeline reset holds the phase at 0, so every cycle is then a slot
  // and the FIFO drains while nothing issues.
  assign fifo_pop = take;

  // frame position
  assign frame_complete = next_pixel == working_pixels;
  assign ramp_complete = frame_complete && read_index == working_reads - 7'd1;
  assign continuing = accepted && !head_lost && !bist_hold;

  // classify the head sample
  always_comb begin
    start_ramp = 1'b0;
    next_frame = 1'b0;
    next_sample = 1'b0;
    check_error = 1'b0;
    if (bist_hold) begin
      start_ramp = 1'b0;
    end else if (head_ramp) begin
      start_ramp = 1'b1;
      check_error = continuing && !ramp_complete;
    end else if (!continuing) begin
      start_ramp = 1'b0;
    end else if (head_frame) begin
      next_frame = frame_complete && !ramp_complete;
      check_error = !next_frame;
    end else begin
      next_sample = !frame_complete;
      check_error = frame_complete;
    end
  end

  assign want_issue = start_ramp || next_frame || next_sample;

  always_comb begin
    want_pixel = next_pixel[PIXEL_BITS-1:0];
    want_read = read_index;
    if (start_ramp) begin
      want_pixel = '0;
      want_read = '0;
    end else if (next_frame) begin
      want_pixel = '0;
      want_read = read_index + 7'd1;
    end
  end

  // compare with the samples issued in the last three slots
  always_comb begin
    collision = 1'b0;
    for (int entry = 0; entry < HISTORY_DEPTH; entry++) begin
      if (history_valid[entry] && history_pixel[entry] == want_pixel) collision = 1'b1;
    end
  end

  assign issue_go = take && want_issue && !collision;
  assign commit_now = issue_go && start_ramp && commit_waiting;

  // ramp acceptance and frame position
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accepted <= 1'b0;
      next_pixel <= '0;
      read_index <= '0;
    end else if (input_in_reset || bist_hold) begin
      accepted <= 1'b0;
    end else if (issue_go) begin
      accepted <= 1'b1;
      next_pixel <= 13'(want_pixel) + 13'd1;
      read_index <= want_read;
    end else if (take && (head_lost || want_issue || check_error)) begin
      accepted <= 1'b0;
    end
  end

  assign ramp_accepted = accepted;

  // count every failed check and every collision of an accepted sample
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= take && (check_error || (want_issue && collision));
    end
  end

  // history of issue slots
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_valid <= '0;
    end else if (slot) begin
      history_valid <= {history_valid[HISTORY_DEPTH-2:0], issue_go};
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      history_pixel[0] <= want_pixel;
      for (int entry = 1; entry < HISTORY_DEPTH; entry++) begin
        history_pixel[entry] <= history_pixel[entry-1];
      end
    end
  end

  // working set, loaded at the ramp start that takes the commit
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      working_reads <= 7'(MAX_READS);
      working_pixels <= 13'd4096;
      working_saturation <= 16'hFFFF;
      working_rn <= 16'hFFFF;
      working_sn <= 16'h0000;
      working_vg <= 16'h0000;
      working_jump_off <= 1'b0;
    end else if (commit_now) begin
      working_reads <= setting_reads;
      working_pixels <= setting_pixels;
      working_saturation <= setting_saturation;
      working_rn <= setting_rn;
      working_sn <= setting_sn;
      working_vg <= setting_vg;
      working_jump_off <= setting_jump_off;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_taken <= 1'b0;
    end else begin
      commit_taken <= commit_now;
    end
  end

  // The ramp start sample already uses the committed saturation level.
  assign saturation_level = head_ramp && commit_waiting ? setting_saturation : working_saturation;

  // t0 stage
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      read_request <= '0;
    end else begin
      issue_valid <= issue_go;
      for (int bank = 0; bank < 4; bank++) begin
        read_request[bank] <= issue_go && want_pixel[BANK_BITS-1:0] == BANK_BITS'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      issue_bank <= want_pixel[BANK_BITS-1:0];
      issue_address <= want_pixel[PIXEL_BITS-1:BANK_BITS];
      issue_sample <= head_sample;
      issue_saturates <= head_sample >= saturation_level;
      issue_first <= want_read == '0;
      issue_last <= !start_ramp && want_read == working_reads - 7'd1;
    end
  end

  // samples in flight, up to the formatter's last word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      activity <= '0;
    end else begin
      activity <= {activity[ACTIVITY_CYCLES-2:0], issue_go};
    end
  end

  assign pipeline_active = |activity;
  assign pipeline_idle = !pipeline_active;

endmodule
