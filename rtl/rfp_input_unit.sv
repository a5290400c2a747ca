// Input unit

module rfp_input_unit (
  input  logic        in_clk,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic        in_ramp,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        input_reset,

  output logic        fifo_valid,
  output logic [18:0] fifo_word,
  input  logic        fifo_pop,
  output logic        input_in_reset,
  output logic        sample_lost
);

  localparam int LOST_BITS = 3;

  function automatic logic [LOST_BITS-1:0] next_gray(input logic [LOST_BITS-1:0] gray);
    logic [LOST_BITS-1:0] binary;
    binary[LOST_BITS-1] = gray[LOST_BITS-1];
    for (int i = LOST_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    binary = binary + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  logic                 in_clk_root;
  logic                 reset_request_n;
  logic                 write_reset_n;
  logic                 read_reset_n;

  logic                 beat_start;
  logic                 aligned;
  logic                 second_beat;
  logic                 first_beat_taken;
  logic                 sample_complete;
  logic [7:0]           high_byte;
  logic                 first_frame;
  logic                 first_ramp;
  logic                 lost_pending;
  logic                 write_full;
  logic                 write_enable;
  logic                 sample_dropped;
  logic [LOST_BITS-1:0] lost_gray;

  logic                 write_active;
  logic                 write_running;
  logic [LOST_BITS-1:0] lost_gray_synced;
  logic [LOST_BITS-1:0] lost_counted;

  // select the clock root
  rfp_clock_mux u_in_clk_mux (
    .clk_a   (in_clk),
    .clk_b   (clk),
    .select  (test_mode),
    .clk_out (in_clk_root)
  );

  // Assert the input reset on both sides at once, without waiting for in_clk,
  // so the FIFO pointers are cleared together even when in_clk is stopped.
  assign reset_request_n = rst_n && !input_reset;

  rfp_reset_sync u_write_reset_sync (
    .clk             (in_clk_root),
    .reset_request_n (reset_request_n),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .reset_n         (write_reset_n)
  );

  rfp_reset_sync u_read_reset_sync (
    .clk             (clk),
    .reset_request_n (reset_request_n),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .reset_n         (read_reset_n)
  );

  // Assemble two beats straight from the pads. A sample is then written, or counted as lost, at
  // the edge that takes its second beat, so a stop of in_clk after that edge holds nothing back.
  assign beat_start = in_frame || in_ramp;
  assign first_beat_taken = in_valid && (beat_start || (aligned && !second_beat));
  assign sample_complete = in_valid && !beat_start && aligned && second_beat;

  always_ff @(posedge in_clk_root or negedge write_reset_n) begin
    if (!write_reset_n) begin
      aligned <= 1'b0;
      second_beat <= 1'b0;
    end else if (in_valid && (beat_start || aligned)) begin
      aligned <= 1'b1;
      second_beat <= beat_start || !second_beat;
    end
  end

  always_ff @(posedge in_clk_root) begin
    if (first_beat_taken) begin
      high_byte <= in_data;
      first_frame <= beat_start;
      first_ramp <= in_ramp;
    end
  end

  // write or drop the sample
  assign write_enable = sample_complete && !write_full;
  assign sample_dropped = sample_complete && write_full;

  always_ff @(posedge in_clk_root or negedge write_reset_n) begin
    if (!write_reset_n) begin
      lost_pending <= 1'b0;
    end else if (sample_dropped) begin
      lost_pending <= 1'b1;
    end else if (write_enable) begin
      lost_pending <= 1'b0;
    end
  end

  always_ff @(posedge in_clk_root or negedge write_reset_n) begin
    if (!write_reset_n) begin
      lost_gray <= '0;
    end else if (sample_dropped) begin
      lost_gray <= next_gray(lost_gray);
    end
  end

  rfp_async_fifo #(.WIDTH(19), .ADDRESS_BITS(3)) u_fifo (
    .write_clk     (in_clk_root),
    .write_reset_n (write_reset_n),
    .write_enable  (write_enable),
    .write_data    ({lost_pending, first_ramp, first_frame, high_byte, in_data}),
    .write_full    (write_full),
    .read_clk      (clk),
    .read_reset_n  (read_reset_n),
    .read_pop      (fifo_pop),
    .read_valid    (fifo_valid),
    .read_data     (fifo_word)
  );

  // report the write side reset
  always_ff @(posedge in_clk_root or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= 1'b1;
    end
  end

  rfp_sync u_write_running_sync (
    .clk   (clk),
    .rst_n (read_reset_n),
    .d     (write_active),
    .q     (write_running)
  );

  always_ff @(posedge clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      input_in_reset <= 1'b1;
    end else begin
      input_in_reset <= !write_running;
    end
  end

  // Count every dropped sample through a Gray counter. Drops come at most
  // every second in_clk edge, so the clk side catches up one step a cycle.
  rfp_sync #(.WIDTH(LOST_BITS)) u_lost_sync (
    .clk   (clk),
    .rst_n (read_reset_n),
    .d     (lost_gray),
    .q     (lost_gray_synced)
  );

  always_ff @(posedge clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      lost_counted <= '0;
      sample_lost <= 1'b0;
    end else begin
      sample_lost <= lost_counted != lost_gray_synced;
      if (lost_counted != lost_gray_synced) lost_counted <= next_gray(lost_counted);
    end
  end

endmodule
