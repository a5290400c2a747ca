// Newburgh-RFP core

module newburgh_core
  import rfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        in_clk,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic        in_ramp,

  output logic        out_clk,
  output logic [23:0] out_data,
  output logic        out_valid,
  output logic        out_first,

  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // clocks and resets
  logic        pipeline_clk;
  logic        bist_clk;
  logic [3:0]  bank_clk;
  logic        clk_reset_n;
  logic        pipeline_reset_n;
  logic        pipeline_enable;
  logic [3:0]  bank_enable;

  // register bus
  logic        register_write;
  logic        register_read;
  logic [6:0]  register_address;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;

  // settings and status
  logic [6:0]  setting_reads;
  logic [12:0] setting_pixels;
  logic [15:0] setting_saturation;
  logic [15:0] setting_rn;
  logic [15:0] setting_sn;
  logic [15:0] setting_vg;
  logic        setting_jump_off;
  logic        commit_waiting;
  logic        commit_taken;
  logic        input_reset;
  logic        pipeline_reset;
  logic        bist_start;
  logic        ramp_accepted;
  logic        frame_error;
  logic        sample_lost;

  // input FIFO
  logic        fifo_valid;
  logic [18:0] fifo_word;
  logic        fifo_pop;
  logic        input_in_reset;

  // BIST
  logic        bist_gate_enable;
  logic        bist_hold;
  logic        bist_running;
  logic        bist_done;
  logic        bist_passed;
  logic [11:0] bist_fail;
  logic        bist_clear;
  logic        macro_clock_enable;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [9:0]  bist_address;
  logic        bist_pattern;
  logic        compare_enable;
  logic        compare_pattern;

  // issue
  logic                    pipeline_idle;
  logic                    pipeline_active;
  logic                    issue_slot;
  logic                    issue_valid;
  logic [BANK_BITS-1:0]    issue_bank;
  logic [ADDRESS_BITS-1:0] issue_address;
  logic [SAMPLE_BITS-1:0]  issue_sample;
  logic                    issue_saturates;
  logic                    issue_first;
  logic                    issue_last;
  logic [3:0]              read_request;
  logic [6:0]              working_reads;
  logic [15:0]             working_rn;
  logic [15:0]             working_sn;
  logic [15:0]             working_vg;
  logic                    working_jump_off;

  // update and bands
  logic [STATE_BITS-1:0]   read_data_north;
  logic [STATE_BITS-1:0]   read_data_south;
  logic                    write_valid_north;
  logic                    write_valid_south;
  logic                    write_bank;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [STATE_BITS-1:0]   write_data;
  logic [3:0]              write_active;
  logic                    record_valid;
  logic [RECORD_BITS-1:0]  record;

  // output port and scan
  logic [23:0] out_word;
  logic [3:0]  scan_out;

  // forward the core clock
  rfp_clock_buffer u_out_clock (
    .clk_in  (clk),
    .clk_out (out_clk)
  );

  // reset synchronizers
  rfp_reset_sync u_reset_clk (
    .clk             (clk),
    .reset_request_n (rst_n),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .reset_n         (clk_reset_n)
  );

  rfp_reset_sync u_reset_pipeline (
    .clk             (clk),
    .reset_request_n (rst_n && !pipeline_reset),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .reset_n         (pipeline_reset_n)
  );

  // root clock gates
  assign pipeline_enable = pipeline_active || bist_hold;

  rfp_clock_gate u_gate_pipeline (
    .clk       (clk),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  assign bank_enable = read_request | write_active | {4{macro_clock_enable}};

  rfp_clock_gate u_gate_bank0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[0])
  );

  rfp_clock_gate u_gate_bank1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[1])
  );

  rfp_clock_gate u_gate_bank2 (
    .clk       (clk),
    .enable    (bank_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[2])
  );

  rfp_clock_gate u_gate_bank3 (
    .clk       (clk),
    .enable    (bank_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[3])
  );

  rfp_clock_gate u_gate_bist (
    .clk       (clk),
    .enable    (bist_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  // periphery
  rfp_input_unit u_input_unit (
    .in_clk         (in_clk),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_frame       (in_frame),
    .in_ramp        (in_ramp),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .input_reset    (input_reset),
    .fifo_valid     (fifo_valid),
    .fifo_word      (fifo_word),
    .fifo_pop       (fifo_pop),
    .input_in_reset (input_in_reset),
    .sample_lost    (sample_lost)
  );

  rfp_spi_slave u_spi_slave (
    .spi_sck             (spi_sck),
    .spi_csn             (spi_csn),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .clk                 (clk),
    .clk_reset_n         (clk_reset_n),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  rfp_registers u_registers (
    .clk                 (clk),
    .reset_n             (clk_reset_n),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .setting_reads       (setting_reads),
    .setting_pixels      (setting_pixels),
    .setting_saturation  (setting_saturation),
    .setting_rn          (setting_rn),
    .setting_sn          (setting_sn),
    .setting_vg          (setting_vg),
    .setting_jump_off    (setting_jump_off),
    .commit_waiting      (commit_waiting),
    .commit_taken        (commit_taken),
    .input_reset         (input_reset),
    .pipeline_reset      (pipeline_reset),
    .bist_start          (bist_start),
    .ramp_accepted       (ramp_accepted),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_passed         (bist_passed),
    .bist_fail           (bist_fail),
    .frame_error         (frame_error),
    .sample_lost         (sample_lost)
  );

  rfp_bist_controller u_bist_controller (
    .clk                (clk),
    .gated_clk          (bist_clk),
    .reset_n            (clk_reset_n),
    .start              (bist_start),
    .pipeline_idle      (pipeline_idle),
    .gate_enable        (bist_gate_enable),
    .bist_hold          (bist_hold),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_passed        (bist_passed),
    .bist_fail          (bist_fail),
    .bist_clear         (bist_clear),
    .macro_clock_enable (macro_clock_enable),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .compare_enable     (compare_enable),
    .compare_pattern    (compare_pattern)
  );

  // issue on the ungated branch
  rfp_issue u_issue (
    .clk                (clk),
    .reset_n            (pipeline_reset_n),
    .clk_reset_n        (clk_reset_n),
    .fifo_valid         (fifo_valid),
    .fifo_word          (fifo_word),
    .fifo_pop           (fifo_pop),
    .input_in_reset     (input_in_reset),
    .bist_hold          (bist_hold),
    .setting_reads      (setting_reads),
    .setting_pixels     (setting_pixels),
    .setting_saturation (setting_saturation),
    .setting_rn         (setting_rn),
    .setting_sn         (setting_sn),
    .setting_vg         (setting_vg),
    .setting_jump_off   (setting_jump_off),
    .commit_waiting     (commit_waiting),
    .commit_taken       (commit_taken),
    .frame_error        (frame_error),
    .ramp_accepted      (ramp_accepted),
    .pipeline_idle      (pipeline_idle),
    .pipeline_active    (pipeline_active),
    .issue_slot         (issue_slot),
    .issue_valid        (issue_valid),
    .issue_bank         (issue_bank),
    .issue_address      (issue_address),
    .issue_sample       (issue_sample),
    .issue_saturates    (issue_saturates),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .read_request       (read_request),
    .working_reads      (working_reads),
    .working_rn         (working_rn),
    .working_sn         (working_sn),
    .working_vg         (working_vg),
    .working_jump_off   (working_jump_off)
  );

  // update pipeline in the centre band
  rfp_update u_update (
    .clk               (pipeline_clk),
    .reset_n           (pipeline_reset_n),
    .issue_valid       (issue_valid),
    .issue_bank        (issue_bank),
    .issue_address     (issue_address),
    .issue_sample      (issue_sample),
    .issue_saturates   (issue_saturates),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .working_reads     (working_reads),
    .working_rn        (working_rn),
    .working_sn        (working_sn),
    .working_vg        (working_vg),
    .working_jump_off  (working_jump_off),
    .read_data_north   (read_data_north),
    .read_data_south   (read_data_south),
    .write_valid_north (write_valid_north),
    .write_valid_south (write_valid_south),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .record_valid      (record_valid),
    .record            (record)
  );

  // banks 0 and 1
  rfp_bank_band u_band_north (
    .clk                (clk),
    .pipeline_clk       (pipeline_clk),
    .even_clk           (bank_clk[0]),
    .odd_clk            (bank_clk[1]),
    .reset_n            (pipeline_reset_n),
    .clk_reset_n        (clk_reset_n),
    .test_mode          (test_mode),
    .read_request       (read_request[1:0]),
    .read_address       (issue_address),
    .read_data          (read_data_north),
    .write_valid        (write_valid_north),
    .write_bank         (write_bank),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_active       (write_active[1:0]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .compare_enable     (compare_enable),
    .compare_pattern    (compare_pattern),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[5:0])
  );

  // banks 2 and 3
  rfp_bank_band u_band_south (
    .clk                (clk),
    .pipeline_clk       (pipeline_clk),
    .even_clk           (bank_clk[2]),
    .odd_clk            (bank_clk[3]),
    .reset_n            (pipeline_reset_n),
    .clk_reset_n        (clk_reset_n),
    .test_mode          (test_mode),
    .read_request       (read_request[3:2]),
    .read_address       (issue_address),
    .read_data          (read_data_south),
    .write_valid        (write_valid_south),
    .write_bank         (write_bank),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_active       (write_active[3:2]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .compare_enable     (compare_enable),
    .compare_pattern    (compare_pattern),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[11:6])
  );

  // result formatter
  rfp_formatter u_formatter (
    .clk          (pipeline_clk),
    .reset_n      (pipeline_reset_n),
    .record_valid (record_valid),
    .record       (record),
    .out_data     (out_word),
    .out_valid    (out_valid),
    .out_first    (out_first)
  );

  // Scan insertion stitches the chains later, so the outputs are tied low here.
  assign scan_out = '0;
  assign out_data = test_mode ? {out_word[23:4], scan_out} : out_word;

  // Reads close on odd edges and writes on even edges, and neither runs
  // during a BIST run.
  for (genvar bank = 0; bank < 4; bank++) begin : g_schedule_check
    assert property (@(posedge clk)
                     !read_request[bank] || (!issue_slot && !bist_enable))
      else $error("newburgh_core: read request outside its edge");

    assert property (@(posedge clk)
                     !write_active[bank] || (issue_slot && !bist_enable))
      else $error("newburgh_core: write outside its edge");
  end

  assert property (@(posedge clk) !bist_memory_enable || macro_clock_enable)
    else $error("newburgh_core: BIST operation with the macro clocks stopped");

endmodule
