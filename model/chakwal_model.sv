`timescale 1ns/1ps

package chakwal_model_pkg;

  import chakwal_pkg::*;

  localparam int FRAME_OCTETS = 1020;
  localparam int FRAME_WORDS = 512;
  localparam int CADU_SYMBOLS = 8192;
  localparam int MARKER_SYMBOLS = 32;
  localparam int HEADER_OCTETS = 6;
  localparam int STREAMS = 4;
  localparam int VCIDS = 64;

  // a routing write this close to a header capture may be seen either way: the
  // write lands up to 8 core cycles after its last bit, and the header is read
  // about 20 core cycles after its last word is captured
  localparam realtime HEADER_GUARD_BEFORE = 100.0;
  localparam realtime HEADER_GUARD_AFTER = 250.0;

  // BUFFERS gives the count in [3:0] and the frames per buffer as 4 << [5:4]
  localparam int BUFFERS_BASE_FRAMES = 4;
  localparam bit [1:0] BUFFERS_DEPTH_CODE = 2'($clog2(SLOTS_PER_BUFFER / BUFFERS_BASE_FRAMES));

  function automatic int buffers_frames(bit [31:0] value);
    return BUFFERS_BASE_FRAMES << value[5:4];
  endfunction

  class model_frame;
    int unsigned number;
    int buffer;
    int stream;
    bit [31:0] tag;
    bit [15:0] words[FRAME_WORDS];
    int known;
    bit complete;
    bit filled;
    int keep_min;
    bit discarded;
    bit sent;
    bit latency_candidate;
    int header_edge;
    bit bad;
    realtime header_time;
    realtime first_symbol_time;
    realtime last_symbol_time;
    int first_lane;
    int last_lane;

    function new();
      known = 0;
      complete = 0;
      filled = 0;
      keep_min = FRAME_WORDS;
      discarded = 0;
      sent = 0;
      latency_candidate = 0;
      bad = 0;
    endfunction

    function bit [15:0] expected_word(int index);
      if (filled && index >= known)
        return 16'h0000;
      return words[index];
    endfunction
  endclass

  class chakwal_model;

    // registers
    bit [7:0] scid;
    bit [7:0] search_threshold;
    bit [7:0] lock_threshold;
    bit [3:0] check_count;
    bit [3:0] flywheel_count;
    bit derandomize;
    bit [15:0] idle_timeout;
    bit [1:0] stream_of_buffer[NUM_BUFFERS];
    bit channel_enable[VCIDS];
    bit [3:0] channel_buffer[VCIDS];
    bit rx_reset_bit;
    bit tx_reset_bit;
    bit bist_running;
    bit bist_done;
    bit bist_pass;
    bit bist_refused;
    bit [NUM_BUFFERS-1:0] bist_result;
    bit [15:0] counter[NUM_COUNTERS];

    // receive side in or out of reset
    bit rx_live;
    bit rx_stopping;
    bit tx_live;

    // synchronizer
    bit [1:0] sync_state;
    longint symbol_count;
    bit [2:0] history[64];
    longint search_min_end;
    longint next_position;
    int found_count;
    int miss_count;
    bit last_pattern;
    bit last_inverted;
    int marker_sign[2][MARKER_SYMBOLS];
    bit [7:0] sequence_octet[FRAME_OCTETS];

    // frame being received
    bit extracting;
    longint frame_start;
    int octet_index;
    bit frame_pattern;
    bit frame_inverted;
    bit frame_flywheel;
    int frame_offset;
    realtime frame_first_time;
    int frame_first_lane;
    bit [7:0] octets[FRAME_OCTETS];
    model_frame current;
    realtime last_word_time;
    realtime word_time[16];

    // router
    bit [23:0] expected_count[VCIDS];
    bit seen[VCIDS];
    int unsigned stored_total;
    int occupied[NUM_BUFFERS];
    model_frame stream_queue[STREAMS][$];
    model_frame stored_frames[$];
    realtime routing_write_time;
    int ambiguous;
    bit verbose;

    // east port state kept by the bench, for the latency figure
    bit stream_active[STREAMS];
    int out_edge;
    int ready_low_edge[STREAMS];

    function new();
      ambiguous = 0;
      verbose = 0;
      out_edge = 0;
      for (int s = 0; s < STREAMS; s++)
        ready_low_edge[s] = -100;
      build_tables();
      chip_reset(0.0);
    endfunction

    function void build_tables();
      bit [31:0] marker;
      bit pattern_bits[MARKER_SYMBOLS];
      bit [7:0] state;
      bit feedback;
      marker = ASM;

      // marker as received under each phase pattern, not inverted
      for (int i = 0; i < MARKER_SYMBOLS; i++)
        marker_sign[0][i] = marker[31 - i] ? -1 : 1;
      for (int k = 0; k < MARKER_SYMBOLS / 2; k++) begin
        pattern_bits[2 * k] = marker[31 - (2 * k + 1)];
        pattern_bits[2 * k + 1] = !marker[31 - 2 * k];
      end
      for (int i = 0; i < MARKER_SYMBOLS; i++)
        marker_sign[1][i] = pattern_bits[i] ? -1 : 1;

      // pseudo-random sequence, x^8 + x^7 + x^5 + x^3 + 1 from all ones
      state = 8'hFF;
      for (int n = 0; n < FRAME_OCTETS; n++) begin
        bit [7:0] value;
        for (int b = 0; b < 8; b++) begin
          value = {value[6:0], state[7]};
          feedback = state[7] ^ state[4] ^ state[2] ^ state[0];
          state = {state[6:0], feedback};
        end
        sequence_octet[n] = value;
      end
      if ({sequence_octet[0], sequence_octet[1], sequence_octet[2], sequence_octet[3]} != 32'hFF480EC0)
        $display("BENCH FAIL model: pseudo-random sequence starts %02h %02h %02h %02h", sequence_octet[0],
                 sequence_octet[1], sequence_octet[2], sequence_octet[3]);
    endfunction

    function void chip_reset(realtime t);
      scid = 8'h00;
      search_threshold = 8'hC0;
      lock_threshold = 8'hA0;
      check_count = 4'd1;
      flywheel_count = 4'd3;
      derandomize = 1'b1;
      idle_timeout = 16'h0800;
      for (int b = 0; b < NUM_BUFFERS; b++)
        stream_of_buffer[b] = 2'(b % 4);
      for (int v = 0; v < VCIDS; v++) begin
        channel_enable[v] = 0;
        channel_buffer[v] = 0;
        expected_count[v] = 0;
        seen[v] = 0;
      end
      rx_reset_bit = 0;
      tx_reset_bit = 0;
      bist_running = 0;
      bist_done = 0;
      bist_pass = 0;
      bist_refused = 0;
      bist_result = '0;
      for (int c = 0; c < NUM_COUNTERS; c++)
        counter[c] = 0;

      rx_live = 1;
      rx_stopping = 0;
      tx_live = 1;
      sync_state = SYNC_SEARCH;
      symbol_count = 0;
      search_min_end = MARKER_SYMBOLS - 1;
      extracting = 0;
      current = null;
      found_count = 0;
      miss_count = 0;
      last_pattern = 0;
      last_inverted = 0;
      last_word_time = t;
      stored_total = 0;
      for (int b = 0; b < NUM_BUFFERS; b++)
        occupied[b] = 0;
      for (int s = 0; s < STREAMS; s++) begin
        stream_queue[s].delete();
        stream_active[s] = 0;
      end
      stored_frames.delete();
      routing_write_time = -1.0e9;
    endfunction

    function void count(int index);
      counter[index] = counter[index] + 16'd1;
    endfunction

    function int level(bit [2:0] value);
      return 2 * $signed({value[2], value[2:0]}) + 1;
    endfunction

    // registers

    function bit [31:0] register_value(bit [7:0] address);
      bit [31:0] value;
      value = '0;
      case (address)
        ADDR_ID: value = CHIP_ID;
        ADDR_CONTROL: value = {29'd0, 1'b0, tx_reset_bit, rx_reset_bit};
        ADDR_STATUS: value = {23'd0, bist_pass, bist_refused, bist_done, bist_running, 1'b0,
                              tx_reset_bit | bist_running, rx_reset_bit | bist_running, sync_state};
        ADDR_BIST_RESULT: value = 32'(bist_result);
        ADDR_SCID: value = {24'd0, scid};
        ADDR_SYNC_THRESHOLD: value = {16'd0, lock_threshold, search_threshold};
        ADDR_SYNC_COUNT: value = {24'd0, flywheel_count, check_count};
        ADDR_RX_CONFIG: value = {31'd0, derandomize};
        ADDR_IDLE_TIMEOUT: value = {16'd0, idle_timeout};
        ADDR_STREAM_MAP:
          for (int b = 0; b < NUM_BUFFERS; b++)
            value[2 * b +: 2] = stream_of_buffer[b];
        ADDR_BUFFERS: value = {26'd0, BUFFERS_DEPTH_CODE, 4'(NUM_BUFFERS)};
        default: begin
          if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + NUM_COUNTERS)
            value = {16'd0, counter[address - ADDR_COUNTERS]};
          else if (address >= ADDR_CHANNEL_MAP && address < ADDR_CHANNEL_MAP + VCIDS)
            value = {23'd0, channel_enable[address - ADDR_CHANNEL_MAP], 4'd0,
                     channel_buffer[address - ADDR_CHANNEL_MAP]};
        end
      endcase
      return value;
    endfunction

    // a write is applied at time t, the rising edge that samples its last bit
    function void write_register(bit [7:0] address, bit [31:0] data, realtime t);
      case (address)
        ADDR_CONTROL: write_control(data);
        ADDR_SCID: begin
          scid = data[7:0];
          routing_write_time = t;
        end
        ADDR_SYNC_THRESHOLD: begin
          search_threshold = data[7:0];
          lock_threshold = data[15:8];
        end
        ADDR_SYNC_COUNT: begin
          check_count = data[3:0];
          flywheel_count = data[7:4];
        end
        ADDR_RX_CONFIG: derandomize = data[0];
        ADDR_IDLE_TIMEOUT: idle_timeout = data[15:0];
        ADDR_STREAM_MAP: begin
          for (int b = 0; b < NUM_BUFFERS; b++)
            stream_of_buffer[b] = data[2 * b +: 2];
          routing_write_time = t;
        end
        default:
          if (address >= ADDR_CHANNEL_MAP && address < ADDR_CHANNEL_MAP + VCIDS) begin
            channel_enable[address - ADDR_CHANNEL_MAP] = data[8];
            channel_buffer[address - ADDR_CHANNEL_MAP] = data[3:0];
            routing_write_time = t;
          end
      endcase
    endfunction

    function void write_control(bit [31:0] data);
      bit old_rx;
      bit old_tx;
      old_rx = rx_reset_bit | bist_running;
      old_tx = tx_reset_bit | bist_running;

      // a refused request leaves the reset bits as they were
      if (data[2]) begin
        if (rx_reset_bit && tx_reset_bit && !bist_running) begin
          bist_running = 1;
          bist_done = 0;
          bist_pass = 0;
          bist_refused = 0;
          bist_result = '0;
        end else begin
          bist_refused = 1;
          return;
        end
      end
      rx_reset_bit = data[0];
      tx_reset_bit = data[1];

      apply_resets(old_rx, old_tx);
    endfunction

    function void bist_finished(bit [NUM_BUFFERS-1:0] failed);
      bit old_rx;
      bit old_tx;
      old_rx = rx_reset_bit | bist_running;
      old_tx = tx_reset_bit | bist_running;
      bist_running = 0;
      bist_done = 1;
      bist_result = failed;
      bist_pass = (failed == 0);
      for (int b = 0; b < NUM_BUFFERS; b++)
        occupied[b] = 0;
      apply_resets(old_rx, old_tx);
    endfunction

    function void apply_resets(bit old_rx, bit old_tx);
      bit new_rx;
      bit new_tx;
      new_rx = rx_reset_bit | bist_running;
      new_tx = tx_reset_bit | bist_running;
      if (new_rx && !old_rx)
        receive_stop_begin();
      if (!new_rx && old_rx)
        receive_start();
      if (new_tx && !old_tx)
        tx_live = 0;
      if (!new_tx && old_tx)
        transmit_release();
    endfunction

    // receive reset

    // the fill may reach the port before the write is surely applied, so the
    // frame is marked cut at once, and words captured until receive_stop_commit
    // may still be stored. up to 16 words before the cut may be lost in the
    // FIFO, the pipeline and the bank word being assembled.
    function void receive_stop_begin();
      rx_stopping = 1;
      if (current != null)
        cut_frame(current.known - 16);
    endfunction

    function void receive_stop_commit();
      if (!rx_stopping)
        return;
      rx_stopping = 0;
      rx_live = 0;
      if (current != null)
        close_cut();
      drop_to_search();
    endfunction

    function void receive_start();
      if (rx_stopping)
        receive_stop_commit();
      rx_live = 1;
      search_min_end = symbol_count + MARKER_SYMBOLS - 1;
    endfunction

    function void drop_to_search();
      if (verbose)
        $display("model: back to search from state %0d", sync_state);
      if (sync_state == SYNC_LOCK || sync_state == SYNC_FLYWHEEL)
        count(CNT_SYNC_LOSS);
      sync_state = SYNC_SEARCH;
      extracting = 0;
      current = null;
      found_count = 0;
      miss_count = 0;
      search_min_end = symbol_count + MARKER_SYMBOLS - 1;
    endfunction

    function void cut_frame(int low);
      current.filled = 1;
      current.keep_min = (low < 4) ? 4 : 4 * (low / 4);
      count(CNT_FILLED);
    endfunction

    function void close_cut();
      current.complete = 1;
      frame_written(current);
    endfunction

    // idle timeout, checked every core cycle
    function void tick(realtime t, real core_period);
      if (current == null || idle_timeout == 0 || !rx_live)
        return;
      if (t - last_word_time >= idle_timeout * core_period) begin
        cut_frame(current.known - 3);
        close_cut();
        drop_to_search();
      end
    endfunction

    // transmit reset

    function void transmit_hold();
      for (int s = 0; s < STREAMS; s++) begin
        for (int i = 0; i < stream_queue[s].size(); i++)
          discard(stream_queue[s][i]);
        stream_queue[s].delete();
      end
    endfunction

    function void transmit_release();
      transmit_hold();
      tx_live = 1;
    endfunction

    function void discard(model_frame frame);
      if (frame.discarded || frame.sent)
        return;
      frame.discarded = 1;
      count(CNT_SKIPPED);
      if (frame.complete)
        occupied[frame.buffer]--;
    endfunction

    function void frame_written(model_frame frame);
      if (frame.discarded)
        occupied[frame.buffer]--;
    endfunction

    function void frame_sent(model_frame frame);
      frame.sent = 1;
      count(CNT_SENT);
      occupied[frame.buffer]--;
    endfunction

    // symbols

    function void capture(bit [23:0] data, realtime t);
      if (!rx_live)
        return;
      last_word_time = t;
      word_time[(symbol_count / 8) % 16] = t;
      for (int k = 0; k < 8; k++)
        take_symbol(data[3 * k +: 3], t, k);
    endfunction

    function void correlate(longint start, output int best, output bit pattern, output bit inverted);
      int sum[2];
      for (int p = 0; p < 2; p++) begin
        sum[p] = 0;
        for (int i = 0; i < MARKER_SYMBOLS; i++)
          sum[p] += marker_sign[p][i] * level(history[(start + i) % 64]);
      end
      if ((sum[1] < 0 ? -sum[1] : sum[1]) > (sum[0] < 0 ? -sum[0] : sum[0])) begin
        best = sum[1] < 0 ? -sum[1] : sum[1];
        pattern = 1;
        inverted = sum[1] < 0;
      end else begin
        best = sum[0] < 0 ? -sum[0] : sum[0];
        pattern = 0;
        inverted = sum[0] < 0;
      end
    endfunction

    function void take_symbol(bit [2:0] value, realtime t, int lane);
      longint index;
      index = symbol_count;
      history[index % 64] = value;
      symbol_count++;

      if (extracting && index >= frame_start) begin
        if (((index - frame_start) % 8) == 7)
          take_octet(index - 7, t, lane);
      end

      if (index < MARKER_SYMBOLS - 1)
        return;

      if (sync_state == SYNC_SEARCH) begin
        if (index >= search_min_end)
          search_at(index - (MARKER_SYMBOLS - 1), t);
      end else if (index == next_position + MARKER_SYMBOLS - 1) begin
        test_position(next_position, t);
      end
    endfunction

    function void search_at(longint start, realtime t);
      int best;
      bit pattern;
      bit inverted;
      correlate(start, best, pattern, inverted);
      if (best >= search_threshold) begin
        if (verbose)
          $display("model %0.1f: search finds symbol %0d, correlation %0d", t, start, best);
        sync_state = SYNC_CHECK;
        found_count = 0;
        next_position = start + CADU_SYMBOLS;
        last_pattern = pattern;
        last_inverted = inverted;
      end
    endfunction

    function void miss_to_search(longint position);
      longint last_word;
      last_word = (position + MARKER_SYMBOLS - 1) / 8;
      if (sync_state == SYNC_LOCK || sync_state == SYNC_FLYWHEEL)
        count(CNT_SYNC_LOSS);
      sync_state = SYNC_SEARCH;
      found_count = 0;
      miss_count = 0;
      search_min_end = (last_word + 1) * 8;
    endfunction

    function void test_position(longint position, realtime t);
      int best;
      bit pattern;
      bit inverted;
      bit found;
      correlate(position, best, pattern, inverted);
      found = best >= lock_threshold;
      if (verbose)
        $display("model %0.1f: state %0d tests symbol %0d, correlation %0d", t, sync_state, position, best);
      next_position = position + CADU_SYMBOLS;

      case (sync_state)
        SYNC_CHECK: begin
          if (found) begin
            found_count++;
            last_pattern = pattern;
            last_inverted = inverted;
            if (found_count >= ((check_count == 0) ? 1 : check_count)) begin
              sync_state = SYNC_LOCK;
              start_frame(position, 0);
            end
          end else begin
            miss_to_search(position);
          end
        end
        SYNC_LOCK: begin
          if (found) begin
            last_pattern = pattern;
            last_inverted = inverted;
            start_frame(position, 0);
          end else if (flywheel_count == 0) begin
            miss_to_search(position);
          end else begin
            sync_state = SYNC_FLYWHEEL;
            miss_count = 1;
            start_frame(position, 1);
          end
        end
        SYNC_FLYWHEEL: begin
          if (found) begin
            sync_state = SYNC_LOCK;
            miss_count = 0;
            last_pattern = pattern;
            last_inverted = inverted;
            start_frame(position, 0);
          end else begin
            miss_count++;
            if (miss_count > flywheel_count)
              miss_to_search(position);
            else
              start_frame(position, 1);
          end
        end
        default: ;
      endcase
    endfunction

    function void start_frame(longint position, bit flywheel);
      extracting = 1;
      frame_start = position + MARKER_SYMBOLS;
      octet_index = 0;
      frame_pattern = last_pattern;
      frame_inverted = last_inverted;
      frame_flywheel = flywheel;
      frame_offset = position % 8;
      frame_first_time = word_time[(position / 8) % 16];
      frame_first_lane = frame_offset;
      current = null;
      if (flywheel)
        count(CNT_FLYWHEEL);
    endfunction

    // channel bits of one octet from the eight soft symbols at start
    function bit [7:0] decode_octet(longint start);
      bit r[8];
      bit a[8];
      bit [7:0] value;
      for (int i = 0; i < 8; i++)
        r[i] = history[(start + i) % 64][2];
      for (int k = 0; k < 4; k++) begin
        case ({frame_pattern, frame_inverted})
          2'b00: begin a[2*k] = r[2*k];      a[2*k+1] = r[2*k+1];  end
          2'b01: begin a[2*k] = !r[2*k];     a[2*k+1] = !r[2*k+1]; end
          2'b10: begin a[2*k] = !r[2*k+1];   a[2*k+1] = r[2*k];    end
          2'b11: begin a[2*k] = r[2*k+1];    a[2*k+1] = !r[2*k];   end
        endcase
      end
      for (int i = 0; i < 8; i++)
        value[7 - i] = a[i];
      return value;
    endfunction

    function void take_octet(longint start, realtime t, int lane);
      bit [7:0] value;
      value = decode_octet(start);
      if (derandomize)
        value ^= sequence_octet[octet_index];
      octets[octet_index] = value;

      if (octet_index == HEADER_OCTETS - 1)
        route(t);

      if (current != null) begin
        if (octet_index % 2 == 1) begin
          current.words[2 + octet_index / 2] = {octets[octet_index - 1], value};
          current.known = 3 + octet_index / 2;
        end
        if (octet_index == FRAME_OCTETS - 1) begin
          current.complete = 1;
          current.last_symbol_time = t;
          current.last_lane = lane;
          frame_written(current);
          current = null;
        end
      end

      octet_index++;
      if (octet_index == FRAME_OCTETS)
        extracting = 0;
    endfunction

    // router, at the capture of the header's last symbol
    function void route(realtime t);
      bit [7:0] frame_scid;
      bit [5:0] vcid;
      bit [23:0] frame_count;
      bit replay;
      bit gap;
      int buffer;
      model_frame frame;

      frame_scid = {octets[0][5:0], octets[1][7:6]};
      vcid = octets[1][5:0];
      frame_count = {octets[2], octets[3], octets[4]};
      replay = octets[5][7];
      if (verbose)
        $display("model %0.1f: header scid %02h vcid %0d count %0d replay %0b flywheel %0b", t, frame_scid, vcid,
                 frame_count, replay, frame_flywheel);

      if (routing_write_time > t - HEADER_GUARD_BEFORE && routing_write_time < t + HEADER_GUARD_AFTER) begin
        ambiguous++;
        $display("model: routing write at %0.1f ns and header at %0.1f ns", routing_write_time, t);
      end

      if (frame_scid != scid) begin
        count(CNT_DROP_SCID);
        return;
      end
      if (!channel_enable[vcid] || channel_buffer[vcid] >= NUM_BUFFERS) begin
        count(CNT_DROP_VCID);
        return;
      end
      buffer = channel_buffer[vcid];

      // a replayed frame skips the count check
      gap = !replay && seen[vcid] && frame_count != expected_count[vcid];
      if (gap)
        count(CNT_GAP);
      if (!replay) begin
        expected_count[vcid] = frame_count + 24'd1;
        seen[vcid] = 1;
      end

      if (occupied[buffer] >= SLOTS_PER_BUFFER) begin
        count(CNT_DROP_FULL);
        return;
      end

      frame = new();
      frame.number = stored_total;
      frame.buffer = buffer;
      frame.stream = stream_of_buffer[buffer];
      frame.tag = {4'(buffer), 2'(frame.stream), frame_flywheel, gap, frame_inverted, frame_pattern,
                   3'(frame_offset), replay, 2'd0, 16'(stored_total)};
      frame.words[0] = frame.tag[31:16];
      frame.words[1] = frame.tag[15:0];
      frame.words[2] = {octets[0], octets[1]};
      frame.words[3] = {octets[2], octets[3]};
      frame.words[4] = {octets[4], octets[5]};
      frame.known = 5;
      frame.header_time = t;
      frame.first_symbol_time = frame_first_time;
      frame.first_lane = frame_first_lane;
      stored_total++;
      count(CNT_STORED);
      occupied[buffer]++;
      current = frame;
      stored_frames.push_back(frame);

      frame.header_edge = out_edge;
      frame.latency_candidate = tx_live && stream_queue[frame.stream].size() == 0 &&
                                !stream_active[frame.stream] &&
                                out_edge - ready_low_edge[frame.stream] > 4;

      if (tx_live)
        stream_queue[frame.stream].push_back(frame);
      else
        discard(frame);
    endfunction

  endclass

endpackage
