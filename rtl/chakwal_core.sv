module chakwal_core
  import chakwal_pkg::*;
(
  input wire sym_clk,
  input wire [23:0] sym_data,
  input wire sym_valid,
  output wire out_clk,
  output wire [15:0] out_data,
  output wire out_valid,
  output wire out_sof,
  output wire out_err,
  output wire [1:0] out_stream,
  input wire [3:0] out_ready,
  input wire spi_sck,
  input wire spi_cs_n,
  input wire spi_mosi,
  output wire spi_miso,
  input wire core_clk,
  input wire rst_n,
  input wire test_mode,
  input wire scan_en
);

  // resets
  wire core_rst_n;
  wire sym_rst_n;
  wire rx_reset;
  wire tx_reset;
  wire tx_reset_next;
  wire rx_abort;

  chakwal_reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  // the receive reset reaches the symbol side through its own synchronizer
  wire sym_arst_n = rst_n & ~rx_reset;

  chakwal_reset_sync u_sym_reset (
    .clk(sym_clk),
    .arst_n(sym_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(sym_rst_n)
  );

  // configuration
  wire [7:0] scid;
  wire [7:0] search_threshold;
  wire [7:0] lock_threshold;
  wire [3:0] check_count;
  wire [3:0] flywheel_count;
  wire derandomize;
  wire [15:0] idle_timeout;
  wire [2*NUM_BUFFERS-1:0] stream_map;
  wire map_write;
  wire [5:0] map_address;
  wire [8:0] map_write_data;
  wire [8:0] map_read_data;

  // status and events
  wire [1:0] sync_state;
  wire fill_busy;
  wire bist_start;
  wire bist_busy;
  wire bist_done;
  wire [NUM_BUFFERS-1:0] bist_fail;
  wire [NUM_COUNTERS-1:0] events;

  // symbol capture
  wire fifo_valid;
  wire [23:0] fifo_data;

  rx_capture u_rx_capture (
    .sym_clk(sym_clk),
    .sym_rst_n(sym_rst_n),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_reset(rx_reset),
    .scan_en(scan_en),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data)
  );

  // marker search
  wire corr_valid;
  wire [16*9-1:0] corr_sums;
  wire [15:0] corr_data;

  asm_correlator u_correlator (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rx_reset(rx_reset),
    .in_valid(fifo_valid),
    .in_data(fifo_data),
    .corr_valid(corr_valid),
    .corr_sums(corr_sums),
    .corr_data(corr_data)
  );

  wire frame_start;
  wire [2:0] frame_offset;
  wire frame_pattern;
  wire frame_inverted;
  wire frame_flywheel;

  frame_sync u_frame_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rx_reset(rx_reset),
    .rx_abort(rx_abort),
    .search_threshold(search_threshold),
    .lock_threshold(lock_threshold),
    .check_count(check_count),
    .flywheel_count(flywheel_count),
    .corr_valid(corr_valid),
    .corr_sums(corr_sums),
    .sync_state(sync_state),
    .frame_start(frame_start),
    .frame_offset(frame_offset),
    .frame_pattern(frame_pattern),
    .frame_inverted(frame_inverted),
    .frame_flywheel(frame_flywheel),
    .sync_loss(events[CNT_SYNC_LOSS]),
    .flywheel_frame(events[CNT_FLYWHEEL])
  );

  // octets of delivered frames
  wire octet_valid;
  wire [7:0] octet_data;
  wire octet_first;
  wire [2:0] octet_offset;
  wire octet_pattern;
  wire octet_inverted;
  wire octet_flywheel;

  frame_aligner u_aligner (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rx_reset(rx_reset),
    .rx_abort(rx_abort),
    .derandomize(derandomize),
    .corr_data(corr_data),
    .frame_start(frame_start),
    .frame_offset(frame_offset),
    .frame_pattern(frame_pattern),
    .frame_inverted(frame_inverted),
    .frame_flywheel(frame_flywheel),
    .octet_valid(octet_valid),
    .octet_data(octet_data),
    .octet_first(octet_first),
    .octet_offset(octet_offset),
    .octet_pattern(octet_pattern),
    .octet_inverted(octet_inverted),
    .octet_flywheel(octet_flywheel)
  );

  // header lookup and bank words
  wire [NUM_BUFFERS-1:0] buffer_full;
  wire write_valid;
  wire write_first;
  wire write_last;
  wire [63:0] write_data;
  wire [BUFFER_BITS-1:0] write_buffer;
  wire [1:0] write_stream;

  frame_router u_router (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rx_reset(rx_reset),
    .rx_abort(rx_abort),
    .scan_en(scan_en),
    .scid(scid),
    .stream_map(stream_map),
    .map_write(map_write),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .map_read_data(map_read_data),
    .octet_valid(octet_valid),
    .octet_data(octet_data),
    .octet_first(octet_first),
    .octet_offset(octet_offset),
    .octet_pattern(octet_pattern),
    .octet_inverted(octet_inverted),
    .octet_flywheel(octet_flywheel),
    .buffer_full(buffer_full),
    .write_valid(write_valid),
    .write_first(write_first),
    .write_last(write_last),
    .write_data(write_data),
    .write_buffer(write_buffer),
    .write_stream(write_stream),
    .stored(events[CNT_STORED]),
    .drop_scid(events[CNT_DROP_SCID]),
    .drop_vcid(events[CNT_DROP_VCID]),
    .drop_full(events[CNT_DROP_FULL]),
    .count_gap(events[CNT_GAP])
  );

  // frame buffers, read scheduling and the east port
  wire read_valid;
  wire [15:0] read_data;
  wire read_sof;
  wire read_err;
  wire [1:0] read_stream;
  wire [3:0] ready_core;
  wire slot_next;
  wire [15:0] port_data;

  frame_buffer u_frame_buffer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rx_reset(rx_reset),
    .tx_reset(tx_reset),
    .scan_en(scan_en),
    .idle_timeout(idle_timeout),
    .octet_valid(octet_valid),
    .rx_abort(rx_abort),
    .fill_busy(fill_busy),
    .buffer_full(buffer_full),
    .write_valid(write_valid),
    .write_first(write_first),
    .write_last(write_last),
    .write_data(write_data),
    .write_buffer(write_buffer),
    .write_stream(write_stream),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .ready(ready_core),
    .slot_next(slot_next),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_sof(read_sof),
    .read_err(read_err),
    .read_stream(read_stream),
    .filled(events[CNT_FILLED]),
    .skipped(events[CNT_SKIPPED]),
    .sent(events[CNT_SENT])
  );

  out_port u_out_port (
    .core_clk(core_clk),
    .rst_n(core_rst_n),
    .tx_reset_next(tx_reset_next),
    .test_mode(test_mode),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_sof(read_sof),
    .read_err(read_err),
    .read_stream(read_stream),
    .ready(ready_core),
    .slot_next(slot_next),
    .out_clk(out_clk),
    .out_data(port_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_err(out_err),
    .out_stream(out_stream),
    .out_ready(out_ready)
  );

  // scan outputs share the data pads
  chakwal_scan_mux #(.WIDTH(16)) u_scan_out (
    .func(port_data),
    .test_mode(test_mode),
    .out(out_data)
  );

  // configuration port
  wire spi_request;
  wire spi_write;
  wire [7:0] spi_address;
  wire [REGISTER_BITS-1:0] spi_write_data;
  wire spi_done;
  wire [31:0] spi_read_data;

  spi_target u_spi (
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .request(spi_request),
    .write(spi_write),
    .address(spi_address),
    .write_data(spi_write_data),
    .done(spi_done),
    .read_data(spi_read_data)
  );

  reg_file u_reg_file (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .spi_request(spi_request),
    .spi_write(spi_write),
    .spi_address(spi_address),
    .spi_write_data(spi_write_data),
    .spi_done(spi_done),
    .spi_read_data(spi_read_data),
    .rx_reset(rx_reset),
    .tx_reset(tx_reset),
    .tx_reset_next(tx_reset_next),
    .scid(scid),
    .search_threshold(search_threshold),
    .lock_threshold(lock_threshold),
    .check_count(check_count),
    .flywheel_count(flywheel_count),
    .derandomize(derandomize),
    .idle_timeout(idle_timeout),
    .stream_map(stream_map),
    .map_write(map_write),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .map_read_data(map_read_data),
    .sync_state(sync_state),
    .fill_busy(fill_busy),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .events(events)
  );

endmodule
