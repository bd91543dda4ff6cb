`timescale 1ns/1ps

module chakwal_tb;

  import chakwal_pkg::*;
  import chakwal_model_pkg::*;
  import chakwal_tb_pkg::*;

  localparam real SYM_PERIOD = 10.0;
  localparam real SPI_PERIOD = 100.0;
  localparam int GRACE_CYCLES = 12;
  localparam real WATCHDOG_US = 2500.0;

  logic sym_clk;
  logic [23:0] sym_data;
  logic sym_valid;
  wire out_clk;
  wire [15:0] out_data;
  wire out_valid;
  wire out_sof;
  wire out_err;
  wire [1:0] out_stream;
  logic [3:0] out_ready;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  logic core_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;

  chakwal dut (
    .sym_clk(sym_clk),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_err(out_err),
    .out_stream(out_stream),
    .out_ready(out_ready),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  string test_name;
  int seed;
  real core_period;

  chakwal_model model;
  scoreboard board;
  random_source random;
  random_source payload_random;
  symbol_source source;

  string counter_name[NUM_COUNTERS] = '{"FRAMES_STORED", "DROP_SCID", "DROP_VCID", "DROP_FULL", "COUNT_GAPS",
                                         "FRAMES_FILLED", "FRAMES_SKIPPED", "SYNC_LOSSES", "FLYWHEEL_FRAMES",
                                         "FRAMES_SENT"};

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    random = new(64'(seed));
    payload_random = new(64'(seed) * 64'd7919 + 64'd1);
    model = new();
    model.verbose = $test$plusargs("verbose");
    board = new(model);
    board.core_period = core_period;
    board.sym_period = SYM_PERIOD;
    source = new(payload_random);
  end

  // clocks

  bit sym_clk_running = 1;
  bit core_clk_held = 0;
  bit sym_clk_held = 0;

  initial begin
    core_clk = 1'b0;
    #1;
    forever begin
      #(core_period / 2.0);
      if (!core_clk_held)
        core_clk = ~core_clk;
    end
  end

  initial begin
    sym_clk = 1'b0;
    #3.3;
    forever begin
      #(SYM_PERIOD / 2.0);
      if (!sym_clk_held && (sym_clk || sym_clk_running))
        sym_clk = ~sym_clk;
    end
  end

  // symbol source

  int gap_left = 0;
  longint taken_at_write;
  bit scan_test = 0;

  initial begin
    int cycles;
    sym_valid = 1'b0;
    sym_data = '0;
    forever begin
      @(posedge sym_clk);
      if (scan_test)
        continue;
      if (sym_valid && rst_n)
        model.capture(sym_data, $realtime);
      #1;
      sym_valid = 1'b0;
      if (gap_left > 0) begin
        gap_left--;
      end else if (source.gap_due(cycles)) begin
        gap_left = cycles - 1;
      end else if (source.words_waiting() > 0) begin
        sym_data = source.take_word();
        sym_valid = 1'b1;
      end
      if (!sym_valid)
        sym_data = 24'(random.next());
    end
  end

  // resets that land late, idle timeout

  realtime last_core_rise;
  bit rx_commit_pending = 0;
  realtime rx_commit_time;
  bit tx_hold_pending = 0;
  realtime tx_hold_time;

  always @(posedge core_clk) begin
    last_core_rise = $realtime;
    if (rx_commit_pending && $realtime >= rx_commit_time) begin
      rx_commit_pending = 0;
      model.receive_stop_commit();
    end
    if (tx_hold_pending && $realtime >= tx_hold_time) begin
      tx_hold_pending = 0;
      board.cut_port();
      model.transmit_hold();
      board.holding = 1;
    end
    if (rst_n && !scan_test)
      model.tick($realtime, core_period);
  end

  function automatic void follow_resets();
    if (model.rx_stopping && !rx_commit_pending) begin
      rx_commit_pending = 1;
      rx_commit_time = $realtime + GRACE_CYCLES * core_period;
    end
    if (!model.tx_live && !board.holding && !tx_hold_pending) begin
      tx_hold_pending = 1;
      tx_hold_time = $realtime + GRACE_CYCLES * core_period;
    end
    if (model.tx_live) begin
      if (tx_hold_pending) begin
        tx_hold_pending = 0;
        board.cut_port();
      end
      board.holding = 0;
    end
  endfunction

  // east port

  bit previous_out_clk = 0;
  bit [3:0] ready_seen[8];
  int edge_number = 0;
  int reset_cycles = 0;
  bit [3:0] ready_target = 4'hF;
  int ready_toggle_ppm[4] = '{0, 0, 0, 0};
  int words_seen = 0;

  always @(negedge core_clk) begin
    if (scan_test) begin
      previous_out_clk = 0;
    end else if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 2 && (out_clk !== 1'b0 || out_valid !== 1'b0 || out_sof !== 1'b0 ||
                               out_err !== 1'b0 || spi_miso !== 1'b0))
        board.fail($sformatf("outputs not low in chip reset: out_clk %b out_valid %b out_sof %b out_err %b spi_miso %b",
                             out_clk, out_valid, out_sof, out_err, spi_miso));
      previous_out_clk = 0;
    end else begin
      reset_cycles = 0;
      if ($isunknown({out_clk, out_valid, out_sof, out_err, spi_miso}))
        board.fail("east port or spi_miso unknown after reset");
      if (out_clk && !previous_out_clk)
        out_edge();
      previous_out_clk = out_clk;
    end
  end

  // while all four streams hold frames, each takes about a quarter of the slots
  bit fairness_on = 0;
  int turns[4] = '{0, 0, 0, 0};
  int turns_checked = 0;

  function automatic void count_turns(int stream);
    for (int s = 0; s < 4; s++)
      if (board.current[s] == null && model.stream_queue[s].size() == 0) begin
        turns = '{0, 0, 0, 0};
        return;
      end
    turns[stream]++;
    if (turns[0] + turns[1] + turns[2] + turns[3] == 64) begin
      turns_checked++;
      for (int s = 0; s < 4; s++)
        if (turns[s] < 12)
          board.fail($sformatf("stream %0d took %0d of 64 slots with every stream waiting", s, turns[s]));
      turns = '{0, 0, 0, 0};
    end
  endfunction

  task automatic out_edge();
    bit allowed;
    edge_number++;
    ready_seen[edge_number % 8] = out_ready;
    model.out_edge = edge_number;
    for (int s = 0; s < 4; s++)
      if (!out_ready[s])
        model.ready_low_edge[s] = edge_number;

    if (out_valid) begin
      if ($isunknown({out_data, out_stream}))
        board.fail("out_data or out_stream unknown with out_valid");
      allowed = 0;
      for (int back = 1; back <= 4; back++)
        allowed |= ready_seen[(edge_number - back) % 8][out_stream];
      if (!allowed)
        board.fail($sformatf("stream %0d sent a word with out_ready low at the four edges before", out_stream));
      words_seen++;
      if (fairness_on)
        count_turns(out_stream);
      board.take_word(out_stream, out_data, out_sof, out_err, last_core_rise);
    end else if (out_sof || out_err) begin
      board.fail("out_sof or out_err high without out_valid");
    end

    for (int s = 0; s < 4; s++) begin
      if (ready_toggle_ppm[s] > 0) begin
        if (random.chance(ready_toggle_ppm[s]))
          out_ready[s] = ~out_ready[s];
      end else begin
        out_ready[s] = ready_target[s];
      end
    end
  endtask

  // spi

  task automatic spi_transfer(input bit [55:0] bits_out, input int length, input int stop_after,
                              input bit notify, input bit [7:0] address, input bit [31:0] data,
                              output bit [55:0] bits_in);
    bits_in = '0;
    if (spi_miso !== 1'b0)
      board.fail("spi_miso not low between transfers");
    spi_cs_n = 1'b0;
    spi_mosi = bits_out[55];
    #(SPI_PERIOD / 2.0);
    for (int i = 0; i < stop_after; i++) begin
      spi_sck = 1'b1;
      bits_in = {bits_in[54:0], spi_miso};
      if (notify && i == length - 1)
        register_applied(address, data);
      #(SPI_PERIOD / 2.0);
      spi_sck = 1'b0;
      if (i + 1 < length)
        spi_mosi = bits_out[54 - i];
      if (i + 1 < stop_after)
        #(SPI_PERIOD / 2.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_PERIOD);
  endtask

  function automatic void register_applied(bit [7:0] address, bit [31:0] data);
    taken_at_write = source.taken;
    model.write_register(address, data, $realtime);
    follow_resets();
  endfunction

  task automatic spi_write(input bit [7:0] address, input bit [31:0] data);
    bit [55:0] bits_in;
    spi_transfer({SPI_WRITE, address, data, 8'h00}, 48, 48, 1, address, data, bits_in);
    if (bits_in[47:0] != 0)
      board.fail($sformatf("spi_miso not low during a write to %02h", address));
  endtask

  task automatic spi_read(input bit [7:0] address, output bit [31:0] data);
    bit [55:0] bits_in;
    spi_transfer({SPI_READ, address, 8'h00, 32'h0}, 56, 56, 0, address, 0, bits_in);
    if (bits_in[55:32] != 0)
      board.fail($sformatf("spi_miso not low before the data of a read of %02h", address));
    data = bits_in[31:0];
  endtask

  task automatic spi_expect(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    spi_read(address, value);
    if (value !== expected)
      board.fail($sformatf("register %02h (%s) reads %08h, expected %08h", address, what, value, expected));
  endtask

  // a transfer cut short by spi_cs_n
  task automatic spi_abort(input bit [7:0] command, input bit [7:0] address, input bit [31:0] data,
                           input int bits);
    bit [55:0] bits_in;
    spi_transfer({command, address, data, 8'h00}, 48, bits, 0, address, data, bits_in);
  endtask

  task automatic spi_write_command(input bit [7:0] command, input bit [7:0] address, input bit [31:0] data);
    bit [55:0] bits_in;
    spi_transfer({command, address, data, 8'h00}, 48, 48, 0, address, data, bits_in);
  endtask

  // run control

  task automatic chip_reset(input int cycles);
    rst_n = 1'b0;
    model.chip_reset($realtime);
    model.rx_live = 0;
    board.clear();
    board.holding = 0;
    rx_commit_pending = 0;
    tx_hold_pending = 0;
    repeat (cycles)
      @(posedge core_clk);
    #1;
    rst_n = 1'b1;
    model.receive_start();
  endtask

  task automatic wait_symbol(longint index);
    while (source.taken < index)
      @(posedge sym_clk);
  endtask

  // start a write so that its last bit is sampled as the word holding the given
  // symbol is captured, 475 sym_clk cycles after cs_n falls
  task automatic spi_write_at(longint index, input bit [7:0] address, input bit [31:0] data);
    wait_symbol(index + 1 - 3800);
    spi_write(address, data);
  endtask

  task automatic wait_source_empty();
    while (source.words_waiting() > 0 || source.gap_at.size() > 0 || gap_left > 0)
      @(posedge sym_clk);
  endtask

  task automatic wait_drained(real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;

    // the last frame ends inside a word unless its marker sat in lane 0
    if (source.symbols.size() % 8 != 0)
      source.align(0);
    wait_source_empty();
    while ((board.frames_waiting() > 0 || model.current != null) && $realtime < deadline)
      @(posedge core_clk);
    repeat (40)
      @(posedge core_clk);
  endtask

  function automatic bit [31:0] stream_map_with(int buffer, int stream);
    bit [31:0] value;
    value = model.register_value(ADDR_STREAM_MAP);
    value[2 * buffer +: 2] = 2'(stream);
    return value;
  endfunction

  task automatic map_channel(int vcid, int buffer, bit enable = 1);
    spi_write(ADDR_CHANNEL_MAP + 8'(vcid), {23'd0, enable, 4'd0, 4'(buffer)});
  endtask

  task automatic map_channel_at(longint index, int vcid, int buffer);
    spi_write_at(index, ADDR_CHANNEL_MAP + 8'(vcid), {23'd0, 1'b1, 4'd0, 4'(buffer)});
  endtask

  task automatic check_counters();
    for (int c = 0; c < NUM_COUNTERS; c++)
      spi_expect(ADDR_COUNTERS + 8'(c), {16'd0, model.counter[c]}, counter_name[c]);
  endtask

  task automatic finish_run();
    wait_drained(400.0);
    board.report_waiting();
    check_plan();
    check_counters();
    spi_expect(ADDR_STATUS, model.register_value(ADDR_STATUS), "STATUS");
    if (model.ambiguous > 0)
      board.fail($sformatf("%0d routing writes came too close to a header for a sure prediction", model.ambiguous));
    $display("run %s: %0d frames stored, %0d sent whole, %0d words checked", test_name, model.stored_total,
             board.frames_whole, words_seen);
    for (int c = 0; c < NUM_COUNTERS; c++)
      $display("  %s %0d", counter_name[c], model.counter[c]);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, board.errors);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0);
    board.fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, WATCHDOG_US));
    board.report_waiting();
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // common set-up

  int vcid_count[64];

  task automatic configure(int buffers_used);
    spi_write(ADDR_SCID, 32'h5A);
    for (int b = 0; b < buffers_used; b++)
      map_channel(10 + b, b);
  endtask

  function automatic cadu_settings next_frame(int vcid);
    cadu_settings settings;
    settings = source.frame(6'(vcid), 24'(vcid_count[vcid]));
    vcid_count[vcid]++;
    return settings;
  endfunction

  // first marker of a run strong enough for search
  task automatic lead_in(int lane, int vcid);
    cadu_settings settings;
    source.align(lane, 64);
    settings = next_frame(vcid);
    settings.marker_strength = 3;
    source.cadu(settings);
  endtask

  function automatic longint octet_symbol(longint start, int octet);
    return start + 32 + 8 * octet;
  endfunction

  // the run produced the case it was written for
  function automatic void expect_count(int index, int value);
    if (model.counter[index] != value)
      board.fail($sformatf("run did not produce its case: model %s is %0d, planned %0d", counter_name[index],
                           model.counter[index], value));
  endfunction

  function automatic void expect_frame(int number, int buffer, int stream);
    if (number >= model.stored_frames.size())
      board.fail($sformatf("run did not produce its case: frame %0d was not stored", number));
    else if (model.stored_frames[number].buffer != buffer || model.stored_frames[number].stream != stream)
      board.fail($sformatf("run did not produce its case: frame %0d in buffer %0d on stream %0d, planned %0d and %0d",
                           number, model.stored_frames[number].buffer, model.stored_frames[number].stream,
                           buffer, stream));
  endfunction

  // the frame behind each tied marker was delivered with pattern 0
  int tie_count[3];

  function automatic void expect_tie(int tie);
    model_frame frame;
    frame = null;
    foreach (model.stored_frames[i])
      if (model.stored_frames[i].words[2][5:0] == 20 &&
          {model.stored_frames[i].words[3], model.stored_frames[i].words[4][15:8]} == 24'(tie_count[tie]))
        frame = model.stored_frames[i];
    if (frame == null)
      board.fail($sformatf("run did not produce its case: no frame stored behind tie %0d", tie));
    else if (frame.tag[25] || frame.tag[22] || frame.tag[23] != (tie == 2))
      board.fail($sformatf("run did not produce its case: tie %0d frame has tag %08h", tie, frame.tag));
  endfunction

  function automatic void check_plan();
    bit [7:0] offsets;
    bit [3:0] phases;
    case (test_name)
      "latency":
        if (board.latency_samples < 4)
          board.fail($sformatf("run did not produce its case: %0d latency samples", board.latency_samples));
      "sync": begin
        expect_count(CNT_FLYWHEEL, 12);
        for (int tie = 1; tie <= 2; tie++)
          expect_tie(tie);
        offsets = 0;
        phases = 0;
        foreach (model.stored_frames[i])
          if (!model.stored_frames[i].tag[25]) begin
            offsets[model.stored_frames[i].tag[21:19]] = 1;
            phases[model.stored_frames[i].tag[23:22]] = 1;
          end
        if (offsets != 8'hFF || phases != 4'hF)
          board.fail($sformatf("run did not produce its case: offsets %08b, phases %04b", offsets, phases));
      end
      "router": begin
        expect_count(CNT_DROP_SCID, 2);
        expect_count(CNT_DROP_VCID, 2);
        expect_count(CNT_DROP_FULL, 3);
        expect_count(CNT_GAP, 2);
      end
      "ready":
        if (turns_checked < 8)
          board.fail($sformatf("run did not produce its case: %0d windows with every stream waiting", turns_checked));
      "rx": begin
        expect_count(CNT_FILLED, 3);
        expect_frame(2, 1, 1);
      end
      "tx":
        if (model.counter[CNT_SKIPPED] < 5)
          board.fail("run did not produce its case: fewer than five frames skipped");
      "maps": begin
        expect_count(CNT_DROP_VCID, 1);
        expect_frame(0, 0, 0);
        expect_frame(1, 2, 2);
        expect_frame(2, 2, 2);
        expect_frame(3, 2, 3);
        expect_frame(4, 1, 1);
        expect_frame(5, 2, 3);
        expect_frame(6, 5, 1);
        expect_frame(7, 2, 0);
      end
      "bist": begin
        expect_count(CNT_FILLED, 1);
        expect_count(CNT_STORED, 8);
      end
      "spi":
        if (model.stored_total == 0)
          board.fail("run did not produce its case: no frame stored after rst_n");
      default: ;
    endcase
  endfunction

  task automatic report_latency();
    if (board.latency_samples == 0)
      board.fail("no frame found its stream idle and ready, so no latency was measured");
    $display("FIGURE tag_latency_cycles %0.2f", board.worst_latency);
  endtask

  // the workload's frames, as delivered whole, must come back to back, fill
  // every buffer and stream with at least half an even share, and carry
  // payload whose bits are set and change about half the time
  function automatic void check_spread();
    int per_buffer[NUM_BUFFERS] = '{default: 0};
    int per_stream[STREAMS] = '{default: 0};
    int whole;
    longint ones;
    longint changes;
    longint bits;
    real ones_share;
    real change_share;
    real spacing;
    model_frame frame;
    string line;

    foreach (model.stored_frames[i])
      if (i > 0) begin
        spacing = model.stored_frames[i].first_symbol_time - model.stored_frames[i - 1].first_symbol_time;
        if (spacing < 1024 * SYM_PERIOD - 0.5 || spacing > 1024 * SYM_PERIOD + 0.5 ||
            model.stored_frames[i].first_lane != model.stored_frames[i - 1].first_lane)
          board.fail($sformatf("workload frame %0d starts %0.1f ns after the one before, not back to back", i,
                               spacing));
      end

    whole = 0;
    ones = 0;
    changes = 0;
    bits = 0;
    foreach (model.stored_frames[i]) begin
      frame = model.stored_frames[i];
      if (!frame.sent || frame.bad || frame.filled)
        continue;
      whole++;
      per_buffer[frame.buffer]++;
      per_stream[frame.stream]++;
      for (int w = 6; w < FRAME_WORDS; w++) begin
        ones += $countones(frame.words[w]);
        if (w > 6)
          changes += $countones(frame.words[w] ^ frame.words[w - 1]);
        bits += 16;
      end
    end
    if (whole != model.stored_total)
      board.fail($sformatf("%0d of the %0d workload frames stored were sent whole", whole, model.stored_total));

    line = "workload frames by buffer:";
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      line = {line, $sformatf(" %0d", per_buffer[b])};
      if (2 * NUM_BUFFERS * per_buffer[b] < whole)
        board.fail($sformatf("workload buffer %0d took %0d of %0d frames", b, per_buffer[b], whole));
    end
    line = {line, ", by stream:"};
    for (int s = 0; s < STREAMS; s++) begin
      line = {line, $sformatf(" %0d", per_stream[s])};
      if (2 * STREAMS * per_stream[s] < whole)
        board.fail($sformatf("workload stream %0d took %0d of %0d frames", s, per_stream[s], whole));
    end
    $display("%s", line);

    if (bits == 0)
      return;
    ones_share = real'(ones) / real'(bits);
    change_share = real'(changes) / real'(bits - 16 * whole);
    $display("workload payload: %0.4f of bits set, %0.4f change from word to word", ones_share, change_share);
    if (ones_share < 0.49 || ones_share > 0.51 || change_share < 0.49 || change_share > 0.51)
      board.fail("workload payload is not random: set and changing bits must each be 0.49 to 0.51");
  endfunction

  // full-rate random payload over every buffer and every VCID

  task automatic run_workload();
    model_frame first;
    model_frame last;
    int whole;
    real span;
    longint start;
    int order[192];
    int other;
    int swap;
    spi_write(ADDR_SCID, 32'h5A);
    map_channel(0, 0);
    map_channel(1, 1 % NUM_BUFFERS);
    source.defaults.errors_per_million = 200;
    source.defaults.marker_strength = -1;

    // every VCID once in order, then twice more in random order. the counts
    // run FFFFFE, FFFFFF, 0, so every bit of every expected count is compared
    // once at 1 and once at 0, across the wrap.
    for (int v = 0; v < 64; v++)
      vcid_count[v] = 24'hFFFFFE;
    for (int n = 0; n < 192; n++)
      order[n] = n % 64;
    for (int pass = 1; pass < 3; pass++)
      for (int v = 63; v > 0; v--) begin
        other = random.below(v + 1);
        swap = order[64 * pass + v];
        order[64 * pass + v] = order[64 * pass + other];
        order[64 * pass + other] = swap;
      end

    lead_in(3, 63);
    vcid_count[63] = 24'hFFFFFE;
    start = source.appended;
    for (int n = 0; n < 192; n++)
      source.cadu(next_frame(order[n]));

    // the rest of the channel map, two entries in each of the first frames
    for (int m = 0; m < 31; m++) begin
      map_channel_at(octet_symbol(start + m * 8192, 150), 2 * m + 2, (2 * m + 2) % NUM_BUFFERS);
      map_channel_at(octet_symbol(start + m * 8192, 650), 2 * m + 3, (2 * m + 3) % NUM_BUFFERS);
    end
    wait_drained(300.0);

    whole = 0;
    foreach (model.stored_frames[i])
      if (model.stored_frames[i].sent && !model.stored_frames[i].bad && !model.stored_frames[i].filled)
        whole++;
    if (model.stored_total != 192)
      board.fail($sformatf("%0d of 192 frames offered after lock were stored", model.stored_total));
    check_spread();
    if (model.stored_total > 0) begin
      first = model.stored_frames[0];
      last = model.stored_frames[$];
      span = (last.last_symbol_time - first.first_symbol_time) +
             (last.last_lane + 1 - first.first_lane) * SYM_PERIOD / 8.0;
      $display("FIGURE throughput_mbps %0.1f", whole * 8192.0 / span * 1000.0);
    end
    report_latency();
  endtask

  // one stream drains a backlog while frames arrive for an idle stream

  task automatic run_latency();
    longint release_at;
    spi_write(ADDR_SCID, 32'h5A);
    map_channel(10, 0);
    map_channel(12, 2);
    map_channel(16, 6);
    ready_target[2] = 1'b0;
    lead_in(5, 12);
    source.cadu(next_frame(12));
    source.cadu(next_frame(16));
    source.cadu(next_frame(12));
    release_at = source.appended;
    for (int n = 0; n < 4; n++) begin
      source.cadu(next_frame(10));
      source.cadu(next_frame(n % 2 == 0 ? 16 : 12));
    end
    source.cadu(next_frame(10));
    wait_symbol(release_at);
    ready_target[2] = 1'b1;
    wait_drained(300.0);
    report_latency();
  endtask

  // every buffer on stream 0

  task automatic run_single();
    spi_write(ADDR_STREAM_MAP, 32'h0);
    spi_write(ADDR_SCID, 32'h5A);
    for (int b = 0; b < 4; b++)
      map_channel(10 + b, 2 * b);
    lead_in(4, 10);
    for (int n = 0; n < 20; n++)
      source.cadu(next_frame(10 + random.below(4)));
    wait_drained(300.0);
    if (model.counter[CNT_DROP_FULL] != 0 || model.stored_total != 20)
      board.fail($sformatf("one stream kept %0d of 20 frames", model.stored_total));
  endtask

  // offsets, phase patterns, false markers, flywheel, slips

  task automatic run_sync();
    cadu_settings settings;
    longint start;
    longint delivered;
    spi_write(ADDR_SCID, 32'h5A);
    map_channel(20, 1);

    // each phase ends in a frame of disabled VCID 21, during which the receive
    // reset is pulsed so that search starts afresh at the next offset. search
    // markers of phases 1 to 3 sit at or just under the threshold: 192 against
    // 192, 190 against 192, and 206 against 208. in lock every phase has a
    // marker of mixed levels at exactly 160, found, and one at 158, missed.
    for (int phase = 0; phase < 8; phase++) begin
      source.align(phase, 24);
      settings = next_frame(20);
      settings.pattern = phase[0];
      settings.inverted = phase[1] ^ phase[2];
      if (phase == 2 || phase == 3) begin
        settings.marker_weak = (phase == 2) ? 17 : 9;
        source.cadu(settings);
        settings = next_frame(20);
      end
      settings.marker_weak = (phase == 1) ? 16 : 0;
      settings.marker_sum = (phase >= 4) ? 192 : 0;
      source.cadu(settings);
      settings = next_frame(20);
      settings.marker_weak = 0;
      settings.marker_sum = 160;
      delivered = source.appended;
      source.cadu(settings);
      settings = next_frame(20);
      settings.marker_sum = 158;
      source.cadu(settings);
      start = source.appended;
      settings.vcid = 21;
      settings.marker_sum = 0;
      source.cadu(settings);
      if (phase == 2)
        spi_write_at(octet_symbol(delivered, 500), ADDR_SYNC_THRESHOLD, 32'hA0D0);
      if (phase == 3)
        spi_write_at(octet_symbol(delivered, 500), ADDR_SYNC_THRESHOLD, 32'hA0C0);
      spi_write_at(octet_symbol(start, 300), ADDR_CONTROL, 32'h1);
      spi_write(ADDR_CONTROL, 32'h0);
    end

    // false marker copies in the payload, in lock and then in search
    source.align(2, 24);
    settings = next_frame(20);
    settings.marker_strength = 3;
    source.cadu(settings);
    settings = next_frame(20);
    settings.false_marker_at = 1600;
    source.cadu(settings);
    settings = next_frame(20);
    settings.false_marker_at = 4000;
    source.cadu(settings);
    start = source.appended;
    settings = next_frame(21);
    settings.false_marker_at = 5600;
    source.cadu(settings);
    for (int n = 0; n < 4; n++)
      source.cadu(next_frame(20));
    spi_write_at(octet_symbol(start, 100), ADDR_CONTROL, 32'h1);
    spi_write(ADDR_CONTROL, 32'h0);

    // missed markers, and markers exactly at and just under the lock threshold
    for (int n = 0; n < 2; n++) begin
      settings = next_frame(20);
      settings.marker_errors = 6;
      source.cadu(settings);
    end
    source.cadu(next_frame(20));
    settings = next_frame(20);
    settings.marker_strength = 2;
    source.cadu(settings);
    settings = next_frame(20);
    settings.marker_strength = 2;
    settings.marker_weak = 1;
    source.cadu(settings);
    source.cadu(next_frame(20));

    // 180 and 90 degree phase slips between frames in lock
    settings = next_frame(20);
    settings.inverted = 1;
    source.cadu(settings);
    settings = next_frame(20);
    settings.pattern = 1;
    settings.inverted = 1;
    source.cadu(settings);
    settings = next_frame(20);
    settings.pattern = 1;
    source.cadu(settings);
    start = source.appended;
    source.cadu(next_frame(20));

    // one symbol lost, then loss of lock with one flywheel frame allowed and two checks
    spi_write_at(octet_symbol(start, 500), ADDR_SYNC_COUNT, 32'h12);
    source.drop(1);
    for (int n = 0; n < 6; n++)
      source.cadu(next_frame(20));

    // three symbols inserted with no flywheel frame allowed, and a check count of zero
    start = source.appended - 8192;
    source.noise(3);
    for (int n = 0; n < 4; n++)
      source.cadu(next_frame(20));
    spi_write_at(octet_symbol(start, 500), ADDR_SYNC_COUNT, 32'h00);

    // equal magnitudes for both patterns in lock, where pattern 0 must win. a
    // tie reaches at most 112, so the lock threshold is lowered to 100 first.
    start = source.appended - 8192;
    for (int tie = 1; tie <= 2; tie++) begin
      settings = next_frame(20);
      settings.marker_tie = tie;
      settings.inverted = (tie == 2);
      tie_count[tie] = settings.frame_count;
      source.cadu(settings);
      source.cadu(next_frame(20));
    end
    spi_write_at(octet_symbol(start, 500), ADDR_SYNC_THRESHOLD, 32'h64C0);
  endtask

  // counts shared in a buffer, drops, a full buffer

  task automatic run_router();
    cadu_settings settings;
    longint start;
    spi_write(ADDR_RX_CONFIG, 32'h0);
    spi_write(ADDR_SCID, 32'h33);
    map_channel(1, 0);
    map_channel(2, 0);
    map_channel(5, 3);
    map_channel(9, 2, 0);
    map_channel(12, NUM_BUFFERS);
    map_channel(20, 1);
    map_channel(21, 5);
    spi_expect(ADDR_CHANNEL_MAP + 8'd12, 32'h100 | NUM_BUFFERS, "CHANNEL_MAP[12]");
    spi_expect(ADDR_CHANNEL_MAP + 8'd9, 32'h002, "CHANNEL_MAP[9]");
    source.defaults.derandomize = 0;
    source.defaults.scid = 8'h33;
    ready_target[1] = 1'b0;

    lead_in(4, 5);
    vcid_count[1] = 100;
    vcid_count[2] = 57;
    for (int n = 0; n < 3; n++) begin
      source.cadu(next_frame(1));
      source.cadu(next_frame(2));
      source.cadu(next_frame(20));
      source.cadu(next_frame(21));
      if (n == 1)
        vcid_count[1]++;
    end
    settings = next_frame(1);
    settings.scid = 8'h34;
    source.cadu(settings);
    vcid_count[1]--;
    source.cadu(next_frame(1));
    source.cadu(next_frame(9));
    source.cadu(next_frame(12));
    source.cadu(next_frame(20));
    source.cadu(next_frame(21));
    source.cadu(next_frame(20));
    source.cadu(next_frame(21));
    settings = next_frame(5);
    settings.version = 2'b11;
    source.cadu(settings);
    vcid_count[20]++;
    start = source.appended;
    source.cadu(next_frame(20));
    source.cadu(next_frame(5));
    source.cadu(next_frame(1));
    source.cadu(next_frame(2));
    source.cadu(next_frame(5));
    source.cadu(next_frame(20));
    settings = next_frame(9);
    settings.scid = 8'h35;
    source.cadu(settings);
    source.cadu(next_frame(2));

    // stream 1 resumes once buffers 1 and 5 have dropped three frames
    wait_symbol(octet_symbol(start, 200));
    ready_target[1] = 1'b1;
    spi_expect(ADDR_COUNTERS + CNT_DROP_FULL, 32'd3, "DROP_FULL with stream 1 stopped");
  endtask

  // readies toggled everywhere, then every stream stopped with frames queued

  task automatic run_ready();
    longint start;
    configure(NUM_BUFFERS);
    ready_toggle_ppm = '{300000, 60000, 700000, 150000};
    lead_in(6, 10);
    for (int n = 0; n < 12; n++)
      source.cadu(next_frame(10 + n % NUM_BUFFERS));

    // every buffer but 0 filled, then frames for buffer 0, whose acceptance
    // must not depend on the state of any other buffer
    start = source.appended;
    for (int n = 0; n < SLOTS_PER_BUFFER; n++)
      for (int b = 1; b < NUM_BUFFERS; b++)
        source.cadu(next_frame(10 + b));
    source.cadu(next_frame(10));
    source.cadu(next_frame(10));

    wait_symbol(start);
    ready_toggle_ppm = '{0, 0, 0, 0};
    ready_target = 4'h0;
    wait_source_empty();
    for (int b = 1; b < NUM_BUFFERS; b++)
      if (model.occupied[b] != SLOTS_PER_BUFFER)
        board.fail($sformatf("run did not produce its case: buffer %0d holds %0d frames", b, model.occupied[b]));
    if (model.stored_frames[$].buffer != 0)
      board.fail("run did not produce its case: the last frame stored is not in buffer 0");
    while (model.current != null)
      @(posedge core_clk);
    ready_target = 4'hF;
    fairness_on = 1;
  endtask

  // receive reset and idle timeout

  task automatic stop_sym_clk(longint at, real nanoseconds);
    wait_symbol(at);
    sym_clk_running = 0;
    #(nanoseconds);
    sym_clk_running = 1;
  endtask

  task automatic run_receive_reset();
    longint start[16];
    cadu_settings settings;
    configure(4);
    lead_in(1, 10);
    for (int n = 1; n <= 14; n++) begin
      start[n] = source.appended;
      settings = next_frame(10 + n % 4);
      if (n == 4)
        settings.false_marker_at = 96;
      source.cadu(settings);
      if (n == 4)
        source.noise(128);
      if (n == 7)
        source.gap(1000, octet_symbol(start[n], 300));
      if (n == 8)
        source.gap(2300, octet_symbol(start[n], 600));
      if (n == 13)
        source.gap(300, octet_symbol(start[n], 400));
    end

    // receive reset in frame 2, released two words after the marker of frame 4
    // starts. that marker must be ignored and its copy 16 words later found, to
    // which frame 5 is aligned.
    spi_write_at(octet_symbol(start[2], 400), ADDR_CONTROL, 32'h1);
    spi_expect(ADDR_STATUS, {28'd0, 4'b0100}, "STATUS in receive reset");
    spi_write_at(start[4] + 16, ADDR_CONTROL, 32'h0);
    if (taken_at_write < start[4] + 16 || taken_at_write > start[4] + 40)
      board.fail($sformatf("run did not produce its case: receive reset ended at symbol %0d, planned %0d",
                           taken_at_write - start[4], 16));

    // sym_valid low for 2300 cycles in frame 8, sym_clk stopped in frame 11
    wait_symbol(octet_symbol(start[10], 500));
    spi_write(ADDR_IDLE_TIMEOUT, 32'd600);
    stop_sym_clk(octet_symbol(start[11], 500), 1000 * core_period);
  endtask

  // transmit reset with a backlog, then a stream remap with one stream stopped

  task automatic run_transmit_reset();
    longint start;
    model_frame frame_a;
    model_frame frame_b;
    int first;
    configure(4);
    ready_target = 4'b1001;
    lead_in(0, 10);
    source.cadu(next_frame(11));
    source.cadu(next_frame(12));
    source.cadu(next_frame(10));
    source.cadu(next_frame(11));
    source.cadu(next_frame(12));
    start = source.appended;
    source.cadu(next_frame(10));
    source.cadu(next_frame(13));
    source.cadu(next_frame(11));
    source.cadu(next_frame(10));
    source.cadu(next_frame(12));
    source.cadu(next_frame(13));
    source.cadu(next_frame(10));

    spi_write_at(octet_symbol(start, 500), ADDR_CONTROL, 32'h2);
    spi_expect(ADDR_STATUS, {24'd0, 8'b0000_1010}, "STATUS in transmit reset");
    ready_toggle_ppm = '{400000, 400000, 400000, 400000};
    spi_write(ADDR_CONTROL, 32'h0);
    wait_drained(200.0);
    ready_toggle_ppm = '{0, 0, 0, 0};
    ready_target = 4'hF;

    // buffer 3 on stream 1, frame A stopped part way, then buffer 3 moves to stream 0
    spi_write(ADDR_STREAM_MAP, stream_map_with(3, 1));
    source.gap(100);
    first = model.stored_frames.size();
    start = source.appended;
    source.cadu(next_frame(13));
    source.cadu(next_frame(13));
    source.cadu(next_frame(10));
    wait_symbol(octet_symbol(start, 200));
    ready_target[1] = 1'b0;
    spi_write_at(octet_symbol(start, 600), ADDR_STREAM_MAP, stream_map_with(3, 0));
    wait_symbol(start + 8192 + 8192 + 2000);
    frame_a = model.stored_frames[first];
    frame_b = model.stored_frames[first + 1];
    if (frame_a.stream != 1 || frame_a.buffer != 3 || frame_b.stream != 0 || frame_b.buffer != 3)
      board.fail("remap case: frames A and B not routed as planned");
    if (!frame_b.sent)
      board.fail("remap case: frame B on stream 0 waited behind stopped stream 1");
    if (!frame_b.latency_candidate)
      board.fail("remap case: stream 0 was not idle for frame B");
    if (frame_a.sent)
      board.fail("remap case: frame A finished with stream 1 stopped");
    ready_target[1] = 1'b1;
  endtask

  // register access, aborted transfers, chip reset in mid-traffic

  task automatic run_spi();
    bit [31:0] value;
    longint start;
    spi_expect(ADDR_ID, CHIP_ID, "ID as the first transfer after rst_n");
    for (int a = 1; a <= 8'h0B; a++)
      spi_expect(8'(a), model.register_value(8'(a)), "reset value");
    spi_expect(ADDR_COUNTERS, 32'h0, "FRAMES_STORED after reset");
    spi_expect(ADDR_COUNTERS + 8'd9, 32'h0, "FRAMES_SENT after reset");
    spi_expect(ADDR_CHANNEL_MAP + 8'd63, 32'h0, "CHANNEL_MAP[63] after reset");
    spi_expect(8'h3F, 32'h0, "unlisted address");

    // aborted transfers followed at once by normal ones
    spi_abort(SPI_WRITE, ADDR_SCID, 32'h11, 30);
    spi_write(ADDR_SCID, 32'h22);
    spi_abort(SPI_WRITE, ADDR_SCID, 32'h33, 47);
    spi_expect(ADDR_SCID, 32'h22, "SCID after aborted writes");
    spi_abort(SPI_READ, ADDR_ID, 32'h0, 20);
    spi_expect(ADDR_ID, CHIP_ID, "ID after an aborted read");
    spi_write_command(8'h01, ADDR_SCID, 32'h44);
    spi_write_command(8'h82, ADDR_SCID, 32'h45);
    spi_expect(ADDR_SCID, 32'h22, "SCID after unknown commands");

    // unlisted bits and read-only registers
    spi_write(ADDR_SCID, 32'hFFFF_FF5A);
    spi_write(ADDR_SYNC_THRESHOLD, 32'h1234_A0C0);
    spi_write(ADDR_SYNC_COUNT, 32'hFFFF_FF31);
    spi_write(ADDR_IDLE_TIMEOUT, 32'hABCD_0800);
    spi_write(ADDR_CONTROL, 32'hFFFF_FFF8);
    spi_write(ADDR_ID, 32'h0);
    spi_write(ADDR_BUFFERS, 32'hF);
    spi_write(ADDR_COUNTERS, 32'h1234);
    spi_write(8'h0B, 32'hFFFF_FFFF);
    spi_write(ADDR_CHANNEL_MAP + 8'd48, 32'hFFFF_FEF7);
    for (int a = 0; a <= 8'h0B; a++)
      if (a != ADDR_STATUS)
        spi_expect(8'(a), model.register_value(8'(a)), "after a write");
    spi_expect(ADDR_COUNTERS, 32'h0, "FRAMES_STORED after a write");
    spi_expect(ADDR_CHANNEL_MAP + 8'd48, 32'h007, "CHANNEL_MAP[48] after a write");

    // traffic, then rst_n in mid-frame with words on the east port
    for (int b = 0; b < 2; b++)
      map_channel(10 + b, b);
    lead_in(3, 10);
    for (int n = 0; n < 3; n++)
      source.cadu(next_frame(10 + n % 2));
    start = source.appended;
    for (int n = 0; n < 8; n++)
      source.cadu(next_frame(10 + n % 2));
    wait_symbol(octet_symbol(start, 450));
    chip_reset(6);
    ready_toggle_ppm = '{500000, 500000, 500000, 500000};
    spi_expect(ADDR_ID, CHIP_ID, "ID in the first cycle after rst_n");
    spi_expect(ADDR_SCID, 32'h0, "SCID after rst_n");
    spi_expect(ADDR_COUNTERS, 32'h0, "FRAMES_STORED after rst_n");
    ready_toggle_ppm = '{0, 0, 0, 0};
    ready_target = 4'hF;
    spi_write(ADDR_SCID, 32'h5A);
    for (int b = 0; b < 2; b++)
      map_channel(10 + b, b + 4);
  endtask

  // channel map and stream map rewritten in mid-frame

  task automatic run_maps();
    longint start[10];
    spi_write(ADDR_SCID, 32'h5A);
    map_channel(30, 0);
    map_channel(31, 1);
    lead_in(7, 30);
    for (int n = 1; n <= 9; n++) begin
      start[n] = source.appended;
      source.cadu(next_frame((n == 5 || n == 6 || n == 8) ? 31 : 30));
    end
    spi_write_at(octet_symbol(start[1], 500), ADDR_CHANNEL_MAP + 8'd30, 32'h102);
    spi_write_at(octet_symbol(start[3], 500), ADDR_STREAM_MAP, stream_map_with(2, 3));
    spi_write_at(octet_symbol(start[5], 500), ADDR_CHANNEL_MAP + 8'd31, 32'h001);
    spi_write_at(octet_symbol(start[7], 300), ADDR_STREAM_MAP, stream_map_with(2, 0));
    spi_write(ADDR_CHANNEL_MAP + 8'd31, 32'h105);
  endtask

  // scan outputs in test mode

  localparam real SHIFT_PERIOD = 40.0;
  localparam int FLUSH_SHIFTS = 1024;
  localparam int CHECKED_SHIFTS = 64;

  // once zeros have been shifted through the longest chain (383 flops), every
  // scan output on out_data reads zero. test_mode changes only with the clocks
  // stopped, and a chip reset follows because shifting leaves scan values behind.
  task automatic check_scan_outputs();
    int wrong;
    @(negedge core_clk);
    core_clk_held = 1;
    @(negedge sym_clk);
    sym_clk_held = 1;
    scan_test = 1;
    sym_valid = 1'b0;
    sym_data = '0;
    #(SHIFT_PERIOD);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD);

    // all three clock pads in phase
    wrong = 0;
    for (int shift = 1; shift <= FLUSH_SHIFTS + CHECKED_SHIFTS; shift++) begin
      #(SHIFT_PERIOD / 4.0);
      core_clk = 1'b1;
      sym_clk = 1'b1;
      spi_sck = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
      sym_clk = 1'b0;
      spi_sck = 1'b0;
      #(SHIFT_PERIOD / 4.0);
      if (shift > FLUSH_SHIFTS && out_data !== 16'h0000) begin
        wrong++;
        if (wrong <= 4)
          board.fail($sformatf("out_data is %04h in test mode after %0d shifts of zeros", out_data, shift));
      end
    end

    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    test_mode = 1'b0;
    #(SHIFT_PERIOD);
    scan_test = 0;
    core_clk_held = 0;
    sym_clk_held = 0;
    chip_reset(6);
  endtask

  // memory BIST

  task automatic wait_bist_done(real limit_us);
    bit [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    do
      spi_read(ADDR_STATUS, status);
    while (!status[6] && $realtime < deadline);
    if (!status[6])
      board.fail("BIST did not end");
    model.bist_finished('0);
    follow_resets();
  endtask

  task automatic run_bist();
    longint start;
    check_scan_outputs();
    configure(4);
    lead_in(0, 10);
    for (int n = 1; n <= 6; n++) begin
      if (n == 4)
        start = source.appended;
      source.cadu(next_frame(10 + n % 4));
    end

    // refused while traffic runs, and its reset bits with it
    wait_symbol(octet_symbol(start - 2 * 8192, 300));
    spi_write(ADDR_CONTROL, 32'h7);
    spi_expect(ADDR_STATUS, model.register_value(ADDR_STATUS), "STATUS after a refused BIST request");
    spi_expect(ADDR_CONTROL, 32'h0, "CONTROL after a refused BIST request");

    // accepted after both resets, whose bits are then cleared at once
    spi_write_at(octet_symbol(start, 300), ADDR_CONTROL, 32'h3);
    spi_write(ADDR_CONTROL, 32'h7);
    spi_write(ADDR_CONTROL, 32'h0);
    spi_write(ADDR_CONTROL, 32'h7);
    spi_expect(ADDR_STATUS, {23'd0, 9'b0_1010_1100}, "STATUS while BIST runs");
    spi_expect(ADDR_CONTROL, 32'h0, "CONTROL after a BIST request refused while BIST runs");
    wait_bist_done(200.0);
    spi_expect(ADDR_STATUS, {23'd0, 9'b1_1100_0000}, "STATUS after BIST");
    spi_expect(ADDR_BIST_RESULT, 32'h0, "BIST_RESULT");

    // frames stored after BIST
    lead_in(5, 11);
    for (int n = 0; n < 4; n++)
      source.cadu(next_frame(10 + n));
  endtask

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    out_ready = 4'hF;
    for (int i = 0; i < 8; i++)
      ready_seen[i] = 4'hF;
    for (int v = 0; v < 64; v++)
      vcid_count[v] = 0;
    #(40.0);
    chip_reset(6);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "single": run_single();
      "sync": run_sync();
      "router": run_router();
      "ready": run_ready();
      "rx": run_receive_reset();
      "tx": run_transmit_reset();
      "spi": run_spi();
      "maps": run_maps();
      "bist": run_bist();
      default: board.fail($sformatf("no run called %s", test_name));
    endcase
    finish_run();
  end

endmodule
