// Control and status registers

module rfp_registers
  import rfp_pkg::MAX_READS;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        register_write,
  // A read of FRAME_ERRORS or LOST clears the counter; other reads have no side effect.
  input  logic        register_read,
  input  logic [6:0]  register_address,
  input  logic [15:0] register_write_data,
  output logic [15:0] register_read_data,

  output logic [6:0]  setting_reads,
  output logic [12:0] setting_pixels,
  output logic [15:0] setting_saturation,
  output logic [15:0] setting_rn,
  output logic [15:0] setting_sn,
  output logic [15:0] setting_vg,
  output logic        setting_jump_off,
  output logic        commit_waiting,
  input  logic        commit_taken,

  output logic        input_reset,
  output logic        pipeline_reset,
  output logic        bist_start,

  input  logic        ramp_accepted,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_passed,
  input  logic [11:0] bist_fail,
  input  logic        frame_error,
  input  logic        sample_lost
);

  localparam logic [6:0] ADDRESS_ID           = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL      = 7'h01;
  localparam logic [6:0] ADDRESS_COMMIT       = 7'h02;
  localparam logic [6:0] ADDRESS_READS        = 7'h03;
  localparam logic [6:0] ADDRESS_PIXELS       = 7'h04;
  localparam logic [6:0] ADDRESS_SATURATION   = 7'h05;
  localparam logic [6:0] ADDRESS_RN           = 7'h06;
  localparam logic [6:0] ADDRESS_SN           = 7'h07;
  localparam logic [6:0] ADDRESS_VG           = 7'h08;
  localparam logic [6:0] ADDRESS_STATUS       = 7'h09;
  localparam logic [6:0] ADDRESS_FRAME_ERRORS = 7'h0A;
  localparam logic [6:0] ADDRESS_LOST         = 7'h0B;
  localparam logic [6:0] ADDRESS_BIST         = 7'h0C;
  localparam logic [6:0] ADDRESS_BIST_FAIL    = 7'h0D;
  localparam logic [6:0] ADDRESS_OPTIONS      = 7'h0E;
  localparam logic [6:0] ADDRESS_REVISION     = 7'h0F;

  localparam logic [15:0] DESIGN_ID = 16'h4E52;
  localparam logic [6:0]  READS_MAXIMUM = 7'(MAX_READS);
  localparam logic [6:0]  READS_MINIMUM = 7'd2;
  localparam logic [12:0] PIXELS_MAXIMUM = 13'd4096;
  localparam logic [12:0] PIXELS_MINIMUM = 13'd8;

  logic [6:0]  reads_value;
  logic [10:0] pixels_value;
  logic [12:0] pixels_written;
  logic [15:0] saturation_value;
  logic [15:0] rn_value;
  logic [15:0] sn_value;
  logic [15:0] vg_value;
  logic        jump_off_value;
  logic [15:0] revision;
  logic [15:0] frame_errors;
  logic [15:0] lost_samples;

  function automatic logic write_to(input logic [6:0] address);
    return register_write && register_address == address;
  endfunction

  function automatic logic read_from(input logic [6:0] address);
    return register_read && register_address == address;
  endfunction

  // hold the soft resets
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_reset <= 1'b0;
      pipeline_reset <= 1'b0;
    end else if (write_to(ADDRESS_CONTROL)) begin
      input_reset <= register_write_data[0];
      pipeline_reset <= register_write_data[1];
    end
  end

  // A commit written in the cycle of a copy stays waiting for the next ramp.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_waiting <= 1'b0;
    end else if (write_to(ADDRESS_COMMIT) && register_write_data[0]) begin
      commit_waiting <= 1'b1;
    end else if (commit_taken) begin
      commit_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_to(ADDRESS_BIST) && register_write_data[0];
    end
  end

  // store the settings
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reads_value <= READS_MAXIMUM;
      pixels_value <= 11'h400;
      saturation_value <= 16'hFFFF;
      rn_value <= 16'hFFFF;
      sn_value <= 16'h0000;
      vg_value <= 16'h0000;
      jump_off_value <= 1'b0;
    end else begin
      if (write_to(ADDRESS_READS)) reads_value <= register_write_data[6:0];
      if (write_to(ADDRESS_PIXELS)) pixels_value <= register_write_data[12:2];
      if (write_to(ADDRESS_SATURATION)) saturation_value <= register_write_data;
      if (write_to(ADDRESS_RN)) rn_value <= register_write_data;
      if (write_to(ADDRESS_SN)) sn_value <= register_write_data;
      if (write_to(ADDRESS_VG)) vg_value <= register_write_data;
      if (write_to(ADDRESS_OPTIONS)) jump_off_value <= register_write_data[0];
    end
  end

  // clamp for the working set
  assign pixels_written = {pixels_value, 2'b00};

  always_comb begin
    if (reads_value < READS_MINIMUM) begin
      setting_reads = READS_MINIMUM;
    end else if (reads_value > READS_MAXIMUM) begin
      setting_reads = READS_MAXIMUM;
    end else begin
      setting_reads = reads_value;
    end
  end

  // Limit PIXELS to 4096 as well, because a larger frame would wrap the
  // 12-bit pixel index onto pixels that are still in the banks.
  always_comb begin
    if (pixels_written < PIXELS_MINIMUM) begin
      setting_pixels = PIXELS_MINIMUM;
    end else if (pixels_written > PIXELS_MAXIMUM) begin
      setting_pixels = PIXELS_MAXIMUM;
    end else begin
      setting_pixels = pixels_written;
    end
  end

  assign setting_saturation = saturation_value;
  assign setting_rn = rn_value;
  assign setting_sn = sn_value;
  assign setting_vg = vg_value;
  assign setting_jump_off = jump_off_value;

  rfp_revision u_revision (
    .revision (revision)
  );

  // Count errors and clear on read: the read takes the count in the cycle in which the SPI slave
  // captures it, and an event in that cycle starts the next count at 1. Writes are ignored.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_errors <= '0;
    end else if (read_from(ADDRESS_FRAME_ERRORS)) begin
      frame_errors <= {15'h0000, frame_error};
    end else if (frame_error && frame_errors != 16'hFFFF) begin
      frame_errors <= frame_errors + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lost_samples <= '0;
    end else if (read_from(ADDRESS_LOST)) begin
      lost_samples <= {15'h0000, sample_lost};
    end else if (sample_lost && lost_samples != 16'hFFFF) begin
      lost_samples <= lost_samples + 1'b1;
    end
  end

  // select the read data
  always_comb begin
    case (register_address)
      ADDRESS_ID:           register_read_data = DESIGN_ID;
      ADDRESS_CONTROL:      register_read_data = {14'h0000, pipeline_reset, input_reset};
      ADDRESS_COMMIT:       register_read_data = {15'h0000, commit_waiting};
      ADDRESS_READS:        register_read_data = {9'h000, reads_value};
      ADDRESS_PIXELS:       register_read_data = {3'b000, pixels_written};
      ADDRESS_SATURATION:   register_read_data = saturation_value;
      ADDRESS_RN:           register_read_data = rn_value;
      ADDRESS_SN:           register_read_data = sn_value;
      ADDRESS_VG:           register_read_data = vg_value;
      ADDRESS_STATUS:       register_read_data = {11'h000, bist_passed, bist_done, bist_running, ramp_accepted, commit_waiting};
      ADDRESS_FRAME_ERRORS: register_read_data = frame_errors;
      ADDRESS_LOST:         register_read_data = lost_samples;
      ADDRESS_BIST_FAIL:    register_read_data = {4'h0, bist_fail};
      ADDRESS_OPTIONS:      register_read_data = {15'h0000, jump_off_value};
      ADDRESS_REVISION:     register_read_data = revision;
      default:              register_read_data = 16'h0000;
    endcase
  end

endmodule
