module rx_capture (
  input wire sym_clk,
  input wire sym_rst_n,
  input wire [23:0] sym_data,
  input wire sym_valid,
  input wire core_clk,
  input wire core_rst_n,
  input wire rx_reset,
  input wire scan_en,
  output logic fifo_valid,
  output logic [23:0] fifo_data
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;

  // write side
  logic [23:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_sym;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic full;
  logic write_enable;

  assign write_binary_next = write_binary + 1'b1;
  assign full = write_gray == {~read_gray_sym[POINTER_BITS-1:POINTER_BITS-2], read_gray_sym[POINTER_BITS-3:0]};

  // The FIFO entries are the pad registers. A word is written into its entry
  // and counted by the write pointer at the edge that samples it, so it never
  // waits in front of the FIFO for a later edge that a stopped sym_clk would
  // not give. A word that finds the fifo full is dropped, so the pointers
  // stay consistent.
  assign write_enable = sym_valid & ~full;

  always_ff @(posedge sym_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // one clock gate per word, open while sym_rst_n is low so that the words
  // see a clock edge in reset even when a simulation starts in reset
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    wire entry_write = write_enable & (write_binary[POINTER_BITS-2:0] == (POINTER_BITS-1)'(entry));
    wire entry_clock;

    chakwal_clock_gate u_entry_gate (
      .clk(sym_clk),
      .enable(~sym_rst_n | entry_write),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge sym_rst_n) begin
      if (!sym_rst_n) begin
        storage[entry] <= '0;
      end else begin
        storage[entry] <= sym_data;
      end
    end
  end

  // pointer crossings
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_core;

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    chakwal_sync u_write_sync (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .d(write_gray[bit_index]),
      .q(write_gray_core[bit_index])
    );

    chakwal_sync u_read_sync (
      .clk(sym_clk),
      .rst_n(sym_rst_n),
      .d(read_gray[bit_index]),
      .q(read_gray_sym[bit_index])
    );
  end

  // read side
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic empty;

  assign read_binary_next = read_binary + 1'b1;
  assign empty = read_gray == write_gray_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      fifo_valid <= 1'b0;
    end else if (rx_reset) begin
      read_binary <= '0;
      read_gray <= '0;
      fifo_valid <= 1'b0;
    end else begin
      fifo_valid <= ~empty;
      if (!empty) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_data <= '0;
    end else if (!empty && !rx_reset) begin
      fifo_data <= storage[read_binary[POINTER_BITS-2:0]];
    end
  end

endmodule
