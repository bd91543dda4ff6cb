module frame_buffer
  import chakwal_pkg::*;
(
  input wire clk,
  input wire rst_n,
  input wire rx_reset,
  input wire tx_reset,
  input wire scan_en,
  input wire [15:0] idle_timeout,
  input wire octet_valid,
  output logic rx_abort,
  output logic fill_busy,
  output logic [NUM_BUFFERS-1:0] buffer_full,
  input wire write_valid,
  input wire write_first,
  input wire write_last,
  input wire [63:0] write_data,
  input wire [BUFFER_BITS-1:0] write_buffer,
  input wire [1:0] write_stream,
  input wire bist_start,
  output wire bist_busy,
  output wire bist_done,
  output wire [NUM_BUFFERS-1:0] bist_fail,
  input wire [3:0] ready,
  input wire slot_next,
  output wire read_valid,
  output wire [15:0] read_data,
  output wire read_sof,
  output wire read_err,
  output wire [1:0] read_stream,
  output logic filled,
  output logic skipped,
  output wire sent
);

  localparam int SLOTS = NUM_BUFFERS * SLOTS_PER_BUFFER;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int WORD_BITS = $clog2(WORDS_PER_SLOT);
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(WORDS_PER_SLOT - 1);

  function automatic logic [BUFFER_BITS-1:0] buffer_of(input logic [SLOT_BITS-1:0] slot);
    return BUFFER_BITS'(slot >> SLOT_INDEX_BITS);
  endfunction

  // Slot numbers stop short of a power of two at most counts, so a number past the table is given a
  // value for synthesis and the equivalence check. At a power of two every number is in the table.
  function automatic logic in_table(input logic [SLOT_BITS-1:0] slot);
    return (SLOTS == 2 ** SLOT_BITS) || (slot < SLOT_BITS'(SLOTS));
  endfunction

  // lowest free slot of a buffer, the last one when every slot is taken
  function automatic logic [SLOT_INDEX_BITS-1:0] first_free(input logic [SLOTS_PER_BUFFER-1:0] taken);
    first_free = SLOT_INDEX_BITS'(SLOTS_PER_BUFFER - 1);
    for (int slot = SLOTS_PER_BUFFER - 2; slot >= 0; slot--) begin
      if (!taken[slot]) begin
        first_free = SLOT_INDEX_BITS'(slot);
      end
    end
  endfunction

  // slot table
  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] discard;
  logic [SLOTS-1:0] filled_mark;
  logic [SLOT_BITS-1:0] next_slot [SLOTS];
  logic [SLOT_INDEX_BITS-1:0] free_slot [NUM_BUFFERS];

  // frame being written
  logic open;
  logic [SLOT_BITS-1:0] open_slot;
  logic [WORD_BITS-1:0] write_count;
  logic filling;
  logic fill_strobe;
  logic [15:0] idle_count;

  // stream queues and read positions
  logic [3:0] queue_valid;
  logic [SLOT_BITS-1:0] head [4];
  logic [SLOT_BITS-1:0] tail [4];
  logic [WORD_BITS-1:0] read_word [4];
  logic pop_valid;
  logic [1:0] pop_stream;

  // bist
  logic bist_enable;
  logic bist_clear;
  logic bist_write;
  logic bist_read;
  logic [BANK_ADDRESS_BITS-1:0] bist_address;
  logic bist_data;
  logic [NUM_BUFFERS-1:0] bank_fail;

  // write requests
  logic target_full;
  logic [SLOT_INDEX_BITS-1:0] target_slot;

  always_comb begin
    target_full = 1'b1;
    target_slot = '0;
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (write_buffer == BUFFER_BITS'(b)) begin
        target_full = buffer_full[b];
        target_slot = free_slot[b];
      end
    end
  end

  wire [SLOT_BITS-1:0] new_slot = SLOT_BITS'({write_buffer, target_slot});
  wire first_accept = write_valid & write_first & ~filling & ~target_full;
  wire word_accept = write_valid & ~write_first & open & ~filling;
  wire frame_end = word_accept & write_last;
  wire bank_write = first_accept | word_accept | fill_strobe;
  wire [SLOT_BITS-1:0] write_slot = first_accept ? new_slot : open_slot;
  wire [WORD_BITS-1:0] write_word = first_accept ? '0 : write_count;
  wire [BUFFER_BITS-1:0] write_bank = buffer_of(write_slot);

  // reads keep off any bank that may be written at this edge, whether or not
  // the word is taken, to keep the acceptance logic out of the read path
  wire write_hint = write_valid | fill_strobe;
  wire [BUFFER_BITS-1:0] write_hint_bank = (write_first & ~filling) ? write_buffer : buffer_of(open_slot);
  wire fill_end = fill_strobe & (write_count == LAST_WORD);

  // idle timeout and fill start
  wire timeout = open & ~filling & ~write_valid & (idle_timeout != 16'd0) & (idle_count >= idle_timeout);
  wire fill_start = open & ~filling & (rx_reset | timeout) & ~frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_slot <= '0;
      write_count <= '0;
      filling <= 1'b0;
      fill_strobe <= 1'b0;
      idle_count <= '0;
      rx_abort <= 1'b0;
      filled <= 1'b0;
    end else if (bist_done) begin
      open <= 1'b0;
      filling <= 1'b0;
      fill_strobe <= 1'b0;
      idle_count <= '0;
      rx_abort <= 1'b0;
      filled <= 1'b0;
    end else begin
      rx_abort <= fill_start & ~rx_reset;
      filled <= fill_start;

      if (first_accept) begin
        open <= 1'b1;
        open_slot <= new_slot;
        write_count <= WORD_BITS'(1);
      end else if (word_accept || fill_strobe) begin
        write_count <= write_count + WORD_BITS'(1);
        if (frame_end || fill_end) begin
          open <= 1'b0;
        end
      end

      // fill writes go to the bank every other cycle, so reads of the other
      // slots in the same bank wait at most one cycle
      if (fill_start) begin
        filling <= 1'b1;
        fill_strobe <= 1'b1;
      end else if (fill_end) begin
        filling <= 1'b0;
        fill_strobe <= 1'b0;
      end else if (filling) begin
        fill_strobe <= ~fill_strobe;
      end

      // every octet of the frame, one per input word, restarts the count,
      // since the router writes the bank only once in eight octets. The
      // octets are taken behind the aligner, so the count cannot run out
      // between a frame's last word and its last bank write.
      if (!open || filling || write_valid || octet_valid) begin
        idle_count <= '0;
      end else if (idle_count != 16'hFFFF) begin
        idle_count <= idle_count + 16'd1;
      end
    end
  end

  always_comb begin
    fill_busy = filling;
  end

  // write data register, shared by the banks
  logic [63:0] bank_write_data;
  wire write_data_clk;

  chakwal_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(write_valid | fill_strobe),
    .scan_en(scan_en),
    .gclk(write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_data <= '0;
    end else begin
      bank_write_data <= write_data & {64{write_valid & ~filling}};
    end
  end

  // head of each stream
  logic [3:0] head_open;
  logic [3:0] word_valid;
  logic [3:0] word_first;
  logic [3:0] word_last;
  logic [3:0] word_err;
  logic [4*BUFFER_BITS-1:0] word_buffer;
  logic [3:0] read_grant;
  logic [3:0] tail_pending;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_open[s] = queue_valid[s] & open & (head[s] == open_slot);
      word_first[s] = read_word[s] == '0;
      word_last[s] = read_word[s] == LAST_WORD;
      word_err[s] = in_table(head[s]) ? filled_mark[head[s]] : 1'b0;
      word_buffer[s*BUFFER_BITS +: BUFFER_BITS] = buffer_of(head[s]);

      // the reader stays behind the writer, and a bank written at this edge is read one cycle later
      word_valid[s] = queue_valid[s]
        & ~(pop_valid & (pop_stream == 2'(s)))
        & (~head_open[s] | (read_word[s] < write_count))
        & ~(write_hint & (write_hint_bank == buffer_of(head[s])));
    end
  end

  wire [1:0] grant_stream = {read_grant[3] | read_grant[2], read_grant[3] | read_grant[1]};
  wire read_issue = |read_grant;
  wire [SLOT_BITS-1:0] read_slot = head[grant_stream];
  wire [BANK_ADDRESS_BITS-1:0] read_address = {read_slot[SLOT_INDEX_BITS-1:0], read_word[grant_stream]};
  wire [BUFFER_BITS-1:0] read_bank = buffer_of(read_slot);
  wire read_done_slot = read_issue & word_last[grant_stream];

  // stream queues
  wire append = first_accept & ~tx_reset;
  wire [SLOT_BITS-1:0] pop_head = head[pop_stream];
  wire [SLOT_BITS-1:0] popped_next = in_table(pop_head) ? next_slot[pop_head] : '0;

  wire queue_clear = tx_reset | bist_done;
  logic [3:0] stream_pop;
  logic [3:0] stream_append;
  logic [3:0] head_differs;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      stream_pop[s] = pop_valid & (pop_stream == 2'(s));
      stream_append[s] = append & (write_stream == 2'(s));
      head_differs[s] = head[s] != tail[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      pop_valid <= 1'b0;
      pop_stream <= '0;
    end else if (queue_clear) begin
      queue_valid <= '0;
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= read_done_slot;
      pop_stream <= grant_stream;

      for (int s = 0; s < 4; s++) begin
        if (stream_pop[s]) begin
          if (!head_differs[s] && !stream_append[s]) begin
            queue_valid[s] <= 1'b0;
          end
        end else if (stream_append[s] && !queue_valid[s]) begin
          queue_valid[s] <= 1'b1;
        end
      end
    end
  end

  // head, tail and read word of each stream, one clock gate each. the gates
  // of the queue and slot registers are open while rst_n is low, so that
  // these registers see a clock edge in reset even when a simulation starts
  // with rst_n already low.
  for (genvar stream = 0; stream < 4; stream++) begin : g_queue
    wire head_pop = stream_pop[stream] & (head_differs[stream] | stream_append[stream]);
    wire head_start = stream_append[stream] & ~queue_valid[stream];
    wire head_load = ~queue_clear & (head_pop | head_start);
    wire tail_load = ~queue_clear & stream_append[stream];
    wire word_load = queue_clear | (read_issue & (grant_stream == 2'(stream)));
    wire head_clock;
    wire tail_clock;
    wire word_clock;

    chakwal_clock_gate u_head_gate (
      .clk(clk),
      .enable(~rst_n | head_load),
      .scan_en(scan_en),
      .gclk(head_clock)
    );

    chakwal_clock_gate u_tail_gate (
      .clk(clk),
      .enable(~rst_n | tail_load),
      .scan_en(scan_en),
      .gclk(tail_clock)
    );

    chakwal_clock_gate u_word_gate (
      .clk(clk),
      .enable(~rst_n | word_load),
      .scan_en(scan_en),
      .gclk(word_clock)
    );

    always_ff @(posedge head_clock or negedge rst_n) begin
      if (!rst_n) begin
        head[stream] <= '0;
      end else if (stream_pop[stream] && head_differs[stream]) begin
        head[stream] <= popped_next;
      end else begin
        head[stream] <= new_slot;
      end
    end

    always_ff @(posedge tail_clock or negedge rst_n) begin
      if (!rst_n) begin
        tail[stream] <= '0;
      end else begin
        tail[stream] <= new_slot;
      end
    end

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        read_word[stream] <= '0;
      end else if (queue_clear) begin
        read_word[stream] <= '0;
      end else begin
        read_word[stream] <= read_word[stream] + WORD_BITS'(1);
      end
    end
  end

  // links between the frames of a stream, one clock gate per slot
  wire link_write = append & queue_valid[write_stream];
  wire [SLOT_BITS-1:0] link_slot = tail[write_stream];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_link
    wire link_clock;

    chakwal_clock_gate u_link_gate (
      .clk(clk),
      .enable(~rst_n | (link_write & (link_slot == SLOT_BITS'(slot)))),
      .scan_en(scan_en),
      .gclk(link_clock)
    );

    always_ff @(posedge link_clock or negedge rst_n) begin
      if (!rst_n) begin
        next_slot[slot] <= '0;
      end else begin
        next_slot[slot] <= new_slot;
      end
    end
  end

  // discarded frames are freed and counted one per cycle, once their writing has ended
  logic [SLOTS+3:0] skip_candidate;
  logic [SLOTS+3:0] skip_pick;
  logic [3:0] tail_skip;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      skip_candidate[i] = occupied[i] & discard[i] & ~(open & (open_slot == SLOT_BITS'(i)));
    end
    skip_candidate[SLOTS +: 4] = tail_skip;
    skip_pick = '0;
    for (int i = SLOTS + 3; i >= 0; i--) begin
      if (skip_candidate[i]) begin
        skip_pick = '0;
        skip_pick[i] = 1'b1;
      end
    end
  end

  // skip flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_skip <= '0;
      skipped <= 1'b0;
    end else if (bist_done) begin
      tail_skip <= '0;
      skipped <= 1'b0;
    end else begin
      skipped <= |skip_candidate;
      tail_skip <= (tail_skip & ~skip_pick[SLOTS +: 4]) | (tail_pending & {4{tx_reset}});
    end
  end

  // slot states, one clock gate per slot, opened by any change to the slot
  // and by the clear at the end of bist
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    wire slot_read = read_done_slot & (read_slot == SLOT_BITS'(slot));
    wire slot_accept = first_accept & (new_slot == SLOT_BITS'(slot));
    wire slot_fill = fill_start & (open_slot == SLOT_BITS'(slot));
    wire slot_discard = tx_reset & occupied[slot];
    wire slot_change = skip_pick[slot] | slot_discard | slot_read | slot_accept | slot_fill;
    wire slot_clock;

    chakwal_clock_gate u_slot_gate (
      .clk(clk),
      .enable(~rst_n | bist_done | slot_change),
      .scan_en(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        occupied[slot] <= 1'b0;
        discard[slot] <= 1'b0;
        filled_mark[slot] <= 1'b0;
      end else if (bist_done) begin
        occupied[slot] <= 1'b0;
        discard[slot] <= 1'b0;
        filled_mark[slot] <= 1'b0;
      end else begin
        if (skip_pick[slot]) begin
          occupied[slot] <= 1'b0;
          discard[slot] <= 1'b0;
        end else if (slot_discard) begin
          discard[slot] <= 1'b1;
        end

        if (slot_read) begin
          occupied[slot] <= 1'b0;
        end

        if (slot_accept) begin
          occupied[slot] <= 1'b1;
          discard[slot] <= tx_reset;
          filled_mark[slot] <= 1'b0;
        end

        if (slot_fill) begin
          filled_mark[slot] <= 1'b1;
        end
      end
    end
  end

  // free slots seen by the router
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        free_slot[b] <= '0;
      end
    end else begin
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        buffer_full[b] <= &occupied[b*SLOTS_PER_BUFFER +: SLOTS_PER_BUFFER];
        free_slot[b] <= first_free(occupied[b*SLOTS_PER_BUFFER +: SLOTS_PER_BUFFER]);
      end
    end
  end

  // banks
  logic [NUM_BUFFERS*64-1:0] bank_data;
  wire [BANK_ADDRESS_BITS-1:0] write_address = {write_slot[SLOT_INDEX_BITS-1:0], write_word};

  genvar bank_index;
  for (bank_index = 0; bank_index < NUM_BUFFERS; bank_index++) begin : g_bank
    buffer_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(bank_write && write_bank == BUFFER_BITS'(bank_index)),
      .write_address(write_address),
      .write_data(bank_write_data),
      .read(read_issue && read_bank == BUFFER_BITS'(bank_index)),
      .read_address(read_address),
      .read_data(bank_data[bank_index*64 +: 64]),
      .bist_enable(bist_enable),
      .bist_clear(bist_clear),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .bist_fail(bank_fail[bank_index])
    );
  end

  stream_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .tx_reset(tx_reset),
    .scan_en(scan_en),
    .slot_next(slot_next),
    .ready(ready),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_last(word_last),
    .word_err(word_err),
    .head_open(head_open),
    .word_buffer(word_buffer),
    .bank_data(bank_data),
    .read_grant(read_grant),
    .tail_pending(tail_pending),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_sof(read_sof),
    .read_err(read_err),
    .read_stream(read_stream),
    .sent(sent)
  );

  mbist_ctrl u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .bank_fail(bank_fail),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data)
  );

endmodule
