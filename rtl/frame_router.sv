module frame_router
  import chakwal_pkg::*;
(
  input wire clk,
  input wire rst_n,
  input wire rx_reset,
  input wire rx_abort,
  input wire scan_en,
  input wire [7:0] scid,
  input wire [2*NUM_BUFFERS-1:0] stream_map,
  input wire map_write,
  input wire [5:0] map_address,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 7:4 of a map entry are not stored
  input wire [8:0] map_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] map_read_data,
  input wire octet_valid,
  input wire [7:0] octet_data,
  input wire octet_first,
  input wire [2:0] octet_offset,
  input wire octet_pattern,
  input wire octet_inverted,
  input wire octet_flywheel,
  input wire [NUM_BUFFERS-1:0] buffer_full,
  output logic write_valid,
  output logic write_first,
  output logic write_last,
  output logic [63:0] write_data,
  output logic [BUFFER_BITS-1:0] write_buffer,
  output logic [1:0] write_stream,
  output logic stored,
  output logic drop_scid,
  output logic drop_vcid,
  output logic drop_full,
  output logic count_gap
);

  localparam int NUM_VCIDS = 64;
  localparam int FRAME_OCTETS = 1020;

  // channel map and expected counts
  wire [4:0] map_table [NUM_VCIDS];
  wire [23:0] expected_table [NUM_VCIDS];
  wire [NUM_VCIDS-1:0] seen_table;

  logic update_valid;
  logic [5:0] update_vcid;
  logic [23:0] update_count;

  wire [23:0] next_expected = update_count + 24'd1;

  // one clock gate per entry. the gates are open while rst_n is low, so
  // that the entries see a clock edge in reset even when a simulation
  // starts with rst_n already low.
  for (genvar vcid = 0; vcid < NUM_VCIDS; vcid++) begin : g_vcid
    wire map_clock;
    wire count_clock;
    logic map_enable;
    logic [3:0] map_buffer;
    logic [23:0] expected;
    logic seen;

    chakwal_clock_gate u_map_gate (
      .clk(clk),
      .enable(~rst_n | (map_write & (map_address == 6'(vcid)))),
      .scan_en(scan_en),
      .gclk(map_clock)
    );

    always_ff @(posedge map_clock or negedge rst_n) begin
      if (!rst_n) begin
        map_enable <= 1'b0;
        map_buffer <= '0;
      end else begin
        map_enable <= map_write_data[8];
        map_buffer <= map_write_data[3:0];
      end
    end

    chakwal_clock_gate u_count_gate (
      .clk(clk),
      .enable(~rst_n | (update_valid & (update_vcid == 6'(vcid)))),
      .scan_en(scan_en),
      .gclk(count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        expected <= '0;
        seen <= 1'b0;
      end else begin
        expected <= next_expected;
        seen <= 1'b1;
      end
    end

    assign map_table[vcid] = {map_enable, map_buffer};
    assign expected_table[vcid] = expected;
    assign seen_table[vcid] = seen;
  end

  // map read back
  wire [4:0] map_selected = map_table[map_address];

  assign map_read_data = {map_selected[4], 4'b0000, map_selected[3:0]};

  // octet position
  logic in_frame;
  logic [9:0] octet_count;
  logic [55:0] octets;

  wire frame_clear = rx_reset | rx_abort;
  wire octet_take = octet_valid & ~frame_clear & (octet_first | in_frame);
  wire [9:0] octet_index = octet_first ? 10'd0 : octet_count;
  wire frame_end = octet_index == 10'(FRAME_OCTETS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      octet_count <= '0;
    end else if (frame_clear) begin
      in_frame <= 1'b0;
      octet_count <= '0;
    end else if (octet_take) begin
      in_frame <= ~frame_end;
      octet_count <= octet_index + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      octets <= '0;
    end else if (octet_take) begin
      octets <= {octets[47:0], octet_data};
    end
  end

  // marker fields, valid with octet 0
  logic [2:0] frame_offset;
  logic frame_pattern;
  logic frame_inverted;
  logic frame_flywheel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_offset <= '0;
      frame_pattern <= 1'b0;
      frame_inverted <= 1'b0;
      frame_flywheel <= 1'b0;
    end else if (octet_valid & octet_first) begin
      frame_offset <= octet_offset;
      frame_pattern <= octet_pattern;
      frame_inverted <= octet_inverted;
      frame_flywheel <= octet_flywheel;
    end
  end

  // the entry is read as octet 2 arrives, with the vcid of octet 1 in the
  // low byte, so that octet 5 finds it registered.
  wire lookup_take = octet_take & (octet_index == 10'd2);
  wire [5:0] lookup_vcid = octets[5:0];

  logic entry_enable;
  logic [3:0] entry_buffer;
  logic [23:0] entry_expected;
  logic entry_seen;
  wire entry_clock;

  chakwal_clock_gate u_entry_gate (
    .clk(clk),
    .enable(~rst_n | lookup_take),
    .scan_en(scan_en),
    .gclk(entry_clock)
  );

  always_ff @(posedge entry_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_enable <= 1'b0;
      entry_buffer <= '0;
      entry_expected <= '0;
      entry_seen <= 1'b0;
    end else begin
      {entry_enable, entry_buffer} <= map_table[lookup_vcid];
      entry_expected <= expected_table[lookup_vcid];
      entry_seen <= seen_table[lookup_vcid];
    end
  end

  // header rules at octet 5, whose first bit is the replay flag
  wire header_take = octet_take & (octet_index == 10'd5);
  wire [7:0] header_scid = octets[37:30];
  wire [5:0] header_vcid = octets[29:24];
  wire [23:0] header_count = octets[23:0];
  wire header_replay = octet_data[7];

  logic buffer_valid;
  logic buffer_busy;
  logic [1:0] buffer_stream;

  always_comb begin
    buffer_valid = 1'b0;
    buffer_busy = 1'b0;
    buffer_stream = 2'd0;
    for (int buffer = 0; buffer < NUM_BUFFERS; buffer++) begin
      if (entry_buffer == 4'(buffer)) begin
        buffer_valid = 1'b1;
        buffer_busy = buffer_full[buffer];
        buffer_stream = stream_map[2*buffer +: 2];
      end
    end
  end

  wire scid_match = header_scid == scid;
  wire vcid_match = entry_enable & buffer_valid;
  wire header_pass = scid_match & vcid_match;
  wire header_gap = entry_seen & (header_count != entry_expected) & ~header_replay;
  wire header_store = header_pass & ~buffer_busy;

  logic [15:0] sequence_number;

  wire [31:0] tag = {
    entry_buffer,
    buffer_stream,
    frame_flywheel,
    header_gap,
    frame_inverted,
    frame_pattern,
    frame_offset,
    header_replay,
    2'b00,
    sequence_number
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 1'b0;
      drop_scid <= 1'b0;
      drop_vcid <= 1'b0;
      drop_full <= 1'b0;
      count_gap <= 1'b0;
    end else begin
      stored <= header_take & header_store;
      drop_scid <= header_take & ~scid_match;
      drop_vcid <= header_take & scid_match & ~vcid_match;
      drop_full <= header_take & header_pass & buffer_busy;
      count_gap <= header_take & header_pass & header_gap;
    end
  end

  // sequence number and write target, loaded with the tag word
  wire tag_take = header_take & header_store;
  wire tag_clock;

  chakwal_clock_gate u_tag_gate (
    .clk(clk),
    .enable(~rst_n | tag_take),
    .scan_en(scan_en),
    .gclk(tag_clock)
  );

  always_ff @(posedge tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  // expected count update, written one cycle after the header; a replayed
  // frame leaves the expected count and the seen mark as they were
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= header_take & header_pass & ~header_replay;
    end
  end

  wire update_clock;

  chakwal_clock_gate u_update_gate (
    .clk(clk),
    .enable(~rst_n | (header_take & header_pass)),
    .scan_en(scan_en),
    .gclk(update_clock)
  );

  always_ff @(posedge update_clock or negedge rst_n) begin
    if (!rst_n) begin
      update_vcid <= '0;
      update_count <= '0;
    end else begin
      update_vcid <= header_vcid;
      update_count <= header_count;
    end
  end

  // bank words
  logic storing;

  wire word_take = octet_take & storing & (octet_index[2:0] == 3'd3) & (octet_index >= 10'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      storing <= 1'b0;
    end else if (frame_clear) begin
      storing <= 1'b0;
    end else if (header_take) begin
      storing <= header_store;
    end else if (octet_take & (octet_first | frame_end)) begin
      storing <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_last <= 1'b0;
    end else if (frame_clear) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= (header_take & header_store) | word_take;
      write_first <= header_take & header_store;
      write_last <= word_take & frame_end;
    end
  end

  wire write_data_clock;

  chakwal_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(~rst_n | tag_take | word_take),
    .scan_en(scan_en),
    .gclk(write_data_clock)
  );

  always_ff @(posedge write_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (tag_take) begin
      write_data <= {tag, octets[39:8]};
    end else begin
      write_data <= {octets, octet_data};
    end
  end

  always_ff @(posedge tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= '0;
      write_stream <= '0;
    end else begin
      write_buffer <= BUFFER_BITS'(entry_buffer);
      write_stream <= buffer_stream;
    end
  end

endmodule
