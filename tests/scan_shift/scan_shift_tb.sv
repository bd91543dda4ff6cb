`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 20.0;
  localparam int EXTRA_CYCLES = 32;
  localparam real INPUT_DELAY_NS = 5.0;

  logic core_clk = 1'b0;
  logic sym_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'bx;
  logic [23:0] sym_data = '0;
  logic sym_valid = 1'b0;
  logic [3:0] out_ready = '0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;

  wire out_clk;
  wire [15:0] out_data;
  wire out_valid;
  wire out_sof;
  wire out_err;
  wire [1:0] out_stream;
  wire spi_miso;

  chakwal dut (.*);

  // chain description, one line per chain: index clock length first_flop last_flop head_edge
  string clocks [3] = '{"core_clk", "sym_clk", "spi_sck"};
  int chain_index [$];
  string chain_clock [$];
  int chain_length [$];
  int chain_delay [$];
  int errors = 0;

  task automatic read_chains(input string path, input int expected);
    int file;
    int number;
    int index;
    int length;
    string line;
    string clock;
    string first;
    string last;
    string head_edge;
    bit [15:0] seen;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: CANNOT RUN, no chain description %s", path);
    end
    number = 0;
    seen = '0;
    while ($fgets(line, file)) begin
      number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %s %d %s %s %s", index, clock, length, first, last, head_edge) != 6) begin
        $fatal(1, "scan shift: CANNOT RUN, %s:%0d is not 'index clock length first_flop last_flop head_edge'", path, number);
      end
      if (!(head_edge inside {"rise", "fall"})) begin
        $fatal(1, "scan shift: CANNOT RUN, %s:%0d: head edge %s", path, number, head_edge);
      end
      if (index < 0 || index > 15 || seen[index]) begin
        $fatal(1, "scan shift: CANNOT RUN, %s:%0d: chain %0d is outside 0 to 15 or given twice", path, number, index);
      end
      if (!(clock inside {"core_clk", "sym_clk", "spi_sck"}) || length < 1) begin
        $fatal(1, "scan shift: CANNOT RUN, %s:%0d: clock %s or length %0d", path, number, clock, length);
      end
      seen[index] = 1'b1;
      chain_index.push_back(index);
      chain_clock.push_back(clock);
      chain_length.push_back(length);
      chain_delay.push_back(head_edge == "rise" ? 1 : 0);
    end
    $fclose(file);
    if (chain_index.size() != expected) begin
      $fatal(1, "scan shift: FAIL, %s describes %0d chains, not %0d", path, chain_index.size(), expected);
    end
  endtask

  // The tester changes the scan inputs inside the shift mode's input window after the rising
  // edge, so a rising-edge head takes each bit at the next pulse and a falling-edge head at the
  // falling edge of the same pulse.
  task automatic pulse(input string clock, input int members [$], ref bit sent [int][$]);
    int chain;

    #(HALF_PERIOD_NS / 2);
    case (clock)
      "core_clk": core_clk = 1'b1;
      "sym_clk": sym_clk = 1'b1;
      "spi_sck": spi_sck = 1'b1;
    endcase
    #(INPUT_DELAY_NS);
    foreach (members[member]) begin
      chain = members[member];
      sent[chain].push_back(1'($urandom));
      sym_data[chain_index[chain]] = sent[chain][$];
    end
    #(HALF_PERIOD_NS - INPUT_DELAY_NS);
    core_clk = 1'b0;
    sym_clk = 1'b0;
    spi_sck = 1'b0;
    #(HALF_PERIOD_NS / 2);
  endtask

  // only the chains of one clock shift, so a flop on another clock breaks its chain
  task automatic shift_domain(input string clock, output int compared, output int wrong);
    int members [$];
    bit sent [int][$];
    int cycles;
    int chain;
    bit expected;

    compared = 0;
    wrong = 0;
    cycles = 0;
    foreach (chain_clock[position]) begin
      if (chain_clock[position] == clock) begin
        members.push_back(position);
        cycles = chain_length[position] > cycles ? chain_length[position] : cycles;
      end
    end
    if (members.size() == 0) begin
      return;
    end
    cycles += EXTRA_CYCLES + 1;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      pulse(clock, members, sent);
      foreach (members[member]) begin
        chain = members[member];
        if (cycle >= chain_length[chain] + chain_delay[chain]) begin
          expected = sent[chain][cycle - chain_length[chain] - chain_delay[chain]];
          compared++;
          if (out_data[chain_index[chain]] !== expected) begin
            wrong++;
            if (wrong <= 5) begin
              $error("chain %0d on %s: out_data[%0d] is %b after %0d shifts, %b went in %0d shifts before",
                     chain_index[chain], clock, chain_index[chain], out_data[chain_index[chain]], cycle, expected,
                     chain_length[chain] + chain_delay[chain]);
            end
          end
        end
      end
    end
  endtask

  initial begin
    string path;
    int expected;
    int compared [3];
    int wrong [3];

    if (!$value$plusargs("chains=%s", path) || !$value$plusargs("chain_count=%d", expected)) begin
      $fatal(1, "scan shift: CANNOT RUN, give +chains=FILE and +chain_count=N");
    end
    read_chains(path, expected);

    // the tester holds rst_n high through shift, after one pulse
    #1;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #100;

    foreach (clocks[domain]) begin
      shift_domain(clocks[domain], compared[domain], wrong[domain]);
      errors += wrong[domain];
    end

    $display("chain  length  clock");
    foreach (chain_index[position]) begin
      $display("%5d  %6d  %s", chain_index[position], chain_length[position], chain_clock[position]);
    end
    $display("compared  wrong  clock");
    foreach (clocks[domain]) begin
      $display("%8d  %5d  %s", compared[domain], wrong[domain], clocks[domain]);
    end
    if (errors != 0) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d output bits differ from the pattern shifted in", errors,
             compared[0] + compared[1] + compared[2]);
    end
    $display("scan shift: PASS, %0d chains shifted at 25 MHz, %0d output bits as shifted in", chain_index.size(),
             compared[0] + compared[1] + compared[2]);
    $finish;
  end

endmodule
