module stuck_bit_sram #(
  parameter int WORDS = 512,
  parameter int ADDRESS_BITS = $clog2(WORDS)
) (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire [ADDRESS_BITS-1:0] A_ADDR,
  input wire [63:0] A_DIN,
  output wire [63:0] A_DOUT,
  input wire [63:0] A_BM,
  input wire A_BIST_CLK,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN,
  input wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input wire [63:0] A_BIST_DIN,
  input wire [63:0] A_BIST_BM
);

`ifdef STUCK_FUNCTIONAL_ONLY
  localparam bit BIST_SEES_FAULT = 1'b0;
`else
  localparam bit BIST_SEES_FAULT = 1'b1;
`endif

  logic [63:0] memory [WORDS];
  logic [63:0] read_data;
  bit faulty;

  // the instance path names the bank in the RTL and in a flat netlist alike
  initial begin
    string scope;
    string bank;
    scope = $sformatf("%m");
    bank = $sformatf("g_bank[%0d].", `STUCK_BANK);
    faulty = 1'b0;
    for (int index = 0; index + bank.len() <= scope.len(); index++) begin
      if (scope.substr(index, index + bank.len() - 1) == bank) begin
        faulty = 1'b1;
      end
    end
    if (`STUCK_ADDRESS >= WORDS) begin
      $fatal(1, "bist fault: CANNOT RUN, stuck word %h lies outside the %0d-word bank", `STUCK_ADDRESS, WORDS);
    end
    if (faulty) begin
      $display("stuck bit %0d = %b at word %h in %s", `STUCK_BIT, `STUCK_VALUE, `STUCK_ADDRESS, scope);
    end
  end

  // port select
  wire bist = A_BIST_EN;
  wire clock = bist ? A_BIST_CLK : A_CLK;
  wire enable = bist ? A_BIST_MEN : A_MEN;
  wire write = bist ? A_BIST_WEN : A_WEN;
  wire read = bist ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = bist ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = bist ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = bist ? A_BIST_BM : A_BM;

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
    end else if (enable && read) begin
      read_data <= memory[address];
      if (faulty && address == ADDRESS_BITS'(`STUCK_ADDRESS) && (BIST_SEES_FAULT || !bist)) begin
        read_data[`STUCK_BIT] <= `STUCK_VALUE;
      end
    end
  end

  assign A_DOUT = read_data;

endmodule

// the two bank macros, by the kit's names and ports
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire [8:0] A_ADDR,
  input wire [63:0] A_DIN,
  input wire A_DLY,
  output wire [63:0] A_DOUT,
  input wire [63:0] A_BM,
  input wire A_BIST_CLK,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN,
  input wire [8:0] A_BIST_ADDR,
  input wire [63:0] A_BIST_DIN,
  input wire [63:0] A_BIST_BM
);

  stuck_bit_sram #(.WORDS(512)) u_memory (.*);

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire [9:0] A_ADDR,
  input wire [63:0] A_DIN,
  input wire A_DLY,
  output wire [63:0] A_DOUT,
  input wire [63:0] A_BM,
  input wire A_BIST_CLK,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN,
  input wire [9:0] A_BIST_ADDR,
  input wire [63:0] A_BIST_DIN,
  input wire [63:0] A_BIST_BM
);

  stuck_bit_sram #(.WORDS(1024)) u_memory (.*);

endmodule
