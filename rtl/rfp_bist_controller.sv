// Memory BIST controller

module rfp_bist_controller (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        pipeline_idle,

  output logic        gate_enable,
  output logic        bist_hold,
  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_passed,
  input  logic [11:0] bist_fail,
  output logic        bist_clear,

  output logic        macro_clock_enable,
  output logic        bist_enable,
  output logic        bist_memory_enable,
  output logic        bist_write_enable,
  output logic        bist_read_enable,
  output logic [9:0]  bist_address,
  output logic        bist_pattern,
  output logic        compare_enable,
  output logic        compare_pattern
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT_IDLE,
    ENTER_IDLE,
    ENTER,
    RUN,
    LEAVE_IDLE,
    LEAVE,
    DRAIN,
    FINISH
  } state_type;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [9:0] LAST_ADDRESS = 10'd1023;

  // Wait this many cycles after the last idle edge before reading bist_fail,
  // to cover the band's capture and compare stages behind the last read.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  logic       request;
  state_type  state;
  state_type  state_next;
  logic [2:0] element;
  logic [2:0] element_next;
  logic       second_operation;
  logic       second_operation_next;
  logic [9:0] address_next;
  logic [2:0] drain_count;
  logic       descending;
  logic       last_operation;
  logic       last_address;
  logic       operation_read;
  logic       operation_write;
  logic       bist_enable_next;

  // Keep the run request on the free clock, because the gated clock stands
  // still until this request opens its gate.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (state == FINISH) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end
  end

  assign gate_enable = request;
  assign bist_hold = request;
  assign bist_running = request;

  // step through March C-
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_operation = element == 3'd0 || element == LAST_ELEMENT || second_operation;
  assign last_address = descending ? bist_address == 10'd0 : bist_address == LAST_ADDRESS;

  always_comb begin
    state_next = state;
    element_next = element;
    second_operation_next = second_operation;
    address_next = bist_address;
    case (state)
      IDLE: begin
        if (request) state_next = WAIT_IDLE;
      end
      WAIT_IDLE: begin
        if (pipeline_idle) state_next = ENTER_IDLE;
      end
      ENTER_IDLE: begin
        state_next = ENTER;
      end
      ENTER: begin
        state_next = RUN;
        element_next = 3'd0;
        second_operation_next = 1'b0;
        address_next = 10'd0;
      end
      RUN: begin
        if (!last_operation) begin
          second_operation_next = 1'b1;
        end else begin
          second_operation_next = 1'b0;
          if (!last_address) begin
            address_next = descending ? bist_address - 1'b1 : bist_address + 1'b1;
          end else if (element == LAST_ELEMENT) begin
            state_next = LEAVE_IDLE;
          end else begin
            element_next = element + 1'b1;
            address_next = element_next == 3'd3 || element_next == 3'd4 ? LAST_ADDRESS : 10'd0;
          end
        end
      end
      LEAVE_IDLE: begin
        state_next = LEAVE;
      end
      LEAVE: begin
        state_next = DRAIN;
      end
      DRAIN: begin
        if (drain_count == DRAIN_CYCLES) state_next = FINISH;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // decode the next operation
  always_comb begin
    case (element_next)
      3'd0:    operation_read = 1'b0;
      3'd5:    operation_read = 1'b1;
      default: operation_read = !second_operation_next;
    endcase
  end

  assign operation_write = !operation_read;
  assign bist_enable_next = state_next == ENTER || state_next == RUN || state_next == LEAVE_IDLE;

  // register state and outputs
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      element <= '0;
      second_operation <= 1'b0;
      bist_address <= '0;
      drain_count <= '0;
      bist_clear <= 1'b0;
      macro_clock_enable <= 1'b0;
      bist_enable <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_read_enable <= 1'b0;
      compare_enable <= 1'b0;
      bist_pattern <= 1'b0;
      compare_pattern <= 1'b0;
    end else begin
      state <= state_next;
      element <= element_next;
      second_operation <= second_operation_next;
      bist_address <= address_next;
      drain_count <= state == DRAIN ? drain_count + 1'b1 : 3'd0;
      bist_clear <= state == IDLE && state_next == WAIT_IDLE;
      macro_clock_enable <= state_next == ENTER_IDLE || bist_enable_next || state_next == LEAVE;
      bist_enable <= bist_enable_next;
      bist_memory_enable <= state_next == RUN;
      bist_write_enable <= state_next == RUN && operation_write;
      bist_read_enable <= state_next == RUN && operation_read;
      compare_enable <= state_next == RUN && operation_read;
      bist_pattern <= element_next == 3'd1 || element_next == 3'd3;
      compare_pattern <= element_next == 3'd2 || element_next == 3'd4;
    end
  end

  // keep the result
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
      bist_passed <= 1'b0;
    end else if (state == IDLE && state_next == WAIT_IDLE) begin
      bist_done <= 1'b0;
      bist_passed <= 1'b0;
    end else if (state_next == FINISH) begin
      bist_done <= 1'b1;
      bist_passed <= bist_fail == 12'h000;
    end
  end

endmodule
