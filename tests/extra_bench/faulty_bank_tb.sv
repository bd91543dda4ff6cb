`timescale 1ns/1ps

module faulty_bank_tb;

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] BIST_RESULT = 8'h03;
  localparam logic [7:0] BUFFERS = 8'h0A;
  localparam real WATCHDOG_US = 300.0;

  logic core_clk = 1'b0;
  logic sym_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'b1;
  logic [23:0] sym_data = '0;
  logic sym_valid = 1'b0;
  logic [3:0] out_ready = 4'hF;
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

  real core_period = 8.695;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #5.0 sym_clk = ~sym_clk;

  int errors = 0;

  task automatic expect_value(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      errors++;
      $display("BENCH FAIL %s reads %08h, expected %08h", name, value, expected);
    end
  endtask

  initial begin
    int fault_bank;
    logic [31:0] banks;
    logic [31:0] status;
    logic [31:0] result;
    int polls;

    if (!$value$plusargs("fault_bank=%d", fault_bank))
      $fatal(1, "BENCH FAIL: give +fault_bank=N");

    // rst_n starts high and spi_cs_n unknown so that both reset the SPI logic on an edge
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    repeat (8) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    // buffer count in [3:0], frames per buffer above it
    spi_read(BUFFERS, banks);
    banks = banks[3:0];
    if (fault_bank < 0 || fault_bank >= int'(banks))
      $fatal(1, "BENCH FAIL: bank %0d is not among the %0d banks", fault_bank, banks);

    // both resets, then the request with them still set
    spi_write(CONTROL, 32'h3);
    spi_write(CONTROL, 32'h7);
    spi_read(STATUS, status);
    expect_value("STATUS while BIST runs", status & 32'h1E0, 32'h020);

    // a run takes up to about 45 us at 512 words and 89 us at 1,024
    polls = 0;
    do begin
      #5us;
      spi_read(STATUS, status);
      polls++;
    end while (!status[6] && polls < 40);
    spi_read(BIST_RESULT, result);

    expect_value("STATUS after BIST", status & 32'h1E0, 32'h040);
    expect_value("BIST_RESULT", result, 32'h1 << fault_bank);
    for (int bank = 0; bank < int'(banks); bank++)
      $display("bank %0d %s", bank, result[bank] ? "failed" : "passed");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d wrong fields with a stuck cell in bank %0d", errors, fault_bank);
    $finish;
  end

  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("BENCH FAIL: watchdog after %0.0f us", WATCHDOG_US);
    $finish;
  end

endmodule
