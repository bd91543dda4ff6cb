module stuck_cell_sram #(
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

  logic [63:0] memory [WORDS];
  logic [63:0] read_data;
  bit faulty;
  int fault_bank;
  int fault_address;
  int fault_bit;
  int fault_value;

  // the bank is found by instance path, which names it in the RTL and in a flat netlist alike
  initial begin
    string scope;
    string bank;
    faulty = 1'b0;
    if ($value$plusargs("fault_bank=%d", fault_bank)) begin
      if (!$value$plusargs("fault_address=%h", fault_address))
        fault_address = 0;
      if (!$value$plusargs("fault_bit=%d", fault_bit))
        fault_bit = 0;
      if (!$value$plusargs("fault_value=%d", fault_value))
        fault_value = 1;
      scope = $sformatf("%m");
      bank = $sformatf("g_bank[%0d].", fault_bank);
      for (int index = 0; index + bank.len() <= scope.len(); index++)
        if (scope.substr(index, index + bank.len() - 1) == bank)
          faulty = 1'b1;
      if (faulty)
        $display("cell %03h bit %0d stuck at %0d in %s", fault_address, fault_bit, fault_value, scope);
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

  // a stuck cell holds its value whatever is written, on either port
  always @(posedge clock) begin
    logic [63:0] word;
    if (enable && write) begin
      word = (memory[address] & ~mask) | (data & mask);
      if (faulty && address == ADDRESS_BITS'(fault_address))
        word[fault_bit] = 1'(fault_value);
      memory[address] <= word;
    end else if (enable && read) begin
      read_data <= memory[address];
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

  stuck_cell_sram #(.WORDS(512)) u_memory (.*);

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

  stuck_cell_sram #(.WORDS(1024)) u_memory (.*);

endmodule
