module stream_arbiter
  import chakwal_pkg::*;
(
  input wire clk,
  input wire rst_n,
  input wire tx_reset,
  input wire scan_en,
  input wire slot_next,
  input wire [3:0] ready,
  input wire [3:0] word_valid,
  input wire [3:0] word_first,
  input wire [3:0] word_last,
  input wire [3:0] word_err,
  input wire [3:0] head_open,
  input wire [4*BUFFER_BITS-1:0] word_buffer,
  input wire [NUM_BUFFERS*64-1:0] bank_data,
  output logic [3:0] read_grant,
  output logic [3:0] tail_pending,
  output logic read_valid,
  output logic [15:0] read_data,
  output logic read_sof,
  output logic read_err,
  output logic [1:0] read_stream,
  output wire sent
);

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] pick;
    logic [1:0] index;
    pick = '0;
    // the nearest request after the last grant wins, so it is visited last
    for (int step = 4; step >= 1; step--) begin
      index = last + 2'(step);
      if (request[index]) begin
        pick = '0;
        pick[index] = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int i = 1; i < 4; i++) begin
      if (onehot[i]) begin
        index = index | 2'(i);
      end
    end
    return index;
  endfunction

  // staging entries, two per stream
  logic [1:0] reserved [4];
  logic reserve_entry [4];
  logic send_entry [4];
  logic [1:0] quarter [4];
  logic [1:0] entry_full [4];
  logic [1:0] entry_first [4];
  logic [1:0] entry_last [4];
  logic [1:0] entry_err [4];
  wire [63:0] staging [4][2];

  // bank read scheduling
  logic [3:0] reserve_free;
  logic [3:0] read_request;
  logic [3:0] urgent_read;
  logic [1:0] read_pointer;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      reserve_free[s] = ~reserved[s][1];
    end
    read_request = word_valid & reserve_free & {4{~tx_reset}};
    urgent_read = read_request & word_first & head_open & ready;
    if (|urgent_read) begin
      read_grant = urgent_read;
    end else begin
      read_grant = round_robin(read_request, read_pointer);
    end
  end

  // read pipeline: bank port, macro, capture register
  logic [2:0] pipe_valid;
  logic [1:0] pipe_stream [3];
  logic pipe_entry [3];
  logic [BUFFER_BITS-1:0] pipe_buffer [2];
  logic pipe_first [3];
  logic pipe_last [3];
  logic pipe_err [3];
  logic [NUM_BUFFERS-1:0] capture_select;
  logic [7:0] load_entry;

  wire [1:0] grant_stream = encode(read_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      capture_select <= '0;
      load_entry <= '0;
      for (int i = 0; i < 3; i++) begin
        pipe_stream[i] <= '0;
        pipe_entry[i] <= 1'b0;
        pipe_first[i] <= 1'b0;
        pipe_last[i] <= 1'b0;
        pipe_err[i] <= 1'b0;
      end
      pipe_buffer[0] <= '0;
      pipe_buffer[1] <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], |read_grant} & {3{~tx_reset}};
      pipe_stream[0] <= grant_stream;
      pipe_entry[0] <= reserve_entry[grant_stream];
      pipe_buffer[0] <= word_buffer[grant_stream*BUFFER_BITS +: BUFFER_BITS];
      pipe_first[0] <= word_first[grant_stream];
      pipe_last[0] <= word_last[grant_stream];
      pipe_err[0] <= word_err[grant_stream];
      for (int i = 1; i < 3; i++) begin
        pipe_stream[i] <= pipe_stream[i-1];
        pipe_entry[i] <= pipe_entry[i-1];
        pipe_first[i] <= pipe_first[i-1];
        pipe_last[i] <= pipe_last[i-1];
        pipe_err[i] <= pipe_err[i-1];
      end
      pipe_buffer[1] <= pipe_buffer[0];
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        capture_select[b] <= pipe_valid[1] && !tx_reset && pipe_buffer[1] == BUFFER_BITS'(b);
      end
      for (int e = 0; e < 8; e++) begin
        load_entry[e] <= pipe_valid[1] && !tx_reset && {pipe_stream[1], pipe_entry[1]} == 3'(e);
      end
    end
  end

  // read mux
  logic [63:0] bank_word;

  always_comb begin
    bank_word = '0;
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      bank_word = bank_word | (bank_data[b*64 +: 64] & {64{capture_select[b]}});
    end
  end

  genvar stream_index;
  genvar entry_index;
  for (stream_index = 0; stream_index < 4; stream_index++) begin : g_stream
    for (entry_index = 0; entry_index < 2; entry_index++) begin : g_entry
      wire staging_clk;

      chakwal_clock_gate u_staging_gate (
        .clk(clk),
        .enable(load_entry[stream_index*2+entry_index]),
        .scan_en(scan_en),
        .gclk(staging_clk)
      );

      logic [63:0] entry_data;

      always_ff @(posedge staging_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_data <= '0;
        end else begin
          entry_data <= bank_word;
        end
      end

      assign staging[stream_index][entry_index] = entry_data;
    end
  end

  // east slot choice
  // the word for a core_clk_div2 rising edge is chosen and registered at the
  // falling edge before it, so the east registers never sample a value that
  // changes on their own edge; a word landing in staging at that edge is
  // taken straight from the read mux to keep the tag path at two cycles.
  // read_valid also clears on any edge in the transmit reset, when the east
  // port's own copy of the reset already holds its launch low.
  wire choose = ~slot_next;
  logic [3:0] landing;
  logic [3:0] slot_request;
  logic [3:0] urgent_slot;
  logic [3:0] slot_grant;
  logic [1:0] slot_pointer;
  logic [3:0] current_first;
  logic [3:0] current_last;
  logic [3:0] current_err;
  logic [15:0] current_data [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      landing[s] = pipe_valid[2] & (pipe_stream[2] == 2'(s)) & (pipe_entry[2] == send_entry[s]);
      slot_request[s] = (entry_full[s][send_entry[s]] | landing[s]) & ready[s];
      if (landing[s]) begin
        current_first[s] = pipe_first[2];
        current_last[s] = pipe_last[2];
        current_err[s] = pipe_err[2];
        current_data[s] = bank_word[63:48];
      end else begin
        current_first[s] = entry_first[s][send_entry[s]];
        current_last[s] = entry_last[s][send_entry[s]];
        current_err[s] = entry_err[s][send_entry[s]];
        case (quarter[s])
          2'd0: current_data[s] = staging[s][send_entry[s]][63:48];
          2'd1: current_data[s] = staging[s][send_entry[s]][47:32];
          2'd2: current_data[s] = staging[s][send_entry[s]][31:16];
          default: current_data[s] = staging[s][send_entry[s]][15:0];
        endcase
      end
    end
    slot_request = slot_request & {4{choose & ~tx_reset}};

    // only the two tag halves of the frame being written jump the queue
    for (int s = 0; s < 4; s++) begin
      urgent_slot[s] = slot_request[s] & current_first[s] & ~quarter[s][1] & head_open[s];
    end
    if (|urgent_slot) begin
      slot_grant = urgent_slot;
    end else begin
      slot_grant = round_robin(slot_request, slot_pointer);
    end
  end

  wire [1:0] send_stream = encode(slot_grant);
  wire send_end = quarter[send_stream] == 2'd3;
  logic read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
      read_sof <= 1'b0;
      read_err <= 1'b0;
      read_last <= 1'b0;
      read_stream <= '0;
    end else if (tx_reset) begin
      read_valid <= 1'b0;
    end else if (choose) begin
      read_valid <= |slot_grant;
      read_data <= current_data[send_stream];
      read_sof <= |slot_grant & current_first[send_stream] & (quarter[send_stream] == 2'd0);
      read_err <= |slot_grant & current_last[send_stream] & current_err[send_stream] & send_end;
      read_last <= |slot_grant & current_last[send_stream] & send_end;
      read_stream <= send_stream;
    end
  end

  // counted when the east register takes the word
  assign sent = slot_next & read_valid & read_last & ~tx_reset;

  // stream state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      slot_pointer <= '0;
      tail_pending <= '0;
      for (int s = 0; s < 4; s++) begin
        reserved[s] <= '0;
        reserve_entry[s] <= 1'b0;
        send_entry[s] <= 1'b0;
        quarter[s] <= '0;
        entry_full[s] <= '0;
        entry_first[s] <= '0;
        entry_last[s] <= '0;
        entry_err[s] <= '0;
      end
    end else if (tx_reset) begin
      tail_pending <= '0;
      for (int s = 0; s < 4; s++) begin
        reserved[s] <= '0;
        reserve_entry[s] <= 1'b0;
        send_entry[s] <= 1'b0;
        quarter[s] <= '0;
        entry_full[s] <= '0;
      end
    end else begin
      if (|read_grant) begin
        read_pointer <= grant_stream;
      end
      if (|slot_grant) begin
        slot_pointer <= send_stream;
      end

      for (int s = 0; s < 4; s++) begin
        // reservations: taken at the read, returned with the last quarter
        if (read_grant[s] && !(slot_grant[s] && send_end)) begin
          reserved[s] <= reserved[s] + 2'd1;
        end else if (!read_grant[s] && slot_grant[s] && send_end) begin
          reserved[s] <= reserved[s] - 2'd1;
        end
        if (read_grant[s]) begin
          reserve_entry[s] <= ~reserve_entry[s];
          if (word_last[s]) begin
            tail_pending[s] <= 1'b1;
          end
        end

        if (slot_grant[s]) begin
          quarter[s] <= quarter[s] + 2'd1;
          if (send_end) begin
            entry_full[s][send_entry[s]] <= 1'b0;
            send_entry[s] <= ~send_entry[s];
          end
        end

        if (sent && read_stream == 2'(s)) begin
          tail_pending[s] <= 1'b0;
        end

        if (pipe_valid[2] && pipe_stream[2] == 2'(s)) begin
          entry_full[s][pipe_entry[2]] <= 1'b1;
          entry_first[s][pipe_entry[2]] <= pipe_first[2];
          entry_last[s][pipe_entry[2]] <= pipe_last[2];
          entry_err[s][pipe_entry[2]] <= pipe_err[2];
        end
      end
    end
  end

endmodule
