// SPI slave

module rfp_spi_slave (
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        clk,
  input  logic        clk_reset_n,
  output logic        register_write,
  output logic        register_read,
  output logic [6:0]  register_address,
  output logic [15:0] register_write_data,
  input  logic [15:0] register_read_data
);

  logic        spi_root;
  logic        frame_reset_n;
  logic [5:0]  edge_count;
  logic        command_write;
  logic [6:0]  shift_address;
  logic [15:0] shift_data;
  logic [15:0] shift_out;
  logic        read_request;
  logic        write_request;
  logic        read_acknowledge_synced;
  logic        read_data_ready;

  logic        read_request_synced;
  logic        write_request_synced;
  logic        read_request_seen;
  logic        write_request_seen;
  logic        read_change;
  logic        write_change;
  logic        read_acknowledge;
  logic [15:0] read_hold;

  // select the clock root
  rfp_clock_mux u_spi_clock_mux (
    .clk_a   (spi_sck),
    .clk_b   (clk),
    .select  (test_mode),
    .clk_out (spi_root)
  );

  // clear the frame on spi_csn
  assign frame_reset_n = test_mode ? rst_n : rst_n && !spi_csn;

  // count edges up to 32
  always_ff @(posedge spi_root or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      edge_count <= '0;
    end else if (!edge_count[5]) begin
      edge_count <= edge_count + 1'b1;
    end
  end

  // shift in the frame
  always_ff @(posedge spi_root) begin
    if (edge_count == 6'd0) command_write <= spi_mosi;
  end

  always_ff @(posedge spi_root) begin
    if (edge_count >= 6'd1 && edge_count <= 6'd7) shift_address <= {shift_address[5:0], spi_mosi};
  end

  always_ff @(posedge spi_root) begin
    if (edge_count[4] && !edge_count[5]) shift_data <= {shift_data[14:0], spi_mosi};
  end

  // toggle the requests
  always_ff @(posedge spi_root or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      write_request <= 1'b0;
    end else begin
      if (edge_count == 6'd7 && !command_write) read_request <= !read_request;
      if (edge_count == 6'd31 && command_write) write_request <= !write_request;
    end
  end

  rfp_sync u_read_acknowledge_sync (
    .clk   (spi_root),
    .rst_n (rst_n),
    .d     (read_acknowledge),
    .q     (read_acknowledge_synced)
  );

  // Load the read data at edge 15 only after clk has acknowledged this
  // request, because the hold register is not stable before that.
  assign read_data_ready = !command_write && read_acknowledge_synced == read_request;

  always_ff @(posedge spi_root or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      shift_out <= '0;
    end else if (edge_count == 6'd15) begin
      shift_out <= read_data_ready ? read_hold : 16'h0000;
    end else if (edge_count[4] && !edge_count[5]) begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

  // detect requests in clk
  rfp_sync u_read_request_sync (
    .clk   (clk),
    .rst_n (clk_reset_n),
    .d     (read_request),
    .q     (read_request_synced)
  );

  rfp_sync u_write_request_sync (
    .clk   (clk),
    .rst_n (clk_reset_n),
    .d     (write_request),
    .q     (write_request_synced)
  );

  assign read_change = read_request_synced != read_request_seen;
  assign write_change = write_request_synced != write_request_seen;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      read_request_seen <= 1'b0;
      write_request_seen <= 1'b0;
      register_read <= 1'b0;
      register_write <= 1'b0;
      read_acknowledge <= 1'b0;
    end else begin
      read_request_seen <= read_request_synced;
      write_request_seen <= write_request_synced;
      register_read <= read_change;
      register_write <= write_change;
      if (register_read) read_acknowledge <= !read_acknowledge;
    end
  end

  // Sample the SPI shift registers without a synchronizer. The address moves
  // only at edges 1 to 7 and the data only at edges 16 to 31, so both stand
  // still from the request toggle until the next transfer.
  always_ff @(posedge clk) begin
    if (read_change || write_change) register_address <= shift_address;
  end

  always_ff @(posedge clk) begin
    if (write_change) register_write_data <= shift_data;
  end

  always_ff @(posedge clk) begin
    if (register_read) read_hold <= register_read_data;
  end

endmodule
