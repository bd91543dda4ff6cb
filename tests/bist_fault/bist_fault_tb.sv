`timescale 1ns/1ps

module bist_fault_tb;

  logic core_clk = 1'b0;
  logic sym_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'bx;
  logic [23:0] sym_data = '0;
  logic sym_valid = 1'b0;
  logic [3:0] out_ready = 4'hf;
  logic spi_cs_n = 1'bx;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  wire out_clk;
  wire [15:0] out_data;
  wire out_valid;
  wire out_sof;
  wire out_err;
  wire [1:0] out_stream;
  wire spi_miso;

  chakwal dut (.*);

  `include "spi_host.svh"

  // core period of the grade under test, the standard grade's by default
  real core_period = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    $display("core clock period %.3f ns", core_period);
  end

  always #(core_period / 2) core_clk = ~core_clk;
  always #5.0 sym_clk = ~sym_clk;

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] BIST_RESULT = 8'h03;
  localparam logic [7:0] BUFFERS = 8'h0a;

  // a frame slot is 1,024 bytes, and March C- takes ten core cycles a word
  localparam int SLOT_WORDS = 128;
  localparam int MARCH_CYCLES = 10;
  localparam int DRAIN_MARGIN = 16;

`ifdef STUCK_BANK
  localparam int EXPECTED_BANK = `STUCK_BANK;
`else
  localparam int EXPECTED_BANK = -1;
`endif

  int errors = 0;

  // longest BIST-port run that a bank saw
  int bist_cycles = 0;

  function automatic void bist_ended(int cycles);
    if (cycles > bist_cycles) begin
      bist_cycles = cycles;
    end
  endfunction

  task automatic expect_field(input string name, input logic [31:0] value, input logic [31:0] expected);
    $display("%8h  %8h  %s %s", value, expected, name, value === expected ? "" : "(wrong)");
    if (value !== expected) begin
      errors++;
    end
  endtask

  initial begin
    logic [31:0] buffers;
    int banks;
    int words;
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] expected_result;
    int polls;
    realtime start_time;

    // the asynchronous resets need an edge, so both start unknown
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    repeat (8) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    // buffer count in [3:0], frames per buffer 4 << [5:4]
    spi_read(BUFFERS, buffers);
    if ($isunknown(buffers) || buffers[3:0] < 6 || buffers[3:0] > 10 || buffers[5:4] > 1 || buffers[31:6] != 0) begin
      $fatal(1, "bist fault: FAIL, BUFFERS reads %h, not 6 to 10 buffers of 4 or 8 frames", buffers);
    end
    banks = buffers[3:0];
    words = (4 << buffers[5:4]) * SLOT_WORDS;
    if (EXPECTED_BANK >= banks) begin
      $fatal(1, "bist fault: CANNOT RUN, bank %0d is not among the %0d banks", EXPECTED_BANK, banks);
    end

    // both resets first, then the start with them still set
    spi_write(CONTROL, 32'h3);
    spi_write(CONTROL, 32'h7);
    start_time = $realtime;

    // ten core cycles a word, about 5,130 at 512 words and 10,250 at 1,024
    polls = 0;
    do begin
      #10us;
      spi_read(STATUS, status);
      polls++;
    end while (!status[6] && polls < 20);
    spi_read(BIST_RESULT, result);

    expected_result = EXPECTED_BANK < 0 ? 32'h0 : 32'h1 << EXPECTED_BANK;
    $display("    read  expected  field");
    expect_field("bist_busy", status[5], 1'b0);
    expect_field("bist_done", status[6], 1'b1);
    expect_field("bist_refused", status[7], 1'b0);
    expect_field("bist_pass", status[8], EXPECTED_BANK < 0);
    expect_field("BIST_RESULT", result, expected_result);

    // one line per bank from its BIST_RESULT bit
    for (int bank = 0; bank < banks; bank++) begin
      if (result[bank] === (bank == EXPECTED_BANK)) begin
        $display("bank %0d %s March C-, as expected", bank, result[bank] ? "fails" : "passes");
      end else begin
        errors++;
        $display("bank %0d %s March C-, expected to %s (wrong)", bank,
                 result[bank] === 1'b1 ? "fails" : result[bank] === 1'b0 ? "passes" : "has an unknown result in",
                 bank == EXPECTED_BANK ? "fail" : "pass");
      end
    end

    // length of the run
    $display("BIST took %0d core cycles (%.1f us) over %0d words a bank", bist_cycles, bist_cycles * core_period / 1000.0,
             words);
    if (bist_cycles < MARCH_CYCLES * words || bist_cycles > MARCH_CYCLES * words + DRAIN_MARGIN) begin
      errors++;
      $display("BIST length is not March C- over %0d words, %0d to %0d core cycles (wrong)", words, MARCH_CYCLES * words,
               MARCH_CYCLES * words + DRAIN_MARGIN);
    end

    if (errors != 0) begin
      $fatal(1, "bist fault: FAIL, %0d fields or banks differ after %0.0f us (%0d banks, %s)", errors,
             ($realtime - start_time) / 1000.0, banks,
             EXPECTED_BANK < 0 ? "no stuck bit" : $sformatf("stuck bit in bank %0d", EXPECTED_BANK));
    end
    $display("bist fault: PASS, %0d banks of %0d words, %s", banks, words,
             EXPECTED_BANK < 0 ? "March C- passes on good memories" : $sformatf("BIST names bank %0d alone", EXPECTED_BANK));
    $finish;
  end

  initial begin
    #400us;
    $fatal(1, "bist fault: FAIL, the run did not end within 400 us");
  end

endmodule

// counts the core cycles for which a bank's BIST port is enabled
module bist_cycle_counter (
  input wire clock,
  input wire enable
);

  int cycles = 0;

  always @(posedge clock) begin
    if (enable === 1'b1) begin
      cycles++;
    end
  end

  always @(negedge enable) begin
    if (cycles > 0) begin
      bist_fault_tb.bist_ended(cycles);
    end
  end

endmodule

// bound to the macro that the build's bank depth selects, as in the bank wrapper
`ifdef CHAKWAL_DEEP_BANKS
bind RM_IHPSG13_1P_1024x64_c2_bm_bist bist_cycle_counter u_bist_cycles (.clock(A_BIST_CLK), .enable(A_BIST_EN));
`else
bind RM_IHPSG13_1P_512x64_c2_bm_bist bist_cycle_counter u_bist_cycles (.clock(A_BIST_CLK), .enable(A_BIST_EN));
`endif
