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

`ifdef STUCK_BANK
  localparam int EXPECTED_BANK = `STUCK_BANK;
`else
  localparam int EXPECTED_BANK = -1;
`endif

  int errors = 0;

  task automatic expect_field(input string name, input logic [31:0] value, input logic [31:0] expected);
    $display("%8h  %8h  %s %s", value, expected, name, value === expected ? "" : "(wrong)");
    if (value !== expected) begin
      errors++;
    end
  endtask

  initial begin
    logic [31:0] banks;
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] expected_result;
    int polls;

    // the asynchronous resets need an edge, so both start unknown
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    repeat (8) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    spi_read(BUFFERS, banks);
    if ($isunknown(banks) || banks < 6 || banks > 10) begin
      $fatal(1, "bist fault: FAIL, BUFFERS reads %h, not 6 to 10", banks);
    end
    if (EXPECTED_BANK >= int'(banks)) begin
      $fatal(1, "bist fault: CANNOT RUN, bank %0d is not among the %0d banks", EXPECTED_BANK, banks);
    end

    // both resets first, then the start with them still set
    spi_write(CONTROL, 32'h3);
    spi_write(CONTROL, 32'h7);

    // a run takes about 5,200 core cycles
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
    for (int bank = 0; bank < int'(banks); bank++) begin
      if (result[bank] === (bank == EXPECTED_BANK)) begin
        $display("bank %0d %s March C-, as expected", bank, result[bank] ? "fails" : "passes");
      end else begin
        errors++;
        $display("bank %0d %s March C-, expected to %s (wrong)", bank,
                 result[bank] === 1'b1 ? "fails" : result[bank] === 1'b0 ? "passes" : "has an unknown result in",
                 bank == EXPECTED_BANK ? "fail" : "pass");
      end
    end

    if (errors != 0) begin
      $fatal(1, "bist fault: FAIL, %0d fields or banks differ after %0d us (%0d banks, %s)", errors, polls * 10, banks,
             EXPECTED_BANK < 0 ? "no stuck bit" : $sformatf("stuck bit in bank %0d", EXPECTED_BANK));
    end
    $display("bist fault: PASS, %0d banks, %s", banks,
             EXPECTED_BANK < 0 ? "March C- passes on good memories" : $sformatf("BIST names bank %0d alone", EXPECTED_BANK));
    $finish;
  end

  initial begin
    #400us;
    $fatal(1, "bist fault: FAIL, the run did not end within 400 us");
  end

endmodule
