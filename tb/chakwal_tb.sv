`timescale 1ns/1ps

module chakwal_tb;

  import chakwal_pkg::*;
  import chakwal_model_pkg::*;
  import chakwal_tb_pkg::*;

  localparam real SYM_PERIOD = 10.0;
  localparam real SPI_PERIOD = 100.0;
  localparam int GRACE_CYCLES = 12;
  localparam real READY_DELAY = 1.0;
  localparam real WATCHDOG_US = 2500.0;

  // buffers picked by the runs, from the count and the reset stream map (buffer b on stream b mod 4)
  localparam int SINGLE_STEP = NUM_BUFFERS / 4;
  localparam int SECOND_ON_STREAM_1 = 1 + STREAMS;
  localparam int BACKLOG_BUFFER = (2 + STREAMS < NUM_BUFFERS) ? 2 + STREAMS : NUM_BUFFERS - 1;
  localparam int LAST_BUFFER = NUM_BUFFERS - 1;

  // the router run also overfills the last buffer, moved to stream 1, where it is not SECOND_ON_STREAM_1
  localparam bit LAST_BUFFER_ADDED = LAST_BUFFER != SECOND_ON_STREAM_1;
  localparam int ROUTER_FULL_DROPS = 3 + int'(LAST_BUFFER_ADDED);

  // idle timeout cuts of the rx run, one in each slot. a cut frame keeps its
  // header and 64 octets, and sym_valid then stays low past the timeout.
  localparam int CUTS = SLOTS_PER_BUFFER * NUM_BUFFERS;
  localparam int CUT_SYMBOLS = 32 + 8 * 64;
  localparam int CUT_GAP = 150;
  localparam bit [31:0] CUT_TIMEOUT = 32'd64;

  // legal gaps of the rx run. eight gaps of SLOW_GAP add up past the default
  // idle timeout within one bank word at either grade, so a count that only
  // bank writes restart fills the frame in the first of the 16 bank words that
  // SLOW_WORDS covers. a whole frame at this rate would take 2.7 ms.
  localparam int LONG_GAP = 1000;
  localparam int SLOW_GAP = 260;
  localparam int SLOW_WORDS = 128;
  localparam bit [31:0] DEFAULT_TIMEOUT = 32'd2048;

  // transmit reset sweep of the tx run, over the edges around the launch of word 511
  localparam int SWEEP_REACH = 2;
  localparam int WRITE_BITS = 48;
  localparam real WRITE_LAST_RISE = SPI_PERIOD / 2.0 + (WRITE_BITS - 1) * SPI_PERIOD;
  localparam int APPLY_CYCLES = 8;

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
    check_buffer_plan();
  end

  // the runs need buffers 0 to 3, the second buffer of stream 1 and a spare for the stream-2 backlog
  function automatic void check_buffer_plan();
    int planned[4] = '{STREAMS - 1, 3 * SINGLE_STEP, SECOND_ON_STREAM_1, BACKLOG_BUFFER};
    foreach (planned[i])
      if (planned[i] < 0 || planned[i] >= NUM_BUFFERS)
        board.fail($sformatf("bench plan: buffer %0d is outside the %0d buffers", planned[i], NUM_BUFFERS));
    if (SINGLE_STEP < 1 || BACKLOG_BUFFER <= 2)
      board.fail($sformatf("bench plan: %0d buffers are too few for the single and latency runs", NUM_BUFFERS));
    if (SECOND_ON_STREAM_1 < NUM_BUFFERS && model.stream_of_buffer[SECOND_ON_STREAM_1] != 1)
      board.fail($sformatf("bench plan: buffer %0d is not on stream 1 after reset", SECOND_ON_STREAM_1));
    if (board.errors > 0) begin
      $display("BENCH FAIL %s: no buffer plan for %0d buffers", test_name, NUM_BUFFERS);
      $finish;
    end
  endfunction

  // clocks

  bit sym_clk_running = 1;
  bit sym_clk_stop_level = 0;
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
      if (!sym_clk_held && (sym_clk_running || sym_clk != sym_clk_stop_level))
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
  real core_rise_period;
  longint core_edges = 0;
  bit rx_commit_pending = 0;
  realtime rx_commit_time;
  bit tx_hold_pending = 0;
  realtime tx_hold_time;

  always @(posedge core_clk) begin
    core_rise_period = $realtime - last_core_rise;
    last_core_rise = $realtime;
    core_edges++;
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
    bit [3:0] next_ready;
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
      if (out_stream == 0)
        follow_stream_0(out_sof);
    end else if (out_sof || out_err) begin
      board.fail("out_sof or out_err high without out_valid");
    end

    // board delay
    next_ready = out_ready;
    for (int s = 0; s < 4; s++) begin
      if (ready_toggle_ppm[s] > 0) begin
        if (random.chance(ready_toggle_ppm[s]))
          next_ready[s] = ~next_ready[s];
      end else begin
        next_ready[s] = ready_target[s];
      end
    end
    out_ready <= #(READY_DELAY) next_ready;
  endtask

  // launch edges of the words of stream 0
  longint frame_start_edge;
  longint last_word_edge;
  int frames_started = 0;
  int frame_words_seen;
  bit frame_break;

  function automatic void follow_stream_0(bit sof);
    if (sof) begin
      frame_start_edge = core_edges;
      frame_words_seen = 0;
      frame_break = 0;
      frames_started++;
    end else if (core_edges != frame_start_edge + 2 * frame_words_seen) begin
      frame_break = 1;
    end
    last_word_edge = core_edges;
    frame_words_seen++;
  endfunction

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

  // start a write the given number of core cycles after a rising edge of
  // out_clk, so that writes started one cycle apart end a reset on opposite
  // phases of the divided clock whatever the write latency
  task automatic spi_write_on_phase(int phase, input bit [7:0] address, input bit [31:0] data);
    @(posedge out_clk);
    #(phase * core_period + 1.0);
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

  // every frame that the buffers hold, at one word each out_clk cycle, with
  // margin for the frame still arriving
  function automatic real drain_limit_us();
    return NUM_BUFFERS * SLOTS_PER_BUFFER * FRAME_WORDS * 2 * core_period / 1000.0 + 200.0;
  endfunction

  task automatic finish_run();
    wait_drained(drain_limit_us());
    board.report_waiting();
    check_plan();
    check_counters();
    spi_expect(ADDR_STATUS, model.register_value(ADDR_STATUS), "STATUS");
    if (model.ambiguous > 0)
      board.fail($sformatf("%0d routing writes came too close to a header for a sure prediction", model.ambiguous));
    $display("run %s: %0d frames stored, %0d sent whole, %0d words checked, %0.1f us simulated", test_name,
             model.stored_total, board.frames_whole, words_seen, $realtime / 1000.0);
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

  int skipped_before_sweep = 0;

  function automatic void check_plan();
    bit [7:0] offsets;
    bit [3:0] phases;
    int backlog;
    int per_buffer[NUM_BUFFERS];
    case (test_name)
      "latency": begin
        if (board.latency_samples < 4)
          board.fail($sformatf("run did not produce its case: %0d latency samples", board.latency_samples));
        backlog = 0;
        foreach (model.stored_frames[i])
          if (model.stored_frames[i].buffer == BACKLOG_BUFFER && model.stored_frames[i].stream == 2)
            backlog++;
        if (backlog != 3)
          board.fail($sformatf("run did not produce its case: %0d frames in buffer %0d on stream 2, planned 3",
                               backlog, BACKLOG_BUFFER));
      end
      "single": begin
        per_buffer = '{default: 0};
        foreach (model.stored_frames[i])
          if (model.stored_frames[i].stream == 0)
            per_buffer[model.stored_frames[i].buffer]++;
        for (int b = 0; b < 4; b++)
          if (per_buffer[SINGLE_STEP * b] == 0)
            board.fail($sformatf("run did not produce its case: no frame in buffer %0d on stream 0", SINGLE_STEP * b));
      end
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
        expect_count(CNT_DROP_FULL, ROUTER_FULL_DROPS);
        expect_count(CNT_GAP, 2);
      end
      "ready":
        if (turns_checked < 8)
          board.fail($sformatf("run did not produce its case: %0d windows with every stream waiting", turns_checked));
      "rx": begin
        expect_count(CNT_FILLED, 4 + CUTS);
        expect_frame(2, 1, 1);
        expect_cases_whole();
      end
      "tx":
        if (skipped_before_sweep < 5)
          board.fail("run did not produce its case: fewer than five frames skipped");
      "maps": begin
        expect_count(CNT_DROP_VCID, 1);
        expect_frame(0, 0, 0);
        expect_frame(1, 2, 2);
        expect_frame(2, 2, 2);
        expect_frame(3, 2, 3);
        expect_frame(4, 1, 1);
        expect_frame(5, 2, 3);
        expect_frame(6, SECOND_ON_STREAM_1, 1);
        expect_frame(7, 2, 0);
      end
      "bist": begin
        expect_count(CNT_FILLED, 1);
        expect_count(CNT_STORED, 8);
      end
      "replay": begin
        expect_count(CNT_DROP_FULL, 1);
        expect_count(CNT_GAP, 1);
        expect_replays(2);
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

      // power window, from the capture of the first stored frame's first symbol to that of the last one's last
      $display("FIGURE traffic_start_ns %0.1f", first.first_symbol_time);
      $display("FIGURE traffic_end_ns %0.1f", last.last_symbol_time);
    end
    report_latency();
  endtask

  // one stream drains a backlog while frames arrive for an idle stream

  task automatic run_latency();
    longint release_at;
    spi_write(ADDR_SCID, 32'h5A);
    map_channel(10, 0);
    map_channel(12, 2);
    map_channel(16, BACKLOG_BUFFER);

    // below seven buffers only buffer 2 leaves reset on stream 2, so the backlog's second buffer is moved there
    if (model.stream_of_buffer[BACKLOG_BUFFER] != 2)
      spi_write(ADDR_STREAM_MAP, stream_map_with(BACKLOG_BUFFER, 2));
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

  // every buffer on stream 0, four of them spread over the count

  task automatic run_single();
    spi_write(ADDR_STREAM_MAP, 32'h0);
    spi_write(ADDR_SCID, 32'h5A);
    for (int b = 0; b < 4; b++)
      map_channel(10 + b, SINGLE_STEP * b);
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
    map_channel(21, SECOND_ON_STREAM_1);
    if (LAST_BUFFER_ADDED) begin
      map_channel(22, LAST_BUFFER);
      if (model.stream_of_buffer[LAST_BUFFER] != 1)
        spi_write(ADDR_STREAM_MAP, stream_map_with(LAST_BUFFER, 1));
    end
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
      if (LAST_BUFFER_ADDED)
        source.cadu(next_frame(22));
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

    // one frame more than buffers 1, SECOND_ON_STREAM_1 and LAST_BUFFER hold. the
    // last frame stored in LAST_BUFFER takes the highest slot of the table.
    for (int n = 0; n < SLOTS_PER_BUFFER - 2; n++) begin
      source.cadu(next_frame(20));
      source.cadu(next_frame(21));
      if (LAST_BUFFER_ADDED)
        source.cadu(next_frame(22));
    end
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

    // stream 1 resumes once its full buffers have dropped their frames
    wait_symbol(octet_symbol(start, 200));
    for (int b = 0; b < NUM_BUFFERS; b++)
      if ((b == 1 || b == SECOND_ON_STREAM_1 || (LAST_BUFFER_ADDED && b == LAST_BUFFER)) &&
          model.occupied[b] != SLOTS_PER_BUFFER)
        board.fail($sformatf("run did not produce its case: buffer %0d holds %0d frames with stream 1 stopped", b,
                             model.occupied[b]));
    ready_target[1] = 1'b1;
    spi_expect(ADDR_COUNTERS + CNT_DROP_FULL, 32'(ROUTER_FULL_DROPS), "DROP_FULL with stream 1 stopped");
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

  // case frames, found in the model by VCID and frame count

  string case_name[$];
  int case_vcid[$];
  int case_count[$];

  function automatic cadu_settings case_frame(string name, int vcid);
    case_name.push_back(name);
    case_vcid.push_back(vcid);
    case_count.push_back(vcid_count[vcid]);
    return next_frame(vcid);
  endfunction

  function automatic model_frame find_frame(int vcid, int frame_count);
    foreach (model.stored_frames[i])
      if (model.stored_frames[i].words[2][5:0] == 6'(vcid) &&
          {model.stored_frames[i].words[3], model.stored_frames[i].words[4][15:8]} == 24'(frame_count))
        return model.stored_frames[i];
    return null;
  endfunction

  // printed even past the board's limit, so that every case that failed is named
  function automatic void fail_case(string message);
    board.errors++;
    $display("BENCH FAIL at %t: %s", $realtime, message);
  endfunction

  function automatic void expect_cases_whole();
    model_frame frame;
    foreach (case_name[i]) begin
      frame = find_frame(case_vcid[i], case_count[i]);
      if (frame == null || frame.filled)
        fail_case($sformatf("run did not produce its case: %s: frame %0d of VCID %0d was not stored whole",
                            case_name[i], case_count[i], case_vcid[i]));
      else if (!frame.sent || frame.bad)
        fail_case($sformatf("%s: frame %0d (VCID %0d, count %0d) was not sent whole", case_name[i], frame.number,
                            case_vcid[i], case_count[i]));
    end
  endfunction

  // FRAMES_FILLED and SYNC_LOSSES against the model since the last call
  bit [15:0] filled_read = 0;
  bit [15:0] losses_read = 0;
  bit [15:0] filled_expected = 0;
  bit [15:0] losses_expected = 0;

  task automatic expect_no_fill(string name);
    bit [31:0] filled;
    bit [31:0] losses;
    spi_read(ADDR_COUNTERS + CNT_FILLED, filled);
    spi_read(ADDR_COUNTERS + CNT_SYNC_LOSS, losses);
    if (filled[15:0] - filled_read != model.counter[CNT_FILLED] - filled_expected ||
        losses[15:0] - losses_read != model.counter[CNT_SYNC_LOSS] - losses_expected)
      fail_case($sformatf("%s: FRAMES_FILLED rose by %0d and SYNC_LOSSES by %0d, expected %0d and %0d", name,
                          16'(filled[15:0] - filled_read), 16'(losses[15:0] - losses_read),
                          16'(model.counter[CNT_FILLED] - filled_expected),
                          16'(model.counter[CNT_SYNC_LOSS] - losses_expected)));
    filled_read = filled[15:0];
    losses_read = losses[15:0];
    filled_expected = model.counter[CNT_FILLED];
    losses_expected = model.counter[CNT_SYNC_LOSS];
  endtask

  // receive reset and idle timeout

  task automatic stop_sym_clk(longint at, real nanoseconds);
    wait_symbol(at);
    sym_clk_running = 0;
    #(nanoseconds);
    sym_clk_running = 1;
  endtask

  task automatic run_receive_reset();
    longint start[20];
    longint cut_start[CUTS];
    int buffer;
    int slot;
    int stream;
    cadu_settings settings;
    configure(4);
    map_channel(15, SECOND_ON_STREAM_1);
    lead_in(1, 10);
    for (int n = 1; n <= 19; n++) begin
      start[n] = source.appended;
      settings = next_frame(n >= 17 ? 15 : 10 + n % 4);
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

    // timeout off, and sym_clk stopped in frame 16 for longer than the reset timeout
    wait_symbol(octet_symbol(start[14], 500));
    spi_write(ADDR_IDLE_TIMEOUT, 32'd0);
    stop_sym_clk(octet_symbol(start[16], 500), 3000 * core_period);

    // frames 17 and 18 wait in the second buffer of stopped stream 1 while
    // frame 19, in the buffer's third slot, is cut by a receive reset
    wait_symbol(start[17]);
    ready_target[1] = 1'b0;
    spi_write_at(octet_symbol(start[19], 400), ADDR_CONTROL, 32'h1);
    if (model.occupied[SECOND_ON_STREAM_1] != 3)
      board.fail($sformatf("run did not produce its case: buffer %0d holds %0d frames at the cut", SECOND_ON_STREAM_1,
                           model.occupied[SECOND_ON_STREAM_1]));
    spi_write(ADDR_CONTROL, 32'h0);
    ready_target[1] = 1'b1;

    // every slot of every buffer takes a frame cut by the idle timeout. each
    // buffer's stream stops while its slots fill in turn, and each cut frame
    // follows one that search finds.
    for (int cut = 0; cut < CUTS; cut++) begin
      source.align(0, 64);
      source.cadu(source.frame(21, 0));
      cut_start[cut] = source.appended;
      source.cadu(next_frame(20));
      source.drop(CADU_SYMBOLS - CUT_SYMBOLS);
      source.gap(CUT_GAP);
    end
    spi_write(ADDR_IDLE_TIMEOUT, CUT_TIMEOUT);
    for (int cut = 0; cut < CUTS; cut++) begin
      buffer = cut / SLOTS_PER_BUFFER;
      slot = cut % SLOTS_PER_BUFFER;
      stream = model.stream_of_buffer[buffer];
      if (slot == 0) begin
        map_channel(20, buffer);
        ready_target[stream] = 1'b0;
      end
      wait_symbol(cut_start[cut] + CUT_SYMBOLS);
      if (model.occupied[buffer] != slot + 1)
        board.fail($sformatf("run did not produce its case: buffer %0d holds %0d frames at cut %0d, planned %0d",
                             buffer, model.occupied[buffer], cut, slot + 1));
      if (slot == SLOTS_PER_BUFFER - 1)
        ready_target[stream] = 1'b1;
    end

    // then word-aligned frames in lock, none of which may be filled
    lead_in(0, 10);
    source.cadu(next_frame(13));
    spi_write(ADDR_IDLE_TIMEOUT, DEFAULT_TIMEOUT);
    expect_no_fill("the idle timeout cuts");
    receive_gaps();
    receive_short_timeouts();
    receive_clock_stops();
  endtask

  // sym_valid gaps inside frames at the default idle timeout

  task automatic receive_gaps();
    longint start;
    string gaps_name;
    string slow_name;
    gaps_name = $sformatf("three %0d-cycle sym_valid gaps in one frame", LONG_GAP);
    slow_name = $sformatf("slow link, a %0d-cycle gap after each of %0d words", SLOW_GAP, SLOW_WORDS);

    // one valid word between the gaps
    start = source.appended;
    source.cadu(case_frame(gaps_name, 10));
    for (int g = 0; g < 3; g++)
      source.gap(LONG_GAP, octet_symbol(start, 300) + 8 * g);
    source.cadu(case_frame($sformatf("the frame after the %0d-cycle gaps", LONG_GAP), 11));

    // sixteen whole bank words from octet 100, then full rate again
    start = source.appended;
    source.cadu(case_frame(slow_name, 12));
    for (int w = 1; w <= SLOW_WORDS; w++)
      source.gap(SLOW_GAP, octet_symbol(start, 100 + w));
    source.cadu(case_frame("the frame after the slow link", 13));

    wait_symbol(octet_symbol(start, 100));
    expect_no_fill(gaps_name);
    wait_source_empty();
    expect_no_fill(slow_name);
  endtask

  // IDLE_TIMEOUT of 4 and 8 at full rate, the second frame followed by sym_valid low
  // while the counters are read. the timeout is written between frames.

  task automatic receive_short_timeouts();
    int vcid;
    for (int timeout = 4; timeout <= 8; timeout += 4) begin
      vcid = (timeout == 4) ? 10 : 12;
      spi_write(ADDR_IDLE_TIMEOUT, 32'(timeout));
      source.cadu(case_frame($sformatf("IDLE_TIMEOUT of %0d at full rate", timeout), vcid));
      source.cadu(case_frame($sformatf("IDLE_TIMEOUT of %0d, sym_valid low after the frame's last word", timeout),
                             vcid + 1));
      wait_source_empty();
      expect_no_fill($sformatf("IDLE_TIMEOUT of %0d", timeout));
    end
    spi_write(ADDR_IDLE_TIMEOUT, DEFAULT_TIMEOUT);
  endtask

  // sym_clk stopped high, then low, right after the edge that samples the last word of a frame

  task automatic receive_clock_stops();
    longint start;
    string name;
    for (int level = 1; level >= 0; level--) begin
      name = $sformatf("sym_clk stopped %s", level ? "high" : "low");
      start = source.appended;
      source.cadu(case_frame($sformatf("last word sampled, then %s", name), 12 - 2 * level));
      source.cadu(case_frame($sformatf("the frame after %s", name), 13 - 2 * level));
      stop_after_sample(start + CADU_SYMBOLS, 1'(level), int'(DEFAULT_TIMEOUT) + random.range(200, 2000));
      wait_source_empty();
      expect_no_fill(name);
      spi_expect(ADDR_STATUS, model.register_value(ADDR_STATUS), $sformatf("STATUS after %s", name));
    end
  endtask

  // the clock stops once the word that ends before the given symbol has been sampled
  task automatic stop_after_sample(longint index, bit level, int cycles);
    if (source.taken >= index)
      board.fail($sformatf("run did not produce its case: symbol %0d went out before sym_clk could stop", index));
    wait_symbol(index);
    sym_clk_stop_level = level;
    sym_clk_running = 0;
    #(cycles * core_period);
    sym_clk_running = 1;
    sym_clk_stop_level = 0;
  endtask

  // transmit reset with a backlog, a second one ended on the other out_clk phase,
  // then a stream remap with one stream stopped

  task automatic run_transmit_reset();
    longint start;
    model_frame frame_a;
    model_frame frame_b;
    int first;
    longint backlog;
    configure(4);
    for (int b = 4; b < NUM_BUFFERS; b++)
      map_channel(10 + b, b);
    lead_in(0, 10);

    // the other buffers each send one frame whole with no header behind it,
    // so that the transmit reset finds their slots free
    for (int b = 4; b < NUM_BUFFERS; b++) begin
      source.cadu(next_frame(10 + b));
      source.gap(40);
    end
    backlog = source.appended;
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

    wait_symbol(backlog);
    ready_target = 4'b1001;
    spi_write_at(octet_symbol(start, 500), ADDR_CONTROL, 32'h2);
    spi_expect(ADDR_STATUS, {24'd0, 8'b0000_1010}, "STATUS in transmit reset");
    ready_toggle_ppm = '{400000, 400000, 400000, 400000};
    spi_write_on_phase(0, ADDR_CONTROL, 32'h0);
    wait_drained(200.0);
    ready_toggle_ppm = '{0, 0, 0, 0};
    ready_target = 4'hF;

    // a second transmit reset ended on the other out_clk phase, then a frame on every stream
    spi_write(ADDR_CONTROL, 32'h2);
    spi_write_on_phase(1, ADDR_CONTROL, 32'h0);
    first = model.stored_frames.size();
    for (int b = 0; b < 4; b++)
      source.cadu(next_frame(10 + b));
    wait_drained(100.0);
    for (int b = 0; b < 4; b++) begin
      expect_frame(first + b, b, b);
      if (first + b < model.stored_frames.size() && !model.stored_frames[first + b].sent)
        board.fail($sformatf("run did not produce its case: frame %0d on stream %0d after the second transmit reset was not sent",
                             first + b, b));
    end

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

    wait_drained(100.0);
    skipped_before_sweep = model.counter[CNT_SKIPPED];
    transmit_reset_sweep();
  endtask

  // transmit reset swept across the launch of word 511 of a frame on stream 0

  bit [15:0] sent_read;
  bit [15:0] skipped_read;

  // delay from a core_clk rising edge that puts the last spi_sck rising edge of a write mid-cycle
  function automatic real write_phase();
    real phase;
    phase = core_rise_period / 2.0 - (WRITE_LAST_RISE - core_rise_period * $floor(WRITE_LAST_RISE / core_rise_period));
    while (phase < 0.5)
      phase += core_rise_period;
    return phase;
  endfunction

  // one frame of VCID 10, stored whole, is sent back to back on stream 0 and cut by CONTROL = 2,
  // written from the core edge at offset from the one that launches its word 511
  task automatic reset_frame_at(longint first_symbol, int frame_count, int offset, output int last_word,
                                output longint lead);
    model_frame frame;
    int started;
    longint start_edge;
    bit [15:0] sent_before;
    bit [15:0] skipped_before;
    bit [31:0] sent;
    bit [31:0] skipped;

    wait_symbol(first_symbol + CADU_SYMBOLS + 64);
    repeat (40)
      @(posedge core_clk);
    frame = find_frame(10, frame_count);
    last_word = -1;
    lead = 0;
    if (frame == null || !frame.complete) begin
      board.fail($sformatf("run did not produce its case: frame %0d of VCID 10 was not stored", frame_count));
      return;
    end

    sent_before = model.counter[CNT_SENT];
    skipped_before = model.counter[CNT_SKIPPED];
    started = frames_started;
    ready_target[0] = 1'b1;
    wait (frames_started > started);
    start_edge = frame_start_edge + 2 * (FRAME_WORDS - 1) + offset;
    if (core_edges >= start_edge)
      board.fail($sformatf("run did not produce its case: the write for offset %0d started late", offset));
    wait (core_edges >= start_edge);
    #(write_phase());
    spi_write(ADDR_CONTROL, 32'h2);
    while (!board.holding)
      @(posedge core_clk);
    ready_target[0] = 1'b0;
    last_word = frame_words_seen - 1;
    lead = last_word_edge - start_edge;
    if (frame_break)
      board.fail($sformatf("run did not produce its case: frame %0d was not sent back to back", frame.number));
    spi_write(ADDR_CONTROL, 32'h0);

    // FRAMES_SENT and FRAMES_SKIPPED against the words that the port showed
    spi_read(ADDR_COUNTERS + CNT_SENT, sent);
    spi_read(ADDR_COUNTERS + CNT_SKIPPED, skipped);
    $display("sweep: CONTROL = 2 written from %0d core edges before the launch of word 511, port showed words 0 to %0d, FRAMES_SENT +%0d, FRAMES_SKIPPED +%0d",
             -offset, last_word, 16'(sent[15:0] - sent_read), 16'(skipped[15:0] - skipped_read));
    if (16'(sent[15:0] - sent_read) != 16'(model.counter[CNT_SENT] - sent_before) ||
        16'(skipped[15:0] - skipped_read) != 16'(model.counter[CNT_SKIPPED] - skipped_before))
      board.fail($sformatf("transmit reset %s the launch of word 511, written from %0d core edges before it: the port showed words 0 to %0d of frame %0d, but FRAMES_SENT rose by %0d and FRAMES_SKIPPED by %0d, where the port asks for %0d and %0d",
                           last_word == FRAME_WORDS - 1 ? "at or after" : "at or before", -offset, last_word,
                           frame.number, 16'(sent[15:0] - sent_read),
                           16'(skipped[15:0] - skipped_read), 16'(model.counter[CNT_SENT] - sent_before),
                           16'(model.counter[CNT_SKIPPED] - skipped_before)));
    sent_read = sent[15:0];
    skipped_read = skipped[15:0];
  endtask

  // the first write cuts a frame near its end. the last word that the port
  // shows gives the write's latency to within two edges, since the port cannot
  // tell whether a launch at the reset's own edge went out, so the sweep covers
  // SWEEP_REACH edges on either side of word 511's launch for all three.
  task automatic transmit_reset_sweep();
    longint first[$];
    int frame_count[$];
    int points;
    int last_word;
    longint lead;
    longint unused;
    int cut_early;
    int at_510;
    int whole;
    bit [31:0] value;

    // two frames of unmapped VCID 30 after each, so that the next header comes after the reset has ended
    points = 2 * SWEEP_REACH + 4;
    ready_target[0] = 1'b0;
    for (int p = 0; p < points; p++) begin
      first.push_back(source.appended);
      frame_count.push_back(vcid_count[10]);
      source.cadu(next_frame(10));
      source.cadu(next_frame(30));
      source.cadu(next_frame(30));
    end
    spi_read(ADDR_COUNTERS + CNT_SENT, value);
    sent_read = value[15:0];
    spi_read(ADDR_COUNTERS + CNT_SKIPPED, value);
    skipped_read = value[15:0];

    reset_frame_at(first[0], frame_count[0], -(int'(WRITE_LAST_RISE / core_period) + APPLY_CYCLES + 64), last_word,
                   lead);
    if (last_word < 0 || last_word >= FRAME_WORDS - 2)
      board.fail($sformatf("run did not produce its case: the first reset of the sweep left words 0 to %0d", last_word));

    cut_early = 0;
    at_510 = 0;
    whole = 0;
    for (int p = 1; p < points; p++) begin
      reset_frame_at(first[p], frame_count[p], p - 1 - SWEEP_REACH - 2 - int'(lead), last_word, unused);
      if (last_word == FRAME_WORDS - 1)
        whole++;
      else if (last_word == FRAME_WORDS - 2)
        at_510++;
      else if (last_word >= 0)
        cut_early++;
    end
    if (cut_early == 0 || at_510 == 0 || whole == 0)
      board.fail($sformatf("run did not produce its case: the sweep ended %0d frames before word 510, %0d after it and sent %0d whole",
                           cut_early, at_510, whole));
    ready_target[0] = 1'b1;
  endtask

  // buffer count and frames per buffer as the package builds them
  task automatic check_buffers_register();
    bit [31:0] value;
    spi_read(ADDR_BUFFERS, value);
    if (value[31:6] != 0 || value[3:0] != NUM_BUFFERS || buffers_frames(value) != SLOTS_PER_BUFFER ||
        value != model.register_value(ADDR_BUFFERS))
      board.fail($sformatf("register 0a (BUFFERS) reads %08h, %0d buffers of %0d frames, expected %0d of %0d",
                           value, value[3:0], buffers_frames(value), NUM_BUFFERS, SLOTS_PER_BUFFER));
  endtask

  // register access, aborted transfers, chip reset in mid-traffic

  task automatic run_spi();
    bit [31:0] value;
    longint start;
    spi_expect(ADDR_ID, CHIP_ID, "ID as the first transfer after rst_n");
    for (int a = 1; a <= 8'h0B; a++)
      if (8'(a) == ADDR_BUFFERS)
        check_buffers_register();
      else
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
      map_channel(10 + b, b + STREAMS);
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
    map_channel(31, SECOND_ON_STREAM_1);
  endtask

  // replayed frames: skip the count check, leave the expected count and seen mark alone

  function automatic cadu_settings replayed(int vcid, bit [23:0] frame_count);
    cadu_settings settings;
    settings = source.frame(6'(vcid), frame_count);
    settings.replay = 1;
    return settings;
  endfunction

  function automatic void expect_replays(int planned);
    int flagged;
    flagged = 0;
    foreach (model.stored_frames[i])
      if (model.stored_frames[i].tag[18])
        flagged++;
    if (flagged != planned)
      board.fail($sformatf("run did not produce its case: %0d replayed frames stored, planned %0d", flagged, planned));
  endfunction

  task automatic run_replay();
    cadu_settings settings;
    longint start;
    spi_write(ADDR_SCID, 32'h5A);
    map_channel(40, 0);
    map_channel(41, 1);

    // derandomized: a replay between real-time frames, replays with gaps among
    // themselves, a replayed and a real-time flywheel frame
    lead_in(2, 40);
    source.cadu(next_frame(40));
    source.cadu(next_frame(41));
    source.cadu(next_frame(40));
    source.cadu(replayed(40, 24'h000100));
    source.cadu(next_frame(40));
    source.cadu(replayed(41, 24'h000500));
    source.cadu(replayed(41, 24'h000700));
    source.cadu(replayed(41, 24'h000501));
    source.cadu(next_frame(41));
    settings = replayed(40, 24'h000200);
    settings.marker_errors = 6;
    source.cadu(settings);
    settings = next_frame(40);
    settings.marker_errors = 6;
    source.cadu(settings);
    source.cadu(next_frame(40));

    // receive reset in a frame of disabled VCID 45 between a replay and the
    // next real-time frame, which search and check then reach
    source.cadu(replayed(40, 24'h000300));
    start = source.appended;
    source.cadu(source.frame(45, 0));
    source.cadu(source.frame(45, 1));
    source.cadu(next_frame(40));
    spi_write_at(octet_symbol(start, 300), ADDR_CONTROL, 32'h1);
    spi_write(ADDR_CONTROL, 32'h0);
    wait_drained(100.0);
    board.report_waiting();
    expect_count(CNT_FLYWHEEL, 2);
    expect_count(CNT_GAP, 0);
    expect_replays(6);
    foreach (model.stored_frames[i])
      if (model.stored_frames[i].tag[18] && model.stored_frames[i].words[3] == 16'h0002 &&
          !model.stored_frames[i].tag[25])
        board.fail("run did not produce its case: the replayed frame of count 000200 is not a flywheel frame");
    check_counters();

    // after rst_n, not derandomized: a replay as the first frame of its VCID,
    // a real-time gap, and a replay dropped for a full buffer
    chip_reset(6);
    spi_write(ADDR_SCID, 32'h5A);
    spi_write(ADDR_RX_CONFIG, 32'h0);
    source.defaults.derandomize = 0;
    map_channel(40, 0);
    map_channel(42, 3);
    ready_target[3] = 1'b0;
    lead_in(5, 45);
    source.cadu(replayed(40, 24'h000500));
    source.cadu(next_frame(40));
    vcid_count[40]++;
    source.cadu(next_frame(40));
    for (int n = 0; n < SLOTS_PER_BUFFER; n++)
      source.cadu(next_frame(42));
    start = source.appended;
    source.cadu(replayed(42, 24'h000040));
    source.gap(1000);
    source.cadu(next_frame(42));
    source.cadu(replayed(40, 24'h000000));
    wait_symbol(octet_symbol(start, 100));
    ready_target[3] = 1'b1;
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
      "replay": run_replay();
      default: board.fail($sformatf("no run called %s", test_name));
    endcase
    finish_run();
  end

endmodule
