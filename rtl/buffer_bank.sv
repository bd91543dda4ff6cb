module buffer_bank
  import chakwal_pkg::*;
(
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire write,
  input wire [BANK_ADDRESS_BITS-1:0] write_address,
  input wire [63:0] write_data,
  input wire read,
  input wire [BANK_ADDRESS_BITS-1:0] read_address,
  output logic [63:0] read_data,
  input wire bist_enable,
  input wire bist_clear,
  input wire bist_write,
  input wire bist_read,
  input wire [BANK_ADDRESS_BITS-1:0] bist_address,
  input wire bist_data,
  output logic bist_fail
);

  // functional port registers
  logic enable_q;
  logic write_q;
  logic read_q;
  logic [BANK_ADDRESS_BITS-1:0] address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= '0;
    end else begin
      enable_q <= write | read;
      write_q <= write;
      read_q <= read & ~write;
      if (write | read) begin
        address_q <= write ? write_address : read_address;
      end
    end
  end

  // bist port registers
  logic bist_enable_q;
  logic bist_access_q;
  logic bist_write_q;
  logic bist_read_q;
  logic [BANK_ADDRESS_BITS-1:0] bist_address_q;
  logic bist_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_access_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_address_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_access_q <= bist_write | bist_read;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read & ~bist_write;
      bist_address_q <= bist_address;
      bist_data_q <= bist_data;
    end
  end

  // macro of the build's bank depth, chosen by the same define as the package's BANK_WORDS
  wire [63:0] sram_data;

`ifdef CHAKWAL_DEEP_BANKS
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
`else
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
`endif
    .A_CLK(clk),
    .A_MEN(enable_q),
    .A_WEN(write_q),
    .A_REN(read_q),
    .A_ADDR(address_q),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(sram_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable_q),
    .A_BIST_MEN(bist_access_q),
    .A_BIST_WEN(bist_write_q),
    .A_BIST_REN(bist_read_q),
    .A_BIST_ADDR(bist_address_q),
    .A_BIST_DIN({64{bist_data_q}}),
    .A_BIST_BM({64{1'b1}})
  );

  // read capture
  // the macro output is valid only late in the cycle after the read, so every
  // A_DOUT pin goes straight to this register and nothing else
  logic read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= bist_enable_q ? bist_read_q : read_q;
    end
  end

  wire capture_clk;

  chakwal_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_data;
    end
  end

  // bist compare
  // The compare is split into byte lanes registered beside the read data, so
  // no path spans the bank's whole pin edge in one cycle.
  logic expect_delayed;
  logic expect_q;
  logic check_q;
  logic check_lanes;
  logic [7:0] lane_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_delayed <= 1'b0;
      expect_q <= 1'b0;
      check_q <= 1'b0;
      check_lanes <= 1'b0;
      lane_mismatch <= '0;
      bist_fail <= 1'b0;
    end else begin
      expect_delayed <= bist_data_q;
      expect_q <= expect_delayed;
      check_q <= bist_enable_q & read_done;
      check_lanes <= check_q;
      for (int lane = 0; lane < 8; lane++) begin
        lane_mismatch[lane] <= read_data[8 * lane +: 8] != {8{expect_q}};
      end
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (check_lanes && |lane_mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
