// Bound monitors and SRAM fault

module rfp_state_check
  import rfp_model_pkg::*;
(
  input logic [63:0] memory [0:1023]
);

  int bank;
  int column;

  // Take the bank and column from the instance path. The RTL and the flattened netlist of the
  // mutant runs both keep the band and column names in it.
  initial
    macro_place($sformatf("%m"), bank, column);

  // compare every pixel of this bank
  always @(state_check) begin
    logic [191:0] expected;
    if (bank >= 0 && column >= 0) begin
      state_monitors++;
      for (int pixel = bank; pixel < state_check_pixels; pixel += 4) begin
        expected = state_word(pixel_state[pixel]);
        if (memory[pixel >> 2] !== expected[64 * column +: 64]) begin
          $display("newburgh_tb: stored state of pixel %0d, word %0d: %016h, expected %016h", pixel, column,
                   memory[pixel >> 2], expected[64 * column +: 64]);
          state_mismatches++;
        end
        state_words_checked++;
      end
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist rfp_state_check u_state_check (.memory(memory));

module rfp_sram_fault;

  import rfp_model_pkg::*;

  int bank;
  int column;
  bit faulty = 0;

  // find macro B2.1
  initial begin
    macro_place($sformatf("%m"), bank, column);
    faulty = bank == SRAM_FAULT_BANK && column == SRAM_FAULT_COLUMN;
    if (faulty)
      sram_fault_bound = 1;
  end

  // hold one data output bit at 0
  always @(sram_fault_on) begin
    if (faulty && sram_fault_on)
      force RM_IHPSG13_1P_1024x64_c2_bm_bist.A_DOUT[SRAM_FAULT_BIT] = 1'b0;
    else if (faulty)
      release RM_IHPSG13_1P_1024x64_c2_bm_bist.A_DOUT[SRAM_FAULT_BIT];
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist rfp_sram_fault u_sram_fault ();

module rfp_register_probe
  import rfp_model_pkg::*;
(
  input logic       clk,
  input logic       register_read,
  input logic       register_write,
  input logic [6:0] register_address,
  input logic       frame_error,
  input logic       sample_lost,
  input logic       commit_taken
);

  initial begin
    probe_bound = 1;
    probe_edge = 0;
  end

  // Note the edge at which each event acts. commit_taken follows the ramp start that takes the commit
  // by one edge, and the working set is loaded at that earlier edge.
  always @(posedge clk) begin
    probe_edge++;
    if (register_read) begin
      probe_read_edge = probe_edge;
      probe_read_address = int'(register_address);
    end
    if (register_write) begin
      probe_write_edge = probe_edge;
      probe_write_address = int'(register_address);
    end
    if (frame_error)
      probe_frame_error_edge = probe_edge;
    if (sample_lost)
      probe_lost_edge = probe_edge;
    if (commit_taken)
      probe_commit_edge = probe_edge - 1;
  end

endmodule

bind rfp_registers rfp_register_probe u_register_probe (
  .clk(clk),
  .register_read(register_read),
  .register_write(register_write),
  .register_address(register_address),
  .frame_error(frame_error),
  .sample_lost(sample_lost),
  .commit_taken(commit_taken)
);
