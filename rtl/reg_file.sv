module reg_file
  import chakwal_pkg::*;
(
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire spi_request,
  input wire spi_write,
  input wire [7:0] spi_address,
  /* verilator lint_off UNUSEDSIGNAL */
  // no writable field reaches the upper bits
  input wire [REGISTER_BITS-1:0] spi_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic spi_done,
  output logic [31:0] spi_read_data,
  output logic rx_reset,
  output logic tx_reset,
  output wire tx_reset_next,
  output logic [7:0] scid,
  output logic [7:0] search_threshold,
  output logic [7:0] lock_threshold,
  output logic [3:0] check_count,
  output logic [3:0] flywheel_count,
  output logic derandomize,
  output logic [15:0] idle_timeout,
  output logic [2*NUM_BUFFERS-1:0] stream_map,
  output logic map_write,
  output logic [5:0] map_address,
  output logic [8:0] map_write_data,
  input wire [8:0] map_read_data,
  input wire [1:0] sync_state,
  input wire fill_busy,
  output logic bist_start,
  input wire bist_busy,
  input wire bist_done,
  input wire [NUM_BUFFERS-1:0] bist_fail,
  input wire [NUM_COUNTERS-1:0] events
);

  localparam int STREAM_BITS = 2 * NUM_BUFFERS;
  localparam int DATA_BITS = REGISTER_BITS;

  function automatic logic [STREAM_BITS-1:0] stream_map_reset();
    for (int buffer = 0; buffer < NUM_BUFFERS; buffer++) begin
      stream_map_reset[2*buffer +: 2] = 2'(buffer % 4);
    end
  endfunction

  // request from the spi side
  wire request_sync;
  logic request_seen;

  chakwal_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_request),
    .q(request_sync)
  );

  wire request_new = request_sync ^ request_seen;

  // the spi side holds write, address and data from its toggle until the
  // next one, so they are taken without a synchronizer. every clock gate
  // here is open while rst_n is low, so that its registers see a clock
  // edge in reset even when a simulation starts with rst_n already low.
  wire capture_clock;
  logic access_write;
  logic [7:0] access_address;
  logic [DATA_BITS-1:0] access_data;

  chakwal_clock_gate u_capture_gate (
    .clk(clk),
    .enable(~rst_n | request_new),
    .scan_en(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_write <= spi_write;
      access_address <= spi_address;
      access_data <= spi_write_data;
    end
  end

  // access, then answer
  logic access_valid;
  logic answer_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      answer_valid <= 1'b0;
      spi_done <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_valid <= request_new;
      answer_valid <= access_valid;
      if (answer_valid) begin
        spi_done <= ~spi_done;
      end
    end
  end

  wire write_strobe = access_valid & access_write;
  wire read_strobe = access_valid & ~access_write;

  wire control_write = write_strobe & (access_address == ADDR_CONTROL);
  wire scid_write = write_strobe & (access_address == ADDR_SCID);
  wire threshold_write = write_strobe & (access_address == ADDR_SYNC_THRESHOLD);
  wire count_write = write_strobe & (access_address == ADDR_SYNC_COUNT);
  wire config_write = write_strobe & (access_address == ADDR_RX_CONFIG);
  wire timeout_write = write_strobe & (access_address == ADDR_IDLE_TIMEOUT);
  wire stream_write = write_strobe & (access_address == ADDR_STREAM_MAP);

  // configuration
  wire scid_clock;
  wire threshold_clock;
  wire count_clock;
  wire config_clock;
  wire timeout_clock;
  wire stream_clock;

  chakwal_clock_gate u_scid_gate (
    .clk(clk),
    .enable(~rst_n | scid_write),
    .scan_en(scan_en),
    .gclk(scid_clock)
  );

  chakwal_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(~rst_n | threshold_write),
    .scan_en(scan_en),
    .gclk(threshold_clock)
  );

  chakwal_clock_gate u_count_gate (
    .clk(clk),
    .enable(~rst_n | count_write),
    .scan_en(scan_en),
    .gclk(count_clock)
  );

  chakwal_clock_gate u_config_gate (
    .clk(clk),
    .enable(~rst_n | config_write),
    .scan_en(scan_en),
    .gclk(config_clock)
  );

  chakwal_clock_gate u_timeout_gate (
    .clk(clk),
    .enable(~rst_n | timeout_write),
    .scan_en(scan_en),
    .gclk(timeout_clock)
  );

  chakwal_clock_gate u_stream_gate (
    .clk(clk),
    .enable(~rst_n | stream_write),
    .scan_en(scan_en),
    .gclk(stream_clock)
  );

  always_ff @(posedge scid_clock or negedge rst_n) begin
    if (!rst_n) begin
      scid <= '0;
    end else begin
      scid <= access_data[7:0];
    end
  end

  always_ff @(posedge threshold_clock or negedge rst_n) begin
    if (!rst_n) begin
      search_threshold <= 8'hC0;
      lock_threshold <= 8'hA0;
    end else begin
      search_threshold <= access_data[7:0];
      lock_threshold <= access_data[15:8];
    end
  end

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_count <= 4'd1;
      flywheel_count <= 4'd3;
    end else begin
      check_count <= access_data[3:0];
      flywheel_count <= access_data[7:4];
    end
  end

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      derandomize <= 1'b1;
    end else begin
      derandomize <= access_data[0];
    end
  end

  always_ff @(posedge timeout_clock or negedge rst_n) begin
    if (!rst_n) begin
      idle_timeout <= 16'h0800;
    end else begin
      idle_timeout <= access_data[15:0];
    end
  end

  always_ff @(posedge stream_clock or negedge rst_n) begin
    if (!rst_n) begin
      stream_map <= stream_map_reset();
    end else begin
      stream_map <= access_data[STREAM_BITS-1:0];
    end
  end

  // channel map, stored in the router
  assign map_address = access_address[5:0];
  assign map_write = write_strobe & (access_address[7:6] == 2'b01);
  assign map_write_data = {access_data[8], 4'b0000, access_data[3:0]};

  // control and bist acceptance
  logic control_rx;
  logic control_tx;
  logic bist_pending;
  logic status_done;
  logic status_refused;
  logic status_pass;
  logic [NUM_BUFFERS-1:0] bist_result;

  wire bist_request = control_write & access_data[2];
  wire bist_running = bist_pending | bist_busy;
  wire bist_accept = bist_request & control_rx & control_tx & ~fill_busy & ~bist_running;
  wire bist_refuse = bist_request & ~bist_accept;
  wire control_load = control_write & ~bist_refuse;

  wire control_rx_next = control_load ? access_data[0] : control_rx;
  wire control_tx_next = control_load ? access_data[1] : control_tx;

  // the pending flag covers the cycles between the start pulse and the
  // rise of bist_busy, so that a start that also clears the control bits
  // cannot let the resets drop.
  wire bist_pending_next = bist_accept | (bist_pending & ~bist_busy & ~bist_done);

  assign tx_reset_next = control_tx_next | bist_pending_next | bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_rx <= 1'b0;
      control_tx <= 1'b0;
      bist_pending <= 1'b0;
      bist_start <= 1'b0;
      rx_reset <= 1'b0;
      tx_reset <= 1'b0;
    end else begin
      control_rx <= control_rx_next;
      control_tx <= control_tx_next;
      bist_pending <= bist_pending_next;
      bist_start <= bist_accept;
      rx_reset <= control_rx_next | bist_pending_next | bist_busy;
      tx_reset <= tx_reset_next;
    end
  end

  // bist results, kept until the next accepted start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_refused <= 1'b0;
      status_pass <= 1'b0;
      bist_result <= '0;
    end else if (bist_accept) begin
      status_done <= 1'b0;
      status_refused <= 1'b0;
      status_pass <= 1'b0;
      bist_result <= '0;
    end else begin
      if (bist_refuse) begin
        status_refused <= 1'b1;
      end
      if (bist_done) begin
        status_done <= 1'b1;
        status_pass <= ~|bist_fail;
        bist_result <= bist_fail;
      end
    end
  end

  // event counters
  logic [15:0] counters [NUM_COUNTERS];

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    wire counter_clock;

    chakwal_clock_gate u_counter_gate (
      .clk(clk),
      .enable(~rst_n | events[index]),
      .scan_en(scan_en),
      .gclk(counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        counters[index] <= '0;
      end else begin
        counters[index] <= counters[index] + 16'd1;
      end
    end
  end

  // read back
  wire [8:0] status = {
    status_pass,
    status_refused,
    status_done,
    bist_running,
    fill_busy,
    tx_reset,
    rx_reset,
    sync_state
  };

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CONTROL: read_value[1:0] = {control_tx, control_rx};
      ADDR_STATUS: read_value[8:0] = status;
      ADDR_BIST_RESULT: read_value[NUM_BUFFERS-1:0] = bist_result;
      ADDR_SCID: read_value[7:0] = scid;
      ADDR_SYNC_THRESHOLD: read_value[15:0] = {lock_threshold, search_threshold};
      ADDR_SYNC_COUNT: read_value[7:0] = {flywheel_count, check_count};
      ADDR_RX_CONFIG: read_value[0] = derandomize;
      ADDR_IDLE_TIMEOUT: read_value[15:0] = idle_timeout;
      ADDR_STREAM_MAP: read_value[STREAM_BITS-1:0] = stream_map;
      ADDR_BUFFERS: begin
        read_value[3:0] = 4'(NUM_BUFFERS);
        // frames per buffer as 4 << [5:4], which reads zero in the four-frame products as released
        if (SLOT_INDEX_BITS > 2) begin
          read_value[5:4] = 2'(SLOT_INDEX_BITS - 2);
        end
      end
      default: begin
        if (access_address[7:6] == 2'b01) begin
          read_value[8:0] = map_read_data;
        end
        for (int index = 0; index < NUM_COUNTERS; index++) begin
          if (access_address == ADDR_COUNTERS + 8'(index)) begin
            read_value[15:0] = counters[index];
          end
        end
      end
    endcase
  end

  wire read_clock;

  chakwal_clock_gate u_read_gate (
    .clk(clk),
    .enable(~rst_n | read_strobe),
    .scan_en(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      spi_read_data <= '0;
    end else begin
      spi_read_data <= read_value;
    end
  end

endmodule
