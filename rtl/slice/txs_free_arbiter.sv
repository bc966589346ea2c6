module txs_free_arbiter
  import txs_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic [STREAMS_PER_SLICE-1:0] owes_report,
  output logic                         ing_free_valid,
  input  logic                         ing_free_ready,
  output logic [STREAM_BITS-1:0]       ing_free_stream,
  output logic                         taken_valid,
  output logic [STREAM_BITS-1:0]       taken_stream
);

  localparam int NUMBERS = 2 ** STREAM_BITS;

  logic                         valid_q;
  logic [STREAM_BITS-1:0]       stream_q;
  logic                         taken_q;

  logic [NUMBERS-1:0]           request;
  logic [NUMBERS-1:0]           after_last;
  logic [NUMBERS-1:0]           upper;
  logic                         any_upper;
  logic [STREAM_BITS-1:0]       upper_index;
  logic [STREAM_BITS-1:0]       lower_index;
  logic                         any_request;
  logic                         choose;

  assign request = NUMBERS'(owes_report);

  // round robin from the stream after the last one reported
  always_comb begin
    for (int index = 0; index < NUMBERS; index++) begin
      after_last[index] = STREAM_BITS'(index) > stream_q;
    end
  end

  assign upper = request & after_last;
  assign any_upper = upper != '0;
  assign any_request = request != '0;

  always_comb begin
    upper_index = '0;
    lower_index = '0;
    for (int index = NUMBERS - 1; index >= 0; index--) begin
      if (upper[index]) begin
        upper_index = STREAM_BITS'(index);
      end
      if (request[index]) begin
        lower_index = STREAM_BITS'(index);
      end
    end
  end

  // The engine's count drops one edge after a hand-over. The next choice
  // waits for that edge to avoid reporting a slot twice.
  assign choose = !valid_q && !taken_q && any_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      stream_q <= '1;
      taken_q <= 1'b0;
    end else begin
      if (choose) begin
        valid_q <= 1'b1;
        stream_q <= any_upper ? upper_index : lower_index;
      end else if (valid_q && ing_free_ready) begin
        valid_q <= 1'b0;
      end
      taken_q <= valid_q && ing_free_ready;
    end
  end

  assign ing_free_valid = valid_q;
  assign ing_free_stream = stream_q;
  assign taken_valid = taken_q;
  assign taken_stream = stream_q;

endmodule
