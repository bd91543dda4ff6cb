`timescale 1ns/1ps

package chakwal_tb_pkg;

  import chakwal_pkg::*;
  import chakwal_model_pkg::*;

  // xorshift, so that every simulator draws the same stream for a seed
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_million);
      return below(1000000) < per_million;
    endfunction
  endclass

  typedef struct {
    bit [1:0] version;
    bit [7:0] scid;
    bit [5:0] vcid;
    bit [23:0] frame_count;
    bit replay;
    bit pattern;
    bit inverted;
    bit derandomize;
    int strength_min;
    int strength_max;
    int errors_per_million;
    int marker_strength;
    int marker_weak;
    int marker_errors;
    int marker_sum;
    int marker_tie;
    int false_marker_at;
  } cadu_settings;

  class symbol_source;
    random_source random;
    bit [2:0] symbols[$];
    longint appended;
    longint taken;
    longint gap_at[$];
    int gap_cycles[$];
    bit [7:0] sequence_octet[1020];
    cadu_settings defaults;

    function new(random_source source);
      bit [7:0] state;
      random = source;
      appended = 0;
      taken = 0;

      state = 8'hFF;
      for (int n = 0; n < 1020; n++) begin
        for (int b = 7; b >= 0; b--) begin
          sequence_octet[n][b] = state[0];
          state = {state[0] ^ state[3] ^ state[5] ^ state[7], state[7:1]};
        end
      end

      defaults.version = 2'b01;
      defaults.scid = 8'h5A;
      defaults.vcid = 0;
      defaults.frame_count = 0;
      defaults.replay = 0;
      defaults.pattern = 0;
      defaults.inverted = 0;
      defaults.derandomize = 1;
      defaults.strength_min = 2;
      defaults.strength_max = 3;
      defaults.errors_per_million = 0;
      defaults.marker_strength = 3;
      defaults.marker_weak = 0;
      defaults.marker_errors = 0;
      defaults.marker_sum = 0;
      defaults.marker_tie = 0;
      defaults.false_marker_at = -1;
    endfunction

    function cadu_settings frame(bit [5:0] vcid, bit [23:0] frame_count);
      cadu_settings settings;
      settings = defaults;
      settings.vcid = vcid;
      settings.frame_count = frame_count;
      return settings;
    endfunction

    function int lane();
      return int'(appended % 8);
    endfunction

    function bit [2:0] soft_symbol(bit value, int strength);
      bit [2:0] magnitude;
      magnitude = 3'(strength);
      return value ? ~magnitude : magnitude;
    endfunction

    function void push(bit [2:0] value);
      symbols.push_back(value);
      appended++;
    endfunction

    function void noise(int count);
      for (int i = 0; i < count; i++)
        push(3'(random.below(8)));
    endfunction

    // pad with noise until the next symbol sits in the given lane
    function void align(int target_lane, int at_least = 0);
      noise(at_least);
      while (lane() != target_lane)
        noise(1);
    endfunction

    // sym_valid low for some cycles once the given symbol has gone out
    function void gap(int cycles, longint at = -1);
      gap_at.push_back(at < 0 ? appended : at);
      gap_cycles.push_back(cycles);
    endfunction

    // drop symbols not yet presented, a slip of the opposite sense to noise()
    function void drop(int count);
      for (int i = 0; i < count; i++) begin
        void'(symbols.pop_back());
        appended--;
      end
    endfunction

    // marker levels of every strength with two sign errors, moved two at a
    // time until the correlation is exactly the target
    function void shape_marker(int target, output int strength[32], output bit flip[32]);
      int total;
      int i;
      total = 0;
      for (i = 0; i < 32; i++) begin
        strength[i] = random.range(0, 3);
        flip[i] = 0;
      end
      flip[random.below(16)] = 1;
      flip[16 + random.below(16)] = 1;
      for (i = 0; i < 32; i++)
        total += (flip[i] ? -1 : 1) * (2 * strength[i] + 1);
      while (total != target) begin
        i = random.below(32);
        if ((total < target) != flip[i]) begin
          if (strength[i] < 3) begin
            strength[i]++;
            total += flip[i] ? -2 : 2;
          end
        end else if (strength[i] > 0) begin
          strength[i]--;
          total -= flip[i] ? -2 : 2;
        end
      end
    endfunction

    // marker levels whose correlations for the two patterns have equal
    // magnitude, 112. tie 1 gives +112 for both, tie 2 gives -112 for
    // pattern 0 and +112 for pattern 1. no marker can tie above 112, because
    // the patterns agree on 16 symbols and differ on the other 16.
    function void tie_marker(int tie, output bit [2:0] level[32]);
      bit [31:0] marker;
      int sign[2][32];
      bit full_level;
      int small_levels;
      marker = ASM;
      for (int i = 0; i < 32; i++)
        sign[0][i] = marker[31 - i] ? -1 : 1;
      for (int k = 0; k < 16; k++) begin
        sign[1][2 * k] = marker[31 - (2 * k + 1)] ? -1 : 1;
        sign[1][2 * k + 1] = marker[31 - 2 * k] ? 1 : -1;
      end
      small_levels = 0;
      for (int i = 0; i < 32; i++) begin
        full_level = (sign[0][i] == sign[1][i]) == (tie == 1);
        if (full_level)
          level[i] = ((tie == 1) == (sign[0][i] > 0)) ? 3'b011 : 3'b100;
        else begin
          level[i] = ((small_levels % 2 == 0) == (sign[0][i] > 0)) ? 3'b000 : 3'b111;
          small_levels++;
        end
      end
    endfunction

    function void cadu(cadu_settings settings);
      bit transmitted[8192];
      bit [7:0] octet;
      bit [31:0] marker;
      bit [2:0] sent[8192];
      bit [2:0] first;
      bit [2:0] second;
      int strength;
      int marker_level[32];
      bit marker_flip[32];
      marker = ASM;
      if (settings.marker_sum > 0)
        shape_marker(settings.marker_sum, marker_level, marker_flip);

      for (int i = 0; i < 32; i++)
        transmitted[i] = marker[31 - i];
      for (int n = 0; n < 1020; n++) begin
        case (n)
          0: octet = {settings.version, settings.scid[7:2]};
          1: octet = {settings.scid[1:0], settings.vcid};
          2: octet = settings.frame_count[23:16];
          3: octet = settings.frame_count[15:8];
          4: octet = settings.frame_count[7:0];
          5: octet = {settings.replay, 7'(random.next())};
          default: octet = 8'(random.next());
        endcase
        if (settings.derandomize)
          octet ^= sequence_octet[n];
        for (int b = 0; b < 8; b++)
          transmitted[32 + 8 * n + b] = octet[7 - b];
      end
      if (settings.false_marker_at >= 0)
        for (int i = 0; i < 32; i++)
          transmitted[32 + settings.false_marker_at + i] = marker[31 - i];

      // soft levels of the transmitted bits
      for (int i = 0; i < 8192; i++) begin
        if (i < 32 && settings.marker_sum > 0) begin
          strength = marker_level[i];
          transmitted[i] ^= marker_flip[i];
        end else if (i < 32 && settings.marker_strength >= 0) begin
          strength = settings.marker_strength;
          if (i < settings.marker_weak)
            strength--;
        end else if (settings.false_marker_at >= 0 && i >= 32 + settings.false_marker_at &&
                     i < 64 + settings.false_marker_at) begin
          strength = 3;
        end else begin
          strength = random.range(settings.strength_min, settings.strength_max);
        end
        sent[i] = soft_symbol(transmitted[i], strength);
      end

      // phase pattern and inversion, in pairs from the first marker bit
      for (int k = 0; k < 4096; k++) begin
        first = sent[2 * k];
        second = sent[2 * k + 1];
        if (settings.pattern) begin
          sent[2 * k] = second;
          sent[2 * k + 1] = ~first;
        end
        if (settings.inverted) begin
          sent[2 * k] = ~sent[2 * k];
          sent[2 * k + 1] = ~sent[2 * k + 1];
        end
      end

      if (settings.marker_tie > 0) begin
        bit [2:0] tied[32];
        tie_marker(settings.marker_tie, tied);
        for (int i = 0; i < 32; i++)
          sent[i] = tied[i];
      end

      // channel errors, none in the header so that every frame routes as planned
      for (int e = 0; e < settings.marker_errors; e++)
        sent[2 * e + 1] = ~sent[2 * e + 1];
      if (settings.errors_per_million > 0)
        for (int i = 80; i < 8192; i++)
          if (random.chance(settings.errors_per_million))
            sent[i] = ~sent[i];

      for (int i = 0; i < 8192; i++)
        push(sent[i]);
    endfunction

    function int words_waiting();
      return symbols.size() / 8;
    endfunction

    function bit gap_due(output int cycles);
      if (gap_at.size() > 0 && gap_at[0] <= taken) begin
        cycles = gap_cycles.pop_front();
        void'(gap_at.pop_front());
        return 1;
      end
      return 0;
    endfunction

    function bit [23:0] take_word();
      bit [23:0] word;
      for (int k = 0; k < 8; k++)
        word[3 * k +: 3] = symbols.pop_front();
      taken += 8;
      return word;
    endfunction
  endclass

  class scoreboard;
    chakwal_model model;
    model_frame current[STREAMS];
    int index[STREAMS];
    bit cut_seen[STREAMS];
    int errors;
    int printed;
    int frames_whole;
    real worst_latency;
    int latency_samples;
    real latency_limit;
    real core_period;
    real sym_period;
    bit holding;

    function new(chakwal_model reference);
      model = reference;
      errors = 0;
      printed = 0;
      frames_whole = 0;
      worst_latency = 0.0;
      latency_samples = 0;
      // 22 core cycles at the pads, less the 0.55 that the east pad adds outside the RTL
      latency_limit = 21.45;
      holding = 0;
      for (int s = 0; s < STREAMS; s++) begin
        current[s] = null;
        index[s] = 0;
        cut_seen[s] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (printed < 40) begin
        $display("BENCH FAIL at %t: %s", $realtime, message);
        printed++;
        if (printed == 40)
          $display("BENCH FAIL further failures are counted but not printed");
      end
    endfunction

    // a frame's first fault is printed, later ones are only counted
    function void fail_frame(model_frame frame, string message);
      if (frame.bad)
        errors++;
      else
        fail(message);
      frame.bad = 1;
    endfunction

    function void clear();
      for (int s = 0; s < STREAMS; s++) begin
        current[s] = null;
        index[s] = 0;
        model.stream_active[s] = 0;
      end
    endfunction

    // the frames on the port end where they are
    function void cut_port();
      for (int s = 0; s < STREAMS; s++) begin
        if (current[s] != null)
          model.discard(current[s]);
        current[s] = null;
        index[s] = 0;
        model.stream_active[s] = 0;
      end
    endfunction

    // a cut frame keeps a prefix of its words, then zero
    function bit word_matches(model_frame frame, int stream, int w, bit [15:0] data);
      if (!frame.filled || w < frame.keep_min)
        return data == frame.words[w];
      if (!cut_seen[stream] && w < frame.known && data == frame.words[w])
        return 1;
      if (data == 16'h0000) begin
        cut_seen[stream] = 1;
        return 1;
      end
      return 0;
    endfunction

    function void take_word(int stream, bit [15:0] data, bit sof, bit err, realtime launch);
      model_frame frame;
      int w;

      if (holding) begin
        fail($sformatf("stream %0d: word %04h sent while the transmit reset holds the port", stream, data));
        return;
      end

      if (sof) begin
        if (current[stream] != null) begin
          fail($sformatf("stream %0d: frame %0d ended at word %0d, a new frame started", stream,
                         current[stream].number, index[stream]));
          current[stream].bad = 1;
          current[stream] = null;
        end
        if (model.stream_queue[stream].size() == 0) begin
          fail($sformatf("stream %0d: frame start %04h with no stored frame expected", stream, data));
          return;
        end
        current[stream] = model.stream_queue[stream].pop_front();
        index[stream] = 0;
        cut_seen[stream] = 0;
        model.stream_active[stream] = 1;
      end else if (current[stream] == null) begin
        fail($sformatf("stream %0d: word %04h outside a frame", stream, data));
        return;
      end

      frame = current[stream];
      w = index[stream];

      if (w >= frame.known && !frame.filled) begin
        fail_frame(frame, $sformatf("stream %0d: frame %0d word %0d sent before its symbols were presented", stream,
                                    frame.number, w));
      end else if (!word_matches(frame, stream, w, data)) begin
        fail_frame(frame, $sformatf("stream %0d: frame %0d (buffer %0d) word %0d is %04h, expected %04h%s", stream,
                                    frame.number, frame.buffer, w, data, frame.expected_word(w),
                                    frame.filled ? " or fill" : ""));
      end
      if (err != (frame.filled && w == FRAME_WORDS - 1))
        fail_frame(frame, $sformatf("stream %0d: frame %0d word %0d has out_err %0b", stream, frame.number, w, err));

      if (w == 1 && frame.latency_candidate && model.ready_low_edge[stream] < frame.header_edge - 3) begin
        real latency;
        latency = (launch - (frame.header_time - sym_period)) / core_period;
        latency_samples++;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > latency_limit)
          fail($sformatf("stream %0d: frame %0d tag latency %0.2f cycles, limit %0.2f", stream,
                         frame.number, latency, latency_limit));
      end

      index[stream]++;
      if (index[stream] == FRAME_WORDS) begin
        model.frame_sent(frame);
        if (!frame.bad && !frame.filled)
          frames_whole++;
        current[stream] = null;
        model.stream_active[stream] = 0;
      end
    endfunction

    function int frames_waiting();
      int waiting;
      waiting = 0;
      for (int s = 0; s < STREAMS; s++) begin
        waiting += model.stream_queue[s].size();
        if (current[s] != null)
          waiting++;
      end
      return waiting;
    endfunction

    function void report_waiting();
      for (int s = 0; s < STREAMS; s++) begin
        if (current[s] != null)
          fail($sformatf("stream %0d: frame %0d stopped at word %0d", s, current[s].number, index[s]));
        for (int i = 0; i < model.stream_queue[s].size(); i++)
          fail($sformatf("stream %0d: frame %0d (buffer %0d) never sent", s, model.stream_queue[s][i].number,
                         model.stream_queue[s][i].buffer));
      end
    endfunction
  endclass

endpackage
