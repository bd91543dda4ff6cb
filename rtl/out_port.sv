module out_port (
  input wire core_clk,
  input wire rst_n,
  input wire tx_reset_next,
  input wire test_mode,
  input wire read_valid,
  input wire [15:0] read_data,
  input wire read_sof,
  input wire read_err,
  input wire [1:0] read_stream,
  output wire [3:0] ready,
  output wire slot_next,
  output wire out_clk,
  output wire [15:0] out_data,
  output wire out_valid,
  output wire out_sof,
  output wire out_err,
  output wire [1:0] out_stream,
  input wire [3:0] out_ready
);

  // divide by two
  logic divider;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  wire core_clk_div2;

  chakwal_clock_mux u_clock_mux (
    .clk_func(divider),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk(core_clk_div2)
  );

  // the next core edge is a rising edge of core_clk_div2
  assign slot_next = ~divider;

  // east boundary registers
  logic [15:0] out_data_q;
  logic out_valid_q;
  logic out_sof_q;
  logic out_err_q;
  logic [1:0] out_stream_q;
  logic [3:0] ready_capture;
  logic [3:0] ready_q;

  // tx_reset can change on any core edge, half of them the east registers'
  // own. They take it from a copy that changes only on the other edges and
  // holds the value that tx_reset has just before their edge, so a word
  // launched at the edge at which the reset takes effect is sent whole, as
  // the sent count assumes.
  logic tx_reset_east;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_reset_east <= 1'b0;
    end else if (!slot_next) begin
      tx_reset_east <= tx_reset_next;
    end
  end

  wire launch = read_valid & ~tx_reset_east;

  // No register input from the core changes on a core_clk_div2 edge. The
  // ready pads are left out, since their timing is the board's.
  east_inputs_stable: assert property (@(posedge core_clk) disable iff (!rst_n)
    slot_next && !test_mode |=> $stable({read_data, launch, launch & read_sof, launch & read_err, read_stream}));

  // Test mode blocks the ready pads, so in scan the capture registers take 0
  // and the pads need no hold delay against the tester's core_clk. The
  // registers are clocked late by the layout for setup against out_clk, and a
  // second stage keeps that skew off the arbiter's paths.
  wire [3:0] ready_pad = out_ready & {4{~test_mode}};

  always_ff @(posedge core_clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
      out_valid_q <= 1'b0;
      out_sof_q <= 1'b0;
      out_err_q <= 1'b0;
      out_stream_q <= '0;
      ready_capture <= '0;
      ready_q <= '0;
    end else begin
      out_data_q <= read_data;
      out_valid_q <= launch;
      out_sof_q <= launch & read_sof;
      out_err_q <= launch & read_err;
      out_stream_q <= read_stream;
      ready_capture <= ready_pad;
      ready_q <= ready_capture;
    end
  end

  assign ready = ready_q;
  assign out_clk = core_clk_div2;
  assign out_data = out_data_q;
  assign out_valid = out_valid_q;
  assign out_sof = out_sof_q;
  assign out_err = out_err_q;
  assign out_stream = out_stream_q;

endmodule
