module mbist_ctrl
  import chakwal_pkg::*;
(
  input wire clk,
  input wire rst_n,
  input wire start,
  input wire [NUM_BUFFERS-1:0] bank_fail,
  output logic busy,
  output logic done,
  output logic [NUM_BUFFERS-1:0] fail,
  output logic bist_enable,
  output logic bist_clear,
  output logic bist_write,
  output logic bist_read,
  output logic [BANK_ADDRESS_BITS-1:0] bist_address,
  output logic bist_data
);

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // the last compare lands in the bank fail flags six cycles after the last read
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  logic running;
  logic draining;
  logic [2:0] element;
  logic [BANK_ADDRESS_BITS-1:0] address;
  logic second;
  logic [2:0] drain_count;

  wire single_op = (element == 3'd0) || (element == LAST_ELEMENT);
  localparam logic [BANK_ADDRESS_BITS-1:0] LAST_ADDRESS = BANK_ADDRESS_BITS'(BANK_WORDS - 1);

  wire element_end = (address == LAST_ADDRESS) && (single_op || second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      drain_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      bist_clear <= 1'b0;
    end else begin
      done <= 1'b0;
      bist_clear <= 1'b0;

      if (start && !busy) begin
        running <= 1'b1;
        busy <= 1'b1;
        bist_clear <= 1'b1;
        element <= '0;
        address <= '0;
        second <= 1'b0;
      end else if (running) begin
        if (!single_op && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          address <= address + BANK_ADDRESS_BITS'(1);
          if (element_end) begin
            if (element == LAST_ELEMENT) begin
              running <= 1'b0;
              draining <= 1'b1;
              drain_count <= DRAIN_CYCLES;
            end else begin
              element <= element + 3'd1;
            end
          end
        end
      end else if (draining) begin
        drain_count <= drain_count - 3'd1;
        if (drain_count == 3'd1) begin
          draining <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
          fail <= bank_fail;
        end
      end
    end
  end

  // operation of the current step
  wire descending = (element == 3'd3) || (element == 3'd4);
  wire read_one = (element == 3'd2) || (element == 3'd4);
  wire write_one = (element == 3'd1) || (element == 3'd3);
  wire is_read = running && !second && (element != 3'd0);

  always_comb begin
    bist_enable = busy;
    bist_read = is_read;
    bist_write = running && !is_read;
    bist_address = descending ? ~address : address;
    bist_data = is_read ? read_one : write_one;
  end

endmodule
