// Asynchronous FIFO

module rfp_async_fifo #(
  parameter int WIDTH = 19,
  parameter int ADDRESS_BITS = 3
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int DEPTH = 1 << ADDRESS_BITS;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] load_pointer;
  logic                    slot_written;
  logic                    head_load;
  logic                    head_valid;
  logic [WIDTH-1:0]        head_word;

  // flag full one lap ahead
  assign write_full = write_gray == {~read_gray_synced[POINTER_BITS-1 -: 2], read_gray_synced[POINTER_BITS-3:0]};

  // write a word
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // bring the read pointer over
  rfp_sync #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_reset_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // bring the write pointer over
  rfp_sync #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_reset_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // The head register copies a slot only once the synchronized write pointer
  // has passed it, so the slot is stable while it is read across the domains.
  assign load_pointer = read_pop ? read_pointer + 1'b1 : read_pointer;
  assign slot_written = to_gray(load_pointer) != write_gray_synced;
  assign head_load = (read_pop || !head_valid) && slot_written;

  always_ff @(posedge read_clk) begin
    if (head_load) head_word <= memory[load_pointer[ADDRESS_BITS-1:0]];
  end

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      head_valid <= 1'b0;
    end else if (read_pop || !head_valid) begin
      head_valid <= slot_written;
    end
  end

  // free a slot on pop
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  assign read_valid = head_valid;
  assign read_data = head_word;

endmodule
